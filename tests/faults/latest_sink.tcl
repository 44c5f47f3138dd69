# Shared by the clock faults: the latest dsp_clk sink that a clock report
# names, as a timer pin of the database already read. Sets sink and pin.

set sink ""
set report [open $::env(CHECK_REPORT)]
while {[gets $report text] >= 0} {
  if {[regexp {^dsp_clk\s+latest\s+\S+\s+(\S+)$} $text -> sink]} {
    break
  }
}
close $report
if {$sink eq ""} {
  error "no latest dsp_clk sink in $::env(CHECK_REPORT)"
}

# Found through the timer, whose names carry no escapes
set pin [sta::find_pin $sink]
if {$pin eq "NULL"} {
  error "$sink is not in $::env(CHECK_PLACED)"
}
