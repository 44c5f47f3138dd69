# Clock branches against the global route
# The tree builder counts each clock gate as a macro sink and pads or leaves
# the gate's branch by its own estimate of the registers' latency. After
# routing in run 05 the branches of the e0 and sample gates, behind three
# delay buffers, held the latest dsp_clk registers (351.0 ps at SS, 14 ps
# after the latest ungated register), the u_dsp_regs read gate's branch came
# 23 ps before the earliest, and the lockup latches were the latest orx_clk
# and scan_clk sinks (91.3 ps of shift skew). The tree stage's estimate sees
# none of it, while the global route's parasitics show the same order. So,
# on the global route, a late gate moves up past the delay buffer ahead of
# it, and an early branch gets a buffer ahead of its gate. The edits
# are decided from one measurement and made inside an incremental route,
# since the timer's parasitics go out of step if they are estimated there.

# Latest arrival at each flop and latch of each functional domain, ps at SS,
# without the roots' own flops
proc domain_latencies {} {
  estimate_parasitics -global_routing
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ni {dsp_clk orx_clk hclk}} {
      continue
    }
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      if {![string match */CLK $name] || [in_clock_root [string range $name 0 end-4]]} {
        continue
      }
      dict set found $clock $name [expr {[dict get $corners ss] * 1e12}]
    }
  }
  return $found
}

# Latest arrival of a clock at one pin, ps at SS
proc pin_arrival {name clock} {
  set pin [get_pins $name]
  set latest ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key key_clock corner
    if {$key_clock eq $clock && $corner eq "ss"} {
      set time [expr {$time * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Flop clock pins below a gate, through buffers alone, lockup latches aside
proc branch_pins {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set nets [list $net]
  foreach buffer [tree_buffers $net] {
    lappend nets [[$buffer findITerm Y] getNet]
  }
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match BUF* [[$inst getMaster] getName]] && ![string match scan_lockup_* [$inst getName]]} {
        lappend pins [sta_name $inst]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc range_of {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Distance outside a range, ps
proc excess {low high range} {
  lassign $range range_low range_high
  return [expr {max(0.0, $high - $range_high) + max(0.0, $range_low - $low)}]
}

# Each functional gate's branch range and domain, and each domain's range
# of ungated flops
proc clock_branches {} {
  set block [ord::get_db_block]
  set latencies [domain_latencies]
  set branches {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [in_clock_root [$inst getName]]} {
      continue
    }
    set pins [branch_pins $inst]
    foreach clock {dsp_clk orx_clk hclk} {
      set times {}
      foreach pin $pins {
        if {[dict exists $latencies $clock $pin]} {
          lappend times [dict get $latencies $clock $pin]
          dict set gated $pin 1
        }
      }
      if {[llength $times]} {
        dict set branches $inst [list $clock [range_of $times]]
        break
      }
    }
  }
  set ungated {}
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin time} $pins {
      if {![dict exists $gated $pin] && ![string match scan_lockup_* $pin]} {
        lappend times $time
      }
    }
    dict set ungated $clock [range_of $times]
  }
  return [list $branches $ungated $latencies]
}

proc report_clock_branches {} {
  lassign [clock_branches] branches ungated latencies
  dict for {clock range} $ungated {
    puts "Clock branches: $clock ungated flops [format {%.1f to %.1f} {*}$range] ps"
  }
  dict for {gate branch} $branches {
    lassign $branch clock range
    if {[excess {*}$range [dict get $ungated $clock]] > 0.0} {
      puts "Clock branches: [$gate getName] ($clock) [format {%.1f to %.1f} {*}$range] ps, outside"
    }
  }
  dict for {clock pins} $latencies {
    dict for {pin time} $pins {
      if {[string match scan_lockup_* $pin]} {
        puts "Clock branches: $pin ($clock) [format %.1f $time] ps"
      }
    }
  }
  return [list $branches $ungated $latencies]
}

proc trim_clock_branches {branches ungated} {
  set block [ord::get_db_block]

  # A late gate moves up past the delay buffer that drives it, where that
  # brings its branch nearer the ungated range. The buffer goes once it
  # drives nothing (it may also drive SRAM clock buffers).
  set moved {}
  dict for {gate branch} $branches {
    lassign $branch clock range
    lassign $range low high
    set driver [output_driver [[$gate findITerm CLK] getNet]]
    if {![string match delaybuf_* [file tail [$driver getName]]]} {
      continue
    }
    set delay [expr {[pin_arrival [sta_name $driver]/Y $clock] - [pin_arrival [sta_name $driver]/A $clock]}]
    set before [excess $low $high [dict get $ungated $clock]]
    set after [excess [expr {$low - $delay}] [expr {$high - $delay}] [dict get $ungated $clock]]
    if {$after < $before - 2.0} {
      lappend moved $gate $driver
      puts "Clock branches: [$gate getName] moves ahead of [$driver getName] ([format %.1f $delay] ps), [format {%.1f to %.1f} {*}$range] ps"
    }
  }

  # A branch before the ungated range by most of a pad gets a BUFx4 ahead
  # of its gate, if its latest flop stays inside the range.
  set padded {}
  dict for {gate branch} $branches {
    lassign $branch clock range
    lassign $range low high
    lassign [dict get $ungated $clock] range_low range_high
    if {$range_low - $low > 18.0 && $high + 25.0 <= $range_high} {
      lappend padded $gate
      puts "Clock branches: a pad ahead of [$gate getName], [format {%.1f to %.1f} {*}$range] ps"
    }
  }

  foreach {gate driver} $moved {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      set output [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
  }

  set pads 0
  foreach gate $padded {
    insert_clock_pad [$gate findITerm CLK] branch_pad_[incr pads]
  }
}

# A BUFx4 between a clock pin and its net, at the pin's cell, for the
# caller to legalize and route. insert_buffer's legalizer crashed outside a
# placement session here (run 07), so the pad is made by odb.
proc insert_clock_pad {clock_pin name} {
  set block [ord::get_db_block]
  set net [$clock_pin getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  lassign [[$clock_pin getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

# Lockup latches stay on their leaf nets. Runs 07 and 08 moved a latch
# that came after its domain's ungated flops (2 to 9 ps here, as it opens on
# the falling edge) up past its leaf buffer. That put a register on a tree
# net that drove only buffers, and the global router gives the clock layers
# (M4 to M7) only to clock nets without a register: the incremental route
# took clknet_1_0__leaf_orx_core_clk_regs from M4 and M5 down to M2 and M3,
# every leaf buffer on it slowed, and two of the latches read 75.2 and 69.8
# ps of routed slew at TT against the specification's 60 ps (run 08). The
# routed shift pads (shift_pads.tcl) balance the domains' scan branches
# with the latches where they are.
