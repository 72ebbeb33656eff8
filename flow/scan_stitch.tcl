source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set group_order {G3 G2 G1 G0}

# group clock multiplexers
set group_muxes {
  u_clock_reset.u_mux_g0.u_cell G0
  u_clock_reset.u_mux_adc.u_cell G0
  u_clock_reset.u_mux_g1.u_cell G1
  u_clock_reset.u_mux_g2.u_cell G2
  u_clock_reset.u_mux_g3.u_cell G3
  u_clock_reset.u_mux_ring.u_cell G3
}
set group_clocks {G0 scan_clk0 G1 scan_clk1 G2 scan_clk2 G3 scan_clk3}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# net source through repeaters and clock gates, with its inversions
set sources [dict create]
proc net_source {net} {
  global sources
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set source [list "" 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list port:[$bterm getName] 0]
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [list]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set function [get_property [get_lib_pins [[$inst getMaster] getName]/[[$driver getMTerm] getName]] function]
    set gate_clock [$inst findITerm CLK]
    if {[[$driver getMTerm] getName] eq "GCLK" && $gate_clock ne "NULL"} {
      set source [net_source [$gate_clock getNet]]
    } elseif {[llength $inputs] == 1 && $function in {A !A}} {
      lassign [net_source [[lindex $inputs 0] getNet]] origin inversions
      set source [list $origin [expr {$inversions + ($function eq "!A")}]]
    } else {
      set source [list inst:[$inst getName] 0]
    }
  }
  dict set sources $name $source
  return $source
}

# scan flip-flops by group
set groups [dict create G0 {} G1 {} G2 {} G3 {}]
set flop_groups [dict create]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_fixes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [net_source [[$inst findITerm CLK] getNet]] origin inversions
  set mux [string range $origin 5 end]
  if {![string match inst:* $origin] || ![dict exists $group_muxes $mux] || $inversions % 2} {
    error "[$inst getName]: clock traced to '$origin', not to a group multiplexer"
  }
  set group [dict get $group_muxes $mux]
  dict lappend groups $group $inst
  dict set flop_groups [$inst getName] $group

  # shift enable
  set enable [$inst findITerm SCE]
  set enable_source [expr {[$enable getNet] eq "NULL" ? {"" 0} : [net_source [$enable getNet]]}]
  if {[lindex $enable_source 0] ne "port:scan_en" || [lindex $enable_source 1] % 2} {
    $enable disconnect
    $enable connect $enable_net
    incr enable_fixes
  }
}
set flop_count 0
foreach group $group_order {
  set count [llength [dict get $groups $group]]
  if {$count < $chain_count} {
    error "group $group holds $count scan flip-flops, fewer than the $chain_count chains"
  }
  incr flop_count $count
}
puts "scan: $flop_count scan flip-flops, $enable_fixes shift enables connected to scan_en"

# position along a Hilbert curve over the die
set die [$block getDieArea]
set curve_size 1024
set curve_step [expr {(max([$die dx], [$die dy]) + 1) / double($curve_size)}]
proc curve_index {point} {
  global curve_size curve_step
  set x [expr {int([lindex $point 0] / $curve_step)}]
  set y [expr {int([lindex $point 1] / $curve_step)}]
  set index 0
  for {set step [expr {$curve_size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$curve_size - 1 - $x}]
        set y [expr {$curve_size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# one run of each group a chain
set runs [dict create]
foreach group $group_order {
  set keyed [lmap inst [dict get $groups $group] {list [curve_index [center $inst]] $inst}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set total [llength $ordered]
  set group_runs [list]
  for {set run 0} {$run < $chain_count} {incr run} {
    set first [expr {$run * $total / $chain_count}]
    set last [expr {($run + 1) * $total / $chain_count - 1}]
    lappend group_runs [lrange $ordered $first $last]
  }
  dict set runs $group $group_runs
}

# runs joined nearest first, from the scan_in pins
set ends [dict create]
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set ends $chain [port_center scan_in\[$chain\]]
  dict set chains $chain {}
}
foreach group $group_order {
  set group_runs [dict get $runs $group]
  set candidates [list]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [dict get $ends $chain]
    for {set run 0} {$run < $chain_count} {incr run} {
      set flops [lindex $group_runs $run]
      lappend candidates [list [distance $end [center [lindex $flops 0]]] $chain $run 0]
      lappend candidates [list [distance $end [center [lindex $flops end]]] $chain $run 1]
    }
  }
  set chains_done [dict create]
  set runs_done [dict create]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate length chain run reversed
    if {[dict exists $chains_done $chain] || [dict exists $runs_done $run]} {
      continue
    }
    set flops [lindex $group_runs $run]
    if {$reversed} {
      set flops [lreverse $flops]
    }
    dict set chains $chain [concat [dict get $chains $chain] $flops]
    dict set ends $chain [center [lindex $flops end]]
    dict set chains_done $chain 1
    dict set runs_done $run 1
  }
}

# a chain that ends on a synchronizer's first stage fails the crossing check, so such a tail
# trades places with the nearest flip-flop before it; a multi-bit synchronizer's stages are named
# by one index over all its bits, so every stage bit of it is taken as a first stage
proc first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {sync[^.]*\.(first|stage\[[0-9]+\])(\[|\$|$)} $name]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [dict get $chains $chain]
  set tail [expr {[llength $flops] - 1}]
  set swap $tail
  while {[first_stage [lindex $flops $swap]]} {
    incr swap -1
  }
  if {$swap != $tail} {
    set flops [lreplace $flops $swap $swap [lindex $flops $tail]]
    set flops [lreplace $flops $tail $tail [lindex [dict get $chains $chain] $swap]]
    dict set chains $chain $flops
    puts "scan: chain $chain ends on [[lindex $flops end] getName] in place of a synchronizer's first stage"
  }
}

# old scan_out drivers
proc remove_unread {inst} {
  set inputs [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} {
      set source [$driver getInst]
      odb::dbNet_destroy $net
      remove_unread $source
    } elseif {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# chain links and scan_out gates
set mode_net [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster sg13g2_and2_2]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set wire_length 0
set chain_file [open [file dirname $::env(STAGE_OUTPUT)]/scan_chains.txt w]
puts $chain_file "# chain position group instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set link [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous [port_center scan_in\[$chain\]]
  set position 0
  foreach inst [dict get $chains $chain] {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $link
    incr wire_length [distance $previous [center $inst]]
    set previous [center $inst]

    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_link_${chain}_$position]
    }
    set link [$output getNet]
    puts $chain_file "$chain $position [dict get $flop_groups [$inst getName]] [$inst getName]"
    incr position
  }

  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set old_driver [net_driver $port_net]
  if {$old_driver ne "NULL"} {
    $old_driver disconnect
    remove_unread [$old_driver getInst]
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect $mode_net
  [$gate findITerm X] connect $port_net
  lassign [port_center scan_out\[$chain\]] x y
  $gate setLocation $x [expr {[$core yMin] + ($chain % 4) * $row_height}]
  $gate setPlacementStatus PLACED
  incr wire_length [distance $previous [list $x $y]]
}
close $chain_file
puts [format "scan: %d chains stitched, %.0f um of chain links" $chain_count \
  [ord::dbu_to_microns $wire_length]]

# group list
set group_file [open [file dirname $::env(STAGE_OUTPUT)]/scan_groups.txt w]
puts $group_file "# group scan_clock flip_flops per_chain multiplexers"
foreach group [lreverse $group_order] {
  set count [llength [dict get $groups $group]]
  set muxes [dict keys [dict filter $group_muxes value $group]]
  set shortest [expr {$count / $chain_count}]
  set longest [expr {($count + $chain_count - 1) / $chain_count}]
  puts $group_file "$group [dict get $group_clocks $group] $count $shortest-$longest [join $muxes ,]"
}
close $group_file

# new gates
global_connect
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
