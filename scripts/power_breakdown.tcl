source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# typical views
# the sign-off reads the flow platform's cell views, which differ from the kit's, and its own
# copies of the SRAM views, in which the read data pins switch with the clock; POWER_LIBS names
# those copies where a sign-off run has left them
if {[info exists ::env(POWER_LIBS)] && $::env(POWER_LIBS) ne ""} {
  set libraries $::env(POWER_LIBS)
} else {
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach master $macro_masters {
    lappend libraries $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
}
foreach library $libraries {
  read_liberty $library
}
read_spef $::env(POWER_SPEF)

# workload activity
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set scene [sta::cmd_scene]
set block [ord::get_db_block]
lassign [sta::design_power $scene] total_internal total_switching total_leakage total

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc lookup {dictionary args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return $default
}

proc milliwatts {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

# classes
# the clock cells are those on the way from a clock port to the registers and macros, which is how
# the sign-off's power check counts them; the timer is not asked, because the sign-off's copies of
# the SRAM views pass the clock on to the read data
set macros [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macros [$inst getName] $inst
  }
}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $macros [$inst getName]] && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    dict set registers [$inst getName] $inst
  }
}
set clock_cells [dict create]
set nets [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $nets] > 0} {
  set next [list]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isInputSignal] || [dict exists $clock_cells $name] || [dict exists $macros $name] || \
        [dict exists $registers $name]} {
        continue
      }
      dict set clock_cells $name $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# power of every cell
set power [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || [$cell liberty_cell] eq "NULL"} {
    continue
  }
  dict set power $name [lrange [sta::instance_power $cell $scene] 0 2]
}

# scan groups by clock multiplexer
set group_of_mux [dict create]
set file [open $::env(SCAN_GROUPS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [llength $line] < 5} {
    continue
  }
  foreach mux [split [lindex $line 4] ,] {
    dict set group_of_mux $mux [lindex $line 0]
  }
}
close $file

# every cell below a multiplexer takes its group; the clock cells above the multiplexers form the
# trunk
set group [dict create]
dict for {mux name} $group_of_mux {
  dict set group $mux $name
  set nets [list [[[$block findInst $mux] findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set next [list]
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $group [$inst getName]]} {
          continue
        }
        dict set group [$inst getName] $name
        if {[dict exists $clock_cells [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
dict for {name inst} $clock_cells {
  if {![dict exists $group $name]} {
    dict set group $name trunk
  }
}

# unit by name prefix
proc unit_of {name} {
  if {[string match u_*.* $name]} {
    return [lindex [split $name .] 0]
  }
  return ""
}
set unit [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    dict set unit $name "clock tree"
  } elseif {[unit_of $name] ne ""} {
    dict set unit $name [unit_of $name]
  }
}

# the other cells take the group, and where their name has no unit also the unit, of the first
# register or macro that they feed, searching back from every register and macro at once
set queue [concat [dict values $registers] [dict values $macros]]
while {[llength $queue] > 0} {
  set next [list]
  foreach inst $queue {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $group $source_name] || [dict exists $registers $source_name] || \
        [dict exists $macros $source_name]} {
        continue
      }
      dict set group $source_name [dict get $group $name]
      if {![dict exists $unit $source_name] && [dict exists $unit $name]} {
        dict set unit $source_name [dict get $unit $name]
      }
      lappend next $source
    }
  }
  set queue $next
}

# clock nets
# switching on a clock net is split by capacitance between the wire and the loads, and the loads
# by kind, with their Liberty pin capacitance
set pin_capacitance [dict create]
proc pin_capacitance {master pin} {
  global pin_capacitance
  if {![dict exists $pin_capacitance $master/$pin]} {
    set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
    dict set pin_capacitance $master/$pin [$port capacitance NULL max]
  }
  return [dict get $pin_capacitance $master/$pin]
}
set clock_split [dict create wire 0.0 register 0.0 macro 0.0 cell 0.0]
set clock_split_group [dict create]
set clock_nets 0
set clock_pin_share [dict create]
dict for {name inst} $clock_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set net [$output getNet]
  set sta_net [sta::find_net [$net getName]]
  set wire [$sta_net wire_capacitance $scene max]
  set pins [$sta_net pin_capacitance $scene max]
  set switching [lindex [dict get $power $name] 1]
  set per_farad [expr {$switching / ($wire + $pins)}]
  set loads [dict create register 0.0 macro 0.0 cell 0.0]
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set load_name [$load getName]
    set capacitance [pin_capacitance [[$load getMaster] getName] [[$iterm getMTerm] getName]]
    set kind cell
    if {[dict exists $registers $load_name]} {
      set kind register
    } elseif {[dict exists $macros $load_name]} {
      set kind macro
    }
    dict set loads $kind [expr {[dict get $loads $kind] + $capacitance}]
    incr count
  }
  foreach iterm [$net getITerms] {
    set load_name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $registers $load_name]} {
      set capacitance [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      dict set clock_pin_share $load_name [expr {$per_farad * ($capacitance + $wire / $count)}]
    }
  }
  set parts [list wire [expr {$per_farad * $wire}]]
  dict for {kind capacitance} $loads {
    lappend parts $kind [expr {$per_farad * $capacitance}]
  }
  set net_group [dict get $group $name]
  foreach {kind watts} $parts {
    dict set clock_split $kind [expr {[dict get $clock_split $kind] + $watts}]
    dict set clock_split_group $net_group $kind [expr {[lookup $clock_split_group $net_group $kind 0.0] + $watts}]
  }
  incr clock_nets
}

# sums by class, unit and group
proc add {table key field watts} {
  upvar $table sums
  dict set sums $key $field [expr {[lookup $sums $key $field 0.0] + $watts}]
}
set classes [dict create]
set units [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $power $name]} {
    continue
  }
  lassign [dict get $power $name] internal switching leakage
  if {[dict exists $macros $name]} {
    set class macro
  } elseif {[dict exists $clock_cells $name]} {
    set class clock
  } elseif {[dict exists $registers $name]} {
    set class register
  } else {
    set class other
  }
  add classes $class internal $internal
  add classes $class switching $switching
  add classes $class leakage $leakage
  set unit_name [lookup $unit $name "top, not traced"]
  set group_name [lookup $group $name "none"]
  foreach {table key} [list units $unit_name groups $group_name] {
    add $table $key $class [expr {$internal + $switching + $leakage}]
    add $table $key total [expr {$internal + $switching + $leakage}]
  }
}

# enable flip-flops
# the kit has no enable flip-flop, and synthesis builds each enable multiplexer from and-or gates,
# so a register counts as loaded on an enable when its D cone, a few gates deep, holds its own Q
# and some values of the other cone inputs give D equal to Q; the chance of that hold condition
# comes from the inputs' duties taken as independent
set cone_depth 3
set cone_inputs 10

# a procedure for the logic function of each combinational cell's output
set cell_functions [dict create]
proc cell_function {master pin} {
  global cell_functions
  if {[dict exists $cell_functions $master/$pin]} {
    return [dict get $cell_functions $master/$pin]
  }
  set function ""
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL"} {
    set port [$cell find_liberty_port $pin]
    if {$port ne "NULL"} {
      set function [$port function]
    }
  }
  set result ""
  if {$function ne "" && ![regexp {IQ|int_|CLK} $function]} {
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set body [string map {* && + || ^ ^} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
    proc logic_$master/$pin $inputs "expr {($body) ? 1 : 0}"
    set result [list logic_$master/$pin $inputs]
  }
  dict set cell_functions $master/$pin $result
  return $result
}

proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list $driver $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# cone of a net as a tree of {leaf index} and {gate procedure children}, with its inputs in leaves
proc cone {net register depth} {
  upvar leaves leaves
  lassign [through_buffers $net] driver root
  if {$driver ne "" && [$driver getInst] eq $register} {
    return {q}
  }
  if {$driver ne "" && $depth > 0 && [[[$driver getInst] getMaster] getType] ne "BLOCK"} {
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    if {$function ne "" && ![[$inst getMaster] isSequential]} {
      lassign $function procedure inputs
      set children [list]
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net eq "NULL"} {
          return [list leaf [leaf_index $root]]
        }
        lappend children [cone $input_net $register [expr {$depth - 1}]]
      }
      return [list gate $procedure $children]
    }
  }
  return [list leaf [leaf_index $root]]
}

proc leaf_index {net} {
  upvar 2 leaves leaves
  set name [$net getName]
  set index [lsearch -exact $leaves $name]
  if {$index < 0} {
    lappend leaves $name
    set index [expr {[llength $leaves] - 1}]
  }
  return $index
}

proc evaluate {node values q} {
  switch [lindex $node 0] {
    q {
      return $q
    }
    leaf {
      return [lindex $values [lindex $node 1]]
    }
    gate {
      set arguments [list]
      foreach child [lindex $node 2] {
        lappend arguments [evaluate $child $values $q]
      }
      return [[lindex $node 1] {*}$arguments]
    }
  }
}

proc holds_q {node} {
  if {[lindex $node 0] eq "q"} {
    return 1
  }
  if {[lindex $node 0] eq "gate"} {
    foreach child [lindex $node 2] {
      if {[holds_q $child]} {
        return 1
      }
    }
  }
  return 0
}

set enable_flops [dict create]
dict for {name inst} $registers {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set leaves [list]
  set tree [cone $d_net $inst $cone_depth]
  if {![holds_q $tree] || [llength $leaves] > $cone_inputs} {
    continue
  }

  # hold assignments of the other inputs, and their chance
  set duties [list]
  set densities [list]
  foreach leaf $leaves {
    set net [$block findNet $leaf]
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      set iterm [lindex [$net getITerms] 0]
    }
    lassign [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] activity] density duty
    lappend densities $density
    lappend duties $duty
  }
  set count [llength $leaves]
  set hold_chance 0.0
  set holds 0
  set sufficient [lrepeat $count {1 1}]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values [list]
    set chance 1.0
    for {set bit 0} {$bit < $count} {incr bit} {
      set value [expr {($row >> $bit) & 1}]
      lappend values $value
      set duty [lindex $duties $bit]
      set chance [expr {$chance * ($value ? $duty : 1.0 - $duty)}]
    }
    if {[evaluate $tree $values 0] == 0 && [evaluate $tree $values 1] == 1} {
      set hold_chance [expr {$hold_chance + $chance}]
      incr holds
    } else {
      for {set bit 0} {$bit < $count} {incr bit} {
        lset sufficient $bit [lindex $values $bit] 0
      }
    }
  }
  if {$holds == 0 || $holds == (1 << $count)} {
    continue
  }

  # the select is the input one of whose values alone holds the register, the likeliest such
  set select ""
  for {set bit 0} {$bit < $count} {incr bit} {
    foreach value {0 1} {
      if {[lindex $sufficient $bit $value]} {
        set duty [lindex $duties $bit]
        set chance [expr {$value ? $duty : 1.0 - $duty}]
        if {$select eq "" || $chance > [lindex $select 1]} {
          set select [list $bit $chance]
        }
      }
    }
  }
  set clock_pin [sta::find_pin $name/CLK]
  set period [expr {1e-9 * [get_property [lindex [get_property $clock_pin clocks] 0] period]}]
  set select_rate ""
  set select_net ""
  if {$select ne ""} {
    set select_net [plain [lindex $leaves [lindex $select 0]]]
    set select_rate [expr {[lindex $densities [lindex $select 0]] * $period}]
  }
  dict set enable_flops $name [dict create \
    load [expr {max(0.0, 1.0 - $hold_chance)}] \
    select $select_rate \
    select_net $select_net \
    q [expr {[lindex [get_property [sta::find_pin $name/Q] activity] 0] * $period}] \
    clocked [expr {[lindex [get_property $clock_pin activity] 0] * $period / 2.0}] \
    marked [string match {*$_DFFE_*} $name]]
}
puts "enable flip-flops: [dict size $enable_flops] found"

# register internal power with only the clock pin toggling
# every other pin of the registers is set still at its own duty, so that what is left is the clock
# pin's own energy in the Liberty tables; this changes the activity, so it runs after every other
# reading, and the duties are all read before the first change, which starts the propagation again
set still [list]
dict for {name inst} $registers {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} || $pin_name eq "CLK"} {
      continue
    }
    set pin [sta::find_pin $name/$pin_name]
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_pin_internal [dict create]
set register_clock_internal 0.0
dict for {name inst} $registers {
  set watts [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
  dict set clock_pin_internal $name $watts
  set register_clock_internal [expr {$register_clock_internal + $watts}]
  add groups [dict get $group $name] register_clock_pins $watts
  add units [dict get $unit $name] register_clock_pins $watts
}

# report
set report [open $::env(POWER_REPORT) w]
puts $report "receive workload, typical corner, [llength $libraries] Liberty files"
puts $report "layout $::env(POWER_DEF)"
puts $report "parasitics $::env(POWER_SPEF)"
puts $report "activity $::env(POWER_ACTIVITY)"
puts $report ""
set class_sum 0.0
dict for {class fields} $classes {
  dict for {field watts} $fields {
    set class_sum [expr {$class_sum + $watts}]
  }
}
puts $report [format "%-34s %9s" total_mw [milliwatts $total]]
puts $report [format "%-34s %9s" internal_mw [milliwatts $total_internal]]
puts $report [format "%-34s %9s" switching_mw [milliwatts $total_switching]]
puts $report [format "%-34s %9s" leakage_mw [format %.4f [expr {1e3 * $total_leakage}]]]
puts $report [format "%-34s %9s" sum_of_cells_mw [milliwatts $class_sum]]
puts $report [format "%-34s %9s" clock_mw [milliwatts [expr {[dict get $classes clock internal] + \
  [dict get $classes clock switching] + [dict get $classes clock leakage]}]]]
puts $report [format "%-34s %9s" register_mw [milliwatts [expr {[dict get $classes register internal] + \
  [dict get $classes register switching] + [dict get $classes register leakage]}]]]
puts $report [format "%-34s %9s" macro_mw [milliwatts [expr {[dict get $classes macro internal] + \
  [dict get $classes macro switching] + [dict get $classes macro leakage]}]]]
puts $report [format "%-34s %9s" other_mw [milliwatts [expr {[dict get $classes other internal] + \
  [dict get $classes other switching] + [dict get $classes other leakage]}]]]
puts $report [format "%-34s %9d" clock_cells [dict size $clock_cells]]
puts $report [format "%-34s %9d" registers [dict size $registers]]
puts $report [format "%-34s %9d" clock_nets $clock_nets]
puts $report ""

set leakage 0.0
dict for {class fields} $classes {
  set leakage [expr {$leakage + [dict get $fields leakage]}]
}
puts $report [format "%-34s %9s %7s" class mw percent]
set rows [list \
  "clock cells, internal" [dict get $classes clock internal] \
  "clock wires, switching" [dict get $clock_split wire] \
  "register clock pins, switching" [dict get $clock_split register] \
  "macro clock pins, switching" [dict get $clock_split macro] \
  "clock cell inputs, switching" [dict get $clock_split cell] \
  "registers, internal, clock pin" $register_clock_internal \
  "registers, internal, data" [expr {[dict get $classes register internal] - $register_clock_internal}] \
  "registers, output switching" [dict get $classes register switching] \
  "combinational and buffers" [expr {[dict get $classes other internal] + [dict get $classes other switching]}] \
  "macros" [expr {[dict get $classes macro internal] + [dict get $classes macro switching]}] \
  "leakage" $leakage]
set row_sum 0.0
foreach {label watts} $rows {
  puts $report [format "%-34s %9s %7.1f" $label [milliwatts $watts] [expr {100.0 * $watts / $total}]]
  set row_sum [expr {$row_sum + $watts}]
}
puts $report [format "%-34s %9s" sum [milliwatts $row_sum]]
puts $report ""

proc table {report title sums} {
  puts $report [format "%-22s %9s %9s %9s %9s %9s %9s" $title total_mw clock_mw register_mw reg_clk_mw other_mw \
    macro_mw]
  foreach key [lsort [dict keys $sums]] {
    set row [dict get $sums $key]
    puts $report [format "%-22s %9s %9s %9s %9s %9s %9s" $key [milliwatts [lookup $row total 0.0]] \
      [milliwatts [lookup $row clock 0.0]] [milliwatts [lookup $row register 0.0]] \
      [milliwatts [lookup $row register_clock_pins 0.0]] [milliwatts [lookup $row other 0.0]] \
      [milliwatts [lookup $row macro 0.0]]]
  }
  puts $report ""
}
table $report unit $units
table $report group $groups

puts $report [format "%-22s %9s %9s %9s %9s" clock_nets wire_mw register_mw macro_mw cell_mw]
foreach key [lsort [dict keys $clock_split_group]] {
  set row [dict get $clock_split_group $key]
  puts $report [format "%-22s %9s %9s %9s %9s" $key [milliwatts [dict get $row wire]] \
    [milliwatts [dict get $row register]] [milliwatts [dict get $row macro]] [milliwatts [dict get $row cell]]]
}
close $report

if {![info exists ::env(ENABLE_FLOPS)]} {
  exit
}

# enable flip-flops by unit and register, with the bit index taken off the name
set enable_groups [dict create]
dict for {name flop} $enable_flops {
  set register [regsub {\$_.*$} [plain $name] ""]
  regsub -all {\[[0-9]+\]} $register "" register
  set key [list [dict get $unit $name] $register]
  set empty [dict create bits 0 load 0.0 select 0.0 selected 0 select_net "" q 0.0 clocked 0.0 pin 0.0 net 0.0 marked 0]
  set row [lookup $enable_groups $key $empty]
  dict incr row bits
  foreach field {load q clocked marked} {
    dict set row $field [expr {[dict get $row $field] + [dict get $flop $field]}]
  }
  if {[dict get $flop select] ne ""} {
    dict set row select [expr {[dict get $row select] + [dict get $flop select]}]
    dict incr row selected
    dict set row select_net [dict get $flop select_net]
  }
  dict set row pin [expr {[dict get $row pin] + [dict get $clock_pin_internal $name]}]
  dict set row net [expr {[dict get $row net] + [lookup $clock_pin_share $name 0.0]}]
  dict set row group [dict get $group $name]
  dict set enable_groups $key $row
}

# per-bit figures are means over the register's bits; rates are per cycle of the register's clock
set rows [list]
dict for {key row} $enable_groups {
  set bits [dict get $row bits]
  lappend rows [list [expr {[dict get $row pin] + [dict get $row net]}] $key $row]
}
set out [open $::env(ENABLE_FLOPS) w]
puts $out [join {unit register group bits marked_bits clocked_per_cycle load_per_cycle select_net \
  select_toggles_per_cycle q_toggles_per_cycle clock_pin_uw clock_net_uw saving_uw} \t]
set saving_total 0.0
set bit_total 0
foreach entry [lsort -real -decreasing -index 0 $rows] {
  lassign $entry saving key row
  set bits [dict get $row bits]
  set select_rate -
  if {[dict get $row selected] > 0} {
    set select_rate [format %.4f [expr {[dict get $row select] / [dict get $row selected]}]]
  }
  puts $out [join [list {*}$key [dict get $row group] $bits [dict get $row marked] \
    [format %.3f [expr {[dict get $row clocked] / $bits}]] [format %.4f [expr {[dict get $row load] / $bits}]] \
    [expr {[dict get $row select_net] eq "" ? "-" : [dict get $row select_net]}] $select_rate \
    [format %.4f [expr {[dict get $row q] / $bits}]] [format %.1f [expr {1e6 * [dict get $row pin]}]] \
    [format %.1f [expr {1e6 * [dict get $row net]}]] [format %.1f [expr {1e6 * $saving}]]] \t]
  set saving_total [expr {$saving_total + $saving}]
  incr bit_total $bits
}
close $out
puts [format "enable flip-flops: %d bits in %d registers, %.3f mW of clock pin and leaf net power" \
  $bit_total [dict size $enable_groups] [expr {1e3 * $saving_total}]]
