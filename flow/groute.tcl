# -----------------------------------------------------------------------------
# groute.tcl : global route, repair on routed estimates, antennas
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
load_parasitics
estimate_parasitics -placement
read_constraints

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Clock rule
# =============================================================================

# The tree's nets above its leaf buffers get double spacing, and the route
# stage routes every clock net ahead of the signal nets, so that the routed
# tree keeps the ways that it was built and balanced on. The leaf nets keep
# the plain rule: with it, the tree's cells at the east channel mouths left
# more than detailed routing could fill there.
create_ndr -name clock_tree -spacing {Metal2:Metal5 *2}

# The tree's nets, from each clock's port through buffers and inverters
set tree_nets [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Those that drive only buffers and inverters get the rule.
set ruled 0
dict for {name net} $tree_nets {
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      set leaf 1
    }
  }
  if {!$leaf && [$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_tree -net $name
    incr ruled
  }
}
puts "groute: $ruled clock nets under the clock rule"

# =============================================================================
# Global route
# =============================================================================

global_route_checked $reports/5_1_grt_congestion.rpt

# =============================================================================
# Repair on routed estimates
# =============================================================================

estimate_parasitics -global_routing
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]

# Setup repair leaves the clock tree alone, so the registers keep their
# time.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
set_opt_config -area_per_period $grt_near_price
repair_timing -setup -skip_last_gasp -setup_margin $grt_near_margin
set_opt_config -area_per_period 1.2
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion

# =============================================================================
# Antennas
# =============================================================================

# The diodes go in on the repaired routes; the route is judged again without
# being redone, so that timing is read on the routes that repair saw.
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect

routability_checked $reports/5_1_grt_congestion.rpt
set antennas [check_antennas -report_file $reports/5_1_grt_antenna.rpt]

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
set timing [open $reports/5_1_grt_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns (before repair [format %.3f $before_setup])"
puts $timing "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $timing "worst hold slack [format %.3f [sta::worst_slack -min]] ns (before repair [format %.3f $before_hold])"
puts $timing "worst hold slack, slow corner [format %.3f [sta::worst_slack -min -corner slow]] ns"
puts $timing "worst hold slack, fast corner [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $timing "antenna violations $antennas"
close $timing
report_checks -path_delay max -format full_clock_expanded >> $reports/5_1_grt_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
report_design_area

write_db $build/5_1_grt.odb
