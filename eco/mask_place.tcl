source [file dirname [info script]]/../flow/corners.tcl
read_modes
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set change_file [open $::env(ECO_CHANGES)]
set changes [read $change_file]
close $change_file
set report_dir $::env(REPORT_DIR)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# layout names carry escaped brackets
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# cells and nets as routed
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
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

# registers, clock gates and macros by the names that synthesis gives them
set cuts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    regsub {\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] {} identity
    dict set cuts $identity $inst
  }
}

remove_fillers
global_route -start_incremental

# the old logic behind a sink goes once nothing else reads it
set removed [list]
set destroyed [dict create]
proc sweep {net} {
  global removed destroyed
  if {[dict exists $destroyed $net]} {
    return
  }
  # a diode that guards the net goes with it
  set diodes {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach diode $diodes {
    lappend removed [list [$diode getName] sg13g2_antennanp]
    odb::dbInst_destroy $diode
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || ![string match CORE* [$master getType]] || [$master isFiller]} {
    return
  }
  set inputs [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

# nets of the patch
set eco_nets [dict create]
set net_count 0
proc eco_net {name} {
  global eco_nets net_count block
  if {![dict exists $eco_nets $name]} {
    dict set eco_nets $name [odb::dbNet_create $block eco_mask_net_[incr net_count]]
  }
  return [dict get $eco_nets $name]
}

set tie_count 0
proc source_net {source} {
  global cuts block db tie_count
  if {[dict exists $source new]} {
    return [eco_net [dict get $source new]]
  }
  if {[dict exists $source reuse]} {
    set name [dict get $source reuse]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [plain_name $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name in the layout"
    }
    return $net
  }
  if {[dict exists $source port]} {
    set port [$block findBTerm [layout_name [dict get $source port]]]
    if {$port eq "NULL"} {
      set port [$block findBTerm [dict get $source port]]
    }
    return [$port getNet]
  }
  if {[dict exists $source cut]} {
    set identity [dict get $source cut]
    if {![dict exists $cuts $identity]} {
      error "eco: no register, gate or macro $identity in the layout"
    }
    set iterm [[dict get $cuts $identity] findITerm [dict get $source pin]]
    if {$iterm eq "NULL"} {
      error "eco: $identity has no pin [dict get $source pin]"
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block eco_mask_net_[incr ::net_count]]
    }
    return [$iterm getNet]
  }
  if {[dict exists $source const]} {
    set master [expr {[dict get $source const] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {[dict get $source const] ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] eco_mask_tie_[incr tie_count]]
    set net [odb::dbNet_create $block eco_mask_tie_net_$tie_count]
    [$tie findITerm $pin] connect $net
    return $net
  }
  error "eco: unknown source $source"
}

# new registers and clock gates, as scan twins where the layout has scan
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set new_flops [list]
set new_gates [list]
set clock_sinks [list]
foreach register [dict get $changes registers] {
  set master [dict get $register master]
  if {[dict exists $twins $master]} {
    set master [dict get $twins $master]
  }
  set name [layout_name [dict get $register instance]]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set cuts [dict get $register name] $inst
  if {[dict get $register kind] eq "register"} {
    lappend new_flops $inst
  } else {
    lappend new_gates $inst
  }
}
foreach register [dict get $changes registers] {
  set inst [dict get $cuts [dict get $register name]]
  dict for {pin source} [dict get $register pins] {
    if {[dict exists $source clock]} {
      lappend clock_sinks [list $inst $pin [dict get $source clock]]
      continue
    }
    [$inst findITerm $pin] connect [source_net $source]
  }
}

# cone cells of the patch, named in their unit
set new_cells [list]
set cell_count 0
foreach cell [dict get $changes cells] {
  set name [dict get $cell name]
  set unit [expr {[string match u_*.* $name] ? "[lindex [split $name .] 0]." : ""}]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] ${unit}eco_mask_[incr cell_count]]
  lappend new_cells $inst
  dict for {pin source} [dict get $cell pins] {
    [$inst findITerm $pin] connect [source_net $source]
  }
}

# changed sinks of old cells take the new logic
foreach sink [dict get $changes sinks] {
  set identity [dict get $sink inst]
  if {![dict exists $cuts $identity]} {
    error "eco: no sink cell $identity in the layout"
  }
  set iterm [[dict get $cuts $identity] findITerm [dict get $sink pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net [dict get $sink source]]
  if {$old ne "NULL"} {
    sweep $old
  }
}
puts "eco: [llength $new_flops] flip-flops, [llength $new_gates] clock gates and [llength $new_cells] logic cells added, [llength $removed] cells removed"

# placement beside their logic: each new cell goes to the mean of the cells it connects to, old ones
# fixed, over a few passes; wide nets such as resets and scan_en say nothing about the place
set new_insts [concat $new_flops $new_gates $new_cells]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set positions [dict create]
set wide_net 16
for {set pass 0} {$pass < 10} {incr pass} {
  # a cell that only wide nets reach takes them in the last passes
  if {$pass == 8} {
    set wide_net 100000
  }
  foreach inst $new_insts {
    if {$pass >= 8 && [dict exists $positions [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $wide_net} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $is_new $name]} {
          if {![dict exists $positions $name]} {
            continue
          }
          lassign [dict get $positions $name] nx ny
        } else {
          lassign [center $neighbour] nx ny
        }
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
set core [$block getCoreArea]
set unplaced 0
foreach inst $new_insts {
  if {![dict exists $positions [$inst getName]]} {
    incr unplaced
    continue
  }
  lassign [dict get $positions [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
  error "eco: $unplaced new cells connect to nothing placed"
}

# start cells held in place for every step that could move them
proc hold_start_cells {hold} {
  global start_cells block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    if {$hold} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
    }
  }
}

# the new cells are spread among the held ones, so that a crowded spot does not push them far
hold_start_cells 1
global_placement -incremental -routability_driven -density 0.6
hold_start_cells 0

# legalize the new cells alone
proc legalize {} {
  global start_cells block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 1]
  }
}
legalize

# clock: the new flip-flops of an old gate take new leaf buffers, hung where the nearest leaf of that
# gate's tree hangs, so that no old leaf gains load; a new gate joins the nearest leaf of its group's
# tree that feeds clock gates, and drives its flip-flops through a trunk buffer and leaf buffers, as
# the other configuration gates do
set leaf_fanout 8
set leaf_master [$db findMaster sg13g2_buf_2]
set wide_leaf_master [$db findMaster sg13g2_buf_4]
set trunk_master [$db findMaster sg13g2_buf_4]
set clock_buffers 0

proc clock_net_leaves {root} {
  # nets below root, through buffers, that drive flip-flops
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        set drives_flop 1
      }
    }
    if {$drives_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc new_clock_buffer {master name input x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# sinks in groups of at most leaf_fanout, halved along the longer side until each group fits
proc clusters {iterms} {
  global leaf_fanout
  if {[llength $iterms] <= $leaf_fanout} {
    return [expr {[llength $iterms] > 0 ? [list $iterms] : {}}]
  }
  set xs [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [center [$iterm getInst]] $axis] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  # halves in whole groups, so that no group is left nearly empty
  set groups [expr {([llength $sorted] + $leaf_fanout - 1) / $leaf_fanout}]
  set half [expr {($groups / 2) * [llength $sorted] / $groups}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

# a leaf over a wide group takes the stronger buffer, to keep the clock slew under 150 ps
proc leaf_master {iterms} {
  global leaf_master wide_leaf_master
  set xs [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span > [ord::microns_to_dbu 80] ? $wide_leaf_master : $leaf_master}]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc leaves_for {sinks root} {
  global clock_buffers leaf_fanout
  set leaves [clock_net_leaves $root]
  set pending $sinks
  foreach group [clusters $pending] {
    lassign [centroid $group] x y
    # the new leaf hangs where an old leaf of this tree hangs, or on the root
    set parent $root
    set nearest -1
    foreach net $leaves {
      set buffer [[driver_of $net] getInst]
      set above [[$buffer findITerm A] getNet]
      if {[load_count $above] >= $leaf_fanout} {
        continue
      }
      set gap [distance [list $x $y] [center $buffer]]
      if {$nearest < 0 || $gap < $nearest} {
        set parent $above
        set nearest $gap
      }
    }
    set buffer [new_clock_buffer [leaf_master $group] eco_mask_clock_[incr clock_buffers] $parent $x $y]
    if {[dict exists $::start_nets [$parent getName]]} {
      lappend ::clock_joins [list [$parent getName] [$buffer getName]]
    }
    foreach iterm $group {
      $iterm connect [[$buffer findITerm X] getNet]
    }
    lappend leaves [[$buffer findITerm X] getNet]
  }
}

set clock_joins {}
set gate_sinks [dict create]
foreach item $clock_sinks {
  lassign $item inst pin clock
  if {$clock eq "tree"} {
    continue
  }
  dict lappend gate_sinks $clock [$inst findITerm $pin]
}

# gates of the patch first, so that their flip-flops see their trunk
foreach gate $new_gates {
  set name [plain_name [$gate getName]]
  set gate_clock [$gate findITerm CLK]
  regsub {\.[^.]+\.[^.]+$} $name {} unit
  set best NULL
  set best_distance 0
  foreach sibling [dict values $cuts] {
    if {[[$sibling getMaster] findMTerm GCLK] eq "NULL" || $sibling eq $gate} {
      continue
    }
    if {![string match $unit.* [plain_name [$sibling getName]]]} {
      continue
    }
    set net [[$sibling findITerm CLK] getNet]
    if {$net eq "NULL" || [load_count $net] >= $leaf_fanout} {
      continue
    }
    set gap [distance [center $gate] [center $sibling]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf with room beside the gates of $unit for $name"
  }
  $gate_clock connect $best
  lappend clock_joins [list [$best getName] [$gate getName]]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [dict get $gate_sinks [plain_name [$gate getName]]]
  dict unset gate_sinks [plain_name [$gate getName]]
  lassign [centroid $sinks] x y
  set trunk [new_clock_buffer $trunk_master eco_mask_clock_[incr clock_buffers] $gated $x $y]
  leaves_for $sinks [[$trunk findITerm X] getNet]
}

# flip-flops of old gates
dict for {gate sinks} $gate_sinks {
  if {![dict exists $cuts $gate]} {
    error "eco: no clock gate $gate in the layout"
  }
  leaves_for $sinks [[[dict get $cuts $gate] findITerm GCLK] getNet]
}
puts "eco: $clock_buffers clock buffers added"
set out [open $report_dir/mask_clock.rpt w]
puts $out "# existing clock net, new pin"
foreach join $clock_joins {
  puts $out [join $join " "]
}
close $out
puts "eco: [llength $clock_joins] new pins on [llength [lsort -unique [lmap join $clock_joins {lindex $join 0}]]] existing clock nets"
legalize

# shift enable: each group of new flip-flops takes a buffer of its own on the nearest shift enable net
set enable_master [$db findMaster sg13g2_buf_2]
set enable_buffers 0
set old_enables [list]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && ![dict exists $is_new [$inst getName]]} {
    lappend old_enables [list [center $inst] [$enable getNet]]
  }
}
set enable_pins [lmap inst [concat $new_flops $new_gates] {$inst findITerm SCE}]
foreach iterm $enable_pins {
  $iterm disconnect
}
foreach group [clusters $enable_pins] {
  lassign [centroid $group] x y
  set best NULL
  set best_distance 0
  foreach item $old_enables {
    lassign $item at net
    if {[load_count $net] >= $leaf_fanout} {
      continue
    }
    set gap [distance $at [list $x $y]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  set buffer [odb::dbInst_create $block $enable_master eco_mask_scan_enable_[incr enable_buffers]]
  [$buffer findITerm A] connect $best
  set output [odb::dbNet_create $block eco_mask_scan_enable_${enable_buffers}_out]
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $group {
    $iterm connect $output
  }
}

# chains: each new flip-flop goes into the group 3 run of a chain, at the link where it adds the least
# wire, with the same number added to every chain so that the chains stay equal
set chain_lines [list]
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
set chain_count [dict size $chains]
set per_chain [expr {([llength $new_flops] + $chain_count - 1) / $chain_count}]

proc link_points {members} {
  # places of the links that a group 3 flip-flop can take: scan_in to the first, inside the group 3 run,
  # and from its last to the first of group 2
  global block
  set points {}
  set previous scan_in
  foreach member $members {
    lassign $member group name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: chain member $name is not in the layout"
    }
    lappend points [list $previous $inst]
    if {$group ne "G3"} {
      break
    }
    set previous $inst
  }
  return $points
}

proc insertion_cost {link flop} {
  lassign $link before after
  set at [center $flop]
  set next [center $after]
  if {$before eq "scan_in"} {
    return [distance $at $next]
  }
  set last [center $before]
  return [expr {[distance $last $at] + [distance $at $next] - [distance $last $next]}]
}

set chain_of [dict create]
set taken [dict create]
set candidates {}
foreach flop $new_flops {
  dict for {chain members} $chains {
    set best -1
    foreach link [link_points $members] {
      set cost [insertion_cost $link $flop]
      if {$best < 0 || $cost < $best} {
        set best $cost
      }
    }
    lappend candidates [list $best $chain $flop]
  }
}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate cost chain flop
  if {[dict exists $chain_of [$flop getName]] || [dict get [dict merge [dict create $chain 0] $taken] $chain] >= $per_chain} {
    continue
  }
  dict set chain_of [$flop getName] $chain
  dict incr taken $chain
}

set scan_wire 0
foreach flop $new_flops {
  set chain [dict get $chain_of [$flop getName]]
  set members [dict get $chains $chain]
  set best -1
  set best_link {}
  foreach link [link_points $members] {
    set cost [insertion_cost $link $flop]
    if {$best < 0 || $cost < $best} {
      set best $cost
      set best_link $link
    }
  }
  incr scan_wire $best
  lassign $best_link before after
  set after_data [$after findITerm SCD]
  set link_net [$after_data getNet]
  $after_data disconnect
  [$flop findITerm SCD] connect $link_net
  $after_data connect [[$flop findITerm Q] getNet]

  # the member list follows the new order
  set index [lsearch -exact [lmap member $members {lindex $member 1}] [$after getName]]
  if {$index < 0} {
    error "eco: [$after getName] is not on chain $chain"
  }
  dict set chains $chain [linsert $members $index [list G3 [$flop getName]]]
}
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
puts [format "eco: %d flip-flops stitched, at most %d a chain, %.0f um of chain links added" \
  [dict size $chain_of] $per_chain [ord::dbu_to_microns $scan_wire]]
legalize

# nets whose pins changed or moved lose their wires, and are routed again
proc reroute_touched {} {
  global block start_nets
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
  return $touched
}
set touched [reroute_touched]
puts "eco: $touched nets to route"
global_route -end_incremental
global_connect

# timing on the global routes, before any repair
proc report_timing_to {name} {
  global report_dir
  estimate_parasitics -global_routing
  report_corners $report_dir/${name}_slack.rpt
  set report $report_dir/${name}_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report
}
report_timing_to mask_placed

# repair with the start cells held as they are: buffers on their nets, and new cells sized, so that
# no start cell is resized or moved; the margins are those of the release's own repair stage
global_route -start_incremental
set held_cells [list]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
hold_start_cells 1
repair_design
set setup_margin 0.4
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
hold_start_cells 0
legalize
set touched [reroute_touched]
puts "eco: $touched nets to route after repair"
global_route -end_incremental
global_connect
report_timing_to mask_repaired

# change list against the start
set out [open $report_dir/mask_cells.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    puts $out "added    $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    puts $out "resized  $name [lindex [dict get $start_cells $name] 0] [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start_cells $name] 2] ne [$inst getLocation]} {
    puts $out "moved    $name [lindex [dict get $start_cells $name] 2] [$inst getLocation]"
  }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $out "removed  $name [lindex $cell 0]"
  }
}
close $out

write_db $::env(STAGE_OUTPUT)
