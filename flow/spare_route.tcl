source [file dirname [info script]]/corners.tcl
read_modes
set_routing_layers -signal $signal_layers

# detailed route of the islands' tie nets, with the decap cells already in place
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $::env(REPORT_DIR)/spare_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/spare_antennas.rpt
global_connect
check_placement -verbose

# the design is written before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# timing on extracted wires, decap cells under them
set rcx_rules [file dirname $rc_file]/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_corners $::env(REPORT_DIR)/spare_slack.rpt
set report $::env(REPORT_DIR)/spare_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_design_area > $::env(REPORT_DIR)/spare_area.rpt
