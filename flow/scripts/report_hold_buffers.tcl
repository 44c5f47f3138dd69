# Hold buffers of a stage by the class of endpoint they delay
source flow/scripts/common.tcl
read_stage $::env(FLOW_STAGE)
set block [ord::get_db_block]

# Endpoints that a net reaches through buffers and inverters alone
proc buffer_endpoints {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set counts {scan 0 sram 0 functional 0}
set total 0
foreach inst [$block getInsts] {
  # Repair names a buffer inside a module with the module's path first
  # (u_basis_acc/u_basis_gen/hold10511).
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} {
    continue
  }
  incr total
  set classes {}
  foreach iterm [buffer_endpoints [[$inst findITerm Y] getNet]] {
    if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
      lappend classes sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend classes scan
    } else {
      lappend classes functional
    }
  }
  # A buffer that serves several classes counts where it serves the most
  # timing-critical one: SRAM, then functional, then scan.
  foreach class {sram functional scan} {
    if {$class in $classes} {
      dict incr counts $class
      break
    }
  }
}
set out [open $::env(FLOW_REPORT) w]
puts $out [format "%-12s %8s %8s %8s %8s" stage total scan sram functional]
puts $out [format "%-12s %8d %8d %8d %8d" $::env(FLOW_STAGE) $total [dict get $counts scan] [dict get $counts sram] [dict get $counts functional]]
close $out
