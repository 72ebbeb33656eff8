source [file dirname [info script]]/corners.tcl
read_modes
set_routing_layers -signal $signal_layers

# global route
# Metal2 carries the macros' pins and the cells' pin access, so it gives up most of its room to
# them, Metal3 half, and the upper layers keep nearly all
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $::env(REPORT_DIR)/route_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corners $::env(REPORT_DIR)/route_global_first_slack.rpt

# repair on global routes
# the SRAM data inputs hold for 0.9 ns at the slow corner, and the routed clock moves their capture
# by up to 0.3 ns against the estimate of placement, so hold is repaired again here; extraction read
# about 0.1 ns worse than the global routes for setup and 0.05 ns for hold, hence the margins
# sign-off's extraction at the slow corner left the coefficient macros' A_MEN at 0.69 ns against
# their limit of 0.60 ns where the global routes read under it, so slew keeps a fifth in hand
set setup_margin 0.1
set hold_margin 0.1
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/route_congestion.rpt

estimate_parasitics -global_routing
report_corners $::env(REPORT_DIR)/route_global_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 3 \
  > $::env(REPORT_DIR)/route_global_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 \
  >> $::env(REPORT_DIR)/route_global_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $::env(REPORT_DIR)/route_global_antennas.rpt

# detailed route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt

# supplies; decap and fill follow the spare islands
global_connect
check_placement -verbose

# the routed design is written before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# timing on extracted wires
set rcx_rules [file dirname $rc_file]/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_corners $::env(REPORT_DIR)/route_slack.rpt
set report $::env(REPORT_DIR)/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_design_area > $::env(REPORT_DIR)/route_area.rpt
