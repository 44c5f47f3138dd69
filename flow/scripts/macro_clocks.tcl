# Macro clocks at the registers' latency
# Each SRAM clock pin gets a buffer of its own, driven from the tree net
# whose arrival, with the wire to the pin and the buffer's own delay, best
# matches the median register of dsp_clk. Candidates are the buffers
# reached from the pin's own net before the tree through buffers alone, so
# an SRAM never lands below a clock gate, and at most two macros share one
# tree net. Sourced from the tree stage with the constraints read again and
# the clocks propagated.
#
# Hop length: up to run 10 the buffer stood beside the pin, and the tree net
# was chosen by arrival alone, so it reached its buffer through 100 to 170
# um of wire. On run 10's routed layout at TT that gave 154.0 and 128.7 ps
# of slew at macro_clkbuf_23 and macro_clkbuf_9 (both on delaynet_2_dsp_clk,
# which also drives the e0 gate, 89.7 ps there) and 65 to 102 ps at four
# more, against 60 ps. Two changes were tried from run 10's placement and
# judged on the global route at TT. Standing the buffer halfway left 97 to
# 134 ps at the SRAM clock pins, since each pin is 25 fF and the buffer then
# drove half the hop to it. A single hop buffer with hops of at most 100 um
# left the four SRAMs farthest from the early tree nets 26 to 60 ps after
# the target. So the SRAM keeps its buffer beside the pin, and the hop gets
# drivers of its own: a chain of BUFx12f, the first beside the tree buffer
# (the tree net sees a short stub and one more input), each driving at most
# hop_step of the hop, chosen with the tree net.

# Latest dsp_clk rise at a pin, in ps
proc dsp_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\mdsp_clk \^ \(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Wire from a driver to the macro pin's spot, at 0.6 ps/um on the clock layers
proc wire_delay {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {0.6 * (abs($inst_x - $x) + abs($inst_y - $y)) / 1000.0}]
}

# Longest wire that one hop buffer drives, um; on run 10's routed layout
# single hops of 89 to 104 um from a BUFx12 or BUFx16f read 47 to 50 ps at
# TT. A hop buffer's delay, ps, for the first round.
set hop_step 90.0
set hop_delay 20.0

proc hop_count {driver x y} {
  return [expr {max(1, int(ceil([wire_delay $driver $x $y] / 0.6 / $::hop_step)))}]
}

# Hangs a macro buffer at the pin's spot (x, y) from the tree buffer
# driver: the chain of hop buffers before it is made anew, evenly along the
# way, the first beside the driver.
set hop_chains {}
set hop_serial 0
proc hang_on {buffer driver x y} {
  global hop_chains hop_serial
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  if {[dict exists $hop_chains $buffer]} {
    foreach hop [dict get $hop_chains $buffer] {
      set output [[$hop findITerm Y] getNet]
      odb::dbInst_destroy $hop
      odb::dbNet_destroy $output
    }
  }
  set count [hop_count $driver $x $y]
  lassign [$driver getLocation] driver_x driver_y
  set net [[$driver findITerm Y] getNet]
  set chain {}
  for {set k 0} {$k < $count} {incr k} {
    set name macro_hopbuf_[incr hop_serial]
    set hop [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    [$hop findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$hop findITerm Y] connect $net
    $hop setLocation [expr {$driver_x + $k * ($x - $driver_x) / $count}] [expr {$driver_y + $k * ($y - $driver_y) / $count}]
    $hop setPlacementStatus PLACED
    lappend chain $hop
  }
  $input connect $net
  dict set hop_chains $buffer $chain
}

# The tree buffer that a macro buffer hangs from
proc hung_from {buffer} {
  set first [lindex [dict get $::hop_chains $buffer] 0]
  return [output_driver [[$first findITerm A] getNet]]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# held: a flat list of SRAM instance, clock pin name and the pin's net before the tree
proc hang_macro_clocks {held} {
  global hop_chains hop_delay
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Registers' latency, from every tenth clock pin
  set latencies {}
  set index 0
  foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
    if {[incr index] % 10 == 0} {
      set time [dsp_arrival $pin]
      if {$time ne ""} {
        lappend latencies $time
      }
    }
  }
  set target [median $latencies]

  # Candidate tree buffers of each net, with their output arrivals
  set candidates {}
  foreach {inst pin net} $held {
    set name [$net getName]
    if {[dict exists $candidates $name]} {
      continue
    }
    set found {}
    foreach buffer [tree_buffers $net] {
      set time [dsp_arrival [get_pins [$buffer getName]/Y]]
      if {$time ne ""} {
        lappend found [list $buffer $time]
      }
    }
    if {![llength $found]} {
      error "no tree buffer below $name carries dsp_clk"
    }
    dict set candidates $name $found
  }

  # One buffer beside each pin, away from the macro's edge
  set macro_buffers {}
  set count 0
  foreach {inst pin net} $held {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {[$box xCenter] - 2000}]
    if {2 * [$box xCenter] > [$macro_box xMin] + [$macro_box xMax]} {
      set x [expr {[$box xCenter] + 2000}]
    }
    set y [$box yCenter]
    set name macro_clkbuf_[incr count]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $buffer $x $y [$net getName] [get_pins [$inst getName]/$pin]]
  }

  # The first round takes 30 ps for the macro buffer's own delay, hop_delay
  # for each hop buffer and 0.6 ps/um of
  # wire, and every round charges 0.05 ps/um against long wires, whose
  # delay the estimate reads short after routing. Later rounds measure where each buffer hangs, keep a hang within
  # 4 ps of the target, and otherwise move to a net at a similar distance,
  # since the wire's delay grows faster than its length. The best hang seen
  # for each buffer is kept at the end.
  set best_seen {}
  for {set round 0} {$round < 5} {incr round} {
    set loads {}
    set moves {}
    foreach entry $macro_buffers {
      lassign $entry buffer x y net_name macro_pin
      set own 30.0
      set hops 0
      set distance ""
      if {$round > 0} {
        set driver [hung_from $buffer]
        set hops [llength [dict get $hop_chains $buffer]]
        set arrival [dsp_arrival $macro_pin]
        set error [expr {$arrival - $target}]
        if {![dict exists $best_seen $buffer] || abs($error) < abs([lindex [dict get $best_seen $buffer] 1])} {
          dict set best_seen $buffer [list $driver $error]
        }
        if {abs($error) <= 4.0} {
          dict incr loads $driver
          continue
        }
        set own [expr {$arrival - [dsp_arrival [get_pins [$driver getName]/Y]] - [wire_delay $driver $x $y]}]
        set distance [expr {[wire_delay $driver $x $y] / 0.6}]
      }
      lappend moves $entry [expr {$own - $hop_delay * $hops}] $distance
    }
    if {$round == 4} {
      break
    }
    foreach {entry own distance} $moves {
      lassign $entry buffer x y net_name macro_pin
      set best ""
      foreach candidate [dict get $candidates $net_name] {
        lassign $candidate inst time
        if {[dict exists $loads $inst] && [dict get $loads $inst] >= 2} {
          continue
        }
        set wire [wire_delay $inst $x $y]
        set chain [expr {$hop_delay * [hop_count $inst $x $y]}]
        set cost [expr {abs($time + $wire + $own + $chain - $target) + 0.05 * $wire / 0.6}]
        if {$distance ne ""} {
          set cost [expr {$cost + 0.1 * abs($wire / 0.6 - $distance)}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $inst
          set best_cost $cost
        }
      }
      dict incr loads $best
      hang_on $buffer $best $x $y
    }
    puts "Macro clock, round $round: [expr {[llength $moves] / 3}] buffers moved"
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  foreach entry $macro_buffers {
    lassign $entry buffer x y
    set driver [lindex [dict get $best_seen $buffer] 0]
    if {$driver ne [hung_from $buffer]} {
      hang_on $buffer $driver $x $y
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  foreach entry $macro_buffers {
    set pin [lindex $entry 4]
    puts "Macro clock latency: [get_full_name $pin] [format %.1f [dsp_arrival $pin]] ps against [format %.1f $target] ps"
  }
}
