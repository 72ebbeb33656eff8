source [file dirname [info script]]/common.tcl

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# revision ties by ID bit
# they are held untouched from the start, because repair removes a tie cell whose loads a
# neighbouring tie can serve, and a bit would then lose its pair
set block [ord::get_db_block]
set db [ord::get_db]
set revision_bits 32
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *.u_revision.g_bit* $name] && [regsub {\.u_(high|low)$} $name {} bit]} {
    dict lappend pairs $bit $inst
    $inst setDoNotTouch 1
  }
}
if {[dict size $pairs] != $revision_bits} {
  error "revision ties: [dict size $pairs] bits found, $revision_bits expected"
}

# port buffers
# func defines no scan clock, so the scan clock wires are held out of buffering, and scan_mode,
# which func holds by case analysis, gets its buffer by hand
set scan_clocks [get_nets {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_dont_touch $scan_clocks
buffer_ports
unset_dont_touch $scan_clocks
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_4 -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# global placement, then electrical repair and legal rows
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair already here, because nets that span the die, such as the BIST pattern into every
# memory wrapper, come out of placement as long chains of small buffers
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# revision ties
# each ID bit's tie-high and tie-low cell go side by side in one row, where the placer put the one
# that drives the bit, so that a metal change moves the bit by one short net; they are fixed from
# here on, so that no later legalization parts them
source [file dirname [info script]]/free_sites.tcl
read_free_sites
set pair_width [expr {[[$db findMaster sg13g2_tiehi] getWidth] + [[$db findMaster sg13g2_tielo] getWidth]}]
dict for {bit ties} $pairs {
  set drivers [list]
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        lappend drivers $tie
      }
    }
  }
  if {[llength $ties] != 2 || [llength $drivers] != 1} {
    error "revision bit $bit: [llength $ties] tie cells, [llength $drivers] driving the bit"
  }
  lassign [free_place {*}[center [lindex $drivers 0]] $pair_width] x y orient
  foreach tie [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $ties] {
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    occupy $tie
    set x [expr {$x + [[$tie getMaster] getWidth]}]
  }
}
puts "place: [dict size $pairs] revision tie pairs side by side"
check_placement -verbose

estimate_parasitics -placement
report_units $::env(REPORT_DIR)/place_units.rpt

# slow corner with derates and uncertainty in
set report $::env(REPORT_DIR)/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_design_area > $::env(REPORT_DIR)/place_area.rpt

report_unit_slack $::env(REPORT_DIR)/place_unit_slack.rpt

# congestion estimate
global_route -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt -allow_congestion -verbose

# the same timing on global routes
estimate_parasitics -global_routing
set report $::env(REPORT_DIR)/place_groute_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_unit_slack $::env(REPORT_DIR)/place_groute_unit_slack.rpt

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
