source [file join [file dirname [file normalize [info script]]] common.tcl]

# STEP TIMES
set stage_start [clock seconds]
proc step_done {step} {
  puts [format "step %s done at %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

read_db $::env(RESULTS_DIR)/3_stitch.odb
read_libraries
set block [ord::get_db_block]
read_sdc $flow_dir/potoo_fdm.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
step_done read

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

# CLOCK GATES
# Synthesis gives one gate to each enable, with up to 1,211 flops behind it, and the tree builder
# clocks the gates from a tree of their own, as it does macros, with a subtree below each gate: on
# a quick placement the setup skew was 284.7 ps and hold repair took 13,760 buffers. Each gate is
# split into clones that clock at most 20 flops, placed among them. While the tree is built, a
# plain flop stands in for each clone, so that the builder clusters it with the flops around it;
# the clone then takes the place of its stand-in beside that leaf buffer, on the leaf's feed.
# Hung on the feeds after a tree built without them, the clones had no branch near them where
# most flops are gated, and r11's gated flops came up to 240 ps after the free ones.
set gate_limit 20
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_clocks [dict create]
set gate_count 0
foreach gate $gates {
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set index 0
  foreach group [split_sinks $sinks $gate_limit] {
    if {$index == 0} {
      set clone $gate
      $clone swapMaster $gate_master
      set net $gated_net
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      [$clone findITerm ENA] connect $enable_net
      [$clone findITerm SE] connect $test_net
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    dict set gate_clocks [$clone getName] [$clock_net getName]
    incr index
    incr gate_count
  }
  [$gate findITerm CLK] disconnect
}

set stand_in_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set stand_ins [dict create]
dict for {name clock_name} $gate_clocks {
  set clone [$block findInst $name]
  set stand_in [odb::dbInst_create $block $stand_in_master "${name}_stand_in"]
  lassign [$clone getLocation] x y
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect [$block findNet $clock_name]
  dict set stand_ins $name $stand_in
}
puts "clock gates: [llength $gates] split into $gate_count of at most $gate_limit flops"
step_done gate_split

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
step_done tree

# MACRO TAPS
# Each macro gets a buffer of its own beside its clock pin, fed from the net one level above the
# leaf buffer nearest that pin, so that it is clocked about one buffer ahead of the registers
# around it. Hung straight on a branch net, the pins sat up to 130 um from the branch driver and saw
# 100 to 320 ps of slew.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock port above a net and the number of clock gates between, through buffers and through
# each gate's CLK pin.
proc clock_source {net} {
  set gates 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $gates]
    }
    if {[is_clock_gate $driver]} {
      incr gates
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list "" $gates]
}

# Leaf buffers of one clock port; with free set, only those with no clock gate above them.
proc leaf_buffers {block root {free 0}} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [clock_source [[$inst findITerm A] getNet]] source gates
    if {$source ne $root || ($free && $gates > 0)} continue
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

# A clone goes to the feed of its stand-in's leaf buffer, beside the leaf. Where stand-ins are
# most of a leaf's sinks, the feed would take dozens of clones (up to 72 on one net, and 736 of 916
# clones on feeds with 12 or more, up to 108 ps after the mean on the quick placement), so such a
# leaf keeps its clones as its own sinks and is itself fed from one level higher.
set stand_in_leaves [dict create]
dict for {name stand_in} $stand_ins {
  set leaf [net_driver [[$stand_in findITerm CLK] getNet]]
  if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
    error "cts: stand-in of $name has no leaf buffer"
  }
  dict lappend stand_in_leaves [$leaf getName] $name
}
set raised 0
dict for {leaf_name names} $stand_in_leaves {
  set leaf [$block findInst $leaf_name]
  set leaf_net [[$leaf findITerm Y] getNet]
  set feed [[$leaf findITerm A] getNet]
  set sinks [expr {[llength [$leaf_net getITerms]] - 1}]
  set own [expr {2 * [llength $names] > $sinks}]
  foreach name $names {
    set stand_in [dict get $stand_ins $name]
    odb::dbInst_destroy $stand_in
    [[$block findInst $name] findITerm CLK] connect [expr {$own ? $leaf_net : $feed}]
  }
  if {!$own} continue
  set feed_driver [net_driver $feed]
  if {$feed_driver eq "" || [$feed_driver findITerm A] eq "NULL"} continue
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect [[$feed_driver findITerm A] getNet]
  incr raised
}
puts "clock gates hung: [dict size $gate_clocks], leaves of mostly gates fed one level higher: $raised"
step_done gates_hung

# Macros and reset stages take their taps from free leaves only, since a tap below a clock gate
# would stop their clock with the gate's enable.
set leaves [leaf_buffers $block clk]
set free_leaves [leaf_buffers $block clk 1]
if {[llength $free_leaves] == 0} {
  error "cts: no leaf buffers found"
}
puts "clk leaf buffers: [llength $leaves], [llength $free_leaves] of them free of clock gates"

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
  foreach leaf $free_leaves {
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
step_done macro_taps

# RESET TAPS
# The reset synchronizers and the stage behind each stand at their pin on the south edge, and the
# tree clustered them with flops up to a leaf's width away: in r4 their leaf took 99 ps, and in
# shift mode, where test_mode passes the raw reset, rst_n missed removal by 109 ps and hold into
# core_rst_stage by 25 ps. Like the macros, each group gets a tap one level ahead of the leaves.
proc tap_group {block leaves patterns name} {
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    set iterm [$inst findITerm CLK]
    if {!$matched || $iterm eq "NULL"} continue
    lappend iterms $iterm
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $iterms] == 0} {
    error "cts: no flops match $patterns"
  }
  set px [expr {$sum_x / [llength $iterms]}]
  set py [expr {$sum_y / [llength $iterms]}]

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
  set feed [[[net_driver [[$best findITerm A] getNet]] findITerm A] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_$name]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts "reset tap $name: [llength $iterms] clock pins, fed from [$feed getName]"
}

set apb_leaves [leaf_buffers $block apb_clk]
set apb_free_leaves [leaf_buffers $block apb_clk 1]
if {[llength $apb_free_leaves] == 0} {
  error "cts: no apb_clk leaf buffers found"
}

# APB LEAVES
# The apb_clk flops lie in two groups at the south-west and south-east pins, and the tree builder
# left its leaf buffers in the channel between the first two payload macros, up to 45 um from
# their flops across a macro (r4: 179 ps of slew at the apb_prdata clock pins). Each leaf buffer is
# moved to the middle of its flops, and the wire to it is driven by the branch buffer instead.
foreach leaf $apb_leaves {
  set net [[$leaf findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $leaf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts "apb_clk leaf [$leaf getName]: $count sinks, moved to their centre"
}

# BRANCH BUFFERS
# The tree builder can leave a branch buffer well away from the leaf buffers that it drives: in r5,
# clkbuf_7_64__f_clk stood 45 um east of its ten leaves, across the third payload macro, and their
# inputs saw 251 ps of slew. Each buffer that drives leaf buffers of either tree and stands more
# than 20 um from their centre is moved there before legalization. The levels above are left
# where the builder put them, since they are spaced along the trunk.
set branch_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set branches {}
foreach leaf [concat $leaves $apb_leaves] {
  set branch [net_driver [[$leaf findITerm A] getNet]]
  if {$branch eq "" || [is_clock_gate $branch] || [lsearch -exact $branches $branch] >= 0} continue
  lappend branches $branch
}
set branches_moved 0
set fed_buffers {}
foreach branch $branches {
  set net [[$branch findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$branch getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance <= $branch_limit} continue
  $branch setLocation $centre_x $centre_y
  incr branches_moved
  lappend fed_buffers $branch
  puts "branch [$branch getName]: $count loads, moved [expr {$distance / 1000.0}] um to their centre"
}
puts "branch buffers moved: $branches_moved of [llength $branches]"

tap_group $block $free_leaves {u_reset_ctrl.u_core_sync.stage* u_reset_ctrl.core_rst_stage*} reset_core_sync
tap_group $block $apb_free_leaves {u_reset_ctrl.u_apb_sync.stage* u_reset_ctrl.apb_rst_stage*} reset_apb_sync

# LONG FEEDS
# A moved branch buffer or a reset tap can stand far from the buffer that feeds it. In r8 the feed
# of clkbuf_7_23__f_clk ran 52 um across a payload macro and that of the core reset tap 91 um, at
# 125 and 100 ps of slew after routing. Each such feed longer than 40 um gets a repeater halfway.
# The macro taps keep their feeds, which stayed under 100 ps in r8, so that the macros are still
# clocked ahead of their registers.
foreach inst [$block getInsts] {
  if {[string match clkbuf_reset_* [$inst getName]]} {
    lappend fed_buffers $inst
  }
}
set feed_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeaters 0
foreach inst $fed_buffers {
  set input [$inst findITerm A]
  set feed [$input getNet]
  set driver [net_driver $feed]
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $feed_limit} continue
  set repeater [odb::dbInst_create $block $repeater_master clkbuf_feed_$repeaters]
  $repeater setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_feed_$repeaters]
  $net setSigType CLOCK
  [$repeater findITerm Y] connect $net
  $input disconnect
  $input connect $net
  puts "feed of [$inst getName]: [expr {$distance / 1000.0}] um from [$driver getName], repeater [$repeater getName] halfway"
  incr repeaters
}
puts "feed repeaters: $repeaters"

# ROOT WIRE
# The root buffer stands at the middle of the die, 133 um from the clk pin on the south edge, and
# in r8 the port's driver gave it 127 ps of slew after routing.
repair_clock_nets -max_wire_length 50
step_done feeds

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $flow_dir/potoo_fdm.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
step_done constraints

# PORT REGISTER TAPS
# Port budgets count from the clock's mean arrival, and sign-off wants every register on a port
# path within 45.7 ps of it. The late ones are the scan chain ends beside the test pins, under a
# branch whose buffer stands among its leaves across a payload macro from its parent: r6 read
# 55.6 ps after the mean at SS after routing, where this estimate reads under 30. The late port
# registers of each leaf are hung on a tap of their own, fed from the ancestor net of that leaf
# that brings their mean arrival closest to the clock's mean.
# Every move below is tried on all groups at once, one level a pass, with one estimate and one
# timing update a pass. A pass takes about two minutes on r20's placement, and the 128 tries of
# that run, each timed alone, would have taken over four hours.
proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Mean arrival of a group at SS, read after update_timing.
proc group_latency {pins} {
  set sum 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set port_registers [dict create]
foreach path [find_timing_paths -from [get_ports {in_* out_tready credit_* event_ready scan_in*}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [get_ports {out_* in_tready credit_ready event_valid event_code* event_conn* event_stream* event_value* scan_out*}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
}
lassign [::clock_arrival::measure clk] name latencies means
set mean [dict get $means slow]
set late_by_leaf [dict create]
set late_by_gate [dict create]
set late_gated {}
dict for {pin corners} $latencies {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
  if {[dict get $corners slow] - $mean <= 15e-12} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[lindex [clock_source [$iterm getNet]] 1] > 0} {
    lappend late_gated [list [expr {[dict get $corners slow] - $mean}] [[$iterm getInst] getName]]
    set gate [net_driver [$iterm getNet]]
    if {$gate ne "" && [is_clock_gate $gate] && [dict get $corners slow] - $mean > 30e-12} {
      dict lappend late_by_gate [$gate getName] $pin
    }
    continue
  }
  dict lappend late_by_leaf [[$iterm getNet] getName] [list $iterm $pin]
}
puts "port registers: [dict size $port_registers], late on [dict size $late_by_leaf] leaves and [dict size $late_by_gate] clock gates"
step_done port_registers

# A late port register below a clock gate keeps its leaf. A tap inside a gated tree only added load
# to the gate's nets: the ingress output registers went from 37.7 to 51.7 ps after the mean, and
# every further tap on that gate made the next group later still. A clone with a port register more
# than 30 ps late is raised instead, one net at a time up the tree, while those registers come
# nearer the mean (r14 left u_ingress.skid_data[107] 67.5 ps after it). Its other registers move
# with it, by the delay of one clock buffer a level. A clone that stops goes back to its best net
# before the next pass.
set raising [dict create]
dict for {gate_name pins} $late_by_gate {
  set input [[$block findInst $gate_name] findITerm CLK]
  set start [$input getNet]
  dict set raising $gate_name [list $input $start $start [expr {[group_latency $pins] - $mean}] $pins]
}
set climbing [dict keys $raising]
for {set level 1} {$level <= 3 && [llength $climbing]} {incr level} {
  set tried {}
  foreach gate_name $climbing {
    set input [lindex [dict get $raising $gate_name] 0]
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || [is_clock_gate $driver] || [$driver findITerm A] eq "NULL"} continue
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    lappend tried $gate_name
  }
  if {[llength $tried] == 0} break
  update_timing

  set climbing {}
  foreach gate_name $tried {
    lassign [dict get $raising $gate_name] input start best best_off pins
    set off [expr {[group_latency $pins] - $mean}]
    if {abs($off) >= abs($best_off)} {
      $input disconnect
      $input connect $best
      continue
    }
    dict set raising $gate_name [list $input $start [$input getNet] $off $pins]
    lappend climbing $gate_name
  }
  puts "clock gates raised to level $level: [llength $tried] tried, [llength $climbing] nearer the mean"
}

set raised_gates 0
dict for {gate_name record} $raising {
  lassign $record input start best best_off pins
  if {$best eq $start} continue
  incr raised_gates
  puts [format "clock gate %s: %d late port registers, fed from %s, %.1f ps from the mean" \
    $gate_name [llength $pins] [$best getName] [expr {$best_off * 1e12}]]
}
puts "clock gates raised for late port registers: $raised_gates of [dict size $late_by_gate]"
step_done gate_raise

if {[llength $late_gated]} {
  lassign [lindex [lsort -real -decreasing -index 0 $late_gated] 0] latest name
  puts [format "late port registers below a clock gate before the raise: %d, latest %s at %.1f ps" \
    [llength $late_gated] $name [expr {$latest * 1e12}]]
}

# Each leaf's group is read on its leaf, then moved to a tap of its own, and the taps are tried on
# the nets above their leaves, up to five levels, while each group comes nearer the mean. A group
# that no net brings nearer than its leaf goes back to it.
update_timing
set taps [dict create]
dict for {leaf_net members} $late_by_leaf {
  set pins {}
  foreach member $members {
    lappend pins [lindex $member 1]
  }
  dict set taps $leaf_net [list "" "" $members [expr {[group_latency $pins] - $mean}] "" 1 $pins]
}

set port_tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {leaf_net record} $taps {
  lassign $record buffer net members before best best_off pins
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[[lindex $member 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $port_tap_master clkbuf_port_$index]
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_port_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set taps $leaf_net [list $buffer $net $members $before $best $best_off $pins]
  incr index
}

set port_taps 0
set climbing [dict keys $taps]
for {set level 1} {$level <= 5 && [llength $climbing]} {incr level} {
  set tried {}
  set finished {}
  foreach leaf_net $climbing {
    lassign [dict get $taps $leaf_net] buffer net members before best
    set driver [net_driver [expr {$best eq "" ? [$block findNet $leaf_net] : $best}]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      lappend finished $leaf_net
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    lappend tried $leaf_net
  }
  if {[llength $tried]} {
    update_timing
  }

  set climbing {}
  foreach leaf_net $tried {
    lassign [dict get $taps $leaf_net] buffer net members before best best_off pins
    set feed [[$buffer findITerm A] getNet]
    set off [expr {[group_latency $pins] - $mean}]
    puts [format "port tap %s: %d registers, fed from %s: %.1f ps from the mean" \
      [$buffer getName] [llength $members] [$feed getName] [expr {$off * 1e12}]]
    if {abs($off) >= abs($best_off)} {
      lappend finished $leaf_net
      continue
    }
    dict set taps $leaf_net [list $buffer $net $members $before $feed $off $pins]
    if {$level < 5} {
      lappend climbing $leaf_net
    } else {
      lappend finished $leaf_net
    }
  }

  foreach leaf_net $finished {
    lassign [dict get $taps $leaf_net] buffer net members before best best_off
    [$buffer findITerm A] disconnect
    if {$best ne "" && abs($best_off) < abs($before)} {
      [$buffer findITerm A] connect $best
      puts [format "port tap %s: fed from %s, %.1f ps from the mean (%.1f before)" \
        [$buffer getName] [$best getName] [expr {$best_off * 1e12}] [expr {$before * 1e12}]]
      incr port_taps
      continue
    }
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect [$block findNet $leaf_net]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts [format "port registers of %s: no nearer net, left on their leaf (%.1f ps from the mean)" \
      $leaf_net [expr {$before * 1e12}]]
  }
  puts "port taps, level $level: [llength $tried] tried, [llength $climbing] still nearer the mean"
}
estimate_parasitics -placement
puts "port taps: $port_taps of [dict size $taps] groups"
step_done port_taps

report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

# REPAIR
# Slew is repaired to 65% of the limit: on r3 the extracted slew at SS on repeater inputs read
# 140 to 154 ps where the placement estimate read 78 to 100 ps, and 909 pins broke the 100 ps limit.
repair_design -slew_margin 35
step_done repair_design

# The setup repair and the hold repair are stages of their own (cts_setup.tcl, cts_hold.tcl), so
# that a stop during either keeps the stages before it.
write_db $::env(RESULTS_DIR)/4_cts_tree.odb
step_done write

# RESULT
# Hold with the scan controls free, before the repairs, then setup in the functional mode.
estimate_parasitics -placement
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_tns -digits 1

# The clk port registers against their own mean at SS.
lassign [::clock_arrival::measure clk] name latencies means
set spread {}
dict for {pin corners} $latencies {
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    lappend spread [list [dict get $corners slow] [get_full_name [$pin instance]]]
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[lmap item $spread {lindex $item 0}]] / [llength $spread]}]
set spread [lsort -real -index 0 $spread]
lassign [lindex $spread 0] earliest earliest_name
lassign [lindex $spread end] latest latest_name
puts [format "clk port registers: %d, mean %.1f ps at SS (all registers %.1f)" \
  [llength $spread] [expr {$port_mean * 1e12}] [expr {[dict get $means slow] * 1e12}]]
puts [format "earliest %s %.1f ps, latest %s %+.1f ps from that mean" \
  $earliest_name [expr {($earliest - $port_mean) * 1e12}] $latest_name [expr {($latest - $port_mean) * 1e12}]]
step_done result
