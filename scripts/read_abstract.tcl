source flow/settings.tcl
source flow/supply_taps.tcl
read_db $::env(STAGE_INPUT)
read_lef $::env(ABSTRACT_LEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL  no macro $design in $::env(ABSTRACT_LEF)"
  exit 1
}
set failures {}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [$master getWidth] by [$master getHeight] against the die [$die dx] by [$die dy]"
}

# each port of the block is a pin of the abstract with its direction, layer and shape
proc shapes {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set layers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend failures "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the block"
  }
  set abstract_shapes [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  foreach shape $abstract_shapes {
    dict incr layers [lindex $shape 0]
  }
  if {$name in {VDD VSS}} {
    continue
  }
  set block_shapes [shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
  if {$abstract_shapes ne $block_shapes} {
    lappend failures "$name has $abstract_shapes in the abstract and $block_shapes in the block"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend failures "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] ports in the block"
}

# supply pins on the straps under the chip's taps
set dbu [$block getDbUnitsPerMicron]
dict for {net taps} [read_supply_taps $::env(TAP_CONFIG)] {
  set mterm [$master findMTerm $net]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  foreach tap $taps {
    lassign $tap layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] &&
          [$box yMin] <= $y && $y <= [$box yMax]} {
        set found 1
      }
    }
    if {!$found} {
      lappend failures "tap $net $tap lands on no pin of the abstract"
    }
  }
  puts "$net: [llength $boxes] pin shapes, [join [lmap box $boxes {format "%s x %.2f to %.2f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]}] {, }]"
}

# blockages cover the die from Metal1 to TopMetal1 and leave TopMetal2 free
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    dict set blocked $layer 1
  }
  if {$layer eq "TopMetal2"} {
    lappend failures "TopMetal2 is blocked"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $blocked $layer]} {
    lappend failures "$layer is not blocked over the die"
  }
}
if {[dict exists $layers TopMetal2]} {
  lappend failures "pins on TopMetal2"
}

puts [format "macro %s, %.2f by %.2f um, %d pins, pin shapes by layer: %s, blocked: %s" $design \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength [$master getMTerms]] $layers [dict keys $blocked]]
if {[llength $failures] > 0} {
  puts "FAIL  abstract: [llength $failures] faults, such as [lindex $failures 0]"
  exit 1
}
puts "PASS  abstract: every port on its layer and shape, supply pins under the taps, TopMetal2 free"
