# -----------------------------------------------------------------------------
# route.tcl : fill cells and detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
load_parasitics

# =============================================================================
# Fill
# =============================================================================

# Plain fill cells only, and before the router: the kit's decap cells break
# Metal1 spacing next to some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================

# The guides are the global route's, taken again on the filled rows.
global_route_checked $reports/5_2_route_congestion.rpt
detailed_route \
  -output_drc         $reports/5_2_route_drc.rpt \
  -or_seed            $route_seed \
  -droute_time_limit  $route_time_limit \
  -verbose            1

set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set channel [open $reports/5_2_route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
set opens [check_wiring]
puts "route: $violations router violations, $opens wiring faults"

write_db $build/5_2_route.odb
