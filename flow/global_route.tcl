source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
read_libraries
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports scan_en]
set_wire_rc -clock -layer M5

# STEP TIMES
set stage_start [clock seconds]
proc step_done {step} {
  puts [format "step %s done at %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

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
step_done global_route

# REPAIR
# The repairs read the global routes' parasitics from a file, as the ECO stage reads the routed
# ones: every net keeps its global-route parasitics until a repair changes it, and a changed net is
# estimated from its placement. With the global-route parasitics live, every repeater reroutes its
# nets at once and each reroute scans the whole routing grid (FastRouteCore::run, seen in every
# stack sample): on r25's 429,189 nets repair_design had not printed its first progress line after
# 75 minutes, while r10's 663 nets on a smaller die took 17.5 minutes at one thread. The estimate
# is written once; a repair then costs what it costs after placement, and the routes of the nets
# that changed are redone once, after the repairs and their legalization.
set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate.spef
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/5_1_grt_estimate*.spef]
estimate_parasitics -global_routing -spef_file $grt_spef
set spef_files [lsort [glob -nocomplain $::env(RESULTS_DIR)/5_1_grt_estimate*.spef]]
puts "grt: global-route parasitics in $spef_files"
estimate_parasitics -placement
foreach corner {slow fast} {
  set file [lsearch -inline -glob $spef_files "*${corner}*"]
  if {$file eq "" && [llength $spef_files] == 1} {
    # One file for every corner: the corners share their wire RC.
    set file [lindex $spef_files 0]
  }
  if {$file eq ""} {
    error "grt: no global-route parasitics for corner $corner in {$spef_files}"
  }
  read_spef -corner $corner $file
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
step_done parasitics
global_route -start_incremental

# Slew is repaired to 80% of the limit. That covers r10's high-fanout nets, whose routed slew read
# up to 1.21 times the placement estimate, but not its nets across a payload macro, which read two
# to four times.
repair_design -slew_margin 20
step_done repair_design

# Setup is repaired in functional mode, as in the clock-tree stage, with 30 ps to spare for
# detailed routing, which took r10 from -65.1 to -86.8 ps. As in the tree stage, the worst fifth
# of the failing endpoints are repaired: on r25 all 10,686 of them had not reached the repair's
# first progress line in 40 minutes, while the tree stage's fifth (2,120) took 44 minutes.
# Buffers are not removed: each try at removing one re-initializes the slew repair, which sums the
# design's area and sorts pins by level by their full names (every one of six stack samples on
# r25, 48 minutes into the fifth without a progress line); the tree stage removed 126 buffers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 30 -repair_tns 20 -skip_buffer_removal
report_worst_slack -max -digits 1
step_done repair_setup
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The hold repair is that of the tree stage: a 10 ps margin, the delay cells freed for it alone, and
# 40 ps of setup kept. Allowed to cost setup, r13's repair here took setup from -13.2 to -121.2 ps
# with buffers on driver nets that feed both a scan hop and a setup-critical path. Hold left over
# goes to the ECO stage.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 40
set_dont_use $hold_cells
step_done repair_hold

# A repeater on a net across the keep-out can land in its middle, 27 um from the nearest row, so
# the legalizer may move cells further than its default (the limit is in microns).
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
step_done reroute

# CHECKPOINT
# The stage's database is written here, before the report. On r27 the report's global-route
# estimate stopped the stage with EST-0005 (no global routes) after 218 minutes, and the repaired,
# rerouted design was lost. This copy is no make target, so a failure below does not delete it.
write_db $::env(RESULTS_DIR)/5_1_grt_reroute.odb
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "grt: nets of two or more pins without guides: $unguided"
step_done checkpoint

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
step_done antennas

# The report is of the functional mode. With test_mode free, its port reaches the APB reset stage
# through the bypass under the crossing bound, a path that neither mode has (r5: -283.9 ps free,
# -49.1 ps with the case analysis). Where the router holds no global routes after the reroute
# (EST-0005, r27), the report says so and reads the repairs' parasitics instead: the first
# route's for unchanged nets, placement estimates for changed ones.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "grt: no global-route parasitics after the reroute ($message); report of the repairs' parasitics"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set file [lsearch -inline -glob $spef_files "*${corner}*"]
    if {$file eq ""} {
      set file [lindex $spef_files 0]
    }
    read_spef -corner $corner $file
  }
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/5_1_grt.odb
# Detailed routing reads the guides in the database; the file is for viewing.
if {[catch {write_guides $::env(RESULTS_DIR)/5_1_grt.guide} message]} {
  puts "grt: guide file not written ($message)"
}
step_done write
