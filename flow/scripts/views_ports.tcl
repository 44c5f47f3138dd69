# Worst setup and hold slack at every port, of the block or of its views
set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set report $::env(VIEWS_REPORT)

# The block: flat netlist, SPEF and the mode's own constraints, read as
# sign-off reads them. The views: LEF, Liberty and the views' SDC.
if {$side eq "block"} {
  source flow/scripts/common.tcl
  read_views 0 [list $corner]
  read_stage 6_final
  read_spef $results_dir/6_final.spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set tag [string toupper $corner]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEWS_LEF)
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty $::env(VIEWS_LIB)

  # A top that holds nothing but the block, port for port
  set master [[ord::get_db] findMaster orx_cal]
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
      dict set widths $name $index
    }
  }
  set wrapper [file rootname $report].v
  set file [open $wrapper w]
  puts $file "module orx_cal_top ([join [dict keys $widths] {, }]);"
  set connections {}
  dict for {name top} $widths {
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $file "  orx_cal u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design orx_cal_top
  read_sdc $::env(VIEWS_SDC)

  # The budgets count from the clock at the block's pins, so the clocks reach
  # them ideally. Data inputs get the block's own driver and outputs its
  # loads (constraints/electrical.sdc).
  set clock_ports [get_ports {dsp_clk orx_clk hclk scan_clk}]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch $clock_ports $port] < 0} {
      lappend data_inputs $port
    }
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
  set_load 4 [all_outputs]
  set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
}

# as sign-off times the block
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# One line per port and check: worst slack (ps) and the clock of its
# endpoint, "-" where nothing is timed
set file [open $report w]
puts $file "# $side $mode $corner"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    set clock -
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set target [$end target_clk]
        set clock [expr {$target eq "NULL" ? "-" : [get_name $target]}]
      }
    }
    set value [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
    puts $file "[get_full_name $port] $direction $check $value $clock"
  }
}

# The block alone: arrivals at each output of the clock that launches its
# worst hold path, for the expected hold difference at the outputs
# (views/port_slack_known.toml). write_timing_model sets the derates aside
# and writes one clock-to-output table per output edge from the latest
# arrival, which a top then derates early. Each line: latest and earliest
# arrival without derates and earliest with them, each the least over the
# two output edges, in ps.
if {$side eq "block"} {
  proc edge_arrivals {clock port delay} {
    set times {}
    foreach edge {rise fall} {
      set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        lappend times [expr {[[$end path] arrival] * 1e12}]
      }
    }
    return $times
  }
  set launches {}
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set end [lindex $ends 0]
    if {$end eq "" || [get_property $end startpoint_clock] eq ""} {
      continue
    }
    set clock [get_property $end startpoint_clock]
    dict set launches [get_full_name $port] [list $port $clock [edge_arrivals $clock $port min]]
  }
  unset_timing_derate
  dict for {name launch} $launches {
    lassign $launch port clock derated
    set late [edge_arrivals $clock $port max]
    set early [edge_arrivals $clock $port min]
    if {[llength $derated] != 2 || [llength $late] != 2 || [llength $early] != 2} {
      error "no arrival at both edges of $name from [get_name $clock]: $derated / $late / $early"
    }
    puts $file [format "%s output arrival %.2f %.2f %.2f [get_name $clock]" $name \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$derated]]
  }
}
puts $file "# end"
close $file
