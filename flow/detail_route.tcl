source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_libraries
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE
# The seed stays at its default so that a run at the same thread count repeats exactly. The
# router stops after 8 iterations, clean or not, and what is left is judged by sign-off; at this
# size the first iteration alone takes most of an hour.
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -droute_end_iter 8 \
  -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The kit's LEF has no antenna diode cell (GRT-0246 in the global routing stage), so antennas are
# only checked here and judged by sign-off.
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.log

write_db $::env(RESULTS_DIR)/5_2_route.odb
