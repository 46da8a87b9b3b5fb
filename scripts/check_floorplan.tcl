set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]

set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc pass {text} {
  puts "ok   $text"
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# DATABASE
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "MISS no readable database in CHECK_ODB"
  exit 1
}
if {[catch {read_db $::env(CHECK_ODB)} error]} {
  puts "MISS $::env(CHECK_ODB) can't be read: $error"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "potoo_fdm"} {
  puts "MISS $::env(CHECK_ODB) holds no potoo_fdm block"
  exit 1
}
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# OUTLINE
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.3) > 0.01} {
  miss [format "aspect ratio %.3f, target 1.3" $aspect]
} else {
  pass [format "outline %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
}

# KEEP-OUT
# W/6 by H/6 of the outline, centred 0.45 W from the west and H/3 below the north edge.
set keepout_x1 [expr {round((0.45 - 1.0 / 12) * [$die dx])}]
set keepout_x2 [expr {round((0.45 + 1.0 / 12) * [$die dx])}]
set keepout_y1 [expr {round((2.0 / 3 - 1.0 / 12) * [$die dy])}]
set keepout_y2 [expr {round((2.0 / 3 + 1.0 / 12) * [$die dy])}]
set keepout_area 0.0
set tolerance [expr {round(0.3 * $dbu)}]        ;# snapping to sites and rows

proc covers {box} {
  return [expr {[$box xMin] <= $::keepout_x1 && [$box yMin] <= $::keepout_y1 &&
                [$box xMax] >= $::keepout_x2 && [$box yMax] >= $::keepout_y2 &&
                [$box xMin] >= $::keepout_x1 - $::tolerance && [$box yMin] >= $::keepout_y1 - $::tolerance &&
                [$box xMax] <= $::keepout_x2 + $::tolerance && [$box yMax] <= $::keepout_y2 + $::tolerance}]
}

set placement_blockage ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set placement_blockage [$blockage getBBox]
  }
}
if {$placement_blockage eq ""} {
  miss "no hard placement blockage on the keep-out"
} else {
  set keepout_area [expr {[$placement_blockage getDX] * double([$placement_blockage getDY]) / ($dbu * $dbu)}]
  pass [format "hard placement blockage on the keep-out, %.0f um2" $keepout_area]
}

foreach name {M1 M2 M3 M4} {
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer $name] && [covers [$obstruction getBBox]]} {
      set found 1
    }
  }
  if {$found} {
    pass "$name routing blockage on the keep-out"
  } else {
    miss "no $name routing blockage on the keep-out"
  }
}

set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    lappend inside [$inst getName]
  }
}
if {[llength $inside]} {
  miss "[llength $inside] instances in the keep-out, first [lindex $inside 0]"
} else {
  pass "no instance in the keep-out"
}

set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 M2 M3 M4}} continue
      if {[overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        incr wires
      }
    }
  }
}
if {$wires} {
  miss "$wires supply shapes on M1 to M4 in the keep-out"
} else {
  pass "no supply shape on M1 to M4 in the keep-out"
}

# UTILIZATION
# Standard cells and macros over the core less the keep-out: 52% at the floorplan, with every
# flop at its scan size, and at most 62% once placement has buffered and repaired, which leaves
# room for the clock tree and hold repair.
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  miss "no starting utilization recorded by the floorplan"
} elseif {abs([$start getValue] - 52.0) > 1.0} {
  miss [format "starting utilization %.1f%%, target 52%% within one point" [$start getValue]]
} else {
  pass [format "starting utilization %.1f%%" [$start getValue]]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $keepout_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization > 62.0} {
  miss "$text, above 62%"
} else {
  pass $text
}

# PINS
# Ingress west; egress, credit and events east; APB, clocks, resets and scan south.
proc side_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    in_*     { set side west }
    out_*    -
    credit_* -
    event_*  { set side east }
    default  { set side south }
  }
  set placed [side_of $bterm]
  if {$placed ne $side} {
    lappend wrong "$name $placed"
  }
}
if {[llength $wrong]} {
  miss "[llength $wrong] pins off their side, first [lindex $wrong 0]"
} else {
  pass "every signal pin on its side"
}

# MACROS
# Facing pairs: the west macro of a pair is mirrored (pins east), the east one is not (pins west).
# The payload pairs hold one half of both banks, so macros 0 and 1 are the mirrored ones.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set expected {}
foreach name [macros_of fakeram7_256x256] orient {MY MY R0 R0} {
  dict set expected $name $orient
}
foreach name [macros_of fakeregfile_128x64] orient {MY MY R0 R0} {
  dict set expected $name $orient
}
foreach name [macros_of fakeram7_256x34] orient {MY R0} {
  dict set expected $name $orient
}
set connection [macros_of fakeregfile_64x64]
set walker_half [lsearch -inline -glob $connection *walker*]
if {$walker_half eq ""} {
  set walker_half [lindex $connection 0]
}
foreach name $connection {
  dict set expected $name [expr {$name eq $walker_half ? "R0" : "MY"}]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $expected $name]} {
    miss "$name is not in the floorplan"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected $name]} {
    miss "$name is [$inst getOrient], floorplan [dict get $expected $name]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {[overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    miss "$name overlaps the keep-out"
  }
}
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach {other box} $boxes {
      if {[overlaps [$inst getBBox] {*}$box]} {
        miss "[$inst getName] overlaps $other"
      }
    }
    set box [$inst getBBox]
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$macro_count != 12} {
  miss "$macro_count macros, the floorplan has 12"
} else {
  pass "12 macros"
}

# ROUTING LAYERS
# Signal and supply routing end at M7.
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] < 0 || [$block getMaxRoutingLayer] > $top_level} {
  miss "routing layers not limited to M7 (top level [$block getMaxRoutingLayer])"
} else {
  pass "routing layers M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer]"
}
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  miss "$high supply or pin shapes above M7"
} else {
  pass "no supply or pin shape above M7"
}

# SCAN
set scan_count 0
set plain {}
set sync_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_count
    if {[is_sync_stage $inst]} {
      lappend sync_scan [$inst getName]
    }
  } elseif {[scan_master_name $master] ne "" && ![is_sync_stage $inst]} {
    lappend plain [$inst getName]
  }
}
if {$scan_count == 0} {
  miss "no scan flops"
} else {
  pass "$scan_count scan flops"
}
if {[llength $plain]} {
  miss "[llength $plain] flops without scan, first [lindex $plain 0]"
}
if {[llength $sync_scan]} {
  miss "[llength $sync_scan] synchronizer stages with scan, first [lindex $sync_scan 0]"
}

# Clock gates: each test enable reaches scan_en through buffers alone, so that every gate is open
# while the chains shift, and each gate stands among the flops that it clocks.
proc from_port {net port} {
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Half the 40 um diameter of a leaf cluster of the clock tree.
set gate_distance_um 20
set gate_count 0
set gate_misses 0
set gate_far 0
set gate_worst 0
set gate_limit [expr {$gate_distance_um * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gate_count
  if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
    miss "clock gate [$inst getName] has its test enable off scan_en"
    incr gate_misses
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks == 0} {
    miss "clock gate [$inst getName] clocks nothing"
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $sum_x / $sinks) + abs($y - $sum_y / $sinks)}]
  set gate_worst [expr {max($gate_worst, $distance)}]
  if {$distance > $gate_limit} {
    incr gate_far
  }
}
if {$gate_count == 0} {
  miss "no clock gates"
} elseif {$gate_misses == 0} {
  pass "$gate_count clock gates, every test enable on scan_en"
}
set gate_worst_um [format %.1f [expr {double($gate_worst) / [$block getDbUnitsPerMicron]}]]
if {$gate_far} {
  miss "$gate_far clock gates more than $gate_distance_um um from the centre of their sinks, worst $gate_worst_um um"
} elseif {$gate_count} {
  pass "clock gates within $gate_distance_um um of the centre of their sinks, worst $gate_worst_um um"
}

# Chains, once stitched: 16 of them from scan_in[k] to scan_out[k], through buffers, inverters
# and lockup latches, covering every scan flop once, chains 0 to 14 on clk and 15 on apb_clk.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} break
    set net [$iterm getNet]
  }
  return ""
}

# A flop's QN also drives functional logic, and repair may put buffers between two chain flops, so
# each hop searches the net and the buffers below it for scan inputs and the chain's scan_out.
proc next_hop {net chain} {
  set queue [list $net]
  set visited [dict create]
  set scan_inputs {}
  set ended 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[regexp {^(BUF|INV|DLL|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $ended $scan_inputs]
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "note chains not stitched yet"
} else {
  set seen {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain == 15 ? "apb_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    set broken 0
    while {$net ne "NULL" && !$ended && !$broken} {
      lassign [next_hop $net $chain] ended scan_inputs
      if {$ended && [llength $scan_inputs] == 0} break
      if {$ended || [llength $scan_inputs] != 1} {
        miss "chain $chain forks after $length flops: [llength $scan_inputs] scan inputs, scan_out reached $ended"
        set broken 1
        break
      }
      set inst [lindex $scan_inputs 0]
      if {[dict exists $seen [$inst getName]]} {
        miss "chain $chain meets [$inst getName] twice"
        set broken 1
        break
      }
      dict set seen [$inst getName] $chain
      if {[clock_port $inst] ne $domain} {
        miss "chain $chain holds [$inst getName] on [clock_port $inst]"
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$broken} continue
    if {!$ended} {
      miss "chain $chain does not reach scan_out\[$chain\]"
    } else {
      pass "chain $chain: $length flops on $domain"
    }
  }
  if {[dict size $seen] != $scan_count} {
    miss "chains hold [dict size $seen] of $scan_count scan flops"
  }
}

if {$misses} {
  puts "FAIL $misses misses"
  exit 1
}
puts "PASS"
exit 0
