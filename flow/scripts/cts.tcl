# Setup and hold repair with the trees' latencies
source flow/scripts/common.tcl
read_views
read_stage 4_0_tree
# Timing with the trees
# The port budgets count from the mean arrival at the registers once the
# tree is built, so the constraints are read again.
read_timing flow/orx_cal_flow.sdc
macro_hold_margin
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_stage 4_1_cts
