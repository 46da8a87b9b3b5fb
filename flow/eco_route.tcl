source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/5_3_eco.odb
read_libraries
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE
# Only the nets that the repair ripped up are routed, around the wires that stay. r7's attempt at
# this grew past the machine's memory with millions of markers, on a database whose wires the
# repair stage's own extraction had rewritten; the repair now reads the routing stage's
# parasitics instead.
set route_steps {
  {11  0 3 8  0  8 0.95 3 1}
  {11 -5 3 8  8  8 0.95 3 1}
  {11  0 8 8 32 16 0.95 0 0}
  {11 -3 8 8 32 16 0.95 0 0}
  {11 -6 8 8 32 16 0.95 0 0}
  {11 -9 8 8 32 16 0.95 0 0}
}
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -verbose 1 \
  -single_step_dr
foreach step $route_steps {
  drt::step_dr {*}$step
}
drt::step_end
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_route_antennas.log

# The database is written ahead of the extraction, which rewrites every routed net and drops the
# router's patches (r6's final database: 360,697 patches before, none after).
write_db $::env(RESULTS_DIR)/5_4_eco_route.odb

# REPORT
# Functional mode on the routed result, extracted again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_route.spef
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_route_slew.rpt

