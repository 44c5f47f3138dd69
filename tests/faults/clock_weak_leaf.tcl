# Bad input for the clock-net slew in flow/scripts/report_clocks.tcl: the
# tree buffer that drives the latest dsp_clk sink of CHECK_REPORT is swapped
# for the kit's weakest buffer, written as a copy of CHECK_PLACED to
# CHECK_FAULTY. The nets stay as they were, so the routed SPEF still fits
# them. The pins on that buffer's output net are written to CHECK_PINS, one
# a line, and the slew check must miss at one of them.

read_db $::env(CHECK_PLACED)

source tests/faults/latest_sink.tcl
set net [[sta::sta_to_db_pin $pin] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  error "$sink is not driven by a tree buffer"
}
$driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

set pins [open $::env(CHECK_PINS) w]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    puts $pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}
close $pins

puts "fault: [$driver getName] is an HB1xp67 ahead of $sink"
write_db $::env(CHECK_FAULTY)
