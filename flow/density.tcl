# -----------------------------------------------------------------------------
# density.tcl : utilization and cell density by floorplan region
# -----------------------------------------------------------------------------

# Regions follow the macros as placed: the revision-B strip above the partial
# blockage, the north band of record words, the west and east columns, and
# the centre between them. Density is cell area over the row area that the
# region keeps after the macros and their halos.
proc floorplan_regions {} {
  global sp_master tp_master
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set centre [expr {($die_x1 + [$die xMin]) / 2}]

  set strip_bottom $die_y1
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set strip_bottom [expr {min($strip_bottom, [[$blockage getBBox] yMin])}]
    }
  }
  set band_bottom $strip_bottom
  foreach inst [macros_of $tp_master] {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
  set west_right [$die xMin]
  set east_left  $die_x1
  foreach inst [macros_of $sp_master] {
    set box [$inst getBBox]
    if {[$box yMin] <= [[$block getCoreArea] yMin] && [$box xMin] > [$die xMin] + ($die_x1 - [$die xMin]) / 4} {
      continue
    }
    if {[$box xMax] < $centre} {
      set west_right [expr {max($west_right, [$box xMax])}]
    } else {
      set east_left [expr {min($east_left, [$box xMin])}]
    }
  }
  set halo [to_dbu $::macro_halo]
  return [list \
    strip       [list 0 $strip_bottom $die_x1 $die_y1] \
    north_band  [list 0 $band_bottom $die_x1 $strip_bottom] \
    west_column [list 0 0 [expr {$west_right + $halo}] $band_bottom] \
    east_column [list [expr {$east_left - $halo}] 0 $die_x1 $band_bottom] \
    centre      [list [expr {$west_right + $halo}] 0 [expr {$east_left - $halo}] $band_bottom]]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

proc report_density {file} {
  set block   [ord::get_db_block]
  set regions [floorplan_regions]
  set dbu2    [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  foreach {name box} $regions {
    set row_area($name)  0.0
    set cell_area($name) 0.0
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      set area [expr {double([overlap [$rbox xMin] [$rbox xMax] $x0 $x1]) * [overlap [$rbox yMin] [$rbox yMax] $y0 $y1]}]
      set row_area($name) [expr {$row_area($name) + $area / $dbu2}]
    }
  }

  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      continue
    }
    set cells [expr {$cells + $area}]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set cell_area($name) [expr {$cell_area($name) + $area}]
        break
      }
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
  set utilization [expr {$cells / ($core_area - $macros)}]

  set channel [open $file w]
  puts $channel [format "%-14s %14.1f um2" "core" $core_area]
  puts $channel [format "%-14s %14.1f um2" "macros" $macros]
  puts $channel [format "%-14s %14.1f um2" "std cells" $cells]
  puts $channel [format "%-14s %14.1f %%" "utilization" [expr {100 * $utilization}]]
  puts $channel ""
  puts $channel [format "%-14s %14s %14s %9s" region row_um2 cell_um2 density]
  foreach {name box} $regions {
    set density [expr {$row_area($name) > 0 ? $cell_area($name) / $row_area($name) : 0}]
    puts $channel [format "%-14s %14.1f %14.1f %8.1f%%" $name $row_area($name) $cell_area($name) [expr {100 * $density}]]
  }
  close $channel
  return $utilization
}
