# -----------------------------------------------------------------------------
# route.tcl : nets of the moved cells and pins routed again
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] nets.tcl]

read_db $build/4_place.odb
load_parasitics
use_cut_resistance
estimate_parasitics -placement
read_constraints

set block   [ord::get_db_block]
set die_top [[$block getDieArea] yMax]

# Global routes are updated only for the nets that change below.
global_route -start_incremental

# =============================================================================
# Touched nets
# =============================================================================

# The nets of displaced cells and of north pins lose their wires, and so does
# every net with wire above the new edge. All other wires are kept.
set channel [open $build/4_place_moved.txt]
set moved [lmap name [split [string trim [read $channel]] \n] {$block findInst $name}]
close $channel

set touched [nets_of_insts $moved]
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$bterm getSigType] ni {POWER GROUND} && [$box yMax] == $die_top} {
    dict set touched [$bterm getNet] 1
  }
}
set outside 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $touched $net] && [wire_top $wire] > $die_top} {
    dict set touched $net 1
    incr outside
  }
}
set destroyed [destroy_wires [dict keys $touched]]
puts "route: wires of $destroyed nets removed, $outside of them only for wire above the new edge"

# =============================================================================
# Global and detailed route
# =============================================================================

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_route_congestion.rpt

detailed_route \
  -output_drc         $reports/5_route_drc_first.rpt \
  -or_seed            $route_seed \
  -droute_time_limit  $eco_route_time_limit \
  -verbose            1

set violations [layout_route_violations $reports/5_route_drc.rpt]
set opens [layout_wiring_faults]
puts "route: $violations router violations, $opens wiring faults"

# A route left with violations or opens is kept under another name for
# inspection, and the stage fails, since extraction refuses such a layout.
if {$violations || $opens} {
  write_db $build/5_route_unrouted.odb
  error "route: revision B is not routed, $violations router violations and $opens wiring faults left (database kept as 5_route_unrouted.odb)"
}

write_db $build/5_route.odb

# =============================================================================
# Reports
# =============================================================================

# The database is written first, since extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
timing_report $reports/5_route_timing.rpt
report_checks -path_delay max -format full_clock_expanded >> $reports/5_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
