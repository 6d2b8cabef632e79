# -----------------------------------------------------------------------------
# density.tcl : utilization and cell density by floorplan region
# -----------------------------------------------------------------------------

# Regions follow the macros as placed: the revision-B strip along the north
# edge, the north band of record words, the west and east columns, and
# the centre between them. Density is cell area over the row area that the
# region keeps after the macros and their halos. A left-over pair of label
# banks counts with the centre.
# The column that a macro stands in, by the core edge within its halo that it
# meets; a macro on the site grid can stop short of the east edge.
proc column_side {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$inst getBBox]
  set halo [to_dbu $::macro_halo]
  if {[$box xMin] <= [$core xMin] + $halo} {
    return west
  }
  if {[$box xMax] >= [$core xMax] - $halo} {
    return east
  }
  return none
}

proc floorplan_regions {} {
  global sp_master tp_master
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set centre [expr {($die_x1 + [$die xMin]) / 2}]

  set strip_bottom [expr {$die_y1 - [to_dbu [expr {$::revision_b_share * [to_microns $die_y1] + $::revision_b_extra}]]}]
  set band_bottom $strip_bottom
  foreach inst [macros_of $tp_master] {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
  set west_right [$die xMin]
  set east_left  $die_x1
  foreach inst [macros_of $sp_master] {
    switch [column_side $inst] {
      west { set west_right [expr {max($west_right, [[$inst getBBox] xMax])}] }
      east { set east_left  [expr {min($east_left,  [[$inst getBBox] xMin])}] }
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

# Writes the report and returns utilization, density by region and the mean
# density of all rows ("all").
proc region_densities {file} {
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

  set densities [dict create utilization $utilization]
  set rows_total 0.0
  set cells_total 0.0
  foreach {name box} $regions {
    dict set densities $name [expr {$row_area($name) > 0 ? $cell_area($name) / $row_area($name) : 0}]
    set rows_total  [expr {$rows_total + $row_area($name)}]
    set cells_total [expr {$cells_total + $cell_area($name)}]
  }
  dict set densities all [expr {$rows_total > 0 ? $cells_total / $rows_total : 0}]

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
  puts $channel [format "%-14s %14.1f %14.1f %8.1f%%" all $rows_total $cells_total [expr {100 * [dict get $densities all]}]]
  close $channel
  return $densities
}

proc report_density {file} {
  return [dict get [region_densities $file] utilization]
}

# Nets through the mouth of each column channel: those with a pin in the
# channel, the macro's own pins included, and a pin in the centre beyond the
# mouth. Cells count by their centre.
proc report_mouths {file} {
  global sp_master
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set columns [list]
  foreach inst [macros_of $sp_master] {
    set box [$inst getBBox]
    switch [column_side $inst] {
      west { lappend columns [list $inst west [$box xMax] [$box yMin]] }
      east { lappend columns [list $inst east [$box xMin] [$box yMin]] }
    }
  }

  set channel [open $file w]
  puts $channel [format "%-42s %-5s %9s %9s %8s" macro side cell_um2 density nets]
  foreach column [lsort -index 1 [lsort -index 3 -integer $columns]] {
    lassign $column inst side mouth
    set box [$inst getBBox]
    set floor [$core yMin]
    foreach other [macros_of $sp_master] {
      set obox [$other getBBox]
      if {$other ne $inst && [$obox yMax] <= [$box yMin] && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} {
        set floor [expr {max($floor, [$obox yMax])}]
      }
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 $floor
    set y1 [$box yMin]

    set inside [dict create]
    set area 0.0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set cbox [$cell getBBox]
      set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
      set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        dict set inside $cell 1
        set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] / $dbu2}]
      }
    }

    set nets [dict create]
    foreach cell [concat [dict keys $inside] [list $inst]] {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets $net 1
        }
      }
    }
    set crossing 0
    foreach net [dict keys $nets] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [dict exists $inside $other]} {
          continue
        }
        set obox [$other getBBox]
        set ox [expr {([$obox xMin] + [$obox xMax]) / 2}]
        if {($side eq "west" && $ox > $mouth) || ($side eq "east" && $ox < $mouth)} {
          incr crossing
          break
        }
      }
    }
    set channel_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu2}]
    puts $channel [format "%-42s %-5s %9.0f %8.1f%% %8d" [string map {\\ ""} [$inst getName]] $side $area \
      [expr {$channel_area > 0 ? 100 * $area / $channel_area : 0}] $crossing]
  }
  close $channel
}
