# Routed ECO, second round: hold on the first round's routed and extracted
# database, under the flow constraints, at SS and FF
#
# The first round (eco.tcl) times its new delay cells on wires that are
# not routed yet: repair estimates the cells' new nets from placement, and
# the estimate can stand far from the route. On run 12, scan_in[7] got a
# delay cell 50 um from the port buffer, on the way to a scan input 100 um
# away; the first round read its two new nets at 11.85 and 10.22 fF of
# wire and the path at +16.05 ps of hold at FF, the route gave 6.55 and
# 8.75 fF, and sign-off read -0.37 ps. This round measures what the route
# made, and repairs and routes again only when an endpoint is short.
source flow/scripts/common.tcl
read_views
read_stage 5_3_eco
set block [ord::get_db_block]

# Extraction of 5_3_eco (eco2_extract.tcl), read once for each corner as
# in the first round
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/5_3_eco.spef
}
set ::clock_tree_built 1
read_constraints flow/orx_cal_flow.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {ss ff} {
  puts "ECO round 2: worst hold endpoints at $corner"
  report_checks -path_delay min -corner $corner -format end -group_path_count 3 -digits 2
}

# The database passes unchanged when every endpoint has 2 ps of hold. The
# flow constraints count a port's budget from another register near the
# mean clock arrival than sign-off's own sessions pick (0.3 ps apart at
# scan_in[7] on run 12), so an endpoint at 0 to 2 ps is repaired too.
set pass_margin 2
if {[sta::worst_slack_cmd min] >= [sta::time_ui_sta $pass_margin]} {
  puts "ECO round 2: every endpoint has $pass_margin ps of hold, the database passes unchanged"
  write_stage 5_4_eco
  exit
}

# As in the first round: delay cells to 10 ps, only they move, and every
# signal net is routed again (the reasons are in eco.tcl).
set hold_margin 10
remove_fillers
global_route -start_incremental
set before [llength [$block getInsts]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO round 2: [expr {[llength [$block getInsts]] - $before}] cells added, $nets nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco2.rpt

detailed_route -output_drc $build_dir/reports/route_eco2_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

write_stage 5_4_eco
