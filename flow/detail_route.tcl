source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_libraries
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE
# The seed stays at its default so that a run at the same thread count repeats exactly. The
# router stops after 20 iterations, clean or not, and what is left is judged by sign-off.
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 20 \
  -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes needs another detailed route, which reruns the first passes over the whole
# block; one round at this size, and what is left is judged by sign-off.
for {set round 0} {$round < 1} {incr round} {
  if {![check_antennas]} break
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.log

write_db $::env(RESULTS_DIR)/5_2_route.odb
