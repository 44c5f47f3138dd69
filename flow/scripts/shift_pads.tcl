# Shift balance on the routed clock arrivals
# In shift, scan_clk reaches every register through one of the three clock
# roots, and the tree stage pads each root's scan branch until the domains'
# latency ranges share a midpoint, judged with placement parasitics. Routed,
# they part again: the clock branch trial (run 07) read 84.0 ps of shift
# skew at SS, an orx_clk flop against an SRAM clock pin of dsp_clk, while
# neither domain spans more than 58 ps on its own. Here the routed SPEF
# decides how many more pads each of the dsp and orx scan branches gets,
# ahead of its scan gate. Those branches clock nothing outside shift: in
# capture and func the roots' scan gates are shut, so functional timing and
# insertion delay do not change. The hclk root's scan branch also serves
# capture, so it is left as it is.

# Latency range of each domain's registers in shift, ps at SS: midway
# between early and late, the active edge, without the roots' own flops
proc shift_ranges {} {
  set latencies [::clock_arrival::latencies]
  set ranges {}
  dict for {pin corners} [dict get $latencies scan_clk] {
    if {[in_clock_root [get_full_name $pin]]} {
      continue
    }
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
  foreach domain {dsp_clk orx_clk hclk} {
    if {![dict exists $ranges $domain]} {
      error "shift balance: no $domain register is clocked by scan_clk"
    }
  }
  return $ranges
}

# One pad's delay, ps at SS: the median of the tree stage's pads that a pad
# drives, since a new pad goes into such a chain (pin_arrival and sta_name
# in clock_trim.tcl)
proc pad_delay {} {
  set block [ord::get_db_block]
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match *scan_pad_* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
      continue
    }
    set driver [output_driver [[$inst findITerm A] getNet]]
    if {![string match *scan_pad_* [$driver getName]]} {
      continue
    }
    set name [sta_name $inst]
    set output [pin_arrival $name/Y scan_clk]
    set input [pin_arrival $name/A scan_clk]
    if {$output eq "" || $input eq ""} {
      error "shift balance: no scan_clk arrival at $name"
    }
    lappend delays [expr {$output - $input}]
  }
  if {![llength $delays]} {
    error "shift balance: no chained scan pad to measure"
  }
  return [median $delays]
}

# Spread of all domains together when each domain moves by its shift, ps
proc shift_spread {ranges shifts} {
  set lows {}
  set highs {}
  dict for {domain range} $ranges {
    set shift [expr {[dict exists $shifts $domain] ? [dict get $shifts $domain] : 0.0}]
    lappend lows [expr {[lindex $range 0] + $shift}]
    lappend highs [expr {[lindex $range 1] + $shift}]
  }
  return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

# Pads to add, as {domain count ...}: the fewest that bring the spread
# within 1 ps of the best that up to three pads a branch can reach, and
# none unless that gains at least 4 ps.
proc shift_pads_needed {} {
  set ranges [shift_ranges]
  set delay [pad_delay]
  set now [shift_spread $ranges {}]
  puts "Shift balance: [dict map {domain range} $ranges {format {%.1f to %.1f} {*}$range}] ps, spread [format %.1f $now] ps, a pad [format %.1f $delay] ps"
  set options {}
  for {set dsp 0} {$dsp <= 3} {incr dsp} {
    for {set orx 0} {$orx <= 3} {incr orx} {
      set spread [shift_spread $ranges [dict create dsp_clk [expr {$dsp * $delay}] orx_clk [expr {$orx * $delay}]]]
      lappend options [list $spread [expr {$dsp + $orx}] $dsp $orx]
    }
  }
  set best [tcl::mathfunc::min {*}[lmap option $options {lindex $option 0}]]
  set chosen ""
  foreach option $options {
    if {[lindex $option 0] <= $best + 1.0 && ($chosen eq "" || [lindex $option 1] < [lindex $chosen 1])} {
      set chosen $option
    }
  }
  lassign $chosen spread count dsp orx
  if {$now - $spread < 4.0} {
    puts "Shift balance: no pad, the best reaches [format %.1f $spread] ps"
    return {}
  }
  puts "Shift balance: $dsp pads on dsp_clk, $orx on orx_clk, spread [format %.1f $spread] ps expected"
  return [dict create dsp_clk $dsp orx_clk $orx]
}

# Each pad goes between the scan gate's clock pin and its net
# (insert_clock_pad in clock_trim.tcl); the caller legalizes and routes it.
proc add_shift_pads {needed} {
  set block [ord::get_db_block]
  set roots {dsp_clk u_occ_dsp orx_clk u_occ_orx}
  set tags {dsp_clk dsp orx_clk orx}
  set count 0
  dict for {domain pads} $needed {
    set clock_pin [[$block findInst [dict get $roots $domain]/u_scan_gate/u_icg] findITerm CLK]
    for {set i 0} {$i < $pads} {incr i} {
      insert_clock_pad $clock_pin shift_pad_[dict get $tags $domain]_[incr count]
    }
  }
  return $count
}
