source flow/settings.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, macros last
read_liberty $std_lib_slow
foreach lib $macro_libs_slow {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set_dont_use $dont_use
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]

# registers stay as written, so that sign-off can pair them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# bits of unpacked arrays are named as the sign-off's reading of the rtl names them, one index over
# the whole array, so that its rtl check can pair every register by name
read_rtl -arrays bits -top $design {*}$::env(RTL_FILES)

# units stay apart so that their cells can be counted and placed by name
set_keep_hierarchy {*}$synth_units
set_flatten_separator .
link_design $design
read_sdc -read_dir $sdc_helper_dir $::env(FUNC_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist -flat -paths $out/$design.v
write_reference $out/$design.ref.v
