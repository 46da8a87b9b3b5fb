source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# DOMAINS
# Before the clock tree a flop's CLK net is a clock port's net or the output of a clock gate on
# that net, so the port names the domain. The domain is found once per net: the clock port's net
# has tens of thousands of loads, and walking them once per flop made this stage take 36 minutes
# on r20's placement, against 9 seconds for the same chains.
set ::net_domain [dict create]
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set key [$net getName]
  if {![dict exists $::net_domain $key]} {
    dict set ::net_domain $key [net_domain $net]
  }
  return [dict get $::net_domain $key]
}

proc net_domain {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "scan: clock net [$net getName] is not a port net"
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_domain $inst] {
    clk     { lappend core_flops $inst }
    apb_clk { lappend apb_flops $inst }
    default { error "scan: [$inst getName] is clocked by neither clk nor apb_clk" }
  }
}

# ORDER
# Bands of 5.4 um (20 cell rows) from south to north, each walked west to east and back, so
# that consecutive flops of a chain stand close together.
set ::band [expr {int(5.4 * [$block getDbUnitsPerMicron])}]

proc by_rows {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach item $keyed {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# CHAIN ENDS
# Each chain ends on the flop of its domain nearest its scan_out pin, so that the functional-mode
# path to the port is short. The hop up to that flop is a shift path only, with 10 ns to cross the
# die (r4, chains ending across the die: scan_out -734 ps at SS behind 40 repeaters).
proc nearest_flop {flops pin_x pin_y taken} {
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {[dict exists $taken $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set chain_ends {}
set taken [dict create]
for {set c 0} {$c < 16} {incr c} {
  set out_port [$block findBTerm "scan_out\[$c\]"]
  lassign [$out_port getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "scan: scan_out\[$c\] has no pin"
  }
  set end [nearest_flop [expr {$c < 15 ? $core_flops : $apb_flops}] $pin_x $pin_y $taken]
  if {$end eq ""} {
    error "scan: no flop left to end chain $c"
  }
  dict set taken $end 1
  lappend chain_ends $end
}

# CHAIN STARTS
# Each chain starts on the flop of its domain nearest its scan_in pin. The functional mode times
# scan_in at the test ports' budget, and r7's chains, which started at the first flop of their run
# of bands, missed it by up to 115.2 ps at global route; the hop from that flop to the chain's run
# is a register-to-register path with the whole period.
set chain_starts {}
for {set c 0} {$c < 16} {incr c} {
  set in_port [$block findBTerm "scan_in\[$c\]"]
  lassign [$in_port getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "scan: scan_in\[$c\] has no pin"
  }
  set start [nearest_flop [expr {$c < 15 ? $core_flops : $apb_flops}] $pin_x $pin_y $taken]
  if {$start eq ""} {
    error "scan: no flop left to start chain $c"
  }
  dict set taken $start 1
  lappend chain_starts $start
}

proc without_ends {flops taken} {
  set kept {}
  foreach inst $flops {
    if {![dict exists $taken $inst]} {
      lappend kept $inst
    }
  }
  return $kept
}

# CHAINS
# The test pins of chains 0 to 14 share one gap on the south edge, so the clk flops are cut into
# 15 sectors of equal count by their angle about those pins. Each chain walks out along one half
# of its sector and back along the other, and its start and end flops stay beside the pins. In r8,
# whose chains were slabs of rows, the hops between a chain's end flops and its slab crossed up to
# 280 um of the die and led the routed setup paths (-69.7 ps), since the functional mode times
# every scan input at the full period.
set core_pins_x 0
set core_pins_y 0
for {set c 0} {$c < 15} {incr c} {
  foreach port [list "scan_in\[$c\]" "scan_out\[$c\]"] {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set core_pins_x [expr {$core_pins_x + $pin_x / 30.0}]
    set core_pins_y [expr {$core_pins_y + $pin_y / 30.0}]
  }
}

proc by_angle {flops centre_x centre_y} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {atan2($y - $centre_y, $x - $centre_x)}] $inst]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Rings of 5.4 um about the pins, crossed one way and then the other. Both halves cross their
# outermost ring towards the larger angles, so that the walk turns where the halves meet.
proc by_rings {flops centre_x centre_y outwards} {
  set keyed {}
  set outer 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set ring [expr {int(hypot($x - $centre_x, $y - $centre_y) / $::band)}]
    set outer [expr {max($outer, $ring)}]
    lappend keyed [list $ring [expr {atan2($y - $centre_y, $x - $centre_x)}] $inst]
  }
  set turned {}
  foreach item $keyed {
    lassign $item ring angle inst
    set toward_end [expr {($outer - $ring) % 2 == 0}]
    lappend turned [list $ring [expr {$toward_end ? $angle : -$angle}] $inst]
  }
  set turned [lsort -real -index 1 $turned]
  set turned [lsort -integer -index 0 [expr {$outwards ? "-increasing" : "-decreasing"}] $turned]
  set ordered {}
  foreach item $turned {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_order [by_angle [without_ends $core_flops $taken] $core_pins_x $core_pins_y]
set core_count [llength $core_order]
set chains {}
for {set c 0} {$c < 15} {incr c} {
  set first [expr {($core_count * $c) / 15}]
  set last [expr {($core_count * ($c + 1)) / 15 - 1}]
  set sector [lrange $core_order $first $last]
  set half [expr {[llength $sector] / 2}]
  set out [by_rings [lrange $sector 0 [expr {$half - 1}]] $core_pins_x $core_pins_y 1]
  set back [by_rings [lrange $sector $half end] $core_pins_x $core_pins_y 0]
  lappend chains [concat [list [lindex $chain_starts $c]] $out $back [list [lindex $chain_ends $c]]]
}
lappend chains [concat [list [lindex $chain_starts 15]] [by_rows [without_ends $apb_flops $taken]] \
  [list [lindex $chain_ends 15]]]

# STITCHING
# SDFH has only QN, so every stage inverts; the shift simulation accounts for it. The RTL ties
# scan_out low, and those tie cells are removed here.
proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

# Placement puts an output buffer between the tie and the port, so the tie is reached through
# every single-load buffer in between. A buffer left in place would still drive a net of the
# port's name, which the written netlist then shows as a second driver of the port.
proc remove_tie_tree {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 1} {
      error "scan: [$net getName] has other loads than the scan output"
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} {
      error "scan: [$net getName] is driven by $master, not by a tie"
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < 16} {incr c} {
  set chain [lindex $chains $c]
  if {[llength $chain] == 0} {
    error "scan: chain $c is empty"
  }

  set in_port [$block findBTerm "scan_in\[$c\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$c"]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan: [$inst getName] is already stitched"
    }
    $si connect $previous
    set previous [output_net $block $inst]
    puts $listing "$c [$inst getName]"
  }

  set out_port [$block findBTerm "scan_out\[$c\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_tie_tree $old_net
  }
  # The port takes a buffer of its own at the pin (r3, where the flop drove the port: scan outputs
  # at up to 363 ps of slew).
  lassign [$out_port getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "scan: scan_out\[$c\] has no pin"
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$c"]
  set x [expr {($pin_x - [$port_buffer_master getWidth] / 2) / $site * $site}]
  $buffer setLocation $x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$c"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  puts "scan chain $c: [llength $chain] flops"
}
close $listing

write_db $::env(RESULTS_DIR)/3_stitch.odb
