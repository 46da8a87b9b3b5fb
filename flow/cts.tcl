source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/3_stitch.odb
read_libraries
set block [ord::get_db_block]
read_sdc $flow_dir/potoo_fdm.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives the macros a tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the tree here and hung one level above a nearby register leaf
# afterwards, so that every macro is clocked a little before the registers that drive it.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# TREE
# LVT buffers up to x12, in clusters of 20 sinks within 40 um; the slow corner's clock slew
# limit is 60 ps.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load

# MACRO TAPS
# Each macro gets a buffer of its own beside its clock pin, fed from the net one level above the
# leaf buffer nearest that pin, so that it is clocked about one buffer ahead of the registers
# around it. Hung straight on a branch net, the pins sat up to 130 um from the branch driver and saw
# 100 to 320 ps of slew.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaf_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    if {[clock_root [[$inst findITerm A] getNet]] ne "clk"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {$drives_flops} {
      lappend found $inst
    }
  }
  return $found
}

set leaves [leaf_buffers $block]
if {[llength $leaves] == 0} {
  error "cts: no leaf buffers found"
}

set macro_clock_pins [dict create]
foreach iterm $macro_pins {
  dict lappend macro_clock_pins [[$iterm getInst] getName] $iterm
}

set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_count 0
dict for {macro_name iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] ok px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch [net_driver [[$best findITerm A] getNet]]
  set feed [[$branch findITerm A] getNet]

  set buffer [odb::dbInst_create $block $tap_master clkbuf_macro_$tap_count]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$px - $width - 1350}] $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_macro_$tap_count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "macro $macro_name: [llength $iterms] clock pins on [$buffer getName], fed from [$feed getName]"
  incr tap_count
}

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

# REPAIR
# Slew is repaired to 65% of the limit: on r3 the extracted slew at SS on repeater inputs read
# 140 to 154 ps where the placement estimate read 78 to 100 ps, and 909 pins broke the 100 ps limit.
# Hold is repaired with 10 ps over the 5 ps of uncertainty: r3's routed shift paths lost up to
# 8 ps of the 5 ps margin at FF, and B0's 10 ps then opens fewer paths.
repair_design -slew_margin 35
repair_timing -hold -hold_margin 10 -allow_setup_violations

detailed_placement -max_displacement {1500 300}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
