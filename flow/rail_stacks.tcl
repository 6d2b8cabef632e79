# -----------------------------------------------------------------------------
# rail_stacks.tcl : Metal5 straps off the rows, a via stack on every rail
# -----------------------------------------------------------------------------

# The Metal5 straps over the rows sit between two rails of unlike nets, and
# the grid builder left the rail next to a strap of the other net, one VDD
# and one VSS rail in each period of 14 rows, without a single via stack to
# TopMetal1; sign-off read a static drop of 25% on them. The rows' straps
# come off here with their vias to TopMetal1, and each crossing of a rail
# and a TopMetal1 strap of its net that lacks a stack gets a copy of one that
# the grid builder made. The straps over the macros stay. This runs on the
# placed design, so that placement, clock tree and global route stay as the
# earlier stages made them.

set block [ord::get_db_block]

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

# Macro outlines with their halo and a micron more
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set margin [to_dbu [expr {$macro_halo + 1.0}]]
    lappend macro_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                              [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}

proc over_macro {box} {
  global macro_boxes
  lassign $box x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
      return 1
    }
  }
  return 0
}

proc near_macro {box} {
  global macro_boxes
  foreach macro $macro_boxes {
    if {[overlaps $box $macro]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Straps over the rows
# =============================================================================

set removed_straps 0
set removed_vias   0
set kept_metal5    {}
foreach net_name {VDD VSS} {
  set net        [$block findNet $net_name]
  set row_straps {}
  set strap_vias {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set box [box_of $shape]
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal5"
            && [lindex $box 3] - [lindex $box 1] >= [to_dbu 2.0]} {
          lappend strap_vias $shape
        }
      } elseif {[[$shape getTechLayer] getName] eq "Metal5" && [$shape getWireShapeType] eq "STRIPE"} {
        if {[over_macro $box]} {
          lappend kept_metal5 $box
        } else {
          lappend row_straps $shape
        }
      }
    }
  }
  set strap_boxes [lmap strap $row_straps {box_of $strap}]
  foreach via $strap_vias {
    foreach strap $strap_boxes {
      if {[overlaps [box_of $via] $strap]} {
        odb::dbSBox_destroy $via
        incr removed_vias
        break
      }
    }
  }
  foreach strap $row_straps {
    odb::dbSBox_destroy $strap
    incr removed_straps
  }
}

# =============================================================================
# Via stacks on the rails
# =============================================================================

set added_stacks 0
set clearance [to_dbu 3.0]
foreach net_name {VDD VSS} {
  set net        [$block findNet $net_name]
  set top_straps {}
  set rails      {}
  set stacks     [dict create]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      lassign [box_of $shape] x0 y0 x1 y1
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {[$shape isVia]} {
        if {[$shape getBlockVia] ne "NULL"} {
          dict lappend stacks $centre [list $wire $shape]
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set kind  [$shape getWireShapeType]
      if {$layer eq "Metal5" && $kind eq "DRCFILL"} {
        dict lappend stacks $centre [list $wire $shape]
      } elseif {$layer eq "TopMetal1" && $kind eq "STRIPE"} {
        lappend top_straps [list $x0 $y0 $x1 $y1]
      } elseif {$layer eq "Metal1" && $kind eq "FOLLOWPIN"} {
        lappend rails [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # A complete stack from a rail to TopMetal1: five vias and a Metal5 pad
  set template {}
  dict for {centre shapes} $stacks {
    if {[llength $shapes] == 6} {
      set template [list $centre $shapes]
      break
    }
  }
  if {![llength $template]} {
    error "rail_stacks: $net_name has no complete via stack to copy"
  }
  lassign $template template_centre template_shapes
  lassign $template_centre template_x template_y

  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set cy [expr {($ry0 + $ry1) / 2}]
    foreach strap $top_straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 < $rx0 || $sx1 > $rx1 || $sy0 > $ry0 || $sy1 < $ry1} {
        continue
      }
      set cx [expr {($sx0 + $sx1) / 2}]
      if {[dict exists $stacks [list $cx $cy]]} {
        continue
      }
      set room [list [expr {$sx0 - $clearance}] [expr {$cy - $clearance}] \
                     [expr {$sx1 + $clearance}] [expr {$cy + $clearance}]]
      if {[near_macro $room]} {
        continue
      }
      set blocked 0
      foreach box $kept_metal5 {
        if {[overlaps $room $box]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set dx [expr {$cx - $template_x}]
      set dy [expr {$cy - $template_y}]
      foreach entry $template_shapes {
        lassign $entry wire shape
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          odb::dbSBox_create $wire [$shape getBlockVia] [expr {$vx + $dx}] [expr {$vy + $dy}] \
            [$shape getWireShapeType]
        } else {
          lassign [box_of $shape] x0 y0 x1 y1
          odb::dbSBox_create $wire [$shape getTechLayer] [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
            [expr {$x1 + $dx}] [expr {$y1 + $dy}] [$shape getWireShapeType]
        }
      }
      dict set stacks [list $cx $cy] {}
      incr added_stacks
    }
  }
}

puts "rail stacks: $removed_straps Metal5 straps over the rows and $removed_vias of their vias removed, $added_stacks stacks added"
