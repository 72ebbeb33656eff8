source [file dirname [info script]]/routed_design.tcl
source [file dirname [info script]]/supply_taps.tcl
set corner [lindex $corners 0]
set load $::env(POWER_LOAD)
set work $::env(VIEW_WORK)
set scale 1.25
set supplies {slow 1.08 typ 1.20 fast 1.32}
set supply [dict get $supplies $corner]

set ::clock_tree_built 1

if {$load eq "receive"} {
  read_sdc $::env(FUNC_SDC)

  # workload activity, transitions per second and share of time high, by pin with '.' before the pin name
  set activity [dict create]
  set file [open $::env(POWER_ACTIVITY)]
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
  if {$annotated < 0.95 * [dict size $activity]} {
    error "$annotated of [dict size $activity] activity entries match the design"
  }
  puts "activity $::env(POWER_ACTIVITY): $annotated pins and ports"
} elseif {$load eq "shift"} {
  read_sdc $::env(SHIFT_SDC)

  # tester inputs
  # the tester holds the mode pins and the released resets, and their levels are given here as
  # activity, which is what power propagation reads
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports {scan_mode scan_en *_rst_n}] -activity 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock scan_clk3

  # half of the scan flip-flops toggle in each cycle of their group's clock
  set grouped 0
  foreach clock [all_clocks] {
    set flops [get_cells -quiet [all_registers -clock [get_full_name $clock] -cells] -filter "ref_name =~ sg13g2_sdf*"]
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity 0.5 \
      -clock [get_full_name $clock]
    puts "group [get_full_name $clock]: [llength $flops] scan flip-flops"
    incr grouped [llength $flops]
  }
  # the spare flip-flops have their clock tied low and never toggle
  set spare_flops [llength [get_cells -quiet $::env(SPARE_CELLS) -filter "ref_name =~ sg13g2_sdf*"]]
  puts "$spare_flops spare flip-flops, unclocked, left out"
  set scan_flops [expr {[llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]] - $spare_flops}]
  if {$grouped != $scan_flops} {
    error "$grouped scan flip-flops in the groups, $scan_flops in the design"
  }

  # sram enables held low
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13*"]
  set_power_activity -pins [get_pins -of_objects $srams -filter "name =~ *_MEN || name =~ *_WEN || name =~ *_REN"] \
    -activity 0.0 -duty 0.0
} else {
  error "unknown load $load"
}

# power, and the share of the macros, whose Liberty gives an energy per access and no leakage
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set macro_total 0.0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set macro_total [expr {$macro_total + [lindex [sta::instance_power $inst $scene] 3]}]
}
report_power

# grid at the load's own power
# the grid analysis ties each tap to the nearest node of the top layer, which the deck of the grid
# names, and the tap's current is the sum over the wire pieces that leave that node
set taps [read_supply_taps $::env(TAP_CONFIG)]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results [open $work/power_${load}_$corner.txt w]
puts $results "load $load"
puts $results "corner $corner"
puts $results "supply_v $supply"
puts $results [format "power_mw %.3f" [expr {1e3 * $total}]]
puts $results [format "leakage_mw %.4f" [expr {1e3 * $leakage}]]
puts $results [format "macro_mw %.3f" [expr {1e3 * $macro_total}]]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set prefix $work/power_${load}_${corner}_$net
  set file [open $prefix.vsrc w]
  foreach tap [dict get $taps $net] {
    puts $file "[lindex $tap 1], [lindex $tap 2], 1.0, $volts"
  }
  close $file
  analyze_power_grid -net $net -vsrc $prefix.vsrc -enable_em -em_outfile $prefix.em.csv -voltage_file $prefix.voltage.csv
  write_pg_spice -net $net -vsrc $prefix.vsrc $prefix.sp

  # tap nodes
  set nodes [dict create]
  set attached [dict create]
  set file [open $prefix.sp]
  while {[gets $file line] >= 0} {
    if {![regexp {^V\S*\s+Node_(\S+)_(-?\d+)_(-?\d+)\s} $line -> layer x y]} {
      continue
    }
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set nearest ""
    set index 0
    foreach tap [dict get $taps $net] {
      set distance [expr {hypot($x - [lindex $tap 1], $y - [lindex $tap 2])}]
      if {[lindex $tap 0] eq $layer && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list $index $distance]
      }
      incr index
    }
    if {$nearest eq "" || [lindex $nearest 1] > 10.0} {
      error "grid node $layer $x $y of $net is no tap's"
    }
    dict set nodes [format "%s,%.4f,%.4f" $layer $x $y] [lindex $nearest 0]
    dict set attached [lindex $nearest 0] [format "%.2f %.2f" $x $y]
  }
  close $file

  # tap currents
  set currents [lrepeat 6 0.0]
  set file [open $prefix.em.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set first [join [lrange $fields 0 2] ,]
    set second [join [lrange $fields 3 5] ,]
    if {[dict exists $nodes $first] == [dict exists $nodes $second]} {
      continue
    }
    set at [dict get $nodes [expr {[dict exists $nodes $first] ? $first : $second}]]
    lset currents $at [expr {[lindex $currents $at] + abs([lindex $fields 6])}]
  }
  close $file

  # every tap must sit on the grid, and the taps together must carry the whole current
  set sum 0.0
  set index 0
  foreach tap [dict get $taps $net] {
    if {![dict exists $attached $index] || [lindex $currents $index] == 0.0} {
      error "tap $net $tap carries no current"
    }
    puts $results [format "tap_ma %s %s %s %s %.3f" $net [lindex $tap 1] [lindex $tap 2] [dict get $attached $index] \
      [expr {1e3 * [lindex $currents $index]}]]
    set sum [expr {$sum + [lindex $currents $index]}]
    incr index
  }
  set expected [expr {$total / $supply}]
  if {abs($sum - $expected) > 0.01 * $expected} {
    error [format "taps of %s carry %.3f mA, the load draws %.3f mA" $net [expr {1e3 * $sum}] [expr {1e3 * $expected}]]
  }

  # static drop at a cell's supply pin
  # each cell draws its power over the supply, so the grid solution is linear in the load and the
  # drop at 1.25 times the load is 1.25 times the drop at its own power
  set drop 0.0
  set pins 0
  set file [open $prefix.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set drop [expr {max($drop, abs($volts - [lindex [split $line ,] end]))}]
    incr pins
  }
  close $file
  if {$pins == 0} {
    error "no supply pin voltage for $net in $prefix.voltage.csv"
  }
  puts $results [format "drop_mv %s %.3f" $net [expr {1e3 * $scale * $drop}]]
}
close $results
