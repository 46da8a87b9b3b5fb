source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/2_pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# SCAN FLOPS
# Each DFFHQN is replaced by the SDFH of its drive and flavour under the same name, with the
# same D, CLK and QN nets. odb swaps masters only between equal pin lists, so the flop is
# rebuilt. The enable goes to scan_en now; the scan inputs stay open until the chains are
# stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [scan_candidates $block] {
  set name [$inst getName]
  set scan [$db findMaster [scan_master_name [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend kept "[$inst getName] $master"
  }
}
puts "scan flops swapped: $swapped"
puts "flops left without scan: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

write_db $::env(RESULTS_DIR)/2_scan.odb
