# A deliberately broken copy of a stitched database: chain 3 forks, since a flop in its middle also
# feeds the scan input of a flop of chain 7. The chain check must fail on it.
read_db $::env(BAD_IN)
set block [ord::get_db_block]

set chains [dict create]
set listing [open $::env(BAD_CHAINS)]
while {[gets $listing line] >= 0} {
  set space [string first " " $line]
  dict lappend chains [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $listing

set source [$block findInst [lindex [dict get $chains 3] 100]]
set victim [$block findInst [lindex [dict get $chains 7] 100]]
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect [[$source findITerm QN] getNet]

write_db $::env(BAD_OUT)
