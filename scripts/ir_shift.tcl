source flow/settings.tcl
set_thread_count $::env(THREADS)

set load [expr {[info exists ::env(IR_LOAD)] ? $::env(IR_LOAD) : "shift"}]
set out_dir $::env(IR_DIR)
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.0}]
set scale 1.25

# routed design at the typical corner
set supply 1.20
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)
puts "design $::env(IR_DEF)"
puts "parasitics $::env(IR_SPEF)"
puts "load $load"

set clock_tree_built 1
if {$load eq "shift"} {
  read_sdc $::env(SHIFT_SDC)

  # tester inputs
  # the tester holds every input but the scan clocks and scan data, and power propagation takes no
  # set_case_analysis, so the levels of the mode pins and of the released resets are given here
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports {scan_mode scan_en *_rst_n}] -activity 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock scan_clk3

  # scan flip-flops by group
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
  set grouped [dict create]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set flops [get_cells -quiet [all_registers -clock $name -cells] -filter "ref_name =~ sg13g2_sdf*"]
    foreach flop $flops {
      if {[dict exists $grouped [get_full_name $flop]]} {
        error "[get_full_name $flop] is clocked by [dict get $grouped [get_full_name $flop]] and $name"
      }
      dict set grouped [get_full_name $flop] $name
    }
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity 0.5 -clock $name
    puts [format "group %s: %d scan flip-flops, period %.1f ns" $name [llength $flops] [get_property $clock period]]
  }
  # spare flip-flops have their clock tied low and never toggle
  set spare_flops {}
  if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    set spare_flops [get_cells -quiet $::env(SPARE_CELLS) -filter "ref_name =~ sg13g2_sdf*"]
    # those that a metal change has put to use are clocked
    if {[info exists ::env(SPARE_TAKEN)]} {
      set unused {}
      foreach cell $spare_flops {
        if {[get_full_name $cell] ni $::env(SPARE_TAKEN)} {
          lappend unused $cell
        }
      }
      set spare_flops $unused
    }
    puts "[llength $spare_flops] spare flip-flops, unclocked, left out"
  }
  if {[dict size $grouped] != [llength $scan_flops] - [llength $spare_flops]} {
    error "[dict size $grouped] scan flip-flops in the groups, [llength $scan_flops] in the design"
  }

  # sram enables
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13*"]
  set enables [get_pins -of_objects $srams -filter "name =~ *_MEN || name =~ *_WEN || name =~ *_REN"]
  set_power_activity -pins $enables -activity 0.0 -duty 0.0

  puts "assumed: every scan flip-flop clocked at its group clock's period, half of them toggling in each cycle"
  puts "assumed: 0.5 transitions per cycle on every scan flip-flop output and on scan_in, and the chain nets and the functional logic behind the flip-flops take the activity propagated from them"
  puts "assumed: scan_en, scan_mode and the resets high, every other input and the functional clocks held"
  puts "assumed: [llength $enables] memory, write and read enable pins of [llength $srams] SRAMs low"
} elseif {$load eq "receive"} {
  read_sdc $::env(FUNC_SDC)

  # workload activity, transitions per second and share of time high, by pin with '.' before the pin name
  set activity [dict create]
  set file [open $::env(IR_ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $file
  set annotated 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  foreach pin [get_pins -hierarchical *] {
    set name [string map {/ .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  puts "workload activity $::env(IR_ACTIVITY): $annotated pins and ports annotated"
} else {
  error "unknown load $load"
}

# power
report_power
set scene [sta::cmd_scene]
set power [lindex [sta::design_power $scene] 3]
puts [format "power %.2f mW at the typical corner" [expr {1e3 * $power}]]

# feed points
# the chip's taps are read from the sign-off configuration, and each source ties to the nearest node
# of the net's top layer, so the layer named there must be that one
set config $::env(IR_CONFIG)
set file [open $config]
set section ""
set sources [dict create]
while {[gets $file line] >= 0} {
  if {[string match {\[*} $line]} {
    set section [string trim $line]
    continue
  }
  if {$section ne {[power]}} {
    continue
  }
  regexp {^sources\.(\w+)\s*=} $line -> net
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
    dict lappend sources $net [list $layer $x $y]
  }
}
close $file

set block [ord::get_db_block]
set tap_size 1.0
foreach net {VDD VSS} {
  if {![dict exists $sources $net] || [llength [dict get $sources $net]] != 6} {
    error "$config gives [expr {[dict exists $sources $net] ? [llength [dict get $sources $net]] : 0}] feed points for $net, six expected"
  }
  set top_level 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set net_volts($net) $volts
  set file [open $out_dir/$load.$net.vsrc w]
  foreach source [dict get $sources $net] {
    lassign $source layer x y
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] != $top_level} {
      error "feed point $source of $net is not on the top layer of its grid"
    }
    puts $file "$x, $y, $tap_size, $volts"
    puts "feed point $net $layer $x $y"
  }
  close $file
}

# static drop at the load's own power, then at the scaled load
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops [dict create]
foreach step {own scaled} {
  if {$step eq "scaled"} {
    foreach inst [get_cells *] {
      set inst_power [lindex [sta::instance_power $inst $scene] 3]
      if {$inst_power > 0.0} {
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$scale * $inst_power}]
      }
    }
  }
  foreach net {VDD VSS} {
    set voltages $out_dir/$load.$net.$step.voltage.csv
    analyze_power_grid -net $net -vsrc $out_dir/$load.$net.vsrc -voltage_file $voltages \
      -error_file $out_dir/$load.$net.errors.rpt

    # worst drop at a cell's supply pin
    set drop ""
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
      set pin_drop [expr {abs($net_volts($net) - [lindex [split $line ,] end])}]
      if {$drop eq "" || $pin_drop > $drop} {
        set drop $pin_drop
      }
    }
    close $file
    if {$drop eq ""} {
      error "no supply pin voltage for $net in $voltages"
    }
    dict set drops $net $step $drop
  }
}

# the set powers must replace the computed ones, so that every drop grows by the scale. openroad 26Q2
# adds the two instead and stops here at 2.25
foreach net {VDD VSS} {
  set ratio [expr {[dict get $drops $net scaled] / [dict get $drops $net own]}]
  if {abs($ratio - $scale) > 0.01 * $scale} {
    error [format "scaled drop of %s is %.3f times its own drop, not %.2f" $net $ratio $scale]
  }
}

# verdict
set failed 0
set summary [open $out_dir/$load.txt w]
puts $summary [format "power_mw %.3f" [expr {1e3 * $power}]]
puts [format "%-4s %10s %8s %12s %10s %8s" net "own mV" "own %" "scaled mV" "scaled %" "limit %"]
foreach net {VDD VSS} {
  set own_mv [expr {1e3 * [dict get $drops $net own]}]
  set scaled_mv [expr {1e3 * [dict get $drops $net scaled]}]
  set scaled_pct [expr {$scaled_mv / 10.0 / $supply}]
  puts [format "%-4s %10.2f %8.3f %12.2f %10.3f %8.2f" $net $own_mv [expr {$own_mv / 10.0 / $supply}] \
    $scaled_mv $scaled_pct $limit_pct]
  puts $summary [format "drop_mv_%s %.3f" $net $scaled_mv]
  if {$load eq "shift"} {
    set verdict [expr {$scaled_pct <= $limit_pct ? "PASS" : "FAIL"}]
    lappend verdicts [format "%s  %s %.2f mV (%.3f%%) at %.2f times the shift load, against %.2f%%" \
      $verdict $net $scaled_mv $scaled_pct $scale $limit_pct]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }
}
close $summary

# loads compared
if {$load eq "shift"} {
  set receive_file $out_dir/receive.txt
  if {[file exists $receive_file]} {
    set file [open $receive_file]
    set receive [dict create {*}[read $file]]
    close $file
    set receive_mw [dict get $receive power_mw]
    puts [format "loads: shift %.1f mW, receive workload %.1f mW, heavier %s" [expr {1e3 * $power}] $receive_mw \
      [expr {1e3 * $power > $receive_mw ? "shift" : "receive"}]]
    foreach net {VDD VSS} {
      set shift_mv [expr {1e3 * [dict get $drops $net scaled]}]
      set receive_mv [dict get $receive drop_mv_$net]
      puts [format "loads: %s at %.2f times, shift %.2f mV, receive workload %.2f mV, worse %s" $net $scale \
        $shift_mv $receive_mv [expr {$shift_mv > $receive_mv ? "shift" : "receive"}]]
    }
  } else {
    puts "loads: receive workload not estimated, no $receive_file"
  }
  puts [join $verdicts \n]
}
if {$failed} {
  exit 1
}
