source [file dirname [info script]]/../flow/corners.tcl
read_modes
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
set add_cell [expr {[info exists ::env(TRIAL_ADD_CELL)] && $::env(TRIAL_ADD_CELL) eq "1"}]
set started [clock milliseconds]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# spares and revision ties are dont_touch, which refuses any new connection, so each is released
# for its own edit and held again after it
set touched [list]
proc reconnect {iterm net} {
  global touched
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend touched $net
  }
  $inst setDoNotTouch $held
}

# every cell as routed, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# revision bit 0 from low to high
set bit 0
set pair "u_register_ring.u_node.u_revision.g_bit\\\[$bit\\\]"
set high [$block findInst $pair.u_high]
set low [$block findInst $pair.u_low]
if {$high eq "NULL" || $low eq "NULL"} {
  error "trial: no tie pair for revision bit $bit"
}
set high_pin [$high findITerm L_HI]
set low_pin [$low findITerm L_LO]
set bit_net [$low_pin getNet]
set open_net [$high_pin getNet]
if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
  error "trial: revision bit $bit is not held low by [$low getName]"
}
if {$open_net ne "NULL" && [llength [$open_net getITerms]] > 1} {
  error "trial: [$high getName] already drives [$open_net getName]"
}
set bit_loads [expr {[llength [$bit_net getITerms]] - 1}]
reconnect $high_pin $bit_net
reconnect $low_pin $open_net
puts "trial: revision bit $bit, net [$bit_net getName] ($bit_loads loads) moved from [$low getName]/L_LO to [$high getName]/L_HI"

# spare buffers of the islands
set buffers [list]
foreach inst [$block getInsts] {
  if {[string match spare_x*_y*_buf_0 [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  error "trial: no spare buffers"
}

# two-pin nets of the register ring driven by a logic gate, each with its cheapest spare buffer
set skipped_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_tie* sg13g2_*lgcp_* sg13g2_antennanp sg13g2_dlygate*}
proc plain_gate {inst} {
  global skipped_masters
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pattern $skipped_masters {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}
set candidates [list]
foreach net [$block getNets] {
  if {![string match u_register_ring.* [$net getName]] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set load NULL
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "NULL" || $load eq "NULL" || ![plain_gate [$driver getInst]]} {
    continue
  }
  set load_inst [$load getInst]
  set load_master [[$load_inst getMaster] getName]
  if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {SCD SCE}
      || [string match sg13g2_*lgcp_* $load_master] || [string match spare_* [$load_inst getName]]} {
    continue
  }
  set from [center [$driver getInst]]
  set to [center $load_inst]
  set best {}
  foreach buffer $buffers {
    set place [center $buffer]
    set length [expr {[distance $from $place] + [distance $place $to]}]
    if {$best eq {} || $length < [lindex $best 0]} {
      set best [list $length $buffer]
    }
  }
  lappend candidates [list {*}$best $net $driver $load]
}
puts "trial: [llength $candidates] two-pin nets in the register ring"

# the cheapest one that is timed on the ring clock alone, with room for a buffer
set ring_margin 10.0
set chosen {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate length buffer net driver load
  set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  if {[llength $pin] != 1} {
    continue
  }
  set path [lindex [find_timing_paths -through $pin -corner slow -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    continue
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock eq "" || $end_clock eq ""} {
    continue
  }
  if {[get_name $start_clock] ne "ring_clk" || [get_name $end_clock] ne "ring_clk"} {
    continue
  }
  set slack [get_property $path slack]
  if {$slack < $ring_margin} {
    continue
  }
  set chosen $candidate
  break
}
if {$chosen eq {}} {
  error "trial: no ring net with $ring_margin ns of slack"
}
lassign $chosen length buffer net driver load
puts [format "trial: net %s, %s/%s (%s) to %s/%s (%s), ring_clk slack %.3f ns at slow" [$net getName] \
  [[$driver getInst] getName] [[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] \
  [[$load getInst] getName] [[$load getMTerm] getName] [[[$load getInst] getMaster] getName] $slack]
puts "trial: spare [$buffer getName] ([[$buffer getMaster] getName]) at [microns [lindex [center $buffer] 0]] [microns [lindex [center $buffer] 1]] um, [microns $length] um of new wire by Manhattan distance"

# the buffer takes the net, and drives the load on a net of its own
set buffer_in [$buffer findITerm A]
set buffer_out [$buffer findITerm X]
set tie_net [$buffer_in getNet]
if {[$buffer_out getNet] ne "NULL"} {
  error "trial: [$buffer getName] already drives [[$buffer_out getNet] getName]"
}
set buffered_net [odb::dbNet_create $block eco_trial_net_1]
if {$buffered_net eq "NULL"} {
  error "trial: net eco_trial_net_1 exists"
}
reconnect $buffer_in $net
reconnect $load $buffered_net
reconnect $buffer_out $buffered_net
puts "trial: [$buffer getName]/A from [$tie_net getName] to [$net getName], [[$load getInst] getName]/[[$load getMTerm] getName] to [$buffered_net getName] from [$buffer getName]/X"

# a new cell, which a metal-only change must never have: the sign-off's frozen check has to
# refuse this database
set planted {}
if {$add_cell} {
  set added_master [$db findMaster sg13g2_buf_1]
  set near [center $buffer]
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [$master getWidth] == [$added_master getWidth] && [$master getHeight] == [$added_master getHeight]} {
      set gap [distance $near [center $inst]]
      if {$fill eq {} || $gap < [lindex $fill 0]} {
        set fill [list $gap $inst]
      }
    }
  }
  if {$fill eq {}} {
    error "trial: no fill cell as wide as sg13g2_buf_1"
  }
  set fill [lindex $fill 1]
  set fill_name [$fill getName]
  set fill_master [[$fill getMaster] getName]
  set location [$fill getLocation]
  set orient [$fill getOrient]
  odb::dbInst_destroy $fill
  set added [odb::dbInst_create $block $added_master eco_trial_added_buf]
  $added setOrient $orient
  $added setLocation {*}$location
  $added setPlacementStatus PLACED
  reconnect [$added findITerm A] $tie_net
  set planted [list [$added getName] $fill_name]
  puts "trial: planted [$added getName] (sg13g2_buf_1) in place of $fill_name ($fill_master) at [microns [lindex $location 0]] [microns [lindex $location 1]] um"
}

# touched nets lose their wires and are routed again
set rerouted [list]
foreach item [lsort -unique $touched] {
  if {[$item getWire] ne "NULL"} {
    odb::dbWire_destroy [$item getWire]
  }
  if {[llength [$item getITerms]] > 1} {
    lappend rerouted $item
  }
}
puts "trial: [llength $rerouted] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $report_dir/trial_drc.rpt
check_antennas -report_file $report_dir/trial_antennas.rpt
global_connect
check_placement -verbose

foreach item $rerouted {
  set wire [$item getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts "trial: routed [$item getName], [llength [$item getITerms]] pins, [microns $length] um"
}

# slack through the new buffer, on placement estimates
estimate_parasitics -placement
set path [lindex [find_timing_paths -through [get_pins [$buffer getName]/X] -corner slow -path_delay max -sort_by_slack] 0]
puts [format "trial: slack through [$buffer getName] %.3f ns at slow" [get_property $path slack]]

# cells against the start: the change is in metal alone
set added_cells [list]
set removed_cells [list]
set changed_cells [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added_cells $name
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $name
  }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells $name
  }
}
set count [llength [$block getInsts]]
puts "trial: $count cells against [dict size $start_cells], [llength $added_cells] added, [llength $removed_cells] removed, [llength $changed_cells] moved or resized"
set expected [expr {$planted eq {} ? [list {} {}] : $planted}]
if {[list $added_cells $removed_cells] ne $expected || [llength $changed_cells] > 0 || $count != [dict size $start_cells]} {
  error "trial: cells changed: added {$added_cells}, removed {$removed_cells}, moved or resized {[lrange $changed_cells 0 9]}"
}
puts "trial: [expr {([clock milliseconds] - $started) / 1000.0}] s"

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
