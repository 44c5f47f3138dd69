# Timing view of the routed block in one mode at one corner
source flow/scripts/common.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set stem $::env(VIEWS_STEM)

# One corner a session: with several loaded, the fast view gets the slow
# corner's clock-to-output.
read_views 0 [list $corner]
read_stage 6_final
read_spef $results_dir/6_final.spef

# Port budgets follow the tree, as in sign-off's own sessions
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc flow/views_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Clock arrival, late and early, at the register that each budget counts
# from. The top's SDC adds it to the budgets.
sta::find_timing_cmd 1
set references [open $stem.references w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    if {[llength $times] != 1} {
      error "no single $side arrival at [get_full_name $pin]: $times"
    }
    puts $references [format "%s %s %.3f" [get_full_name $pin] $side [sta::time_sta_ui [lindex $times 0]]]
  }
}
close $references

write_timing_model -library_name orx_cal_${mode}_[string toupper $corner] -cell_name orx_cal $stem.model
write_sdc $stem.written
