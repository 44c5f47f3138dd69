# Extraction of the first ECO round's routed database, for the second round
# A session of its own, as for the first round (eco_extract.tcl).
source flow/scripts/common.tcl
read_stage 5_3_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_3_eco.spef
