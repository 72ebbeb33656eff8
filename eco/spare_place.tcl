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

# registers, gates and macros by the names that synthesis gives them
set cuts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    regsub {\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] {} identity
    dict set cuts $identity $inst
  }
}

# plain fill goes; the decap and fill come back once the new cells are placed
remove_fillers
global_route -start_incremental

# free sites: the rows, and the cells on them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $row_segments]]
set occupied [dict create]
foreach y $row_levels {
  dict set occupied $y {}
}
proc occupy {inst} {
  global occupied row_height
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $occupied $y]} {
      dict set occupied $y [lsort -integer -index 0 [concat [dict get $occupied $y] [list [list [$box xMin] [$box xMax]]]]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]]} {
    occupy $inst
  }
}

# the legal place nearest x y with room for width, on the site grid of its row
proc free_place {x y width} {
  global row_levels row_segments occupied site_width
  set best {}
  set best_distance -1
  set levels [lsort -integer -index 0 [lmap level $row_levels {list [expr {abs($level - $y)}] $level}]]
  foreach item $levels {
    lassign $item gap level
    if {$best_distance >= 0 && $gap >= $best_distance} {
      break
    }
    foreach segment [dict get $row_segments $level] {
      lassign $segment left right orient
      set edges [list $left]
      foreach interval [dict get $occupied $level] {
        lassign $interval from to
        if {$to <= $left || $from >= $right} {
          continue
        }
        lappend edges $from $to
      }
      lappend edges $right
      foreach {from to} $edges {
        # gap from..to, snapped to the row's sites
        set start [expr {$left + (($from - $left + $site_width - 1) / $site_width) * $site_width}]
        set end [expr {$to - $width}]
        if {$end < $start} {
          continue
        }
        set want [expr {$x - $width / 2}]
        set want [expr {$left + round(double($want - $left) / $site_width) * $site_width}]
        set place [expr {max($start, min($end - (($end - $left) % $site_width), $want))}]
        set spread [expr {abs($place + $width / 2 - $x) + $gap}]
        if {$best_distance < 0 || $spread < $best_distance} {
          set best [list $place $level $orient]
          set best_distance $spread
        }
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free place for $width near $x $y"
  }
  return $best
}

proc place_at {inst x y} {
  lassign [free_place $x $y [[$inst getMaster] getWidth]] px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  occupy $inst
}

# the old logic behind a sink goes once nothing else reads it
set removed [list]
set destroyed [dict create]
proc sweep {net} {
  global removed destroyed
  if {[dict exists $destroyed $net]} {
    return
  }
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
    dict set eco_nets $name [odb::dbNet_create $block eco_spare_net_[incr net_count]]
  }
  return [dict get $eco_nets $name]
}

set tie_count 0
set const_ties [list]
proc source_net {source} {
  global cuts block db tie_count const_ties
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
      error "eco: no register, tie or macro $identity in the layout"
    }
    set iterm [[dict get $cuts $identity] findITerm [dict get $source pin]]
    if {$iterm eq "NULL"} {
      error "eco: $identity has no pin [dict get $source pin]"
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block eco_spare_net_[incr ::net_count]]
    }
    return [$iterm getNet]
  }
  if {[dict exists $source const]} {
    set master [expr {[dict get $source const] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {[dict get $source const] ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] eco_spare_tie_[incr tie_count]]
    lappend const_ties $tie
    set net [odb::dbNet_create $block eco_spare_tie_net_$tie_count]
    [$tie findITerm $pin] connect $net
    return $net
  }
  error "eco: unknown source $source"
}

# revision ties: the patch's only new cut cells
set revision_ties [list]
foreach register [dict get $changes registers] {
  if {[dict get $register kind] ne "tie"} {
    error "eco: the patch adds [dict get $register kind] [dict get $register name]; this stage adds only ties"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $register master]] [layout_name [dict get $register instance]]]
  dict set cuts [dict get $register name] $inst
  lappend revision_ties $inst
}
foreach register [dict get $changes registers] {
  set inst [dict get $cuts [dict get $register name]]
  dict for {pin source} [dict get $register pins] {
    [$inst findITerm $pin] connect [source_net $source]
  }
}

# cone cells of the patch, named in their unit
set new_cells [list]
set cell_count 0
foreach cell [dict get $changes cells] {
  set name [dict get $cell name]
  set unit [expr {[string match u_*.* $name] ? "[lindex [split $name .] 0]." : ""}]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] ${unit}eco_spare_[incr cell_count]]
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
puts "eco: [llength $revision_ties] revision ties and [llength $new_cells] logic cells added, [llength $removed] cells removed"

# new cells start at the mean place of the cells they connect to, over a few passes
set new_insts [concat $new_cells $const_ties $revision_ties]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set positions [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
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
foreach inst [concat $new_cells $const_ties] {
  if {![dict exists $positions [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

# each revision bit's pair side by side in one row, at the place of the cell that drives the bit
set pair_width [expr {[[$db findMaster sg13g2_tiehi] getWidth] + [[$db findMaster sg13g2_tielo] getWidth]}]
set pairs [dict create]
foreach tie $revision_ties {
  regsub {\.u_(high|low)$} [plain_name [$tie getName]] {} bit
  dict lappend pairs $bit $tie
}
dict for {bit ties} $pairs {
  if {[llength $ties] != 2} {
    error "eco: revision bit $bit has [llength $ties] tie cells"
  }
  set anchor {}
  foreach tie $ties {
    if {[dict exists $positions [$tie getName]]} {
      set anchor [dict get $positions [$tie getName]]
    }
  }
  if {$anchor eq {}} {
    error "eco: revision bit $bit drives nothing"
  }
  lassign [free_place {*}$anchor $pair_width] px py orient
  set x $px
  foreach tie [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $ties] {
    $tie setOrient $orient
    $tie setLocation $x $py
    $tie setPlacementStatus PLACED
    occupy $tie
    set x [expr {$x + [[$tie getMaster] getWidth]}]
  }
}

# cone cells on the free sites nearest their mean places
foreach inst [concat $new_cells $const_ties] {
  place_at $inst {*}[dict get $positions [$inst getName]]
}

# spare islands: one on each lattice square that holds standard cells, at the cell nearest the
# square's centre
set pitch [ord::microns_to_dbu 120]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lattice_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lattice_rows}]
set anchors [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  lassign [center $inst] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
  set row [expr {min($lattice_rows - 1, int(($y - [$core yMin]) / $step_y))}]
  set middle [list [expr {round([$core xMin] + ($column + 0.5) * $step_x)}] [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]]
  set gap [distance [list $x $y] $middle]
  set key [list $column $row]
  if {![dict exists $anchors $key] || $gap < [lindex [dict get $anchors $key] 0]} {
    dict set anchors $key [list $gap $x $y]
  }
}

set island {
  sdfrbpq sg13g2_sdfrbpq_1 2
  mux2 sg13g2_mux2_1 1
  xnor2 sg13g2_xnor2_1 1
  a22oi sg13g2_a22oi_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_2 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
}
set tie_fanout 8
set spares [list]
set spare_ties [list]

# one island on the free sites nearest x y, largest cells first; gives the farthest cell's distance
proc place_island {prefix x y} {
  global island tie_fanout spares spare_ties block db
  set pins [list]
  set members [list]
  foreach {kind master count} $island {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      place_at $inst $x $y
      lappend spares $inst
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
  }

  # every input low, at most tie_fanout on a tie cell
  set ties [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$index]
    place_at $tie $x $y
    lappend spare_ties $tie
    lappend members $tie
    set net [odb::dbNet_create $block ${prefix}_tie_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  set spread 0
  foreach inst $members {
    set spread [expr {max($spread, [distance [center $inst] [list $x $y]])}]
  }
  return $spread
}

set islands [dict create]
foreach key [lsort -dictionary [dict keys $anchors]] {
  lassign $key column row
  lassign [dict get $anchors $key] gap x y
  dict set islands $key [list $x $y [place_island [format "spare_x%02d_y%02d" $column $row] $x $y]]
}

# every cell of the design, new cones included, must reach each kind of spare within island_reach;
# an island reaches a cell by the cell's distance to its place and its own spread, and a cell that
# no island reaches so, as at a sparse square's edge or where a dense spot spread an island, takes an
# island of its own at the farthest such cell
set island_reach [ord::microns_to_dbu 140]
set points [list]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]] && ![[$inst getMaster] isFiller] &&
      ![string match spare_x* [$inst getName]]} {
    lappend points [center $inst]
  }
}
set nearest [lrepeat [llength $points] -1]
proc closer {x y spread} {
  global points nearest
  set index 0
  foreach point $points {
    set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) + $spread}]
    if {[lindex $nearest $index] < 0 || $gap < [lindex $nearest $index]} {
      lset nearest $index $gap
    }
    incr index
  }
}
dict for {key item} $islands {
  closer {*}$item
}
set extra 0
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $island_reach} {
    break
  }
  lassign [lindex $points [lsearch -exact -integer $nearest $worst]] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
  set row [expr {min($lattice_rows - 1, int(($y - [$core yMin]) / $step_y))}]
  set prefix [format "spare_x%02d_y%02d%c" $column $row [expr {97 + $extra}]]
  set spread [place_island $prefix $x $y]
  dict set islands [list $column $row $extra] [list $x $y $spread]
  incr extra
  closer $x $y $spread
}
puts [format "eco: %d lattice islands and %d more at far cells; every cell within %.0f um of each kind" \
  [expr {[dict size $islands] - $extra}] $extra [ord::dbu_to_microns [tcl::mathfunc::max {*}$nearest]]]
puts "eco: [dict size $islands] spare islands, [llength $spares] spare cells and [llength $spare_ties] tie cells"
global_connect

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

# timing on the global routes
proc report_timing_to {name} {
  global report_dir
  estimate_parasitics -global_routing
  report_corners $report_dir/${name}_slack.rpt
  set report $report_dir/${name}_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report
}
report_timing_to spare_placed

# repair of the new cones alone: start cells, spares and ties untouched and locked
set held_cells [list]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match spare_* [$inst getName]] || [lsearch -exact $revision_ties $inst] >= 0} {
    $inst setDoNotTouch 1
    lappend held_cells [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design
set setup_margin 0.4
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach item $held_cells {
  lassign $item inst status
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
set touched [reroute_touched]
puts "eco: $touched nets to route after repair"
global_route -end_incremental
report_timing_to spare_repaired

# spares and ties stay as placed for every later step
foreach inst [concat $spares $spare_ties $revision_ties] {
  $inst setDoNotTouch 1
}

# decap where four or more sites are free, plain fill in the narrower gaps, ahead of detailed
# routing so that the router keeps its wires clear of the decap cells' Metal1
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set decap 0
set decap_area 0
set fill_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decap
    set decap_area [expr {$decap_area + $area}]
  } else {
    set fill_area [expr {$fill_area + $area}]
  }
}
puts [format "eco: %d decap cells, %.1f%% of the free sites left as plain fill" $decap \
  [expr {100.0 * $fill_area / ($fill_area + $decap_area)}]]

# change list against the start
set out [open $report_dir/spare_cells.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    puts $out "added    $name $master"
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
    puts $out "resized  $name [lindex [dict get $start_cells $name] 0] $master"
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
