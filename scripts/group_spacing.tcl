source flow/corners.tcl
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# latest and earliest clock arrival at the flip-flops of each group, for both clock edges, with
# the tester's edge and the derates in
set group_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set latest [dict create]
set earliest [dict create]
set unclocked [list]
# spare flip-flops have their clock tied low until a metal change takes them
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : ""}]
set spares_taken [expr {[info exists ::env(SPARE_TAKEN)] ? $::env(SPARE_TAKEN) : ""}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {$spare_cells ne "" && [string match $spare_cells [$inst getName]] && [lsearch -exact $spares_taken [$inst getName]] < 0} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set group [lsearch $group_clocks [lindex $clocks 0]]
  if {[llength $clocks] != 1 || $group < 0} {
    lappend unclocked "[$inst getName] ($clocks)"
    continue
  }
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![dict exists $latest $group.$edge] || $late > [lindex [dict get $latest $group.$edge] 0]} {
      dict set latest $group.$edge [list $late [$inst getName]]
    }
    if {![dict exists $earliest $group.$edge] || $early < [lindex [dict get $earliest $group.$edge] 0]} {
      dict set earliest $group.$edge [list $early [$inst getName]]
    }
  }
}

# the eight edges of a tester cycle in time order, and the first edge of the next cycle
# the specification's 1.5 ns and 0.1 ns of margin for the chip's own skew between the four scan clock pins
set least_spacing 1.6
set period 20.0
set edges {0.rise 1.rise 2.rise 3.rise 0.fall 1.fall 2.fall 3.fall}
set failures 0
if {[llength $unclocked] > 0} {
  puts "FAIL  $corner  [llength $unclocked] flip-flops on no single scan clock, such as [lindex $unclocked 0]"
  incr failures
}
foreach edge $edges next [concat [lrange $edges 1 end] [lindex $edges 0]] {
  if {![dict exists $latest $edge] || ![dict exists $earliest $next]} {
    puts "FAIL  $corner  no flip-flops for G$edge or G$next"
    incr failures
    continue
  }
  lassign [dict get $latest $edge] late late_flop
  lassign [dict get $earliest $next] early early_flop
  if {$next eq [lindex $edges 0]} {
    set early [expr {$early + $period}]
  }
  set spacing [expr {$early - $late}]
  set verdict [expr {$spacing >= $least_spacing ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lassign [split $edge .] group sense
  lassign [split $next .] next_group next_sense
  puts [format "%s  %-4s  G%d %s to G%d %s  %.3f ns  (latest %.3f ns at %s, earliest %.3f ns at %s)" \
    $verdict $corner $group $sense $next_group $next_sense $spacing $late $late_flop $early $early_flop]
}
if {$failures > 0} {
  exit 1
}
