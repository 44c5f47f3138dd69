# Bad input for flow/scripts/report_clocks.tcl: a chain of slow hold buffers
# in front of the latest dsp_clk sink of CHECK_REPORT, written as a copy of
# CHECK_PLACED to CHECK_FAULTY. Insertion delay and skew must then miss at
# that sink.

set stages 2
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]

source tests/faults/latest_sink.tcl
set iterm [sta::sta_to_db_pin $pin]
set inst [$iterm getInst]
set net [$iterm getNet]
$iterm disconnect

# The buffers stand on the sink itself; the overlap does not matter to the
# timer, and the copy is never placed again.
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$inst getLocation] x y
for {set i 0} {$i < $stages} {incr i} {
  set buffer [odb::dbInst_create $block $master clock_fault_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_fault_net_$i]
  [$buffer findITerm Y] connect $net
}
$iterm connect $net

puts "fault: $stages HB4xp67 before $sink"
write_db $::env(CHECK_FAULTY)
