# -----------------------------------------------------------------------------
# grid.tcl : power grid cut at the lowered north edge
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build/2_pins.odb
set block    [ord::get_db_block]
set die_top  [[$block getDieArea] yMax]
set core_top [[$block getCoreArea] yMax]

# Shapes centred more than half a row above the core's top belong to the
# rails of removed rows and their via stacks. The rail on the top edge of the
# last row stays.
set rail_limit [expr {$core_top + [to_dbu $row_height] / 2}]

# =============================================================================
# Straps, rails and via stacks
# =============================================================================

# TopMetal1 straps run north to the die edge, as in revision A, and are cut
# back to the new edge. Nothing else of the grid reaches the strip but the
# rails of its rows.
set clipped 0
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      set centre [expr {($y0 + $y1) / 2}]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" && $y0 < $die_top && $y1 > $die_top} {
        odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] $y0 [$shape xMax] $die_top \
          [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        incr clipped
      } elseif {$y0 >= $die_top || $centre > $rail_limit} {
        odb::dbSBox_destroy $shape
        incr removed
      } elseif {$y1 > $die_top} {
        error "grid: a $net_name shape on [[$shape getTechLayer] getName] crosses the new edge"
      }
    }
  }
}
puts "grid: $clipped straps cut back to the new edge, $removed shapes of the strip removed"

# =============================================================================
# Supply pins
# =============================================================================

# The block's supply pins are the TopMetal1 straps, so they are cut the same
# way.
set clipped_pins 0
foreach net_name {VDD VSS} {
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y1 <= $die_top} {
        continue
      }
      if {$y0 < $die_top} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $y0 [$box xMax] $die_top
      }
      odb::dbBox_destroy $box
      incr clipped_pins
    }
    if {![llength [$pin getBoxes]]} {
      odb::dbBPin_destroy $pin
    }
  }
}
puts "grid: $clipped_pins supply pin shapes cut back to the new edge"

# =============================================================================
# Check
# =============================================================================

# Every remaining rail must still meet a via stack on each TopMetal1 strap of
# its net that crosses it, as in revision A.
foreach net_name {VDD VSS} {
  set rail_rows {}
  set stacked   {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          dict set stacked [expr {([$shape yMin] + [$shape yMax]) / 2}] 1
        }
      } elseif {[[$shape getTechLayer] getName] eq "Metal1" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
        dict set rail_rows [expr {([$shape yMin] + [$shape yMax]) / 2}] 1
      }
    }
  }
  set open {}
  foreach y [dict keys $rail_rows] {
    if {![dict exists $stacked $y]} {
      lappend open [to_microns $y]
    }
  }
  if {[llength $open]} {
    error "grid: [llength $open] $net_name rail rows without a via, first at y [lindex [lsort -real $open] 0] um"
  }
}

write_db $build/3_grid.odb
