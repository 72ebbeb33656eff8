source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# the layout flow extracts with these rules at every corner, and the kit has no minimum or maximum
# set of them, so each corner's parasitics are the same extraction
extract_parasitics -ext_model_file [file dirname $rc_file]/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $::env(VIEW_DIR)/${design}_$corner.spef
}
