source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/5_4_eco_route.odb
read_libraries

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# VIEWS
# The final netlist, DEF and SDC are what sign-off and the GDS merge read.
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
