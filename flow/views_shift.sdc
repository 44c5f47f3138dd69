# Scan shift for the timing views

# This is constraints/shift.sdc without its port drivers, which
# write_timing_model would count into every arc.
set sdc_mode shift
source constraints/clocks.sdc

# mode pins held as in constraints/shift.sdc
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# branches that only the controllers' own flops shut, as in shift.sdc
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_dsp/u_fast_gate/u_icg u_occ_orx/u_fast_gate/u_icg u_hclk_mux/u_hclk_gate/u_icg}]

source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/interface_orx.sdc
source constraints/interface_learner.sdc
source constraints/interface_ahb.sdc
source constraints/interface_test.sdc
source constraints/resets.sdc
