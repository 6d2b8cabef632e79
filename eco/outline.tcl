# -----------------------------------------------------------------------------
# outline.tcl : revision B's die, core, rows and tracks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# =============================================================================
# New north edge
# =============================================================================

# The edge comes down by whole rows, so that the rows keep their place on the
# site grid. The last row ends revision_b_extra or more below the new edge.
set die_top      [to_microns [$die yMax]]
set core_bottom  [to_microns [$core yMin]]
set cut          [expr {round($revision_b_share * $die_top / $row_height) * $row_height}]
set new_die_top  [expr {$die_top - $cut}]
set core_rows    [expr {int(floor(($new_die_top - $revision_b_extra - $core_bottom) / $row_height + 1e-9))}]
set new_core_top [expr {$core_bottom + $core_rows * $row_height}]

$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [to_dbu $new_die_top]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [to_dbu $new_core_top]]

puts [format "outline: north edge from %.2f to %.2f um (%.2f um, %.1f%% of the height), core top %.2f um" \
  $die_top $new_die_top $cut [expr {100.0 * $cut / $die_top}] $new_core_top]

# =============================================================================
# Rows and strip blockage
# =============================================================================

set removed_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > [to_dbu $new_core_top]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}

# The strip's partial blockage lay above the new core.
set removed_blockages 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] >= [to_dbu $new_core_top]} {
    odb::dbBlockage_destroy $blockage
    incr removed_blockages
  }
}
puts "outline: $removed_rows rows and $removed_blockages blockage removed"

# =============================================================================
# Tracks
# =============================================================================

# Each layer keeps its origin and pitch; the tracks past the new edge go.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set columns {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend columns [$grid getGridPatternX $index]
  }
  set lines {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    set count [expr {min($count, ([to_dbu $new_die_top] - $origin) / $step + 1)}]
    lappend lines [list $origin $count $step]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach column $columns {
    $grid addGridPatternX {*}$column
  }
  foreach line $lines {
    $grid addGridPatternY {*}$line
  }
}

write_db $build/1_outline.odb
