source [file dirname [info script]]/corners.tcl
read_modes
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# extracted parasitics of the routed design
set rcx_rules [file dirname $rc_file]/rcx_patterns.rules
set start_spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $start_spef
read_spef $start_spef
report_corners $::env(REPORT_DIR)/eco_start_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 3 \
  > $::env(REPORT_DIR)/eco_start_timing.rpt

# cells and nets as routed
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# repair
# the margins hold the slow-corner setup and fast-corner hold of the earlier release (0.315 and
# 0.049 ns) with room for the sign-off's extraction, which read the coefficient read path 8 ps worse
# than this one; the last gasp is left out so that no clock cell changes
global_route -start_incremental
# a net that detailed routing takes round a macro row can leave its driver over the slew limit,
# which the global routes did not show, so slew and capacitance are repaired on the extracted wires
repair_design

set setup_margin 0.4
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin

# legalize with the unchanged cells held
set held {}
set changed 0
set changes [open $::env(REPORT_DIR)/eco_cells.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    puts $changes "added    $name $master"
    incr changed
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
    puts $changes "resized  $name [lindex [dict get $start_cells $name] 0] $master"
    incr changed
  } else {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $changes "removed  $name [lindex $cell 0]"
    incr changed
  }
}
close $changes
detailed_placement
foreach inst $held {
  $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 1]
}

# nets whose pins changed or moved lose their wires
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
    continue
  }
  incr touched
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells added, resized or removed, $touched nets rerouted"
global_route -end_incremental

# detailed route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $::env(REPORT_DIR)/eco_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt

# supplies
global_connect
check_placement -verbose

# the design is written before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_corners $::env(REPORT_DIR)/eco_slack.rpt
set report $::env(REPORT_DIR)/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_design_area > $::env(REPORT_DIR)/eco_area.rpt
