source flow/settings.tcl
set_thread_count $::env(THREADS)

# one corner a session, since with several loaded the clock latencies mix them
set corner $::env(CLOCK_CORNER)

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# the sign-off times with the flow platform's cell views, which differ from the kit's
if {[info exists ::env(CLOCK_LIBS)] && $::env(CLOCK_LIBS) ne ""} {
  set libraries $::env(CLOCK_LIBS)
} else {
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  foreach master $macro_masters {
    lappend libraries $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
  }
}
foreach library $libraries {
  read_liberty $library
}
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# arrivals without the OCV derates, as the sign-off's clock check gives its means
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        lassign $point x y
        lassign $previous previous_x previous_y
        incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    }
  }
  $decoder -delete
  return [expr {double($length) / $dbu}]
}

# sinks are the macros and the timer's registers, less the clock gates
set registers [dict create]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getType] ne "BLOCK" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    dict set registers [$inst getName] 1
  }
}

proc is_sink {inst} {
  global registers
  return [expr {[[$inst getMaster] getType] eq "BLOCK" || [dict exists $registers [$inst getName]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc output_pin {inst} {
  return [$inst getName]/[[[output_iterm $inst] getMTerm] getName]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# tree below a cell: every tree cell with its level, the pin it is fed on and the cell feeding it,
# and every sink pin with the level of the cell that drives it; the level counts the buffers, pads
# and clock gates from the root
proc walk {root} {
  global registers
  set cells [dict create [$root getName] [list 0 "" ""]]
  set sinks [list]
  set nets [list]
  set front [list $root]
  while {[llength $front] > 0} {
    set next [list]
    foreach inst $front {
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      lappend nets $net
      set level [lindex [dict get $cells [$inst getName]] 0]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin_name [$load getName]/[[$iterm getMTerm] getName]
        if {[is_sink $load]} {
          lappend sinks [list $pin_name $level [$inst getName] [dict exists $registers [$load getName]]]
          continue
        }
        dict set cells [$load getName] [list [expr {$level + 1}] $pin_name [$inst getName]]
        lappend next $load
      }
    }
    set front $next
  }
  return [list $cells $sinks $nets]
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  return [list $count [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock trees, func mode, corner $corner"
puts $report "layout $::env(CLOCK_DEF)"
puts $report "parasitics $::env(CLOCK_SPEF)"
puts $report ""

# trunks from the functional clock pins to the multiplexers
set trunk_ends {core_clk u_clock_reset.u_mux_g* adc_clk u_clock_reset.u_mux_adc* ring_clk u_clock_reset.u_mux_ring*}
foreach {port stop} $trunk_ends {
  set net [[$block findBTerm $port] getNet]
  set length [wire_length $net]
  set cells [dict create]
  set ends [list]
  set front [list $net]
  while {[llength $front] > 0} {
    set next [list]
    foreach front_net $front {
      foreach iterm [$front_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin_name [$load getName]/[[$iterm getMTerm] getName]
        if {[string match $stop [$load getName]] || [is_sink $load]} {
          lappend ends $pin_name
          continue
        }
        dict set cells [$load getName] [[$load getMaster] getName]
        set output [output_net $load]
        set length [expr {$length + [wire_length $output]}]
        lappend next $output
      }
    }
    set front $next
  }
  puts $report "trunk $port: [dict size $cells] cells, [format %.0f $length] um of wire"
  dict for {name master} $cells {
    puts $report [format "  %-40s %-14s %8.3f ns" $name $master [arrival [output_pin [$block findInst $name]]]]
  }
  foreach end $ends {
    puts $report [format "  end %-36s %23.3f ns" $end [arrival $end]]
  }
}
puts $report ""

# trees below each multiplexer
set groups [dict create]
set file [open $::env(SCAN_GROUPS)]
while {[gets $file line] >= 0} {
  if {![string match #* $line] && [llength $line] >= 5} {
    foreach mux [split [lindex $line 4] ,] {
      dict set groups $mux [lindex $line 0]
    }
  }
}
close $file

set summary [list]
set clock_arrivals [dict create]
set short_wire 50
dict for {mux group} $groups {
  lassign [walk [$block findInst $mux]] cells sinks nets
  set mux_output [arrival $mux/X]

  # cells by kind and master
  set masters [dict create]
  set pads 0
  set gates 0
  dict for {name entry} $cells {
    set master [[[$block findInst $name] getMaster] getName]
    if {$name eq $mux} {
      continue
    }
    dict incr masters $master
    if {[string match clock_pad_* $name]} {
      incr pads
    }
    if {[[[$block findInst $name] getMaster] findMTerm GCLK] ne "NULL"} {
      incr gates
    }
  }

  # levels and latency at the sinks
  set levels [dict create]
  set flop_arrivals [list]
  set macro_arrivals [list]
  set deepest ""
  foreach sink $sinks {
    lassign $sink pin_name level driver flop
    dict incr levels $level
    if {$flop} {
      lappend flop_arrivals [arrival $pin_name]
      dict lappend clock_arrivals [get_full_name [lindex [get_property [sta::find_pin $pin_name] clocks] 0]] \
        [arrival $pin_name]
    } else {
      lappend macro_arrivals [arrival $pin_name]
    }
    if {$deepest eq "" || $level > [lindex $deepest 1] || \
      ($level == [lindex $deepest 1] && [arrival $pin_name] > [arrival [lindex $deepest 0]])} {
      set deepest $sink
    }
  }
  set length 0.0
  foreach net $nets {
    set length [expr {$length + [wire_length $net]}]
  }
  lassign [statistics $flop_arrivals] flops mean least most
  lassign [statistics $macro_arrivals] macro_pins macro_mean
  set level_list [lsort -integer [dict keys $levels]]
  lappend summary [list $mux $group [expr {[dict size $cells] - 1}] $pads $gates [lindex $level_list 0] \
    [lindex $level_list end] $length $flops $mean $least $most $mux_output]

  puts $report "tree $mux ($group): [expr {[dict size $cells] - 1}] cells, $pads pads, $gates clock gates, \
[format %.0f $length] um of wire"
  puts $report "  multiplexer output at [format %.3f $mux_output] ns"
  puts $report [format "  flip-flops %d: mean %.3f min %.3f max %.3f, skew %.3f ns" \
    $flops $mean $least $most [expr {$most - $least}]]
  if {$macro_pins > 0} {
    lassign [statistics $macro_arrivals] - - macro_least macro_most
    puts $report [format "  macro clock pins %d: mean %.3f min %.3f max %.3f ns" $macro_pins $macro_mean \
      $macro_least $macro_most]
  }
  set master_counts [lmap {master count} [lsort -stride 2 -index 0 $masters] {string cat $master=$count}]
  puts $report "  masters: [join $master_counts {, }]"
  puts $report "  sinks by level: [join [lmap level $level_list {string cat $level:[dict get $levels $level]}] {, }]"

  # fanout of the cells at each level; a cell that drives one load over a short wire only delays
  # the clock, and one that drives it far repeats it
  set level_cells [dict create]
  set delays 0
  set repeaters 0
  dict for {name entry} $cells {
    set net [output_net [$block findInst $name]]
    if {$net ne "NULL"} {
      set loads [load_count $net]
      dict lappend level_cells [lindex $entry 0] $loads
      if {$loads == 1 && $name ne $mux} {
        if {[wire_length $net] < $short_wire} {
          incr delays
        } else {
          incr repeaters
        }
      }
    }
  }
  puts $report "  cells driving one load: $delays over less than $short_wire um, $repeaters over more"
  set fanouts [list]
  foreach level [lsort -integer [dict keys $level_cells]] {
    lassign [statistics [dict get $level_cells $level]] count mean_fanout - most_fanout
    lappend fanouts [format "%d:%dx%.1f(%d)" $level $count $mean_fanout [expr {int($most_fanout)}]]
  }
  puts $report "  cells at each level x mean fanout (max): [join $fanouts {, }]"

  # chain to the deepest sink, each cell with its own delay and the wire after it
  lassign $deepest pin_name level driver
  puts $report "  deepest sink $pin_name at level $level, [format %.3f [arrival $pin_name]] ns"
  set chain [list]
  set name $driver
  while {$name ne ""} {
    set chain [linsert $chain 0 $name]
    set name [lindex [dict get $cells $name] 2]
  }
  set next_input $pin_name
  set rows [list]
  foreach name [lreverse $chain] {
    set inst [$block findInst $name]
    set output [output_net $inst]
    set output_pin [output_pin $inst]
    set input_pin [lindex [dict get $cells $name] 1]
    set cell_delay [expr {$input_pin eq "" ? 0.0 : [arrival $output_pin] - [arrival $input_pin]}]
    set wire_delay [expr {[arrival $next_input] - [arrival $output_pin]}]
    lappend rows [format "    %-56s %-14s %4d %7.3f %7.3f %7.3f %7.0f" $name [[$inst getMaster] getName] \
      [load_count $output] $cell_delay $wire_delay [arrival $output_pin] [wire_length $output]]
    set next_input $input_pin
  }
  puts $report [format "    %-56s %-14s %4s %7s %7s %7s %7s" cell master fan cell_ns wire_ns out_ns wire_um]
  puts $report [join [lreverse $rows] "\n"]
  set path_length 0.0
  foreach name $chain {
    set path_length [expr {$path_length + [wire_length [output_net [$block findInst $name]]]}]
  }
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  lassign [[$block findInst [lindex [split $pin_name /] 0]] getLocation] sink_x sink_y
  puts $report [format "    %.0f um of wire on the way, %.0f um from the multiplexer in a straight line" $path_length \
    [expr {(abs($sink_x - $mux_x) + abs($sink_y - $mux_y)) / double($dbu)}]]
  puts $report ""
}

puts $report [format "%-32s %-5s %6s %5s %6s %4s %4s %8s %6s %8s %8s %8s %8s" multiplexer group cells pads gates \
  min max wire_um flops mean_ns min_ns max_ns mux_ns]
foreach row $summary {
  puts $report [format "%-32s %-5s %6d %5d %6d %4d %4d %8.0f %6d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
puts $report ""
dict for {clock arrivals} $clock_arrivals {
  lassign [statistics $arrivals] count mean least most
  puts $report [format "%-9s %5d flip-flops, mean %.3f min %.3f max %.3f, skew %.3f ns" $clock $count $mean $least \
    $most [expr {$most - $least}]]
}
close $report
