# Final database, DEF, netlist and parasitics
source flow/scripts/common.tcl
read_views
read_stage 5_4_eco

# Database and DEF first: extraction drops the router's patches.
write_stage 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
