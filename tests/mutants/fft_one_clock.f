rtl/crx_clock_gate.sv
rtl/crx_fft_twiddle_table.sv
rtl/crx_fft_twiddle.sv
rtl/crx_fft_butterfly.sv
rtl/crx_fft_delay.sv
rtl/crx_fft64.sv
tests/mutants/fft_one_clock.sv
