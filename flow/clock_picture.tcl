source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# tree of each clock multiplexer by highlight group, which the viewer draws as green, yellow, cyan,
# magenta, red, dark green, dark magenta and blue
set trees {
  u_clock_reset.u_mux_g0.u_cell 0 "G0" #00ff00
  u_clock_reset.u_mux_adc.u_cell 5 "G0 adc" #00a000
  u_clock_reset.u_mux_g1.u_cell 1 "G1" #ffff00
  u_clock_reset.u_mux_g2.u_cell 2 "G2" #00ffff
  u_clock_reset.u_mux_g3.u_cell 3 "G3" #ff00ff
  u_clock_reset.u_mux_ring.u_cell 6 "G3 ring" #c000c0
}
set trunk_group 4
set scan_group 7

# the clock passes buffers, inverters and clock gates; the multiplexers, registers and macros end it
proc passes_clock {inst} {
  set master [$inst getMaster]
  return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] || \
    [$master findMTerm GCLK] ne "NULL"}]
}

# the viewer draws highlights and layer settings only with its window up, so the drawing runs there
proc draw_clock_picture {} {
  global env trees trunk_group scan_group
  set block [ord::get_db_block]

  # trees below the multiplexers
  foreach {mux group label color} $trees {
    set front [list [$block findInst $mux]]
    while {[llength $front] > 0} {
      set next [list]
      foreach inst $front {
        gui::highlight_inst [$inst getName] $group
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          set net [$iterm getNet]
          gui::highlight_net [$net getName] $group
          foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [passes_clock $cell]} {
              lappend next $cell
            }
          }
        }
      }
      set front $next
    }
  }

  # trunks from the clock pins up to the multiplexers, and the scan clock wires
  foreach port {core_clk adc_clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    set group [expr {[string match scan_clk* $port] ? $scan_group : $trunk_group}]
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set next [list]
      foreach net $nets {
        gui::highlight_net [$net getName] $group
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || ![passes_clock $cell]} {
            continue
          }
          gui::highlight_inst [$cell getName] $group
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }

  # legend in the strip east of the macros
  set die [$block getDieArea]
  set x [expr {[ord::dbu_to_microns [$die xMax]] - 200.0}]
  set y [expr {[ord::dbu_to_microns [$die yMax]] - 120.0}]
  set legend [concat $trees [list trunk $trunk_group "pins" #ff0000 scan $scan_group "scan" #4040ff]]
  foreach {mux group label color} $legend {
    add_label -position [list $x $y] -anchor "left center" -color $color -size 14 $label
    set y [expr {$y - 60.0}]
  }

  # only the highlighted clock nets and cells, with the macros outlined
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  save_image -resolution 2.0 $env(PICTURE_FILE)
}
gui::show draw_clock_picture false
