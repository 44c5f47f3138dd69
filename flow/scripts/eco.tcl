# Routed ECO: shift balance pads, then delay cells on the hold misses that
# routing leaves
source flow/scripts/common.tcl
read_views
read_stage 5_2_route
set block [ord::get_db_block]

# Extracted parasitics, written by eco_extract.tcl. They are read before the
# constraints, as sign-off reads them, so that the port budgets count from
# the registers' routed mean arrival.
read_spef $results_dir/5_2_route.spef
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
# hold. A miss is repaired to 5 ps.
if {![dict size $shift_pads] && [sta::worst_slack_cmd min] >= 0} {
  puts "ECO: no pad and no hold miss, the routed database passes unchanged"
  write_stage 5_3_eco
  exit
}

# With pads, every net is routed again below (see there), which moved
# slack by up to 7 ps elsewhere ('signoff help closing'), so hold is
# repaired to 10 ps then.
set reroute_all [dict size $shift_pads]
set hold_margin [expr {$reroute_all ? 10 : 5}]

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

# Nets of the new cells lose their wires and are routed again. Routing
# only those after a shift pad (run 08) left 504 spacing violations on M1
# and M2 in untouched areas, which two passes did not reduce, then stopped
# with DRT-1231 on an untouched net, and the retry doubled the violations.
# So with pads every signal net loses its wires and is routed again along
# its guides, as the flow's own detailed routing does.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {$reroute_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). That net's wires go as well, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  # tee runs the command as given, without substitution, so the report's
  # path goes in already substituted.
  if {![catch {tee -variable route_log [list detailed_route -output_drc $build_dir/reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt > 3 || ![llength $pins]} {
    error "ECO route failed: $message"
  }
  foreach {line pin} $pins {
    # The router prints the name as the database holds it, brackets
    # escaped; a name without escapes is tried second.
    set name [string map {\\ {}} $pin]
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no instance for pin $pin"
    }
    set net [[$inst findITerm [file tail $name]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: attempt $attempt, [$net getName] routed again for pin $name"
  }
}

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

write_stage 5_3_eco
