source [file dirname [info script]]/routed_design.tcl
set mode $::env(VIEW_MODE)

# the port budgets count from the register nearest the mean clock arrival at every corner, and
# write_sdc names that register, so the view sources nothing from the sign-off command
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
write_sdc -no_timestamp $::env(VIEW_DIR)/${design}_$mode.sdc
