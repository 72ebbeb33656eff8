# the chip's supply taps from the [power] table of the sign-off configuration, as a dictionary of
# net and {layer x y} in microns
proc read_supply_taps {config} {
  set file [open $config]
  set section ""
  set net ""
  set taps [dict create]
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
      dict lappend taps $net [list $layer $x $y]
    }
  }
  close $file
  foreach net {VDD VSS} {
    set count [expr {[dict exists $taps $net] ? [llength [dict get $taps $net]] : 0}]
    if {$count != 6} {
      error "$config gives $count taps for $net, six expected"
    }
  }
  return $taps
}
