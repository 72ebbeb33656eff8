source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/free_sites.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]

# nets as routed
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

global_route -start_incremental
read_free_sites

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
  if {![$inst isPlaced] || ![string match CORE* [[$inst getMaster] getType]] || [[$inst getMaster] isFiller]} {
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

# every cell of the design must reach each kind of spare within island_reach; an island reaches a
# cell by the cell's distance to its place and its own spread, and a cell that no island reaches
# so, as at a sparse square's edge or where a dense spot spread an island, takes an island of its
# own at the farthest such cell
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
puts [format "spare: %d lattice islands and %d more at far cells; every cell within %.0f um of each kind" \
  [expr {[dict size $islands] - $extra}] $extra [ord::dbu_to_microns [tcl::mathfunc::max {*}$nearest]]]
puts "spare: [dict size $islands] spare islands, [llength $spares] spare cells and [llength $spare_ties] tie cells"
global_connect

# spares and their ties stay as placed for every later step
foreach inst [concat $spares $spare_ties] {
  $inst setDoNotTouch 1
}

# the islands' tie nets are the only new nets, and no routed net may have lost or moved a pin
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    incr new_nets
  } elseif {[dict get $start_nets $name] ne [net_pins $net]} {
    error "spare: routed net $name changed"
  }
}
puts "spare: $new_nets nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/spare_congestion.rpt

# decap where four or more sites are free, plain fill in the narrower gaps, ahead of detailed
# routing so that the router keeps the new wires clear of the decap cells' Metal1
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
puts [format "spare: %d decap cells, %.1f%% of the free sites left as plain fill" $decap \
  [expr {100.0 * $fill_area / ($fill_area + $decap_area)}]]

# spare cells and their places
set out [open $::env(REPORT_DIR)/spare_cells.rpt w]
foreach inst [concat $spares $spare_ties] {
  puts $out "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $out

write_db $::env(STAGE_OUTPUT)
