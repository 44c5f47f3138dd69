# Clock trees: the domain trees, port buffers, SRAM clocks and shift balance
source flow/scripts/common.tcl
read_views
read_stage 3_4_dpl
read_constraints flow/orx_cal_flow.sdc
estimate_parasitics -placement

# The kit's clock wire estimate is 51 ohm/um, while the trees run on M5 and
# above with 19.
set_wire_rc -clock -layer M5

# Pins kept out of the tree builder
# It would put the SRAMs on a tree of their own, clocked long before the
# flops, and it delays the roots' own flops to the trees' latency, which
# breaks their enable paths into the root clock gates. Both are taken off
# here: the roots' flops go back on the port nets, and each SRAM gets a
# buffer of its own on the tree net that matches the registers' latency.
set block [ord::get_db_block]
set held_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_* $master]} {
    lappend held_pins $inst clk
  } elseif {[string match fakeregfile_* $master]} {
    lappend held_pins $inst wclk $inst rclk
  } elseif {[in_clock_root [$inst getName]] && ![string match ICG* $master] && [$inst findITerm CLK] ne "NULL"} {
    lappend held_pins $inst CLK
  }
}
set held_nets {}
foreach {inst pin} $held_pins {
  set iterm [$inst findITerm $pin]
  lappend held_nets [$iterm getNet]
  $iterm disconnect
}

# Root cells
# The RTL's clock gates are ICGx1 and synthesis gives the roots' OR a small
# SLVT cell. At SS the two took 200 ps of a 350 ps insertion budget, so the
# roots get the strong LVT cells.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![in_clock_root [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    set gate [$load getInst]
    if {[$load isInputSignal] && [string match OR2x* [[$gate getMaster] getName]]} {
      $gate swapMaster [$db findMaster OR2x6_ASAP7_75t_L]
    }
  }
}

# Roots beside their ports
# Global placement spread each root's cells along its clock and data nets,
# which gave 70 to 110 ps of wire on the port net and between the gate and
# the OR. Each root is drawn together just inside its clock port, and the
# wire buffers that repair put between port and gate are removed.
set core [$block getCoreArea]
set wire_buffers {}
foreach {root port} {u_occ_dsp dsp_clk u_occ_orx orx_clk u_hclk_mux hclk} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {max([$core xMin] + 1000, min([$core xMax] - 3000, [$pin xCenter]))}]
  set y [expr {max([$core yMin] + 1000, min([$core yMax] - 3000, [$pin yCenter]))}]
  foreach inst [$block getInsts] {
    if {![string match $root/* [$inst getName]]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend wire_buffers [$inst getName]
    }
    $inst setLocation $x $y
  }
}
if {[llength $wire_buffers]} {
  remove_buffers {*}$wire_buffers
}
detailed_placement

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 24 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Root flops and clock ports
# The roots' own flops go back on their port nets. Each clock port then
# drives a single strong buffer beside the root, which feeds the root's clock
# gate and, on a short branch of the same net, the root's flops.
set macro_pins {}
foreach {inst pin} $held_pins net $held_nets {
  if {[in_clock_root [$inst getName]]} {
    [$inst findITerm $pin] connect $net
  } else {
    lappend macro_pins $inst $pin $net
  }
}

foreach {root port} {u_occ_dsp dsp_clk u_occ_orx orx_clk u_hclk_mux hclk} {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set gate $root/u_fast_gate/u_icg
  if {$root eq "u_hclk_mux"} {
    set gate $root/u_hclk_gate/u_icg
  }
  lassign [[$block findInst $gate] getLocation] x y
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkbuf_port_$port -net_name ${port}_buffered
}

# Long hops inside the trees
# The tree builder reaches some loads of a tree buffer through more than
# 100 um: on run 10 the BUFx16f clkbuf_1_1__f_dsp_core_clk drove three leaf
# buffers 106 to 109 um away, which read 59.7 ps of slew at TT routed (80
# on the global route), at the specification's 60 ps. Loads of a tree
# buffer beyond far_hop get one BUFx12f of their own, halfway between the
# buffer and their middle, which shortens the tree net's longest wire to
# about half and drives the far loads from nearby.
set far_hop 85000
set far_buffers 0
set far_hops {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_hop} {
      lappend far [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    continue
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2000.0}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2000.0}]
  lappend far_hops [$driver getName] $far $x $y
}
foreach {driver far x y} $far_hops {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far -location [list $x $y] \
    -buffer_name clkbuf_far_[incr far_buffers]
  puts "Long hops: $driver drives [llength $far] loads beyond [expr {$far_hop / 1000}] um, now through clkbuf_far_$far_buffers"
}

# The scan clock port
# The tree builder puts scan_clk's root buffer at the middle of its sinks,
# 122 um from the port at the die's corner, and the port drove that wire
# alone: 73.7 ps of slew at clkbuf_0_scan_clk's input on run 10's routed
# layout at TT, against 60 ps. The port now drives a strong buffer beside
# it, as the other clock ports do, and each hop from there longer than
# 55 um gets a buffer halfway.
set scan_port [$block findBTerm scan_clk]
set box [$scan_port getBBox]
set x [expr {max([$core xMin] + 1000, min([$core xMax] - 3000, [$box xCenter]))}]
set y [expr {max([$core yMin] + 1000, min([$core yMax] - 3000, [$box yCenter]))}]
set loads {}
foreach iterm [[$scan_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
  -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
  -buffer_name clkbuf_port_scan_clk -net_name scan_clk_buffered
set hops 0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) > 55000} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {($x + $load_x) / 2000.0}] [expr {($y + $load_y) / 2000.0}]] \
      -buffer_name clkbuf_hop_scan_clk_[incr hops]
  }
}
puts "Scan clock port: a buffer beside the port, $hops halfway"

# Timing with the trees
read_timing flow/orx_cal_flow.sdc

source flow/scripts/macro_clocks.tcl
hang_macro_clocks $macro_pins

# Shift balance
# In shift every register runs on scan_clk through all three roots, which
# lie apart on the die, so the nearer roots see scan_clk earlier. Each
# root's scan branch is padded with buffers beside its scan gate until the
# midpoints of the three domains' latency ranges agree, which keeps the
# spread over all of them at the widest domain's own. The functional
# branches are not touched.
proc shift_ranges {} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies]
  set ranges {}
  dict for {pin corners} [dict get $latencies scan_clk] {
    set time [expr {[dict get $corners ss] * 1e12}]
    foreach domain {dsp_clk orx_clk hclk} {
      if {![dict exists $latencies $domain $pin]} {
        continue
      }
      if {![dict exists $ranges $domain]} {
        dict set ranges $domain [list $time $time]
      }
      lassign [dict get $ranges $domain] low high
      dict set ranges $domain [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    }
  }
  return $ranges
}

set scan_gates {dsp_clk u_occ_dsp orx_clk u_occ_orx hclk u_hclk_mux}
set pad_delay 25.0
set pads 0
set ranges [shift_ranges]
for {set round 0} {$round < 4} {incr round} {
  set middles [dict map {domain range} $ranges {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
  set target [tcl::mathfunc::max {*}[dict values $middles]]
  puts "Shift balance, round $round: [dict map {domain range} $ranges {format {%.1f to %.1f} {*}$range}] ps"

  # A pad is added for a gap of 0.7 pads or more, so that no domain
  # overshoots by more than 30% of a pad.
  set added {}
  dict for {domain middle} $middles {
    set count [expr {int(($target - $middle) / $pad_delay + 0.3)}]
    if {$count < 1} {
      continue
    }
    set gate [get_pins [dict get $scan_gates $domain]/u_scan_gate/u_icg/CLK]
    set box [[sta::sta_to_db_pin $gate] getBBox]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $gate \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name scan_pad_[incr pads]
    }
    dict set added $domain $count
  }
  if {![dict size $added]} {
    break
  }

  # The pad's delay as measured on the padded domains
  set before $middles
  set ranges [shift_ranges]
  set shifts {}
  dict for {domain count} $added {
    set range [dict get $ranges $domain]
    lappend shifts [expr {(([lindex $range 0] + [lindex $range 1]) / 2.0 - [dict get $before $domain]) / $count}]
  }
  set pad_delay [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
  puts "Shift balance: a pad measured [format %.1f $pad_delay] ps"
}
puts "Shift balance: $pads pads, [dict map {domain range} $ranges {format {%.1f to %.1f} {*}$range}] ps"

global_connect
detailed_placement
check_placement -verbose

write_stage 4_0_tree
