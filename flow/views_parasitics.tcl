read_db $::env(RESULTS_DIR)/6_final.odb

# EXTRACTION
# The kit's rules have one corner, which every timing corner reads, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/potoo_fdm.spef
