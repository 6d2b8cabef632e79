# -----------------------------------------------------------------------------
# place.tcl : placement with scan chains, repair and placed reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] density.tcl]
source [file join [file dirname [info script]] capture.tcl]

read_db $build/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
load_parasitics

# The placer reads the routing layer adjustments as lost room and would
# swell the cells by them, so it places against the full tracks; the
# adjustments come back for the congestion route at the end.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0.0
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp}

# =============================================================================
# First placement and scan stitch
# =============================================================================

# Synthesis buffered its nets before anything had a place, so those buffers
# go, and repair puts back what the placed wires need.
remove_buffers

# The chains follow the cells' first places, so this pass times nothing and
# adds no buffers between synchronizer stages.
global_placement -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# =============================================================================
# Tie cells
# =============================================================================

# Synthesis gives each constant one tie cell, and one of them holds the reset
# pins of the 22,000 registers that have no reset. Left so, placement repair
# buffered that constant with 4,200 cells, and the clock tree stage built it
# again as a tree of 4,700 buffers. Each tie net is split here into groups
# of at most tie_fanout pins that lie together, each with a tie cell at its
# middle, so that no constant takes a buffer. Repair still gives each tied
# macro pin a tie cell of its own.
proc pin_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y iterm} cut across the longer side of their box, so that every
# group but one holds exactly limit items
proc split_full {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {([llength $items] + $limit - 1) / $limit}]
  set cut    [expr {(($groups + 1) / 2) * $limit}]
  return [concat [split_full [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_full [lrange $sorted $cut end] $limit]]
}

proc centroid_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set ties_added 0
foreach tie [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    continue
  }
  set output [$tie findITerm [expr {[$tie findITerm L_HI] ne "NULL" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend items [list {*}[pin_place $iterm] $iterm]
    }
  }
  if {[llength $items] <= $tie_fanout} {
    continue
  }
  set groups [split_full $items $tie_fanout]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create [ord::get_db_block] [$tie getMaster] "tie_split_$ties_added"]
    set copy_net [odb::dbNet_create [ord::get_db_block] "tie_split_${ties_added}_out"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [centroid_of $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr ties_added
  }
  lassign [centroid_of [lindex $groups 0]] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}
puts "place: $ties_added tie cells added, at most $tie_fanout pins on each"

# =============================================================================
# Timing-driven placement and repair
# =============================================================================

set capture_flops [place_capture_flops]
detailed_placement
foreach flop $capture_flops {
  $flop setPlacementStatus FIRM
}

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design
detailed_placement

# Setup is repaired here, with ideal clocks, so that the placed figures judge
# the RTL and the floorplan rather than unbuffered wires. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

set timing [open $reports/3_place_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $timing "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
close $timing
report_checks -path_delay max -format full_clock_expanded >> $reports/3_place_timing.rpt
report_checks -path_delay max -path_group vclk -group_path_count 20 -format end >> $reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan_en drives [llength [$enable_net getITerms]] pins directly"

report_density $reports/3_place_density.rpt
report_mouths $reports/3_place_mouths.rpt
report_design_area

write_db  $build/3_place.odb
write_def $build/3_place.def

# =============================================================================
# Congestion
# =============================================================================

# A global route of the placed design, kept out of the saved database, tells
# where the placement will not route.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
set overflow 0
if {[file exists $reports/3_place_congestion.rpt]} {
  set channel [open $reports/3_place_congestion.rpt]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "global route: $overflow congested areas"
