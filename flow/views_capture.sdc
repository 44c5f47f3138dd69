# At-speed capture for the timing views

# This is constraints/capture.sdc without its port drivers, which
# write_timing_model would count into every arc.
set sdc_mode capture
source constraints/clocks.sdc

# mode pins held as in constraints/capture.sdc
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# branches shut by the roots' own synchronizer and by scan_en, as in capture.sdc
set_disable_timing -from CLK -to GCLK [get_cells u_hclk_mux/u_hclk_gate/u_icg]
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_dsp/u_scan_gate/u_icg u_occ_orx/u_scan_gate/u_icg}]

source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/interface_orx.sdc
source constraints/interface_learner.sdc
source constraints/interface_ahb.sdc
source constraints/interface_test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
