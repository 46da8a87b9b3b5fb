read_db $::env(RESULTS_DIR)/6_final.odb

# LIBRARIES
# One corner per session. With several corners loaded, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top. The macros have one typical view, which
# the SDC derates.
set corner $::env(VIEWS_CORNER)
set kit_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach lib [concat $::env($kit_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# PARASITICS
read_spef $::env(VIEWS_DIR)/potoo_fdm.spef

# CONSTRAINTS
# Functional mode, with the tree built. The model SDC has no driving cells, so the top adds its
# own drivers' delay once.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/potoo_fdm.model.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MODEL
write_timing_model -library_name potoo_fdm_$corner -cell_name potoo_fdm $::env(VIEWS_DIR)/potoo_fdm_$corner.lib
