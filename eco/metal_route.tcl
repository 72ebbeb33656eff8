source [file dirname [info script]]/../flow/corners.tcl
read_modes
set_routing_layers -signal $signal_layers
set report_dir $::env(REPORT_DIR)

# detailed route of the rewired nets
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $report_dir/metal_drc.rpt
check_antennas -report_file $report_dir/metal_antennas.rpt
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
