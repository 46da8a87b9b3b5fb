source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
read_libraries
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports scan_en]
set_wire_rc -clock -layer M5

# LAYERS
# Signals route on M2 to M7 and the tree on M4 to M7. M2 and M3 carry the cells' pin access and
# the rails' vias, so they keep more spare room than the upper layers. Above M3 the capacity is
# left whole, because the payload buses cross the macro row on M6, the only horizontal layer above
# the macros' M4 blockage; at 0.20 there 7,443 gcells overflowed, at 0.00 only 141, after two
# iterations on the same database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.00

# ROUTE
# The route goes on with what overflow is left after 30 iterations, so that the congestion map and
# the detailed router show where it lies; the overflow is reported below and judged by sign-off.
global_route \
  -allow_congestion \
  -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt \
  -verbose

# REPAIR
# Wire parasitics from the global routes; each repair is followed by an incremental route. A
# repeater on a net across the keep-out can land in its middle, 27 um from the nearest row, so the
# legalizer may move cells further than its default of 500 sites and 100 rows.
# Slew is repaired to 80% of the limit. That covers r10's high-fanout nets, whose routed slew read
# up to 1.21 times this estimate, but not its nets across a payload macro, which read two to four
# times. Every repeater that repair_design adds reroutes its nets at once, so on r10's tree
# database the margin took 17.5 minutes at one thread for 663 nets, against 11.8 for 407.
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_design.rpt

# Setup is repaired in functional mode, as in the clock-tree stage, with 30 ps to spare for
# detailed routing, which took r10 from -65.1 to -86.8 ps. On r10's tree database the repair took
# 46 minutes at one thread and left the clock's paths at +19.9 ps.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 30 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_setup.rpt

# The hold margin is that of the tree stage. Hold buffers may not cost setup: allowed to, r13's
# repair here took setup from -13.2 to -121.2 ps with buffers on driver nets that feed both a
# scan hop and a setup-critical path. Hold left over goes to the ECO stage.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20

# The report is of the functional mode. With test_mode free, its port reaches the APB reset stage
# through the bypass under the crossing bound, a path that neither mode has (r5: -283.9 ps free,
# -49.1 ps with the case analysis).
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/5_1_grt.guide
