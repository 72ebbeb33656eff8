source [file dirname [info script]]/../flow/corners.tcl
read_modes
set corner $::env(CORNERS)
set check [expr {$corner eq "fast" ? "min" : "max"}]

# clock reconvergence pessimism is removed, as the derates on the shared clock path would otherwise count twice
sta::set_crpr_enabled 1

# the sign-off's own extraction of this corner, on both modes' scenes
foreach scene [list $corner shift_$corner] {
  read_spef -corner $scene $::env(PATHS_SPEF)
}

# worst path through the driver of each new net, in each mode
set out [open $::env(PATHS_REPORT) w]
puts $out "# net mode corner check slack_ns startpoint endpoint"
foreach name $::env(PATHS_NETS) {
  set pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pin] != 1} {
    error "paths: net $name has no single driver"
  }
  foreach scene [list $corner shift_$corner] {
    set path [lindex [find_timing_paths -through $pin -corner $scene -path_delay $check] 0]
    if {$path eq ""} {
      puts $out "$name $scene $check none - -"
      continue
    }
    puts $out [format "%s %s %s %.3f %s %s" $name [expr {$scene eq $corner ? "func" : "shift"}] $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
