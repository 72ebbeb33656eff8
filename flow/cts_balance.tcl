source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# trees on global routes
# a trunk that crosses a macro row between two gaps is routed round the macros through a gap, at
# several times its placed length, which placement estimates do not see; the mean that global
# routes add to each tree is therefore read once, with the route stage's adjustments, and added to
# the placement estimates, which keep the spread inside each tree and time the pads
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing

# clock pins of the registers and macros below a multiplexer, each as instance, pin and whether it
# is a flip-flop
proc tree_sinks {mux} {
  set sinks [list]
  set nets [list [[$mux findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set next [list]
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
          lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [expr {[$master getType] ne "BLOCK"}]]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# mean late and early arrival over the clock pins below a multiplexer
proc tree_mean_arrivals {mux} {
  set late 0.0
  set early 0.0
  set sinks [tree_sinks $mux]
  foreach sink $sinks {
    set pin [get_pins [join [lrange $sink 0 1] /]]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $sinks]}] [expr {$early / [llength $sinks]}]]
}

# mean late arrival over the registers and macros below a multiplexer, and the latest late and
# earliest early arrival over its flip-flops of the rising and of the falling clock edge, on which
# the group edges are measured; a falling arrival counts from the clock's falling edge
proc tree_arrivals {mux} {
  global routed_excess
  lassign [dict get $routed_excess [$mux getName]] late_excess early_excess
  set total 0.0
  set latest [dict create rise "" fall ""]
  set earliest [dict create rise "" fall ""]
  set sinks [tree_sinks $mux]
  foreach sink $sinks {
    lassign $sink name pin_name flop
    set pin [get_pins $name/$pin_name]
    set total [expr {$total + [get_property $pin arrival_max_rise] + $late_excess}]
    if {!$flop} {
      continue
    }
    foreach kind {rise fall} {
      set late [expr {[get_property $pin arrival_max_$kind] + $late_excess}]
      set early [expr {[get_property $pin arrival_min_$kind] + $early_excess}]
      if {[dict get $latest $kind] eq "" || $late > [dict get $latest $kind]} {
        dict set latest $kind $late
      }
      if {[dict get $earliest $kind] eq "" || $early < [dict get $earliest $kind]} {
        dict set earliest $kind $early
      }
    }
  }
  return [list [expr {$total / [llength $sinks]}] [dict get $latest rise] [dict get $earliest rise] \
    [dict get $latest fall] [dict get $earliest fall]]
}

proc add_pad {mux name} {
  set box [$mux getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name scan_pad_$name -net_name scan_pad_$name
  estimate_parasitics -placement
}

# multiplexers by group and scan clock edge
set groups {
  0 0.0 {u_mux_g0 u_mux_adc}
  1 2.5 {u_mux_g1}
  2 5.0 {u_mux_g2}
  3 7.5 {u_mux_g3 u_mux_ring}
}
set muxes [dict create]
foreach {group edge names} $groups {
  foreach name $names {
    dict set muxes $name [$block findInst u_clock_reset.$name.u_cell]
  }
}

# what the global routes add to each tree's mean arrival over placement estimates
set routed_arrivals [dict create]
dict for {name mux} $muxes {
  dict set routed_arrivals $name [tree_mean_arrivals $mux]
}
estimate_parasitics -placement
set routed_excess [dict create]
dict for {name mux} $muxes {
  dict set routed_excess [$mux getName] [lmap routed [dict get $routed_arrivals $name] placed [tree_mean_arrivals $mux] {
    expr {$routed - $placed}
  }]
}

set before [dict create]
foreach {group edge names} $groups {
  foreach name $names {
    dict set before $name [expr {[lindex [tree_arrivals [dict get $muxes $name]] 0] - $edge}]
  }
}
set pads [dict create]
foreach {group edge names} $groups {
  foreach name $names {
    dict set pads $name 0
  }
}
unset_dont_touch [get_nets {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clock_adc* scan_clock_ring*}]
unset_dont_touch [get_cells u_clock_reset.u_mux_*.u_cell]

# scan clocks evened out
# the tree builder balances the functional tree by feeding each group multiplexer at its own depth,
# so below the multiplexers, where the scan clocks enter, the trees differ by the depth of their
# feeds, and the adc and ring trees are shorter still; each shorter tree gets pads on its scan clock
# input, which switch only in shift, up to the mean of the longest group tree
set main_trees {u_mux_g0 u_mux_g1 u_mux_g2 u_mux_g3}
set target [tcl::mathfunc::max {*}[lmap name $main_trees {dict get $before $name}]]
foreach {group edge names} $groups {
  foreach name $names {
    set mux [dict get $muxes $name]
    while {$target - ([lindex [tree_arrivals $mux] 0] - $edge) > 0.06 && [dict get $pads $name] < 24} {
      add_pad $mux $name
      dict incr pads $name
    }
  }
}

# group edges
# the eight edges of a cycle are measured as the check measures them, from the latest flip-flop of
# one edge to the earliest of the next at the slow corner with derates; an edge short of the limit
# and its margin gets a pad on the scan clock input of the tree that holds the later edge's earliest
# flip-flop, and every edge is measured again after each pad, since a pad narrows the edge that
# follows; an edge still short after 8 pads stops the stage
# these readings came out 0.14 to 0.20 ns above the routed design's, hence the margin
set least_spacing 1.6
set spacing_margin 0.2
set names_of [dict create]
foreach {group edge names} $groups {
  dict set names_of $group $names
}

# edge, as group and edge kind before and after it, and the time added to the later arrival
set cycle_edges {
  0 rise 1 rise 0.0
  1 rise 2 rise 0.0
  2 rise 3 rise 0.0
  3 rise 0 fall 0.0
  0 fall 1 fall 0.0
  1 fall 2 fall 0.0
  2 fall 3 fall 0.0
  3 fall 0 rise 20.0
}
set kind_index {rise {1 2} fall {3 4}}

proc edge_spacings {} {
  global cycle_edges kind_index names_of muxes
  set spacings [list]
  foreach {group kind next_group next_kind offset} $cycle_edges {
    set late_index [lindex [dict get $kind_index $kind] 0]
    set early_index [lindex [dict get $kind_index $next_kind] 1]
    set latest [tcl::mathfunc::max {*}[lmap name [dict get $names_of $group] {
      lindex [tree_arrivals [dict get $muxes $name]] $late_index
    }]]
    set earliest ""
    foreach name [dict get $names_of $next_group] {
      set early [expr {[lindex [tree_arrivals [dict get $muxes $name]] $early_index] + $offset}]
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set early_name $name
      }
    }
    lappend spacings [list "G$group $kind to G$next_group $next_kind" [expr {$earliest - $latest}] $early_name]
  }
  return $spacings
}

set edge_pads 0
while {1} {
  set spacings [edge_spacings]
  set worst [lindex [lsort -real -index 1 $spacings] 0]
  if {[lindex $worst 1] >= $least_spacing + $spacing_margin} {
    break
  }
  if {$edge_pads >= 8} {
    error "cts_balance: [lindex $worst 0] is [format %.3f [lindex $worst 1]] ns after 8 pads"
  }
  set name [lindex $worst 2]
  add_pad [dict get $muxes $name] $name
  dict incr pads $name
  incr edge_pads
}

set report [open $::env(REPORT_DIR)/cts_balance.rpt w]
puts $report [format "%-12s %10s %10s %10s %10s %6s" multiplexer before_ns after_ns latest_ns earliest_ns pads]
foreach {group edge names} $groups {
  foreach name $names {
    lassign [tree_arrivals [dict get $muxes $name]] mean latest earliest
    puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f %6d" $name [dict get $before $name] [expr {$mean - $edge}] \
      [expr {$latest - $edge}] [expr {$earliest - $edge}] [dict get $pads $name]]
  }
}
puts $report ""
puts $report [format "%-24s %10s" edge spacing_ns]
foreach spacing $spacings {
  puts $report [format "%-24s %10.3f" [lindex $spacing 0] [lindex $spacing 1]]
}
puts $report "pads for the edges: $edge_pads"
close $report
set_dont_touch [get_cells {u_clock_reset.u_mux_*.u_cell scan_pad_*}]
set_dont_touch [get_nets {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clock_adc* scan_clock_ring* scan_pad_*}]
detailed_placement

write_db $::env(STAGE_OUTPUT)
