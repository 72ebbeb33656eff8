# core clock, one for all four groups
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks core_clk]

# adc clock
create_clock -name adc_clk -period 7.8125 [get_ports adc_clk]
set_clock_uncertainty -setup 0.2344 [get_clocks adc_clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode low selects the functional clock at every clock multiplexer and lets the synchronized resets act
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk adc_clk ring_clk scan_clk*}]
set_load 0.030 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# adc interface
# the converter sends its clock with the data, so these count from the adc_clk pin
set adc_data [get_ports {adc_i* adc_q*}]
set_input_delay -clock adc_clk -min 0.0 $adc_data
set_input_delay -clock adc_clk -max 3.5 $adc_data

# capture stream
set stream_clock [at_mean_arrival core_clk]
set_input_delay {*}$stream_clock -min 0.0 [get_ports cap_ready]
set_input_delay {*}$stream_clock -max 3.2 [get_ports cap_ready]
set_output_delay {*}$stream_clock -min 0.0 [get_ports {cap_data* cap_valid cap_last}]
set_output_delay {*}$stream_clock -max 3.2 [get_ports {cap_data* cap_valid cap_last}]

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in* ring_in_valid}]
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in* ring_in_valid}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out* ring_out_valid}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out* ring_out_valid}]

# scan input
# scan_in carries no functional data, so only its delay is bounded here
set_max_delay -ignore_clock_latency 7.142 -from [get_ports scan_in*]
# a zero minimum behind the clock's latency is the hold that shift asks of scan_in against the scan_clk3 pin, so hold repair pads the chain heads in this mode
set_min_delay 0.0 -from [get_ports scan_in*]

# clock domain crossings
# the FIFO's pointer, idle flag and words and the ring's requests enter the core behind synchronizers, and one core period bounds their delay
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks {adc_clk ring_clk}] -to [get_clocks core_clk]
# the FIFO's grant and the ring's acknowledges and read data leave the core behind synchronizers, and one core period bounds their delay
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks core_clk] -to [get_clocks {adc_clk ring_clk}]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {adc_clk ring_clk}] -to [get_clocks core_clk]
# no hold check between asynchronous clocks, the other way
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {adc_clk ring_clk}]

# resets and scan enable
# the resets assert asynchronously and release through two-stage synchronizers, and scan_en is static in functional operation, so none of them is timed against a clock. scan_en is left free rather than held low, so that the flow times and buffers its tree.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports {core_rst_n adc_rst_n ring_rst_n scan_en}]
# sign-off holds each port register within 2% of the period of its group's mean arrival, 0.4 ns in shift, so half a nanosecond here covers the removal margin that shift asks of the resets against that mean, and hold repair pads it in this mode
set_min_delay -ignore_clock_latency 0.5 -from [get_ports {core_rst_n adc_rst_n ring_rst_n}]
# no hold check on the static scan enable
set_false_path -hold -from [get_ports scan_en]
