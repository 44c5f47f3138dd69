# Clock branches on the global route
source flow/scripts/common.tcl
read_views
read_stage 5_1_grt
read_timing flow/orx_cal_flow.sdc
macro_hold_margin
set_global_routing_layer_adjustment M2-M7 0.25
source flow/scripts/macro_clocks.tcl
source flow/scripts/clock_trim.tcl

lassign [report_clock_branches] branches ungated latencies
global_route -start_incremental
trim_clock_branches $branches $ungated
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_clocks.rpt
check_placement -verbose

# The timer's parasitics state stops repair_timing after an incremental
# route in this session (EST-0104), so repair runs in a session of its own.
write_stage 5_1_clocks_edit
