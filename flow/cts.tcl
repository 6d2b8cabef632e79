# -----------------------------------------------------------------------------
# cts.tcl : vclk trunk and H-tree, tree below the taps, repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
load_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Clock settings
# =============================================================================

# The working budget of vclk's 3.0 ns insertion: 1.0 ns of trunk, 0.9 ns of
# H-tree, 0.8 ns below the taps with the clock gates, 0.3 ns of margin.
set trunk_buffer    sg13g2_buf_16
set tree_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_step      400.0
set tap_levels      4
set leaf_cluster    8
set leaf_skew       0.15

# Trunk and H-tree run on Metal4 and Metal5 at double width and spacing.
create_ndr -name clock_trunk \
  -width   {Metal4 0.40 Metal5 0.40} \
  -spacing {Metal4 0.42 Metal5 0.42}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $output setSigType CLOCK
  return $inst
}

# =============================================================================
# vclk trunk
# =============================================================================

# From the southwest pin to the core centre, one buffer every trunk step.
set vclk_net  [[$block findBTerm vclk] getNet]
set core      [$block getCoreArea]
set centre_x  [to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y  [to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set pin_box   [[lindex [[$block findBTerm vclk] getBPins] 0] getBBox]
set start_x   [to_microns [$pin_box xMin]]
set start_y   [to_microns [$core yMin]]

set sinks {}
foreach iterm [$vclk_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set steps  [expr {max(1, int(ceil($length / $trunk_step)))}]
set net    $vclk_net
set trunk_nets {}
for {set step 1} {$step <= $steps} {incr step} {
  set share [expr {double($step) / $steps}]
  set x [expr {$start_x + $share * ($centre_x - $start_x)}]
  set y [expr {$start_y + $share * ($centre_y - $start_y)}]
  set output [new_net "vclk_trunk_$step"]
  new_buffer "vclk_trunk_buffer_$step" $trunk_buffer $x $y $net $output
  lappend trunk_nets $output
  set net $output
}

# =============================================================================
# H-tree
# =============================================================================

# Each level splits a region in two, across its longer side, and drives each
# half from a buffer at its centre. Four levels leave 16 taps at the centres
# of a 4 x 4 grid of core tiles.
set regions [list [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
  [to_microns [$core xMax]] [to_microns [$core yMax]] $net]]
for {set level 1} {$level <= $tap_levels} {incr level} {
  set next {}
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1 input
    if {$x1 - $x0 >= $y1 - $y0} {
      set halves [list [list $x0 $y0 [expr {($x0 + $x1) / 2}] $y1] [list [expr {($x0 + $x1) / 2}] $y0 $x1 $y1]]
    } else {
      set halves [list [list $x0 $y0 $x1 [expr {($y0 + $y1) / 2}]] [list $x0 [expr {($y0 + $y1) / 2}] $x1 $y1]]
    }
    foreach half $halves {
      lassign $half hx0 hy0 hx1 hy1
      set output [new_net "vclk_tree_${level}_$index"]
      new_buffer "vclk_tree_buffer_${level}_$index" $trunk_buffer \
        [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}] $input $output
      lappend trunk_nets $output
      lappend next [list $hx0 $hy0 $hx1 $hy1 $output]
      incr index
    }
  }
  set regions $next
}

foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Each sink, a register, macro or clock gate, hangs on the tap of its region.
set tap_nets {}
foreach region $regions {
  lappend tap_nets [lindex $region 4]
}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach region $regions {
    lassign $region x0 y0 x1 y1 tap
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      $iterm connect $tap
      break
    }
  }
  if {[$iterm getNet] eq "NULL"} {
    error "cts: [[$iterm getInst] getName] lies outside every tap region"
  }
}

# =============================================================================
# Trees below the taps
# =============================================================================

# The tree builder buffers only the tap nets, the nets behind the clock gates
# and pclk; the trunk and the H-tree stay as built.
set clock_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]

detailed_placement
clock_tree_synthesis \
  -clk_nets          $clock_nets \
  -buf_list          $tree_buffers \
  -root_buf          sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $leaf_cluster \
  -max_skew          $leaf_skew

set_propagated_clock [all_clocks]

# =============================================================================
# Port budgets behind the tree, and repair
# =============================================================================

# The constraints place port delays against the mean register arrival, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt
report_checks -path_delay min_max -format full_clock_expanded > $reports/4_cts_timing.rpt

write_db  $build/4_cts.odb
write_def $build/4_cts.def
