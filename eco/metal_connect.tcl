source [file dirname [info script]]/../flow/corners.tcl
read_modes
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set change_file [open $::env(ECO_CHANGES)]
set changes [read $change_file]
close $change_file

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# layout names carry escaped brackets
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  global block
  set net [$block findNet [layout_name $name]]
  if {$net eq "NULL"} {
    error "metal: no net $name in the layout"
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    error "metal: no cell $name in the layout"
  }
  return $inst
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# spares and revision ties are dont_touch, which refuses any new connection, so each is released for
# its own edit and held again after it
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# cells and nets as routed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# slack before the change at every pin that the change moves, at the slow corner on placement estimates
estimate_parasitics -placement
set moved_slack [dict create]
foreach move [dict get $changes moves] {
  set pin [get_pins -quiet "[layout_name [dict get $move inst]]/[dict get $move pin]"]
  set path [lindex [find_timing_paths -through $pin -corner slow -path_delay max] 0]
  dict set moved_slack [dict get $move to] [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
  puts [format "metal: %s/%s has %.3f ns of setup slack at slow" [dict get $move inst] [dict get $move pin] \
    [dict get $moved_slack [dict get $move to]]]
}

global_route -start_incremental

# free spares by kind: a spare whose outputs drive nothing
set spares [dict create]
foreach inst [$block getInsts] {
  # islands of the lattice, and the letter-suffixed ones that release 1.3 added for reach
  if {![regexp {^spare_x\d+_y\d+[a-z]?_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

# new nets of the change, and the cells each gate meets on them
set gates [dict get $changes gates]
set new_nets [dict create]
foreach gate $gates {
  dict for {pin net} [dict get $gate pins] {
    if {[$block findNet [layout_name $net]] eq "NULL"} {
      dict set new_nets $net 1
    }
  }
}
foreach move [dict get $changes moves] {
  dict set new_nets [dict get $move to] 1
}
proc partners {gate} {
  # places of the old cells on the gate's nets: the driver of each old net it reads, the cell of each
  # moved pin on the net that it drives
  global block changes new_nets
  set places {}
  dict for {pin net} [dict get $gate pins] {
    if {![dict exists $new_nets $net]} {
      set driver [driver_of [find_net $net]]
      if {$driver ne "NULL"} {
        lappend places [center [$driver getInst]]
      }
    }
    foreach move [dict get $changes moves] {
      if {[dict get $move to] eq $net} {
        lappend places [center [find_inst [dict get $move inst]]]
      }
    }
  }
  return $places
}
proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# each gate's target is the mean of its old partners; a gate with none, such as the new flip-flop, takes
# the mean of the gates that share its nets
set targets [dict create]
foreach gate $gates {
  set places [partners $gate]
  if {[llength $places] > 0} {
    dict set targets [dict get $gate role] [mean $places]
  }
}
foreach gate $gates {
  if {[dict exists $targets [dict get $gate role]]} {
    continue
  }
  set places {}
  foreach other $gates {
    if {$other eq $gate || ![dict exists $targets [dict get $other role]]} {
      continue
    }
    foreach net [dict values [dict get $gate pins]] {
      if {$net in [dict values [dict get $other pins]]} {
        lappend places [dict get $targets [dict get $other role]]
      }
    }
  }
  if {[llength $places] == 0} {
    error "metal: nothing places [dict get $gate role]"
  }
  dict set targets [dict get $gate role] [mean $places]
}

# the gates on the path into each moved pin: back from the pin through new nets of one load, so that
# the shared stop net and the flip-flop's output, which arrive early, are side inputs
set driven_by [dict create]
foreach gate $gates {
  dict for {pin net} [dict get $gate pins] {
    if {[dict exists $new_nets $net] && $pin in {X Y Q}} {
      dict set driven_by $net $gate
    }
  }
}
proc new_loads {net} {
  global gates changes
  set count 0
  foreach gate $gates {
    foreach value [dict values [dict get $gate pins]] {
      if {$value eq $net} {
        incr count
      }
    }
  }
  foreach move [dict get $changes moves] {
    if {[dict get $move to] eq $net} {
      incr count
    }
  }
  return $count
}
set path_of [dict create]
dict for {moved slack} $moved_slack {
  set queue [list $moved]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $driven_by $net]} {
      continue
    }
    set gate [dict get $driven_by $net]
    if {[dict get $gate master] eq "sg13g2_sdfrbpq_1"} {
      continue
    }
    dict lappend path_of [dict get $gate role] $moved
    dict for {pin input} [dict get $gate pins] {
      if {$input ne $net && [dict exists $driven_by $input] && [new_loads $input] == 1} {
        lappend queue $input
      }
    }
  }
}
set path_gates [dict create]
dict for {role moved_nets} $path_of {
  foreach moved $moved_nets {
    dict incr path_gates $moved
  }
}

# the nearest free spare of each gate's kind, provided that the detours of the gates on a moved pin's
# path stay inside that path's slack; the estimate takes 0.12 ns for each new gate on the path and
# 0.5 ps for each um of detour at the slow corner, and keeps 0.05 ns
set gate_delay 0.12
set wire_delay 0.0005
set slack_margin 0.05
set path_detour [dict create]
set chosen [dict create]
set out [open $report_dir/metal_spares.rpt w]
puts $out "# role kind spare x_um y_um distance_to_target_um"
foreach gate $gates {
  set role [dict get $gate role]
  set master [dict get $gate master]
  set target [dict get $targets $role]
  set candidates {}
  foreach spare [dict get $spares $master] {
    lappend candidates [list [distance [center $spare] $target] $spare]
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap spare
    set fits 1
    set detour [ord::dbu_to_microns [expr {2 * $gap}]]
    foreach moved [expr {[dict exists $path_of $role] ? [dict get $path_of $role] : {}}] {
      set used [expr {[dict exists $path_detour $moved] ? [dict get $path_detour $moved] : 0}]
      if {[dict get $path_gates $moved] * $gate_delay + ($used + $detour) * $wire_delay >
          [dict get $moved_slack $moved] - $slack_margin} {
        set fits 0
      }
    }
    if {$fits} {
      set best $spare
      break
    }
  }
  if {$best eq {}} {
    error "metal: no free $master has the slack for $role"
  }
  foreach moved [expr {[dict exists $path_of $role] ? [dict get $path_of $role] : {}}] {
    dict set path_detour $moved [expr {[dict get [dict merge [dict create $moved 0] $path_detour] $moved] + $detour}]
  }
  dict set chosen $role $best
  set spares [dict replace $spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]]
  lassign [center $best] x y
  puts $out "$role $master [$best getName] [microns $x] [microns $y] [microns [distance [center $best] $target]]"
  puts "metal: $role on [$best getName], [microns [distance [center $best] $target]] um from its target"
}
close $out

# the gates' pins leave their tie nets for the functional nets
foreach net [dict keys $new_nets] {
  if {[odb::dbNet_create $block [layout_name $net]] eq "NULL"} {
    error "metal: net $net exists"
  }
}
set spare_ties {}
foreach gate $gates {
  set inst [dict get $chosen [dict get $gate role]]
  dict for {pin net} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend spare_ties [$iterm getNet]
    }
    reconnect $iterm [find_net $net]
  }
}
foreach move [dict get $changes moves] {
  reconnect [[find_inst [dict get $move inst]] findITerm [dict get $move pin]] [find_net [dict get $move to]]
}
set flop [dict get $chosen stop_on_loss]

# clock: the nearest leaf with room of the tree that clocks the register's neighbour, ungated
proc tree_top {net} {
  # the net above a buffer tree, driven by a port or by a cell that is not a buffer
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaf_fanout 8
set neighbour [find_inst [dict get $changes clock_neighbour]]
set source [tree_top [[$neighbour findITerm CLK] getNet]]
set best NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops == 0 || [load_count $net] >= $leaf_fanout || [tree_top $net] ne $source} {
    continue
  }
  set gap [distance [center [$driver getInst]] [center $flop]]
  if {$best eq "NULL" || $gap < $best_gap} {
    set best $net
    set best_gap $gap
  }
}
if {$best eq "NULL"} {
  error "metal: no clock leaf with room below [$source getName]"
}
reconnect [$flop findITerm CLK] $best
puts "metal: clock from [$best getName] ([load_count $best] pins now, [microns $best_gap] um), below [$source getName]"

# reset and shift enable: the nearest net with room of the neighbour's own reset tree and of the shift
# enable tree
proc nearest_on_tree {pin root_pin place limit} {
  global block
  set root [tree_top [$root_pin getNet]]
  set best NULL
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    set driver [driver_of $net]
    if {[load_count $net] >= $limit || $driver eq "NULL"} {
      continue
    }
    set gap [distance [center [$driver getInst]] $place]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "metal: no net with room on the tree of [$root getName]"
  }
  reconnect $pin $best
  puts "metal: [[$pin getMTerm] getName] from [$best getName] ([load_count $best] pins now, [microns $best_gap] um)"
}
nearest_on_tree [$flop findITerm RESET_B] [$neighbour findITerm RESET_B] [center $flop] 8
nearest_on_tree [$flop findITerm SCE] [$neighbour findITerm SCE] [center $flop] 8

# chain: the link of a group 3 run where the flip-flop adds the least wire
set chains [dict create]
set chain_file [open $::env(SCAN_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  # split by hand, since the names hold backslashes that a Tcl list would drop
  lassign [split $line " "] chain position group name
  dict lappend chains $chain [list $group $name]
}
close $chain_file
set best {}
dict for {chain members} $chains {
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members [expr {$index - 1}]] before_group before_name
    lassign [lindex $members $index] after_group after_name
    if {$before_group ne "G3" || $after_group ne "G3"} {
      continue
    }
    set before [$block findInst $before_name]
    set after [$block findInst $after_name]
    set cost [expr {[distance [center $before] [center $flop]] + [distance [center $flop] [center $after]]
                    - [distance [center $before] [center $after]]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $chain $index $before $after]
    }
  }
}
lassign $best cost chain index before after
set after_data [$after findITerm SCD]
set link_net [$after_data getNet]
if {$link_net ne [[$before findITerm Q] getNet]} {
  error "metal: [$after getName] does not take its scan data from [$before getName]"
}
reconnect [$flop findITerm SCD] $link_net
reconnect $after_data [[$flop findITerm Q] getNet]
dict set chains $chain [linsert [dict get $chains $chain] $index [list G3 [$flop getName]]]
puts "metal: chain $chain between [$before getName] and [$after getName], [microns $cost] um of link added"
set chain_file [open $::env(SCAN_CHAINS_OUT) w]
puts $chain_file "# chain position group instance"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $chain_file "$chain $position [lindex $member 0] [lindex $member 1]"
    incr position
  }
}
close $chain_file

# group list with the new counts
set group_counts [dict create]
dict for {chain members} $chains {
  foreach member $members {
    dict incr group_counts [list [lindex $member 0] $chain]
  }
}
set groups_in [open $::env(SCAN_GROUPS_IN)]
set groups_out [open $::env(SCAN_GROUPS_OUT) w]
while {[gets $groups_in line] >= 0} {
  if {[string match #* $line]} {
    puts $groups_out $line
    continue
  }
  lassign $line group clock count shares muxes
  set group_shares [lmap chain [dict keys $chains] {dict get $group_counts [list $group $chain]}]
  set total [tcl::mathop::+ {*}$group_shares]
  puts $groups_out "$group $clock $total [tcl::mathfunc::min {*}$group_shares]-[tcl::mathfunc::max {*}$group_shares] $muxes"
}
close $groups_in
close $groups_out

# revision bit from its tie-low to its tie-high cell
set pair [dict get $changes revision pair]
set low [find_inst $pair.u_low]
set high [find_inst $pair.u_high]
set bit_net [[$low findITerm L_LO] getNet]
set open_net [[$high findITerm L_HI] getNet]
if {$bit_net eq "NULL" || [load_count $bit_net] == 0 || ($open_net ne "NULL" && [load_count $open_net] > 0)} {
  error "metal: the revision bit is not held by [$low getName] alone"
}
reconnect [$high findITerm L_HI] $bit_net
reconnect [$low findITerm L_LO] $open_net
puts "metal: revision bit [$bit_net getName] ([load_count $bit_net] loads) moved to [$high getName]"

# the new register's name on the spare, for the sign-off's frozen and structure checks
set out [open $report_dir/metal_cells.rpt w]
puts $out "# role spare"
dict for {role inst} $chosen {
  puts $out "$role [$inst getName]"
}
close $out

# nets whose pins changed lose their wires and are routed again; tie nets of the spares that lost
# every pin go
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "metal: $rerouted nets to route"
global_route -end_incremental
global_connect

# cells against the start: a change in metal alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal: cells added, moved or resized: [lrange $changed 0 9]"
}

# slack of each new net at both corners, on the global routes
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
estimate_parasitics -global_routing
report_corners $report_dir/metal_connect_slack.rpt
set out [open $report_dir/metal_nets.rpt w]
puts $out "# net pins length_um setup_slack_slow_ns hold_slack_fast_ns"
foreach name [lsort [dict keys $new_nets]] {
  set net [find_net $name]
  set pin [get_pins -quiet -of_objects [get_nets [layout_name $name]] -filter "direction == output"]
  set setup [lindex [find_timing_paths -through $pin -corner slow -path_delay max] 0]
  set hold [lindex [find_timing_paths -through $pin -corner fast -path_delay min] 0]
  puts $out [format "%s %d %s %s %s" $name [llength [$net getITerms]] \
    [microns [net_span $net]] \
    [expr {$setup eq "" ? "-" : [format %.3f [get_property $setup slack]]}] \
    [expr {$hold eq "" ? "-" : [format %.3f [get_property $hold slack]]}]]
}
close $out

write_db $::env(STAGE_OUTPUT)
