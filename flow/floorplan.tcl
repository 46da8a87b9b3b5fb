source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# OUTLINE
# Fixed numbers. The 52% rule (standard cells with every scan flop at its SDFH size, and macros,
# over the core less the keep-out, at 1.3:1) gives this outline for the synthesized netlist of the
# RTL with the ended-stream floors over whole stream indices (68,135 um2 of cells, 13,514 um2 of
# macros), and the floorplan check holds the starting utilization to that rule.
set die_width   463.320
set die_height  356.400
set margin      2.16                ;# core to die, a multiple of rows and of the macro grid
set site_width  0.054
set row_height  0.27

# AREA
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne "" && ![is_sync_stage $inst]} {
    set scan [[ord::get_db] findMaster $scan_name]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core_top   [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]

# KEEP-OUT
# Thermal monitor of the top level: W/6 by H/6, centred 0.45 W from the west and H/3 below the
# north edge, snapped outwards to sites and rows. No cell, and no M1 to M4 wire, rails included.
set keepout_x1 [expr {floor((0.45 - 1.0 / 12) * $die_width / $site_width) * $site_width}]
set keepout_x2 [expr {ceil((0.45 + 1.0 / 12) * $die_width / $site_width) * $site_width}]
set keepout_y1 [expr {$margin + floor(((2.0 / 3 - 1.0 / 12) * $die_height - $margin) / $row_height) * $row_height}]
set keepout_y2 [expr {$margin + ceil(((2.0 / 3 + 1.0 / 12) * $die_height - $margin) / $row_height) * $row_height}]

odb::dbBlockage_create $block [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
foreach name {M1 M2 M3 M4} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
}

# tapcell cuts rows at macros only, so the rows through the keep-out are split here. The cut
# takes one more row above and below, since the rails on the keep-out's edges would otherwise
# overlap its routing blockage and be removed under the cells next to it. On the west and east
# sides the rows stop 0.54 um short: a repeater that abutted the keep-out left an M4 line end
# 71 nm from its routing blockage, which the router could not clear (two markers in r8 and r10).
set keepout_gap 0.54
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um [expr {$keepout_y2 + $row_height}]]} continue
  if {[$box yMax] <= [um [expr {$keepout_y1 - $row_height}]]} continue
  if {[$box xMin] >= [um $keepout_x2] || [$box xMax] <= [um $keepout_x1]} continue
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set west_sites [expr {([um [expr {$keepout_x1 - $keepout_gap}]] - [$box xMin]) / $spacing}]
  set east_sites [expr {([$box xMax] - [um [expr {$keepout_x2 + $keepout_gap}]]) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [um [expr {$keepout_x2 + $keepout_gap}]] [$box yMin] $orient HORIZONTAL $east_sites $spacing
  }
}

# MACROS
# Macro origins sit on sites in x and on 2.16 um in y, where rows and the M4 tracks of the
# macro pins meet. R0 has the pins west, MY east.
set macro_grid 2.16

proc macros_of {master_name pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  if {[llength $found] != $count} {
    error "found [llength $found] $master_name macros matching $pattern, the floorplan has $count"
  }
  return [lsort -dictionary $found]
}

proc place {name x y orient} {
  set x [expr {$::margin + floor(($x - $::margin) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {$::margin + floor(($y - $::margin) / $::macro_grid + 1e-6) * $::macro_grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

# Payload: macro m is bank m[1], half m[0]. The macros stand along the south edge as two facing
# pairs, the west one of each mirrored, around a channel for their write and read registers. A
# pair holds one half of both banks, since both macros of a half take the same write data and
# meet in the release engine's bank select. Pairs by bank sent both write halves and bank 0's
# read data across the other pair, where only M6 runs across the macros (r27: overflow 22 after
# 60 congestion iterations, all of it over the two inner macros). The two pairs stand back to back
# with a gap for the south pins. The gap keeps rows of 17.28 um between the macros' halos, so that
# the core reset synchronizer, the port buffers and the repeaters of the clock, reset and scan
# nets stand beside their pins; at 12.96 um it had no rows, and those nets ran 85 um up the gap
# unbuffered (r3: scan outputs at up to 363 ps of slew, recovery -95 ps).
set payload [macros_of fakeram7_256x256 g_payload* 4]
set payload_width  33.25
set payload_height 84.0
set channel        32.4
set pair_gap       21.6
set row_width [expr {4 * $payload_width + 2 * $channel + $pair_gap}]
set row_x     [expr {($die_width - $row_width) / 2}]
if {$row_x < $margin + 8.64} {
  error "the outline is too narrow for the payload row and its south pins"
}
set row_top   [expr {$margin + $payload_height}]

place [lindex $payload 0] $row_x $margin MY
place [lindex $payload 2] [expr {$row_x + $payload_width + $channel}] $margin R0
place [lindex $payload 1] [expr {$row_x + 2 * $payload_width + $channel + $pair_gap}] $margin MY
place [lindex $payload 3] [expr {$row_x + 3 * $payload_width + 2 * $channel + $pair_gap}] $margin R0

# Stream context: two columns east of the keep-out, beside the stream engine's pipeline, facing a
# channel for the bank select (specification, Sizes; west of it the record read crossed the keep-out),
# parity bank 0 in the west column and bank 1 in the east, half 0 below half 1.
set context [macros_of fakeregfile_128x64 u_stream_engine.* 4]
set context_width   8.36
set context_height  33.6
set context_channel 19.44
set context_west [expr {$keepout_x2 + 4.32}]
set context_east [expr {$context_west + $context_width + $context_channel}]
set context_y    [expr {$row_top + 10.8}]

place [lindex $context 0] $context_west $context_y MY
place [lindex $context 1] $context_west [expr {$context_y + $context_height + 2.16}] MY
place [lindex $context 2] $context_east $context_y R0
place [lindex $context 3] $context_east [expr {$context_y + $context_height + 2.16}] R0

# Connection context: back to back in the north-west, the walker half facing the walker to the
# west and the stream-engine half facing the extractors to the east.
set connection [macros_of fakeregfile_64x64 * 2]
set walker_half [lsearch -inline -glob $connection *walker*]
if {$walker_half eq ""} {
  set walker_half [lindex $connection 0]
}
set engine_half [lsearch -inline -exact -not $connection $walker_half]
set connection_width  8.36
set connection_height 28.0
set connection_x [expr {0.08 * $die_width}]
set connection_y [expr {$core_top - $connection_height}]

place $walker_half $connection_x $connection_y R0
place $engine_half [expr {$connection_x + $connection_width + 2.16}] $connection_y MY

# Cell links: a facing pair further east for the release engine, bank 0 west, above the payload.
set links [macros_of fakeram7_256x34 u_release.* 2]
set link_width   8.93
set link_channel 19.44
set link_x [expr {0.82 * $die_width - $link_width - $link_channel / 2}]
set link_y [expr {$row_top + 10.8}]

place [lindex $links 0] $link_x $link_y MY
place [lindex $links 1] [expr {$link_x + $link_width + $link_channel}] $link_y R0

# PLACEMENT BLOCKAGES
# The band between the payload row and the keep-out has too few tracks for the 512-bit buses,
# which cross it on M5 to M7. It keeps control logic only, so it gets a soft blockage.
set band [odb::dbBlockage_create $block [um $keepout_x1] [um [expr {$row_top + 2.16}]] [um $keepout_x2] [um $keepout_y1]]
$band setSoft

# ROWS AND TAPS
# A row piece narrower than two M5 strap pitches, between a macro's halo and the keep-out, can lose
# its only strap via to the keep-out's routing blockage, which cuts its rails off the grid; such
# pieces are dropped.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.16 \
  -halo_width_y 2.16 \
  -row_min_width 10.8

# PINS
# Ingress on the west edge and egress, credit and events on the east edge, both above the payload
# row. APB and the register clock south-west of the payload, core clock, resets and scan between
# the pairs, APB outputs and the register chain south-east.
set side_low  [expr {$row_top + 2.16}]
set side_high [expr {$core_top - 2.16}]
set gap_west  [expr {$row_x + 2 * $payload_width + $channel}]
set gap_east  [expr {$gap_west + $pair_gap}]

set_io_pin_constraint -region left:$side_low-$side_high \
  -pin_names {in_tvalid in_tready in_tdata* in_tkeep* in_tlast in_tuser*}
set_io_pin_constraint -region right:$side_low-$side_high \
  -pin_names {out_tvalid out_tready out_tdata* out_tkeep* out_tlast out_tuser* credit_* event_*}
set_io_pin_constraint -region bottom:[expr {$margin + 1.08}]-[expr {$row_x - 1.08}] \
  -pin_names {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
set_io_pin_constraint -region bottom:[expr {$gap_west + 1.08}]-[expr {$gap_east - 1.08}] \
  -pin_names {clk rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
              scan_in[12] scan_in[13] scan_in[14] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
              scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
              scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
set_io_pin_constraint -region bottom:[expr {$die_width - $row_x + 1.08}]-[expr {$core_right - 1.08}] \
  -pin_names {apb_prdata* apb_pready apb_pslverr scan_in[15] scan_out[15]}
place_pins -hor_layers M4 -ver_layers M5

# REPORT
# The starting utilization stays in the database for the floorplan check.
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set keepout_area [expr {($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]
set start [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
odb::dbDoubleProperty_create $block start_utilization $start
puts [format "die %.3f x %.3f um, core less keep-out %.0f um2" $die_width $die_height [expr {$core_area - $keepout_area}]]
puts [format "cells with scan flops %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area $start]
puts [format "keep-out x %.3f to %.3f, y %.3f to %.3f" $keepout_x1 $keepout_x2 $keepout_y1 $keepout_y2]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
