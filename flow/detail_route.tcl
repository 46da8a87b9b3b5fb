source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_libraries
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE
# The router holds every worker of a batch until the batch ends, about 25 MB each whatever its
# size, and a batch takes up to 1,024 workers from one quarter of the die. With the default
# workers of 7 gcells that came to 38 GB on r8's die, and workers of 11 gcells, about 500 to a
# quarter, peaked at 42.9 GB there. The die of 463.320 x 356.400 um has about 2.1 times that area, so
# workers of 16 gcells keep about 500 to a quarter. On that die an analysis run of these settings
# still grew past 42 GB within the first iteration's first batch and was stopped, so the stage does
# not fit a 47 GB machine there (r27's run record), nor with glibc's mmap threshold fixed (r29's). The iterations run one by one. The first two
# reroute every net, the rest only around violations; the seed stays at its default so that a run
# at the same thread count repeats exactly.
set route_steps {
  {16  0 3 8  0  8 0.95 1 1}
  {16 -8 3 8  8  8 0.95 1 1}
  {16  0 8 8 32 16 0.95 0 0}
  {16 -4 8 8 32 16 0.95 0 0}
  {16 -8 8 8 32 16 0.95 0 0}
  {16 -12 8 8 32 16 0.95 0 0}
}
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -verbose 1 \
  -single_step_dr
foreach step $route_steps {
  drt::step_dr {*}$step
}
drt::step_end

# ANTENNAS
# The kit's LEF has no antenna diode cell (GRT-0246 in the global routing stage), so antennas are
# only checked here and judged by sign-off.
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.log

write_db $::env(RESULTS_DIR)/5_2_route.odb

# PARASITICS
# Extraction rewrites every routed net in memory and drops the router's patches, so it runs after
# the database is written, and the ECO stage reads the wires from the database and their
# parasitics from this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
