+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
tests/unit/control/sg13g2_slgcp_1.sv
rtl/crx_clock_gate.sv
rtl/crx_sync.sv
rtl/crx_sram_2p256x32.sv
rtl/crx_sram_1p64x64.sv
rtl/crx_mbist.sv
rtl/crx_input_fifo.sv
rtl/crx_pfb_fir.sv
rtl/crx_lane_angle.sv
rtl/crx_gfsk_lane.sv
rtl/crx_oqpsk_lane.sv
rtl/crx_framer_stream.sv
rtl/crx_capture_framer.sv
tests/unit/control/mbist_tb.sv
