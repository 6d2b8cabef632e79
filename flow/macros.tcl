# -----------------------------------------------------------------------------
# macros.tcl : SRAM columns, north band and revision-B strip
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

# =============================================================================
# Revision-B strip
# =============================================================================

set strip_height [expr {$revision_b_share * $die_top + $revision_b_extra}]
set strip_bottom [expr {$die_top - $strip_height}]

# Cells may stand in the strip, but few, so that revision B moves few of them.
set strip [odb::dbBlockage_create $block [to_dbu $core_left] [to_dbu $strip_bottom] \
  [to_dbu $core_right] [to_dbu $die_top]]
$strip setMaxDensity [expr {100.0 * $revision_b_density}]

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
set row_2_y      [expr {$row_1_y - $pin_channel - $tp_height}]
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

# Pins face south over a channel each; the morphology slices sit lowest, next
# to the voxel input and the clock corner.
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

set stack_pitch [expr {$sp_height + $pin_channel}]
set stack_room  [expr {$band_bottom - $macro_halo - $core_bottom}]
set stacked     [expr {min(6, int(floor($stack_room / $stack_pitch + 1e-9)))}]

# A smaller core takes five macros a column; the two left over face each other
# across one channel at the south of the centre.
set leftover {}
if {$stacked < 6} {
  if {$stacked < 5} {
    error "macros: a column holds only $stacked macros under the north band"
  }
  lappend leftover [lindex $west_column end] [lindex $east_column end]
  set west_column [lrange $west_column 0 end-1]
  set east_column [lrange $east_column 0 end-1]
}

set level 0
foreach west $west_column east $east_column {
  set y [expr {$core_bottom + $pin_channel + $level * $stack_pitch}]
  put_macro $west $core_left $y R0
  put_macro $east [expr {$core_right - $sp_width}] $y R0
  incr level
}

if {[llength $leftover]} {
  set x [expr {($core_left + $core_right - $sp_width) / 2}]
  put_macro [lindex $leftover 0] $x $core_bottom MX
  put_macro [lindex $leftover 1] $x [expr {$core_bottom + $sp_height + $pin_channel}] R0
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
