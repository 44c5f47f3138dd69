# Extraction of the routed database for the ECO
# A session of its own, since extraction drops the router's patches from the
# database that it reads, and the ECO must edit an intact one.
source flow/scripts/common.tcl
read_stage 5_2_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
