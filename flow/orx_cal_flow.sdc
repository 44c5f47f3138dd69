# Flow constraints: the functional budgets with scan_en and scan_mode free
set sdc_mode flow
source constraints/clocks.sdc

# Every clock root selects between its own clock and scan_clk, and the flow
# holds no mode, so the two never meet at a register.
set_clock_groups -logically_exclusive -group scan_clk -group {dsp_clk orx_clk hclk}

source constraints/electrical.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/interface_orx.sdc
source constraints/interface_learner.sdc
source constraints/interface_ahb.sdc
source constraints/interface_test.sdc
source constraints/resets.sdc

# In the test modes the tester drives the functional ports on scan_clk: all
# of them in shift, the AHB bus in capture. The interface files above time
# them on their functional clocks here, so they are timed on scan_clk as
# well, with the test budgets, so that hold repair sees those arcs too
# (run 03 left ahb_hresetn into the orx reset synchronizer at -30 ps in
# shift and ahb_haddr at -5 ps in capture). The inputs' hold gets 25 ps
# more than the test budget: on run 03 the placement estimate read the
# synchronizer's path 26 ps better than the routed extraction did, since
# the trees' skew in shift moves after routing.
set test_outside [at_mean_arrival scan_clk]
foreach {ports budget} [list \
    [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] 2200 \
    [get_ports {rx_valid rx_i[*] rx_q[*] lrn_ready}] 2000] {
  set_input_delay {*}$test_outside -add_delay -max $budget $ports
  set_input_delay {*}$test_outside -add_delay -min -25 $ports
}
foreach {ports budget} [list \
    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}] 2200 \
    [get_ports {tone_valid tone_i[*] tone_q[*] lrn_valid lrn_i[*] lrn_q[*]}] 2000] {
  set_output_delay {*}$test_outside -add_delay -max $budget $ports
  set_output_delay {*}$test_outside -add_delay -min 0 $ports
}
source constraints/crossings.sdc

# The flow leaves scan_en free so that shift paths get hold repair. A chain
# that passes from one root to another, through its lockup latch, is then
# also a functional crossing, which no mode times since functional and
# capture modes hold scan_en low, so the flow drops its setup bound. Shift
# times these paths on scan_clk. The latches exist once the chains are
# stitched.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_false_path -setup -from [get_clocks {dsp_clk orx_clk hclk}] -through $lockup_outputs
}
