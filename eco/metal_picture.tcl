source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set used [dict create]
set cells [open $::env(METAL_CELLS)]
while {[gets $cells line] >= 0} {
  if {![string match #* $line]} {
    dict set used [lindex $line 1] [lindex $line 0]
  }
}
close $cells

# spares in use in red with their changed nets in cyan, the revision tie in yellow, unused spares in
# grey; decap and fill are left out so that the placement shows, and every macro carries its name
proc draw_picture {} {
  global env used
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name]} {
      gui::highlight_inst $name 4
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
          gui::highlight_net [$net getName] 2
        }
      }
    } elseif {[string match spare_x* $name] && ![string match *tie* [[$inst getMaster] getName]]} {
      gui::highlight_inst $name 7
    } elseif {[string match *u_revision.g_bit\\\[0\\\]* $name]} {
      gui::highlight_inst $name 1
    }
  }
  # each island in use is named, since its cells are too small to see at this scale
  set islands [dict create]
  dict for {name role} $used {
    regexp {^spare_(x\d+_y\d+[a-z]?)_} $name -> island
    lassign [dict get [dict merge [dict create $island {0 0 0}] $islands] $island] count x y
    set box [[$block findInst $name] getBBox]
    dict set islands $island [list [incr count] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]]
  }
  set side 1
  dict for {island place} $islands {
    lassign $place count x y
    gui::add_label [ord::dbu_to_microns [expr {$x / $count}]] [expr {[ord::dbu_to_microns [expr {$y / $count}]] + 50 * $side}] \
      "$island: $count" center red 24
    set side [expr {-$side}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    regsub {^u_} [$inst getName] {} label
    regsub {\.u_macro$} $label {} label
    gui::add_label $x $y $label center white 28
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Layers/*" visible false
  save_image -resolution 2.0 $env(PICTURE_FILE)
}
gui::show draw_picture false
