# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/void_engine"}]
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow density.tcl]

set utilization_max [expr {[info exists ::env(CHECK_UTILIZATION_MAX)] ? $::env(CHECK_UTILIZATION_MAX) : 0.60}]

# The strip is placed like the rest of the core: rows over nearly all of it,
# and cells at no less than this share of the mean density of the rows. The
# placer leaves the die's edge thinner where the core has room: the strip
# held 70% of the mean at 45% utilization and more than the mean at 54%.
set strip_row_share     0.95
set strip_density_share 0.50

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc verdict {item problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $item: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    puts "PASS $item"
  }
}

proc box_microns {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

set macros {}
foreach master [list $sp_master $tp_master] {
  lappend macros {*}[macros_of $master]
}

# =============================================================================
# Utilization
# =============================================================================

set densities   [region_densities $reports/check_density.rpt]
set utilization [dict get $densities utilization]
set problems {}
if {$utilization > $utilization_max} {
  lappend problems [format "standard-cell area is %.1f%% of the core less macros, above %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}
puts [format "utilization %.2f%%" [expr {100 * $utilization}]]
verdict utilization $problems

# =============================================================================
# Macros
# =============================================================================

set problems {}
if {[llength $macros] != 24} {
  lappend problems "[llength $macros] macros, not 24"
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $allowed_orients} {
    lappend problems "[$inst getName] is placed [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core at [box_microns $box]"
  }
}
verdict macro_orientation $problems

# Row ends and cells keep the halo clear on every side of every macro.
set halo [to_dbu $macro_halo]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[overlap [$rbox xMin] [$rbox xMax] $x0 $x1] > 0 && [overlap [$rbox yMin] [$rbox yMax] $y0 $y1] > 0} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set obox [$other getBBox]
    if {[overlap [$obox xMin] [$obox xMax] $x0 $x1] > 0 && [overlap [$obox yMin] [$obox yMax] $y0 $y1] > 0} {
      lappend problems "[$other getName] stands in the halo of [$inst getName]"
    }
  }
}
verdict macro_halo $problems

# =============================================================================
# Revision-B strip
# =============================================================================

# The strip holds rows and cells like the rest of the core, and nothing that
# revision B could not move or cut: no macro or halo, no blockage, no clock
# trunk and no ring.
set die_top       [$die yMax]
set strip_height  [to_dbu [expr {$revision_b_share * [to_microns $die_top] + $revision_b_extra}]]
set strip_bottom  [expr {$die_top - $strip_height}]
set problems {}
foreach inst $macros {
  if {[[$inst getBBox] yMax] + $halo > $strip_bottom} {
    lappend problems "[$inst getName] or its halo reaches into the strip"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] > $strip_bottom} {
    lappend problems "a placement blockage reaches into the strip at [box_microns $box]"
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  set row_area [expr {$row_area + double([overlap [$rbox xMin] [$rbox xMax] [$core xMin] [$core xMax]]) \
    * [overlap [$rbox yMin] [$rbox yMax] $strip_bottom [$core yMax]]}]
}
set strip_core [expr {double([$core dx]) * ([$core yMax] - $strip_bottom)}]
if {$row_area < $strip_row_share * $strip_core} {
  lappend problems [format "rows cover %.0f%% of the strip's core" [expr {100 * $row_area / $strip_core}]]
}
set strip_density [dict get $densities strip]
set mean_density  [dict get $densities all]
puts [format "strip density %.1f%%, placeable area %.1f%%" [expr {100 * $strip_density}] [expr {100 * $mean_density}]]
if {$strip_density < $strip_density_share * $mean_density} {
  lappend problems [format "the strip holds cells at %.1f%%, under %.0f%% of the mean %.1f%%" \
    [expr {100 * $strip_density}] [expr {100 * $strip_density_share}] [expr {100 * $mean_density}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getWireShapeType] eq "RING"} {
        lappend problems "a ring of [$net getName] on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
# The trunk and H-tree are the nets under the tree's trunk rule. Leaf
# buffers and clock gates in the strip move out with its registers in
# revision B.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box yMax] > $strip_bottom} {
      lappend problems "clock trunk cell [[$iterm getInst] getName] stands in the strip"
    }
  }
}
verdict revision_b_strip $problems

# =============================================================================
# Pins
# =============================================================================

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin]] }
    if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin]] }
    if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin]] }
    if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin]] }
  }
  return {none 0}
}

set sides {
  vin_*        west
  mask_*       east
  rec_*        north
  apb_*        south
  irq          south
  scan_*       south
  test_mode    south
  pclk         south
  prst_n       south
  vrst_n       south
}
set problems {}
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} {
      lappend problems "$name has pins on [lsort -unique $layers], not TopMetal1"
    }
    continue
  }
  lassign [pin_side $bterm] side position
  if {$name eq "vclk"} {
    if {!($side eq "south" && $position < 0.1 * $width) && !($side eq "west" && $position < 0.1 * $height)} {
      lappend problems "vclk is on the $side edge at [to_microns $position] um, not at the southwest corner"
    }
    continue
  }
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name] && $wanted eq ""} {
      set wanted $edge
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name has no side in the floorplan"
  } elseif {$side ne $wanted} {
    lappend problems "$name is on the $side edge, not $wanted"
  } elseif {[string match vin_* $name] && $position > 0.5 * $height} {
    lappend problems "$name is in the north half of the west edge"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend problems "$name has a pin on $layer"
      }
    }
  }
}
verdict pin_sides $problems

# =============================================================================
# Routing layers
# =============================================================================

set problems {}
lassign [split $signal_layers -] low high
set names {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$low ni $names || $high ni $names} {
  lappend problems "the flow routes signals on $signal_layers"
}
lassign [split $clock_layers -] low high
if {$low ni $names || $high ni $names} {
  lappend problems "the flow routes clocks on $clock_layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          lappend problems "[$net getName] has a TopMetal2 shape"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 7} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni $names && [$layer getType] eq "ROUTING"} {
      lappend problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
verdict routing_layers $problems

# =============================================================================
# Scan chains
# =============================================================================

proc is_scan_flop {inst} {
  global scan_flop_map
  return [expr {[[$inst getMaster] getName] in [dict values $scan_flop_map]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set pin [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# What feeds a pin behind buffers and inverters: a port or a flop, by its true
# output (Q, or Q_N behind an odd number of inverters). Anything else, or the
# wrong polarity, reads as other.
proc source_of {iterm} {
  return [net_source [$iterm getNet]]
}

proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && !$inverted} {
          return [list port [$bterm getName]]
        }
      }
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    set pin [[$driver getMTerm] getName]
    if {($pin eq "Q" && !$inverted) || ($pin eq "Q_N" && $inverted)} {
      return [list inst $inst]
    }
    return [list other $inst]
  }
  return {none {}}
}

set synchronizers {}
if {[info exists ::env(CHECK_SYNC)] && [file exists $::env(CHECK_SYNC)]} {
  set channel [open $::env(CHECK_SYNC)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend synchronizers [string trim $line]
    }
  }
  close $channel
} else {
  puts "FAIL scan_chains: no synchronizer list (CHECK_SYNC)"
  incr failures
}

proc synchronizer_of {inst} {
  global synchronizers
  set name [string map {\\ ""} [$inst getName]]
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      return $path
    }
  }
  return ""
}

set problems {}
set flops {}
set next [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flop_map $master]} {
    lappend problems "[$inst getName] is still a plain flop"
  }
  if {![is_scan_flop $inst]} {
    continue
  }
  lappend flops $inst
  lassign [source_of [$inst findITerm SCE]] kind source
  if {$kind ne "port" || $source ne "scan_en"} {
    lappend problems "SCE of [$inst getName] is not driven from scan_en"
  }
  lassign [source_of [$inst findITerm SCD]] kind source
  if {$kind eq "none"} {
    lappend problems "[$inst getName] is in no chain"
  } elseif {$kind eq "other"} {
    lappend problems "SCD of [$inst getName] is not fed by a port or a flop's true output"
  } else {
    dict set next [list $kind $source] $inst
  }
}

set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "scan_in\[$chain\]"
  set expected [expr {$chain == $pclk_chain ? "pclk" : "vclk"}]
  set key [list port $port]
  set length 0
  set last NULL
  while {[dict exists $next $key]} {
    set inst [dict get $next $key]
    if {[dict exists $seen $inst]} {
      lappend problems "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen $inst $chain
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ne $expected} {
      lappend problems "chain $chain holds [$inst getName] on $clock"
    }
    incr length
    set last $inst
    set key [list inst $inst]
  }
  if {!$length} {
    lappend problems "chain $chain is empty"
    continue
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set source [expr {[$out getNet] eq "NULL" ? "none" : [net_source [$out getNet]]}]
  if {$source ne [list inst $last]} {
    lappend problems "scan_out\[$chain\] is not driven by the last flop of chain $chain"
  }
  set group [synchronizer_of $last]
  if {$group ne ""} {
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      set reader [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $reader] && [synchronizer_of $reader] eq $group} {
        lappend problems "chain $chain ends on a first stage of $group"
      }
    }
  }
  puts [format "chain %2d %-4s %6d flops" $chain $expected $length]
}
foreach inst $flops {
  if {![dict exists $seen $inst]} {
    lappend problems "[$inst getName] is on no chain from a scan_in port"
  }
}
verdict scan_chains $problems

# Scan enable fans out through a buffer tree.
set problems {}
set enable_net [[$block findBTerm scan_en] getNet]
set direct [llength [$enable_net getITerms]]
if {$direct > 8} {
  lappend problems "scan_en drives $direct pins with no buffer"
}
verdict scan_enable_tree $problems

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
