source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/5_3_eco.odb
read_libraries
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE
# Every signal wire is removed and the whole design is routed again from its guides, which the
# repair's incremental global route brought up to date, in the routing stage's steps. The
# incremental mode held more than the full routing: on r8's repair it reached 38.3 GB at 30% of its
# first iteration, where the full routing holds 31.3 GB, and r7's attempt grew past the machine's
# 48 GB. The full routing peaked at 44.5 GB on r8.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_steps {
  {11  0 3 8  0  8 0.95 1 1}
  {11 -5 3 8  8  8 0.95 1 1}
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

