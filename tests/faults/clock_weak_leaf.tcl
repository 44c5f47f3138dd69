# Bad input for the clock-net slew in flow/scripts/report_clocks.tcl: the
# leaf tree buffer with the most sinks is swapped for the kit's weakest
# buffer, written as a copy of CHECK_PLACED to CHECK_FAULTY. The nets stay as
# they were, so the routed SPEF still fits them. The pins on that buffer's
# output net are written to CHECK_PINS, one a line, and the slew check must
# miss at one of them.

read_db $::env(CHECK_PLACED)

# The leaf with the most sinks, since a weak buffer on a small leaf (ten
# registers behind a clock gate) still meets the slew limit.
set driver ""
set net ""
set most 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [[ord::get_db_block] getInsts]] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sinks 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > $most} {
      set most $sinks
      set driver $inst
      set net [$iterm getNet]
    }
  }
}
if {$driver eq ""} {
  error "no leaf tree buffer in $::env(CHECK_PLACED)"
}
$driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

set pins [open $::env(CHECK_PINS) w]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    puts $pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}
close $pins

puts "fault: [$driver getName] is an HB1xp67 ahead of $most sinks"
write_db $::env(CHECK_FAULTY)
