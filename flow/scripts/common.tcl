# Views, corners and stage databases shared by the flow's own stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set results_dir $build_dir/results
set_thread_count $::env(FLOW_THREADS)

# Signals stay on M1 to M7, the specification's top routing layer.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

set macro_masters {fakeram7_256x32 fakeregfile_64x64}

proc read_views {{with_lef 0} {corners {ss ff}}} {
  global platform_dir build_dir macro_masters
  if {$with_lef} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
      read_lef $platform_dir/lef/$master.lef
    }
  }

  # SS and FF by default, TT on request; every flavour, and the macros' one view
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib.gz
      }
      # Copy with the clock-gate arc mended, see flow.mk
      read_liberty -corner $corner $build_dir/lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc read_stage {name} {
  global results_dir
  read_db $results_dir/$name.odb
}

proc write_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
}

proc read_constraints {sdc} {
  global platform_dir signal_layers clock_layers
  read_sdc $sdc

  # The kit's own list, and DFFHQx4, which has no scan twin
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Instances of a master, by name pattern of the master
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The clock roots' own flops run on the raw fast clocks and stay out of scan.
set unscanned_roots {u_occ_dsp u_occ_orx u_hclk_mux}

proc in_clock_root {name} {
  global unscanned_roots
  foreach root $unscanned_roots {
    if {[string match $root/* $name]} {
      return 1
    }
  }
  return 0
}

# Corner points of an odb polygon, as a flat list x0 y0 x1 y1 ...
proc polygon_points {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [$point x] [$point y]
  }
  return $points
}

# Buffers of a clock tree below a net, reached from it through buffers alone,
# nearest first. A clock gate or any other cell ends the walk, so a net below
# a gate is never among them.
proc tree_buffers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend found $inst
      lappend pending $output
    }
  }
  return $found
}

# Hold margin at the SRAMs
# Before routing, the SRAM inputs get 20 ps more hold margin than the
# registers. In run 03 the worst SRAM input (a capture bank's ce_in at FF)
# read +13.8 ps with placement parasitics and -17.0 ps after extraction: the
# register tree came out 14 ps faster and the SRAM's long clock wire 18 ps
# slower than estimated. The routed ECO takes what is left. The clock's own
# 8 ps of hold uncertainty is kept, since a pin's value replaces it.
proc macro_hold_margin {} {
  global macro_masters
  foreach master $macro_masters {
    foreach inst [instances_of $master] {
      foreach pin {clk wclk rclk} {
        if {[$inst findITerm $pin] ne "NULL"} {
          set_clock_uncertainty -hold 28 [get_pins [$inst getName]/$pin]
        }
      }
    }
  }
}

# Constraints with the trees built
# The parasitics are estimated before the constraints are read, as sign-off
# reads its SPEF first, so that the port budgets count from this layout's
# mean clock arrival. The clocks alone come first, so that the estimate
# knows the clock nets.
proc read_timing {sdc} {
  global platform_dir
  if {![llength [all_clocks]]} {
    uplevel #0 {
      set sdc_mode flow
      source constraints/clocks.sdc
    }
  }
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
