# Functional mode for the timing views

# This is constraints/func.sdc without its port drivers, which
# write_timing_model would count into every arc. The model sets the port
# delays, loads and derates aside itself.
set sdc_mode func
source constraints/clocks.sdc

# mode pins held as in constraints/func.sdc
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/interface_orx.sdc
source constraints/interface_learner.sdc
source constraints/interface_ahb.sdc
source constraints/interface_test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
