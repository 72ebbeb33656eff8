source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNERS)
set check [expr {$corner eq "fast" ? "min" : "max"}]

# the flow platform's copy of each Liberty file, where it has one, as the sign-off reads them
# the kit's own copy gives each input pin a capacitance range, which loads late edges more and early
# edges less, and made every stage here about 2% slower than the sign-off
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries {}
foreach file [concat \
    [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib] \
    [lmap master $macro_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_ [dict get $macro_corners $corner] .lib}]] {
  set platform_file $platform_dir/[file tail $file]
  lappend libraries [expr {[file exists $platform_file] ? $platform_file : $file}]
}
puts "paths: Liberty [join $libraries {, }]"

define_corners $corner
foreach file $libraries {
  read_liberty -corner $corner $file
}
read_db $::env(STAGE_INPUT)

# both modes behind the clock tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_mode shift
define_scene shift_$corner -mode shift -liberty $libraries
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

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
