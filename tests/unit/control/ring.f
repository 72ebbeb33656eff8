tests/unit/control/sg13g2_slgcp_1.sv
rtl/crx_clock_gate.sv
rtl/crx_sync.sv
rtl/crx_reset_sync.sv
rtl/crx_ring_node.sv
rtl/crx_ring_registers.sv
rtl/crx_register_ring.sv
tests/unit/control/ring_tb.sv
