proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# rows by level, and the cells placed on them
proc read_free_sites {} {
  global site_width row_height row_segments row_levels occupied
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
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
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]]} {
      occupy $inst
    }
  }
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
    error "no free place for $width near $x $y"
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
