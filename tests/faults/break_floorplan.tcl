# A deliberately broken copy of a placed database: one payload macro turned, one cell moved into
# the keep-out, one clock gate's test enable tied low, and the starting utilization that a netlist
# 15% larger would have recorded on the fixed outline. The floorplan check must fail on it.
read_db $::env(BAD_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setLocation [expr {round(0.45 * [$die dx])}] [expr {round(2.0 / 3 * [$die dy])}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] broken_gate_tie]
    set net [odb::dbNet_create $block broken_gate_test_enable]
    [$tie findITerm L] connect $net
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $net
    break
  }
}

set start [odb::dbDoubleProperty_find $block start_utilization]
$start setValue [expr {1.15 * [$start getValue]}]

write_db $::env(BAD_OUT)
