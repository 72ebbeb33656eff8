set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/gatehouse_crx/5_stitch.def"}]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# the plan's targets
set utilization_target 52.0
set utilization_tolerance 5.0
set chain_count 16
set chain_spread_pct 5.0
set lowest_signal_layer Metal1
set highest_signal_layer TopMetal1

set port_sides {
  north {core_clk core_rst_n ring_*}
  west {adc_*}
  east {cap_*}
  south {scan_*}
}

# instance, row, slot and orientation; R0 faces the pins south
set macro_plan {
  u_hist0 N1 west R0
  u_hist1 N1 middle R0
  u_cap0 N1 east R0
  u_coef1 N2 west MX
  u_coef0 N2 west R0
  u_hist2 N2 middle MX
  u_cap1 N2 east MX
  u_gctx0 S2 west R0
  u_gctx1 S2 middle R0
  u_octx0 S2 east R0
  u_gctx2 S1 west MX
  u_octx1 S1 middle MX
  u_octx2 S1 east MX
}
set row_order {N1 N2 S2 S1}
set slot_order {west middle east}

# flow settings, read apart from this session
if {![file exists $settings_file]} {
  verdict settings 0 "no settings file $settings_file"
  exit 1
}
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  verdict settings 0 "$settings_file does not load: $message"
  exit 1
}
proc setting {name} {
  global settings settings_file
  if {![$settings eval [list info exists $name]]} {
    verdict settings 0 "$settings_file sets no $name"
    return ""
  }
  return [$settings eval [list set $name]]
}

# layout
read_lef [setting tech_lef]
read_lef [setting std_lef]
foreach lef [setting macro_lefs] {
  read_lef $lef
}
if {![file exists $layout_def]} {
  verdict layout 0 "no placed design $layout_def"
  exit 1
}
read_def $layout_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# routing layers in the settings and in the layout
set levels [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
  }
}
set lowest [dict get $levels $lowest_signal_layer]
set highest [dict get $levels $highest_signal_layer]
proc allowed_layer {name} {
  global levels lowest highest
  return [expr {[dict exists $levels $name] && [dict get $levels $name] >= $lowest
    && [dict get $levels $name] <= $highest}]
}
set bad_settings [list]
foreach name [concat [split [setting signal_layers] -] [setting pin_layer_vertical] [setting pin_layer_horizontal]] {
  if {![allowed_layer $name]} {
    lappend bad_settings $name
  }
}
verdict layers_settings [expr {[llength $bad_settings] == 0}] \
  "signal layers [setting signal_layers], pins on [setting pin_layer_horizontal] and [setting pin_layer_vertical]; outside $lowest_signal_layer to $highest_signal_layer: [llength $bad_settings] $bad_settings"

set outside [dict create]
proc note_layer {layer what} {
  global outside
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![allowed_layer [$layer getName]]} {
    dict lappend outside [$layer getName] $what
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer [$box getTechLayer] "pin [$bterm getName]"
    }
  }
}
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        note_layer [$box getTechLayer] "supply [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $segments} {
        note_layer [$decoder getLayer] "net [$net getName]"
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        note_layer [[$decoder getTechVia] getTopLayer] "net [$net getName]"
      }
    }
  }
}
set found [list]
dict for {layer items} $outside {
  lappend found "$layer ([llength $items], first [lindex $items 0])"
}
verdict layers_layout [expr {[dict size $outside] == 0}] \
  "shapes outside $lowest_signal_layer to $highest_signal_layer: [expr {[llength $found] ? [join $found {, }] : {none}}]"

# utilization: cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros [list]
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
    $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance]

# macros by row and slot
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set placed [dict create]
foreach {name row slot orient} $macro_plan {
  set inst [$block findInst $name.u_macro]
  if {$inst eq "NULL"} {
    verdict macro_$name 0 "no instance $name.u_macro"
    continue
  }
  set box [$inst getBBox]
  set problems [list]
  if {![$inst isPlaced]} {
    lappend problems "not placed"
  }
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], plan $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the [microns $grid] um manufacturing grid"
  }
  if {$row eq "N1" && [$box yMax] != [$core yMax]} {
    lappend problems "not on the north core edge"
  }
  if {$row eq "S1" && [$box yMin] != [$core yMin]} {
    lappend problems "not on the south core edge"
  }
  dict set placed $name [list $row $slot $box]
  verdict macro_$name [expr {[llength $problems] == 0}] \
    [format "%s at (%.2f, %.2f) %s, row %s %s slot%s" [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
      [$inst getOrient] $row $slot [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}

set order_problems [list]
dict for {name entry} $placed {
  lassign $entry row slot box
  dict for {other other_entry} $placed {
    lassign $other_entry other_row other_slot other_box
    if {$name eq $other} {
      continue
    }
    if {[lsearch $row_order $row] < [lsearch $row_order $other_row] && [$box yMin] < [$other_box yMax]} {
      lappend order_problems "$name (row $row) not above $other (row $other_row)"
    }
    if {$row eq $other_row && [lsearch $slot_order $slot] < [lsearch $slot_order $other_slot] && [$box xMax] > [$other_box xMin]} {
      lappend order_problems "$name ($slot) not west of $other ($other_slot)"
    }
  }
}

# coef1 stands on coef0 with the settings' gap between them
set stack_gap [ord::microns_to_dbu [setting stack_gap]]
if {[dict exists $placed u_coef1] && [dict exists $placed u_coef0]
    && [[lindex [dict get $placed u_coef1] 2] yMin] != [[lindex [dict get $placed u_coef0] 2] yMax] + $stack_gap} {
  lappend order_problems "u_coef1 not on top of u_coef0 at the stack gap"
}
verdict macro_rows [expr {[llength $order_problems] == 0}] \
  "rows $row_order from north to south, slots $slot_order: [expr {[llength $order_problems] ? [join $order_problems {; }] : {in order}}]"

# keep-outs: no row and no cell within the halo of a macro
set halo [setting macro_halo]
if {$halo eq "" || $halo <= 0} {
  verdict keep_outs 0 "the settings give no macro halo"
} else {
  set margin [ord::microns_to_dbu $halo]
  set zones [list]
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  proc intrudes {zones x0 y0 x1 y1} {
    foreach zone $zones {
      lassign $zone name zx0 zy0 zx1 zy1
      if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
        return $name
      }
    }
    return ""
  }
  set intruders [list]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set macro [intrudes $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$macro ne ""} {
      lappend intruders "row [$row getName] at $macro"
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    set macro [intrudes $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$macro ne ""} {
      lappend intruders "[$inst getName] at $macro"
    }
  }
  set overlaps [list]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$inst ne $other && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend overlaps "[$inst getName] on [$other getName]"
      }
    }
  }
  verdict keep_outs [expr {[llength $intruders] == 0 && [llength $overlaps] == 0}] \
    "halo $halo um around [llength $macros] macros: [llength $intruders] rows or cells inside[expr {[llength $intruders] ? ", first [lrange $intruders 0 2]" : ""}], [llength $overlaps] macro overlaps"
}

# pin sides
set die [$block getDieArea]
set wrong_side [list]
set unplaced_pins [list]
set no_side [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $port_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend no_side $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced_pins $name
    continue
  }
  set bbox [$bterm getBBox]
  set touches [dict create \
    north [expr {[$bbox yMax] == [$die yMax]}] \
    south [expr {[$bbox yMin] == [$die yMin]}] \
    west [expr {[$bbox xMin] == [$die xMin]}] \
    east [expr {[$bbox xMax] == [$die xMax]}]]
  if {![dict get $touches $side]} {
    lappend wrong_side "$name (plan $side)"
  }
}
verdict pin_sides [expr {[llength $wrong_side] + [llength $unplaced_pins] + [llength $no_side] == 0}] \
  "signal ports: [llength $wrong_side] on the wrong edge [lrange $wrong_side 0 3], [llength $unplaced_pins] unplaced [lrange $unplaced_pins 0 3], [llength $no_side] with no edge in the plan [lrange $no_side 0 3]"

# scan chains, traced from each scan_in through buffers to the next scan data pin
proc is_clocked {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master getType] eq "BLOCK"}]
}
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] ne "NULL"}]
}
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[is_clocked $master]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
# scan data pins and ports that a net reaches through repeaters
proc scan_sinks {net {depth 0}} {
  set sinks [list]
  if {$net eq "NULL" || $depth > 16} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks [list flop $inst]
    } elseif {[is_repeater $inst]} {
      set sinks [concat $sinks [scan_sinks [output_net $inst] [expr {$depth + 1}]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return $sinks
}
# the scan output that a tail reaches through the output gating and the buffers that repair adds
proc scan_port_of {net {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_clocked [$inst getMaster]]} {
      set port [scan_port_of [output_net $inst] [expr {$depth + 1}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# spare flip-flops sit on no chain until a metal change stitches them in, and those taken are ordinary
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : ""}]
set spares_taken [expr {[info exists ::env(SPARE_TAKEN)] ? $::env(SPARE_TAKEN) : ""}]
proc is_spare {inst} {
  global spare_cells spares_taken
  set name [$inst getName]
  return [expr {$spare_cells ne "" && [string match $spare_cells $name] && [lsearch -exact $spares_taken $name] < 0}]
}
set flop_total 0
set spare_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    if {[is_spare $inst]} {
      incr spare_flops
      continue
    }
    incr flop_total
  }
}
set on_chain [dict create]
set lengths [list]
set chain_problems [list]
set chains 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port scan_in\[$index\]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend chain_problems "no port $port"
    continue
  }
  set length 0
  set net [$bterm getNet]
  set tail ""
  while {1} {
    set flops [lsearch -all -inline -index 0 [scan_sinks $net] flop]
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1} {
      lappend chain_problems "$port forks after $length flip-flops"
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_problems "$port meets [$inst getName] a second time"
      break
    }
    if {[is_spare $inst]} {
      lappend chain_problems "$port reaches spare [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $index
    incr length
    set tail $inst
    set net [output_net $inst]
  }
  lappend lengths $length
  if {$length == 0} {
    lappend chain_problems "$port reaches no flip-flop"
    continue
  }
  set end [scan_port_of $net]
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_problems "chain $index ends at [$tail getName] and reaches [expr {$end eq "" ? "no scan output" : $end}]"
    continue
  }
  incr chains
}
set off_chain [expr {$flop_total - [dict size $on_chain]}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict scan_chains [expr {$chains == $chain_count && $off_chain == 0 && $spread <= $chain_spread_pct && [llength $chain_problems] == 0}] \
  [format "%d of %d chains from scan_in to scan_out, lengths %d to %d (spread %.1f%%, at most %.0f%%), %d of %d scan flip-flops on no chain%s" \
    $chains $chain_count $shortest $longest $spread $chain_spread_pct $off_chain $flop_total \
    [expr {[llength $chain_problems] ? "; [join [lrange $chain_problems 0 3] {; }]" : ""}]]
if {$spare_cells ne ""} {
  puts "note: $spare_flops spare flip-flops ($spare_cells) left out of the chains"
}

puts [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
