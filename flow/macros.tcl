# -----------------------------------------------------------------------------
# macros.tcl : SRAM columns, north band and channel keep-outs
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_left   [to_microns [$core xMin]]
set core_right  [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set die_top     [to_microns [[$block getDieArea] yMax]]

set sp_width    [to_microns [[[ord::get_db] findMaster $sp_master] getWidth]]
set sp_height   [to_microns [[[ord::get_db] findMaster $sp_master] getHeight]]
set tp_width    [to_microns [[[ord::get_db] findMaster $tp_master] getWidth]]
set tp_height   [to_microns [[[ord::get_db] findMaster $tp_master] getHeight]]

proc put_macro {inst x y orient} {
  global site_width row_height core_left core_bottom
  set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
  set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc rows_of {height} {
  global row_height
  return [expr {ceil($height / $row_height - 1e-9) * $row_height}]
}

# A soft blockage: global placement leaves it empty, and legalization and the
# later repairs may still put cells there.
proc keep_out {x0 y0 x1 y1} {
  global block core_left core_right
  set x0 [expr {max($x0, $core_left)}]
  set x1 [expr {min($x1, $core_right)}]
  if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
    return
  }
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}

# =============================================================================
# Revision-B strip
# =============================================================================

# Rows reach the north edge and the strip is placed like the rest of the
# core. Macros and their halos stay under it, and its only grid shapes are
# straps that revision B cuts.
set strip_height [expr {$revision_b_share * $die_top + $revision_b_extra}]
set strip_bottom [expr {$die_top - $strip_height}]

# =============================================================================
# North band of record words
# =============================================================================

# Row 1 faces south and row 2 north across a shared channel; row 3 sits back to
# back under row 2 and faces south into the accumulator. The record port's
# wires run down the gap between the second and third columns.
set band_width   [expr {4 * $tp_width + 3 * $band_gap}]
set band_left    [expr {($core_left + $core_right - $band_width) / 2}]
set column_x     {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$band_left + $column * ($tp_width + $band_gap)}]
}

set row_1_y      [expr {$strip_bottom - $macro_halo - $tp_height}]
set row_2_y      [expr {$row_1_y - [rows_of $band_channel] - $tp_height}]
set row_3_y      [expr {$row_2_y - $abut_gap - $tp_height}]
set band_rows    [list [list $row_3_y R0] [list $row_2_y MX] [list $row_1_y R0]]
set band_bottom  $row_3_y

for {set word 0} {$word < 12} {incr word} {
  lassign [lindex $band_rows [expr {$word / 4}]] y orient
  set x [lindex $column_x [expr {$word % 4}]]
  put_macro [find_macro $tp_master "u_accum*g_word\\\[$word\\\]*"] $x $y $orient
}

# =============================================================================
# West and east columns of 512x64 macros
# =============================================================================

# The morphology slices sit lowest in the west column, next to the voxel input
# and the clock corner, with the first two label banks above them; the other
# six banks stand in the east column. Pins face south over a channel each.
# All eight banks in the east half would bring the labeler's logic together
# between their mouths, which crowded the route there more than the long
# wires of the two west banks do.
set west_column [list \
  [find_macro $sp_master "u_erode*u_slice_ram_0*"] \
  [find_macro $sp_master "u_erode*u_slice_ram_1*"] \
  [find_macro $sp_master "u_dilate*u_slice_ram_0*"] \
  [find_macro $sp_master "u_dilate*u_slice_ram_1*"] \
  [find_macro $sp_master "u_label*g_bank\\\[0\\\]*"] \
  [find_macro $sp_master "u_label*g_bank\\\[1\\\]*"]]
set east_column {}
for {set bank 2} {$bank < 8} {incr bank} {
  lappend east_column [find_macro $sp_master "u_label*g_bank\\\[$bank\\\]*"]
}

# The pitch holds a macro and its channel in whole rows. Above the columns,
# the outer macros of band row 3 face south over them, so a channel for their
# pins is kept under the band.
set stack_pitch    [rows_of [expr {$sp_height + $pin_channel}]]
set channel_height [expr {$stack_pitch - $sp_height}]
set stack_room     [expr {$band_bottom - [rows_of $band_edge_channel] - $core_bottom}]
set stacked        [expr {min(6, int(floor($stack_room / $stack_pitch + 1e-9)))}]

# A smaller core takes five macros a column. The two left over face each
# other across one channel in the south of the centre, just west of the clock
# trunk's upright leg, so that their mouths open into the centre and not
# into those of the east column, and one channel height up, where the
# trunk's leg along the south edge passes under them.
set leftover {}
if {$stacked < 6} {
  if {$stacked < 5} {
    error "macros: a column holds only $stacked macros under the north band"
  }
  lappend leftover [lindex $west_column end] [lindex $east_column end]
  set west_column [lrange $west_column 0 end-1]
  set east_column [lrange $east_column 0 end-1]
}

set west_edge [expr {$core_left + $sp_width}]
set east_edge [expr {$core_right - $sp_width}]
set level 0
foreach west $west_column east $east_column {
  set y [expr {$core_bottom + $channel_height + $level * $stack_pitch}]
  put_macro $west $core_left $y R0
  put_macro $east $east_edge $y R0
  incr level
}

set pair_channel [rows_of [expr {2 * $pin_channel}]]
set pair_x       [expr {($core_left + $core_right) / 2 - 3 * $macro_halo - $sp_width}]
set pair_y       [expr {$core_bottom + $channel_height}]
if {[llength $leftover]} {
  if {$pair_x - $macro_halo < $west_edge + $macro_halo + $apron_width} {
    error "macros: no room for the left-over pair between the west column and the clock trunk"
  }
  put_macro [lindex $leftover 0] $pair_x $pair_y MX
  put_macro [lindex $leftover 1] $pair_x [expr {$pair_y + $sp_height + $pair_channel}] R0
}

# =============================================================================
# Channel keep-outs
# =============================================================================

# A channel carries the escapes of its macro's pins. Only the rows next to the
# pins stay open to cells, for the capture flops, ties and hold cells of that
# macro; the rest is kept out, because every cell placed there sends its
# wires through the channel's mouth. Outside each mouth that opens into the
# centre, an apron is kept clear so that the escapes can turn.
set pin_band [expr {$pin_band_rows * $row_height}]
for {set level 0} {$level < $stacked} {incr level} {
  set floor   [expr {$core_bottom + $level * $stack_pitch + ($level ? $macro_halo : 0)}]
  set ceiling [expr {$core_bottom + $channel_height + $level * $stack_pitch - $macro_halo}]
  keep_out $core_left $floor $west_edge [expr {$ceiling - $pin_band}]
  keep_out $east_edge $floor $core_right [expr {$ceiling - $pin_band}]
  keep_out [expr {$west_edge + $macro_halo}] $floor [expr {$west_edge + $macro_halo + $apron_width}] $ceiling
  keep_out [expr {$east_edge - $macro_halo - $apron_width}] $floor [expr {$east_edge - $macro_halo}] $ceiling
}

if {[llength $leftover]} {
  set floor   [expr {$pair_y + $sp_height + $macro_halo + $pin_band}]
  set ceiling [expr {$pair_y + $sp_height + $pair_channel - $macro_halo - $pin_band}]
  keep_out $pair_x $floor [expr {$pair_x + $sp_width}] $ceiling
}

# =============================================================================
# Rows
# =============================================================================

# Row pieces too short to meet a TopMetal1 strap, such as those in the gaps of
# the north band, would get no supply via, so they are dropped.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$top_pitch + $top_width}]

foreach master [list $sp_master $tp_master] {
  foreach inst [macros_of $master] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "macros: [$inst getName] is not placed"
    }
  }
}
puts [format "macros: %d a column at a pitch of %.2f um, channels %.2f um, %d left over" \
  $stacked $stack_pitch $channel_height [llength $leftover]]
