source [file join [file dirname [file normalize [info script]]] common.tcl]

# STEP TIMES
set stage_start [clock seconds]
proc step_done {step} {
  puts [format "step %s done at %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

# The tree stage's constraints: port budgets from the built tree, the scan controls free, and
# scan_en false as a source.
read_db $::env(RESULTS_DIR)/4_cts_tree.odb
read_libraries
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
step_done read

# Setup is repaired in functional mode only: with test_mode free, its port reaches the APB reset
# stage through the bypass under a clk-to-apb_clk bound, a path that neither mode has, and the
# repair spent its passes there.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 20
step_done repair_setup

# USEFUL SKEW
# What the setup repair leaves lies in the stream engine's lookup, whose logic depth it cannot cut
# (r14: -62.6 ps on 688 endpoints, every one a register). Such a register is clocked later when
# the paths that it launches have room for it and its own hold has room too, so that the hold
# stage's repair never needs a buffer at that data pin, which the failing path shares. Its clock pin
# goes to a buffer of its own on its leaf or gate net. Up to three rounds, one buffer each.
set skew_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set skew_step 30.0
set skew_count 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set groups [dict create]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max -2 -group_path_count 20000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }

  # Pin queries update timing, which frees the paths above, so the endpoints are read out first.
  # An output port among them has no register to clock later.
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} continue
    set inst [$pin instance]
    if {![string match SDFH* [get_property [get_property $inst liberty_cell] name]]} continue
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set name [get_full_name $inst]
    set launch [get_property [get_pins $name/QN] slack_max]
    set hold [get_property $pin slack_min]
    if {$launch < 2 * $skew_step || $hold < $skew_step + 15} continue
    set iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  if {[dict size $groups] == 0} break

  dict for {net_name iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $skew_master clkbuf_skew_$skew_count]
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $net_name]
    set net [odb::dbNet_create $block clknet_skew_$skew_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr skew_count
  }
  puts "useful skew round $round: [dict size $groups] buffers, [llength [concat {*}[dict values $groups]]] registers"
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
step_done useful_skew

# The useful-skew buffers stand unlegalized until the hold stage's detailed placement.
write_db $::env(RESULTS_DIR)/4_cts_setup.odb
step_done write
