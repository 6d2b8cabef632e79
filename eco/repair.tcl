# -----------------------------------------------------------------------------
# repair.tcl : setup, slew and hold by resizing and buffering
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] nets.tcl]

read_db $build/5_route.odb
load_parasitics
use_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints

set_dont_use $eco_dont_use
set block [ord::get_db_block]

# =============================================================================
# Held part
# =============================================================================

# Every cell is locked, so that legalization moves only new and resized
# ones. Tie nets are held too: the repair would otherwise buffer some two
# thousand of them all over the die, far from any change.
set states [cell_states]
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $eco_tie_cells} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  if {![$master isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held [list $inst {*}[$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}

# =============================================================================
# Repair on extracted wires
# =============================================================================

# The repair extracts the routed wires with the flow's own rules. Each round
# sizes cells and adds buffers, routes its changed nets, extracts again and
# is taken back if it loses. The routed figures before repair are the route
# stage's.
layout_repair_eco $platform/rcx_patterns.rules $eco_setup_margin $eco_hold_margin \
  $eco_slew_margin $eco_cap_margin $eco_route_time_limit

set shifted 0
foreach entry $held {
  lassign $entry inst x y
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y] && [[$inst getMaster] getName] eq [lindex [dict get $states [$inst getName]] 0]} {
    incr shifted
  }
}
if {$shifted} {
  error "repair: $shifted locked cells moved"
}
check_placement -verbose

set changed [changed_insts $states]
set added 0
foreach inst $changed {
  if {![dict exists $states [$inst getName]]} {
    incr added
  }
}
puts "repair: [llength $changed] cells changed, $added of them added"

set violations [layout_route_violations $reports/6_repair_drc.rpt]
set opens [layout_wiring_faults]
puts "repair: $violations router violations, $opens wiring faults"

# =============================================================================
# Reports
# =============================================================================

write_db  $build/6_repair.odb
write_def $build/6_repair.def

# The database is written first, since extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_repair.spef
read_spef $build/6_repair.spef
timing_report $reports/6_repair_timing.rpt
report_checks -path_delay max -format full_clock_expanded >> $reports/6_repair_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/6_repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_repair_electrical.rpt
