# Detailed routing, then fill
source flow/scripts/common.tcl
read_views
read_stage 5_1_clocks

detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/antennas.rpt

# Fillers after routing: they carry only the M1 rails, which the routes
# already respect.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

write_stage 5_2_route
