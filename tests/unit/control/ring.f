tests/unit/control/sg13g2_slgcp_1.sv
rtl/crx_clock_gate.sv
rtl/crx_sync.sv
rtl/crx_reset_sync.sv
rtl/crx_revision_tie.sv
rtl/crx_ring_node.sv
rtl/crx_ring_registers.sv
rtl/crx_register_ring.sv
tests/unit/control/ring_tb.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
