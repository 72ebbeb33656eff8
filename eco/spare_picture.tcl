source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set added [dict create]
set changes [open $::env(ECO_CELLS)]
while {[gets $changes line] >= 0} {
  if {[regexp {^added\s+(\S+)} $line -> name]} {
    dict set added $name 1
  }
}
close $changes

# spares in red, revision ties in yellow, new logic and its buffers in cyan, decap cells in magenta;
# each macro carries its instance name, since the picture is read without the floorplan at hand
proc draw_picture {} {
  global env added
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
      gui::highlight_inst $name 3
    } elseif {![dict exists $added $name]} {
      continue
    } elseif {[string match spare_x* $name]} {
      gui::highlight_inst $name 4
    } elseif {[string match *u_revision* $name]} {
      gui::highlight_inst $name 1
    } else {
      gui::highlight_inst $name 2
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    regsub {^u_|\.u_macro$} [$inst getName] {} label
    regsub {\.u_macro$} $label {} label
    gui::add_label $x $y $label center white 36
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Layers/*" visible false
  save_image -resolution 2.0 $env(PICTURE_FILE)
}
gui::show draw_picture false
