# scan clocks
# the tester staggers its 50 MHz clock over four pins, 2.5 ns apart, one for each group, so that the
# eight edges of a cycle lie evenly 2.5 ns apart
create_clock -name scan_clk0 -period 20.0 -waveform {0.0 10.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 20.0 -waveform {2.5 12.5} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 20.0 -waveform {5.0 15.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 20.0 -waveform {7.5 17.5} [get_ports scan_clk3]
set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode high selects the scan clock at every clock multiplexer and holds the synchronized resets and every SRAM enable off
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every flip-flop and opens every clock gate while the tester shifts
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk adc_clk ring_clk scan_clk*}]
set_load 0.030 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# scan ports
# the tester times scan data against its own clock pins, so these count from the pin
set_input_delay -clock scan_clk3 -min 0.0 [get_ports scan_in*]
set_input_delay -clock scan_clk3 -max 8.0 [get_ports scan_in*]
set_output_delay -clock scan_clk0 -min 0.0 [get_ports scan_out*]
set_output_delay -clock scan_clk0 -max 8.0 [get_ports scan_out*]

# group 0 ports
set group0_clock [at_mean_arrival scan_clk0]
set_input_delay {*}$group0_clock -min 0.0 [get_ports {adc_i* adc_q* adc_rst_n}]
set_input_delay {*}$group0_clock -max 8.0 [get_ports {adc_i* adc_q* adc_rst_n}]

# group 3 ports
# core_rst_n reaches the synchronizers of every group and is timed from the last of them
set group3_clock [at_mean_arrival scan_clk3]
set_input_delay {*}$group3_clock -min 0.0 [get_ports {core_rst_n ring_rst_n ring_in* ring_in_valid cap_ready}]
set_input_delay {*}$group3_clock -max 8.0 [get_ports {core_rst_n ring_rst_n ring_in* ring_in_valid cap_ready}]
set_output_delay {*}$group3_clock -min 0.0 [get_ports {ring_out* ring_out_valid cap_data* cap_valid cap_last}]
set_output_delay {*}$group3_clock -max 8.0 [get_ports {ring_out* ring_out_valid cap_data* cap_valid cap_last}]

# functional checks while shifting
# the IHP scan flip-flops check D whatever SCE holds, and the clock gates check GATE whatever SCE holds, so both checks are removed while scan_en is high. Left in, every functional path from an earlier group to a later one falls inside the 2 ns between their edges, and moved to the next edge it would need two or more nanoseconds of hold padding that functional setup cannot spare.
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
# the clock gates' enables, for the reason above
set_disable_timing -from CLK -to GATE [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
