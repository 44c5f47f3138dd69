# Repair after the clock edits, with global route parasitics
source flow/scripts/common.tcl
read_views
read_stage 5_1_clocks_edit
read_timing flow/orx_cal_flow.sdc
macro_hold_margin
set_global_routing_layer_adjustment M2-M7 0.25
source $platform_dir/setRC.tcl
source flow/scripts/macro_clocks.tcl
source flow/scripts/clock_trim.tcl
report_clock_branches
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 5_1_clocks
