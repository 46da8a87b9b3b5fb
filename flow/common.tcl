set flow_dir [file dirname [file normalize [info script]]]

# LIBRARIES
# The macros have one typical view, read into both corners; the SDC derates them.
proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  # The kit's fast RVT views are of a later release, whose XOR, XNOR and half-adder arcs don't
  # match the slow views. The fast corner then drops those arcs in the flow; sign-off reads
  # each corner alone.
  suppress_message STA 1111
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(SET_RC_TCL)
}

# SCAN
# Every DFFHQN becomes the SDFH of its drive and flavour, except the stages of the synchronizers,
# which are named u_*_sync in the RTL. Reset synchronizer stages are DFFASRHQN and never match.
proc scan_master_name {name} {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> rest]} {
    return ""
  }
  return "SDFH$rest"
}

proc is_sync_stage {inst} {
  return [regexp {(^|\.)u_[A-Za-z0-9_]*_sync\.} [$inst getName]]
}

proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[scan_master_name [[$inst getMaster] getName]] eq ""} continue
    if {[is_sync_stage $inst]} continue
    lappend found $inst
  }
  return $found
}
