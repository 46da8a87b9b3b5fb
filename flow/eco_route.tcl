source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/5_3_eco.odb
read_libraries
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE
# Only the nets that the repair ripped up have no wires. Every other net keeps its wires, and the
# router's incremental mode (mode 3) routes around them in the first two steps. Its first step
# still builds a worker over every part of the die and holds the workers of a batch, a quarter of
# the die, until the batch ends. With 6 threads on r10's repair, workers of 11 gcells reached
# 20.3 GB at 10% of that step, and workers of 40 gcells, which carry less of the 2 um margin round
# each box, 25.3 GB at 40%; both passed 28 GB before the step ended, so the stage needs the
# machine alone.
set_thread_count 6
set block [ord::get_db_block]
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return "[$wire length] [$wire count]"
}

set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set signature [wire_signature $net]
  if {$signature ne ""} {
    dict set kept [$net getName] $signature
  }
}

# The later steps repair around markers and may reroute kept nets there.
set route_steps {
  {40   0 3 8  0  8 0.95 3 1}
  {40 -20 3 8  8  8 0.95 3 1}
  {40 -10 8 8 32 16 0.95 0 0}
  {40 -30 8 8 32 16 0.95 0 0}
  {40  -5 8 8 32 16 0.95 0 0}
  {40 -25 8 8 32 16 0.95 0 0}
}

# A kept net can lose its pin access next to a new cell, and the router then stops (DRT-1231).
# Such nets are ripped up as well and the routing is started again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
      -verbose 1 \
      -single_step_dr
    foreach step $route_steps {
      drt::step_dr {*}$step
    }
    drt::step_end
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt == 3 || $pins eq ""} {
    error $message
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco_route: $pin has no access point, [$net getName] ripped up"
    dict unset kept [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# KEPT WIRES
set stream [open $::env(REPORTS_DIR)/5_4_eco_route_nets.txt w]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $kept $name]} {
    puts $stream "ripped $name"
  } elseif {[dict get $kept $name] ne [wire_signature $net]} {
    puts $stream "rerouted $name"
    incr rerouted
  }
}
close $stream
puts "eco_route: [dict size $kept] nets kept their wires, $rerouted of them were rerouted"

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
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance input_pin net fanout} -digits 1 > $::env(REPORTS_DIR)/5_4_eco_route_setup.rpt

