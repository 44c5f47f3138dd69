# Clock latency at every register and macro clock pin, one mode at one corner
source flow/scripts/common.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE)
set report $::env(FLOW_REPORT)

# A session holds one corner only, because with several loaded the
# latencies of generated clocks mix corners.
read_views 0 [list $corner]
read_stage $stage
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The limits hold for the tree itself, and OCV is margin of the timing
# checks, so the mode's derates are taken off again.
unset_timing_derate

if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef -corner $corner $::env(FLOW_SPEF)
  set parasitics "parasitics from [file tail $::env(FLOW_SPEF)]"
} elseif {[info exists ::env(FLOW_PARASITICS)] && $::env(FLOW_PARASITICS) eq "global_routing"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
sta::find_timing_cmd 1

# A clock net left out of the SPEF would time as a bare pin, so every
# unannotated driver must lie off the clock network.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach name [split [sta::redirect_string_end] \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]

    # The tree builder's dummy loads drive nothing, so there is nothing to annotate.
    set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
    }
    if {$pin eq "NULL" || [sta::is_clock $pin]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "clock drivers without parasitics in $::env(FLOW_SPEF): [lrange $unannotated 0 9]"
  }
}

# The active edge of a sink is the edge of its clock-to-output arc: rising
# for every flop and macro, falling for the DLLx1 lockup latches, which open
# on it. A pin with no such arc falls back to the edge of its setup check.
proc active_edge {vertex} {
  set found {}
  foreach roles {{"Reg Clk to Q" "Latch En to Q"} {setup}} {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $roles} {
        foreach arc [$edge timing_arcs] {
          lappend found [$arc from_edge_name]
        }
      }
    }
    $edges finish
    if {[llength $found]} {
      break
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "no single active edge at [get_full_name [$vertex pin]]: '$found'"
  }
  return $found
}

# Late latency of the active edge, from the edge of the clock that reaches it
set sinks [dict create]
set roots [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found [dict create]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
  }

  # The clock roots' own flops sit on the raw clock ahead of the gate and
  # feed only its enable, so they count for insertion delay but stay out of
  # the skew.
  dict for {clock time} $found {
    if {[in_clock_root [get_full_name $pin]]} {
      dict lappend roots $clock [list [get_full_name $pin] $time]
    } else {
      dict lappend sinks $clock [list [get_full_name $pin] $time]
    }
  }
}

# Slew at every input pin on a clock net: tree buffers, clock gates, lockup
# latches, SRAM clock pins and registers. A net is a clock net when its
# driver, or the port that drives it, lies on the clock network of the
# mode. Sign-off's clock slew reads registers' clock pins only.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the timer's time unit is not 1 ps"
}
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set slews {}
foreach net [[ord::get_db_block] getNets] {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [sta::find_pin [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [sta::find_pin [$bterm getName]]
      }
    }
  }
  if {$driver eq "NULL" || ![sta::is_clock $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at $name: '$slew'"
    }
    lappend slews [list $name [[[$iterm getInst] getMaster] getName] $slew]
  }
}
if {![llength $slews]} {
  error "no input pin on a clock net"
}
set slews [lsort -real -decreasing -index 2 $slews]

set temporary $report.part
set out [open $temporary w]
puts $out "Clock latency of $stage in $mode at $corner, $parasitics, late without derates (ps)"
puts $out [format "%-10s %7s %9s %9s %9s %11s %11s" clock sinks latest earliest skew root_flops root_latest]
set ranked [dict create]
foreach clock [lsort [concat [dict keys $sinks] [dict keys $roots]]] {
  if {[dict exists $ranked $clock]} {
    continue
  }
  set order {}
  if {[dict exists $sinks $clock]} {
    set order [lsort -real -decreasing -index 1 [dict get $sinks $clock]]
  }
  dict set ranked $clock $order
  set row [list - - -]
  if {[llength $order]} {
    set latest [lindex $order 0 1]
    set earliest [lindex $order end 1]
    set row [lmap value [list $latest $earliest [expr {$latest - $earliest}]] {format %.1f $value}]
  }
  set root_row [list 0 -]
  if {[dict exists $roots $clock]} {
    set root_order [lsort -real -decreasing -index 1 [dict get $roots $clock]]
    set root_row [list [llength $root_order] [format %.1f [lindex $root_order 0 1]]]
  }
  puts $out [format "%-10s %7d %9s %9s %9s %11s %11s" $clock [llength $order] {*}$row {*}$root_row]
}

puts $out ""
puts $out "Latest and earliest sinks"
dict for {clock order} $ranked {
  foreach entry [lrange $order 0 4] {
    puts $out [format "%-10s %-8s %9.1f  %s" $clock latest [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lreverse [lrange $order end-4 end]] {
    puts $out [format "%-10s %-8s %9.1f  %s" $clock earliest [lindex $entry 1] [lindex $entry 0]]
  }
}

puts $out ""
puts $out "Clock-net input pins: [llength $slews], worst slew [format %.1f [lindex $slews 0 2]] ps"
foreach entry [lrange $slews 0 9] {
  puts $out [format "slew %9.1f  %s %s" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
}

puts $out ""
puts $out "Register clock pins reached by no clock: [llength $unclocked]"
foreach pin [lrange [lsort $unclocked] 0 9] {
  puts $out "  $pin"
}
close $out
file rename -force $temporary $report
