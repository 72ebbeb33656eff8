source [file dirname [info script]]/corners.tcl
set corner [lindex $corners 0]
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set name ${design}_${mode}_$corner

read_spef $views/${design}_$corner.spef

# the mode's constraints without their port drivers
# the model would count a clock port's driving cell into every arc, and the chip's own drivers stand
# in for them at the top
set ::clock_tree_built 1
set source [open $::env([string toupper $mode]_SDC)]
set constraints [open $work/$name.undriven.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $work/$name.undriven.sdc

# the model takes the output loads of the constraints only once the parasitics are read again,
# and its clock-to-output arcs came out over a nanosecond slow without this
read_spef $views/${design}_$corner.spef

write_timing_model -corner $corner -library_name $name $views/$name.lib
