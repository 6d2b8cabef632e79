# -----------------------------------------------------------------------------
# place.tcl : cells of the strip placed again, all others locked
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $build/3_grid.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
load_parasitics

set block    [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]

# =============================================================================
# Locality
# =============================================================================

# Fill cells come out everywhere and go back in the final stage. A cell
# that reaches above the new core is displaced, and the cells of the rows
# below the edge are freed down to where the region can take them all;
# every other cell is locked, which is the constraint that holds revision
# A's placement.
remove_fillers

# Standard-cell area and row area by row, from the new edge down
set row_dy   [[[lindex [$block getRows] 0] getBBox] getDY]
set core_low [[$block getCoreArea] yMin]
set rows     [expr {($core_top - $core_low) / $row_dy}]
set cell_area [lrepeat $rows 0.0]
set row_area  [lrepeat $rows 0.0]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {($core_top - [$box yMax]) / $row_dy}]
  if {$index >= 0 && $index < $rows} {
    lset row_area $index [expr {[lindex $row_area $index] + double([$box getDX]) * [$box getDY]}]
  }
}
set cell_count [lrepeat $rows 0]
set all_cells  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  incr all_cells
  set box   [$inst getBBox]
  set index [expr {max(0, ($core_top - [$box yMax]) / $row_dy)}]
  if {$index < $rows} {
    lset cell_area $index [expr {[lindex $cell_area $index] + double([$box getDX]) * [$box getDY]}]
    lset cell_count $index [expr {[lindex $cell_count $index] + 1}]
  }
}

# Lowest row of the freed region: the first from the edge down at which the
# region holds its cells at the region density, or the last within the
# share of cells kept for placement
set cells 0.0
set space 0.0
set count 0
set free_rows 0
for {set index 0} {$index < $rows} {incr index} {
  set count [expr {$count + [lindex $cell_count $index]}]
  if {$count > $eco_place_share * $all_cells} {
    break
  }
  set cells [expr {$cells + [lindex $cell_area $index]}]
  set space [expr {$space + [lindex $row_area $index]}]
  set free_rows [expr {$index + 1}]
  if {$space > 0 && $cells <= $eco_region_density * $space} {
    break
  }
}
set region_density [expr {min(0.95, max($eco_region_density, $cells / max($space, 1.0) + 0.02))}]
set free_bottom [expr {$core_top - $free_rows * $row_dy}]
puts [format "place: rows freed from the new edge down to %.2f um, %d rows at %.1f%%" \
  [to_microns $free_bottom] $free_rows [expr {100.0 * $cells / max($space, 1.0)}]]

set displaced {}
set freed     {}
set held      {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > $core_top} {
    lappend displaced $inst
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {$core_top - [$box getDY]}]
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [$box yMin] >= $free_bottom} {
    lappend freed [list $inst [$box xMin] [$box yMin]]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held [list $inst [$box xMin] [$box yMin]]
    $inst setPlacementStatus LOCKED
  }
}
puts "place: [llength $displaced] cells displaced by the new edge, [llength $freed] freed below it, [llength $held] locked"

# =============================================================================
# Incremental placement
# =============================================================================

# The placer starts the displaced cells at the new edge and spreads them
# among the locked ones; it may not resize anything.
global_placement -incremental -density $region_density -random_seed $place_seed \
  -keep_resize_below_overflow 0
detailed_placement
check_placement -verbose

# =============================================================================
# Check and release
# =============================================================================

set shifted 0
foreach entry $held {
  lassign $entry inst x y
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    incr shifted
  }
  $inst setPlacementStatus PLACED
}
if {$shifted} {
  error "place: $shifted locked cells moved"
}

set moved [llength $displaced]
set channel [open $build/4_place_moved.txt w]
foreach inst $displaced {
  puts $channel [$inst getName]
}
foreach entry $freed {
  lassign $entry inst x y
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    puts $channel [$inst getName]
    incr moved
  }
}
close $channel
puts "place: $moved cells moved"

write_db $build/4_place.odb
