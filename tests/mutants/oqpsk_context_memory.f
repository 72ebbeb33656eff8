rtl/crx_clock_gate.sv
rtl/crx_lane_angle.sv
rtl/crx_oqpsk_lane.sv
tests/mutants/oqpsk_context_memory.sv
