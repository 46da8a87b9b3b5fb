# A deliberately broken copy of a placed database: one payload macro turned and one cell moved into
# the keep-out. The floorplan check must fail on it.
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

write_db $::env(BAD_OUT)
