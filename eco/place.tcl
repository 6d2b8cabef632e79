# -----------------------------------------------------------------------------
# place.tcl : cells of the strip placed again, all others locked
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build/3_grid.odb
load_parasitics
estimate_parasitics -placement
read_constraints

set block    [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]

# =============================================================================
# Locality
# =============================================================================

# Fill cells come out everywhere and go back in the final stage. A cell
# that reaches above the new core is displaced and free to move; every other
# cell is locked, which is the constraint that holds revision A's placement.
remove_fillers

set displaced {}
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
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held [list $inst [$box xMin] [$box yMin]]
    $inst setPlacementStatus LOCKED
  }
}
puts "place: [llength $displaced] cells displaced by the new edge, [llength $held] locked"

# =============================================================================
# Incremental placement
# =============================================================================

# The placer starts the displaced cells at the new edge and spreads them
# among the locked ones; it may not resize anything.
global_placement -incremental -density $place_density -random_seed $place_seed \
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

set channel [open $build/4_place_moved.txt w]
foreach inst $displaced {
  puts $channel [$inst getName]
}
close $channel

write_db $build/4_place.odb
