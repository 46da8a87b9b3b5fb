source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
read_libraries
read_sdc $flow_dir/potoo_fdm.func.sdc
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
# Setup binds at the slow corner, so the worst slack and TNS over both corners are the slow ones.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} >> $report
