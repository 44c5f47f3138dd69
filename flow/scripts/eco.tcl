# Routed ECO: shift balance pads, then delay cells on the hold misses that
# routing leaves
source flow/scripts/common.tcl
read_views
read_stage 5_2_route
set block [ord::get_db_block]

# Extracted parasitics, written by eco_extract.tcl. They are read before the
# constraints, as sign-off reads them, so that the port budgets count from
# the registers' routed mean arrival. They are read once for each corner:
# read once without -corner in this two-corner session, FF read a scan
# register's clock arrival 8.5 ps early on run 12's routed layout, and its
# port budget's reference register about as much, so that the one endpoint
# examined (scan_in[7] in shift) moved by only 0.2 ps; how the timer
# shares one read between corners was not traced. With -corner for each,
# that endpoint's FF clock arrival and hold time equal sign-off's own
# session. Its miss came from the estimate of the new cells' nets
# (eco2.tcl).
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints flow/orx_cal_flow.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pads on the scan branches, from the routed arrivals (shift_pads.tcl)
source flow/scripts/macro_clocks.tcl
source flow/scripts/clock_trim.tcl
source flow/scripts/shift_pads.tcl
set shift_pads [shift_pads_needed]

# The database passes unchanged when no pad is needed and nothing misses
# hold.
if {![dict size $shift_pads] && [sta::worst_slack_cmd min] >= 0} {
  puts "ECO: no pad and no hold miss, the routed database passes unchanged"
  write_stage 5_3_eco
  exit
}

# Any added cell sends every signal net through detailed routing again
# (below), which moved slack by up to 7 ps elsewhere ('signoff help
# closing'), so hold is repaired to 10 ps.
set hold_margin 10

# Delay cells
# Only the new buffers may move: every other cell is locked while they are
# legalized, so that no routed pin moves.
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[dict size $shift_pads]} {
  puts "ECO: [add_shift_pads $shift_pads] shift pads"
  puts "Shift balance with the pads, their own nets without parasitics: [dict map {domain range} [shift_ranges] {format {%.1f to %.1f} {*}$range}] ps"
  report_worst_slack -min -digits 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal net loses its wires and is routed again along its guides,
# as the flow's own detailed routing does. Routing only the new cells' nets
# after a shift pad (run 08) left 504 spacing violations on M1 and M2 in
# untouched areas, which two passes did not reduce, then stopped with
# DRT-1231 on an untouched net, and destroying that net's wires and routing
# again doubled the violations.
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
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $nets nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

detailed_route -output_drc $build_dir/reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

write_stage 5_3_eco
