source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/supply_taps.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEW_DIR)
read_db $::env(STAGE_INPUT)

# supply pins
# every TopMetal1 strap is a pin of the routed block, and the abstract keeps the straps that the
# chip's taps land on, so that the chip feeds the grid only where its IR drop was judged
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {net taps} [read_supply_taps $::env(TAP_CONFIG)] {
  set bterm [$block findBTerm $net]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  set kept {}
  foreach tap $taps {
    lassign $tap tap_layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap ""
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq $tap_layer && [$box xMin] <= $x && $x <= [$box xMax] &&
          [$box yMin] <= $y && $y <= [$box yMax]} {
        set strap $box
      }
    }
    if {$strap eq ""} {
      error "tap $net $tap lands on no strap of $net"
    }
    dict set kept [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] [$strap getTechLayer]
  }
  if {[dict size $kept] != 3} {
    error "the taps of $net land on [dict size $kept] straps, three expected"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  dict for {rect layer} $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$rect
    $bpin setPlacementStatus FIRM
    puts "$net pin on [$layer getName] x [expr {[lindex $rect 0] / double($dbu)}] to [expr {[lindex $rect 2] / double($dbu)}]"
  }
}

# abstract and netlists
# every layer that the block uses is blocked over the whole die, which leaves TopMetal2 to the chip
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells {sg13g2_fill_*} $views/$design.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $views/$design.pg.v
