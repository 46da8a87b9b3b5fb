source [file join [file dirname [file normalize [info script]]] common.tcl]

# STEP TIMES
set stage_start [clock seconds]
proc step_done {step} {
  puts [format "step %s done at %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

read_db $::env(RESULTS_DIR)/2_scan.odb
read_libraries
set_routing_layers -signal M2-M7 -clock M4-M7

# CONSTRAINTS
# A constraint that matches nothing, or an endpoint without one, stops the flow. The scan inputs
# stay open until the chains are stitched, so they are left out of the endpoint count.
utl::teeStringBegin
read_sdc $flow_dir/potoo_fdm.func.sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*not found.*$} $messages line]} {
  error "constraints: $line"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set messages [utl::teeStringEnd]
set unchecked {}
foreach line [split $messages \n] {
  if {[string match "Warning:*" $line]} {
    set warning $line
  } elseif {[string trim $line] ne "" && ![string match */SI [string trim $line]]} {
    lappend unchecked "$warning [string trim $line]"
  }
}
if {[llength $unchecked]} {
  error "constraints: [llength $unchecked] items, first [lindex $unchecked 0]"
}

# TIES
# A constant input gets its own tie cell, so that no constant net spans the block.
repair_tie_fanout -separation 0 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 0 [join $::env(TIEHI_CELL_AND_PORT) /]

# RESET SYNCHRONIZERS
# rst_n and apb_rst_n reach only their synchronizer stages and the test-mode bypass, within 112 ps
# of wire after the port budget (r3: recovery -95 ps with the core synchronizer 150 um from its
# pin). Those cells are held at their pin through global placement, so that their fanout is drawn
# to them, and then freed for legalization.
set block [ord::get_db_block]
set held_at_pins {}
foreach port {rst_n apb_rst_n} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "reset: $port has no pin"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} {
    error "reset: $port has no loads"
  }
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set x [expr {($pin_x - [llength $loads] * 10 * $site) / $site * $site}]
  set y [[$block getCoreArea] yMin]
  foreach inst $loads {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held_at_pins $inst
    puts "reset: [$inst getName] held at $port"
    incr x [expr {[[$inst getMaster] getWidth] + 4 * $site}]
  }
}

# DRIVER LOOKUP
# The placer's repair looks up a net's driver by walking the net's pins until it meets an output,
# and a net driven by a port has none. In r26's first timing-driven iteration every stack sample
# stood in that walk, and a breakpoint on it saw it called on scan_en (62,836 loads) and clk
# (47,075) in turn, thousands of times in seconds; r24 spent about three and a half hours in that
# iteration. Through global placement and the repair after it each of the two drives its loads
# through one buffer, whose output is the first pin of the loads' net, and the buffers are then
# removed, so that detailed placement and the tree start from the netlist as before.
set lookup_buffers {}
foreach port {clk scan_en} {
  set port_net [[$block findBTerm $port] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_lookup_buf -net_name ${port}_lookup
  set iterms [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "driver lookup: $port drives [llength $iterms] pins after its buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set first [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
  if {[$first getInst] ne $buffer} {
    error "driver lookup: the buffer of $port is not the first pin of its loads' net"
  }
  lappend lookup_buffers $port $buffer
}

# SUPPLY PINS
# The timing-driven placer's rebuffering counts the pins of the nets on an instance's pins, and a
# count walks the net's whole list, so each instance that it looked at walked the 421,252 pins of
# VDD and of VSS: a profile of r26's first timing-driven iteration had 99.9% of its samples in that
# count, on VDD and VSS. The supply pins are disconnected through global placement and its repair,
# and the design's global connection rules connect them again before detailed placement.
set supply_pins 0
foreach name {VDD VSS} {
  foreach iterm [[$block findNet $name] getITerms] {
    $iterm disconnect
    incr supply_pins
  }
}
puts "supply pins disconnected: $supply_pins"

# GLOBAL PLACEMENT
# CI places without timing or repair to keep its run short. It judges constraints, macros, supplies
# and taps, none of which the repair changes. PLACE_TIMING_DRIVEN = 0 drops the timing-driven mode,
# whose own repair took most of r21's 2 hours 40 minutes, so that its gain can be judged.
set quick [expr {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK) == 1}]
set timing_driven [expr {![info exists ::env(PLACE_TIMING_DRIVEN)] || $::env(PLACE_TIMING_DRIVEN) == 1}]
if {$quick} {
  global_placement -density 0.60
} elseif {$timing_driven} {
  global_placement -timing_driven -routability_driven -density 0.60
} else {
  global_placement -routability_driven -density 0.60
}
step_done global_placement

# CLOCK GATES
# Global placement left 71 of the 121 gates more than 20 um from the centre of the flops that they
# clock (worst 87.9 um), since a gate's output is one net among many. Each gate is moved to that
# centre, ahead of repair, which then buffers its enable to the new place.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} {
    error "clock gate [$inst getName] clocks nothing"
  }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr gates_moved
}
puts "clock gates moved to their flops: $gates_moved"

# REPAIR
# The functional SDC holds scan_en and test_mode low, which would leave their nets unbuffered
# by repair. They are freed only here, after global placement, and held again for the report, so
# that the timing-driven placer times the functional mode, in which both are low.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
if {!$quick} {
  estimate_parasitics -placement
  buffer_ports

  # rst_n's input delay counts from the port registers' mean arrival and leaves its synchronizer
  # only a few ps of the bound. Its input buffer took 21.9 ps (r13's tree stage: -10.5 ps at the
  # synchronizer, +8.8 ps without the buffer), so the port drives its three loads at the pin.
  set port_net [[$block findBTerm rst_n] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set buffered_net [[$buffer findITerm Y] getNet]
    foreach load [$buffered_net getITerms] {
      if {![$load isInputSignal]} continue
      $load disconnect
      $load connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered_net
  }
  set_dont_touch [get_nets rst_n]

  repair_design
  step_done repair_design
}

# The driver-lookup buffers go after the repair, which would otherwise walk the ports' nets too.
foreach {port buffer} $lookup_buffers {
  remove_buffers [$buffer getName]
  set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
  if {$loads < 1} {
    error "driver lookup: $port drives nothing after its buffer was removed"
  }
  puts "driver lookup: buffer of $port removed, $loads pins on the port's net"
}

global_connect
set connected 0
foreach name {VDD VSS} {
  incr connected [llength [[$block findNet $name] getITerms]]
}
if {$connected < $supply_pins} {
  error "supply pins: $connected connected again, $supply_pins before global placement"
}
puts "supply pins connected again: $connected"

# DETAILED PLACEMENT
foreach inst $held_at_pins {
  $inst setPlacementStatus PLACED
}
detailed_placement
step_done detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
