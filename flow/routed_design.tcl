source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# the routed design from its DEF, at each corner with that corner's parasitics
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
  }
}
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_DIR)/${design}_$corner.spef
}
