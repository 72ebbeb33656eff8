source [file dirname [info script]]/corners.tcl
read_sdc $::env(FUNC_SDC)

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# scan port buffers
# the chains are stitched after placement straight to the scan ports, and the scan_out gates to the
# scan_mode port, so these get their buffers only here
foreach port [get_ports {scan_in* scan_out*}] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_4 -buffer_name scan_port_buffer \
    -net_name scan_port
}
insert_buffer -load_pins [get_pins scan_out_gate_*/B] -buffer_cell sg13g2_buf_4 -buffer_name scan_mode_gate_buffer \
  -net_name scan_mode_gates
set_dont_touch [get_cells {scan_port_buffer* scan_mode_gate_buffer*}]

# clock multiplexers
# the four group multiplexers and the ring's stand side by side at the clock root, midway between
# the core_clk pin and the scan clock pins, so that the functional tree divides only there and the
# scan clocks come up to their groups the same way
set root_muxes {u_mux_g0 u_mux_g1 u_mux_g2 u_mux_g3 u_mux_ring}
set north_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set south_pin [[lindex [[$block findBTerm scan_clk0] getBPins] 0] getBBox]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set root_x [expr {([$north_pin xMin] + [$south_pin xMin]) / 2 / $site_width * $site_width}]
set root_y [expr {([$north_pin yMin] + [$south_pin yMax]) / 2}]
set mux_x $root_x
foreach name $root_muxes {
  set inst [$block findInst u_clock_reset.$name.u_cell]
  $inst setLocation $mux_x $root_y
  $inst setPlacementStatus PLACED
  incr mux_x [[$inst getMaster] getWidth]
}

# scan clock wires
# each scan clock runs unbuffered from its pin to the root; scan_clk0 also feeds the adc
# multiplexer at the west edge, which gets a buffer at the root so that its long wire does not slow
# group 0 against the others
set root_location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
insert_buffer -load_pins [get_pins u_clock_reset.u_mux_adc.u_cell/A1] -buffer_cell sg13g2_buf_8 \
  -location $root_location -buffer_name scan_clock_adc -net_name scan_clock_adc

# the ring multiplexer's scan clock gets a buffer of its own too, so that scan_clk3 meets a buffer
# as every port must, while G3 keeps the same unbuffered path as the other groups
insert_buffer -load_pins [get_pins u_clock_reset.u_mux_ring.u_cell/A1] -buffer_cell sg13g2_buf_8 \
  -location $root_location -buffer_name scan_clock_ring -net_name scan_clock_ring
detailed_placement

# the clock multiplexers and the scan clock wires stay as they are now, since the tree builder and
# the repairs would size the multiplexers and buffer the scan clocks one by one
set_dont_touch [get_cells {u_clock_reset.u_mux_*.u_cell scan_clock_adc* scan_clock_ring*}]
set_dont_touch [get_nets {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clock_adc* scan_clock_ring*}]

# clock gates beside their registers
# the placer leaves each gate near the multiplexer and its enable, up to 1.1 mm from the registers
# that it clocks, so the gated tree then crosses the die behind the gate; each gate goes instead to
# the centre of its registers, which keeps its own tree short, and the group tree brings the
# free-running clock to it
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set inst [sta::sta_to_db_inst $gate]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}
detailed_placement

# clock trees
# the kit's fanout limit of 8 holds on clock nets too, so a leaf drives 8 sinks at most; a leaf
# net spans about 60 um, which a sg13g2_buf_2 drives within the slew aim, while buffers on the way
# stand up to 1 mm apart, as a sg13g2_buf_16 drives a millimetre of clock wire within it
# skew is bounded, or the tree builder spends it on setup; 0.3 ns leaves the group edges 1.6 ns
# apart with the 2.5 ns stagger, and no inverters keep every branch on the same edge
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_2 -max_sink_slew 0.18 \
  -distance_between_buffers 1000 -max_skew 0.3 -no_inverters
set_propagated_clock [all_clocks]

# root buffer at the clock pin
# the tree builder drives the 800 um down to the multiplexers straight from the pin; a buffer at
# the pin gives the chip's clock driver one cell input to drive instead of that wire
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_buffer_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_buffer_y [expr {[ord::dbu_to_microns [$pin_box yMin]] - 10.0}]
insert_buffer -net [get_nets core_clk] -buffer_cell sg13g2_buf_16 -location [list $root_buffer_x $root_buffer_y] \
  -buffer_name clock_root -net_name clock_root
set_dont_touch [get_cells clock_root*]
detailed_placement
report_cts -out_file $::env(REPORT_DIR)/cts.rpt

write_db $::env(STAGE_OUTPUT)
