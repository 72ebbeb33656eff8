source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells that the ECO added, by kind, from its change list
set added [dict create]
set changes [open $::env(ECO_CELLS)]
while {[gets $changes line] >= 0} {
  if {[regexp {^added\s+(\S+)} $line -> name]} {
    dict set added $name 1
  }
}
close $changes

# the viewer draws highlights only with its window up, so the drawing runs there; new logic in red,
# new flip-flops and gates in yellow, clock and shift enable buffers in cyan, repair buffers in green
proc draw_picture {} {
  global env added
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $added $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match eco_mask_clock_* $name] || [string match eco_mask_scan_enable_* $name]} {
      set group 2
    } elseif {[$master isSequential]} {
      set group 1
    } elseif {[string match *eco_mask_* $name]} {
      set group 4
    } else {
      set group 0
    }
    gui::highlight_inst $name $group
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Layers/*" visible false
  save_image -resolution 2.0 $env(PICTURE_FILE)
}
gui::show draw_picture false
