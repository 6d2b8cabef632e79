# -----------------------------------------------------------------------------
# route.tcl : detailed route, routed repair and fill cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
load_parasitics

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Detailed route
# =============================================================================

# The guides are the global route's, taken again on the repaired placement.
global_route_checked $reports/5_2_route_congestion.rpt
detailed_route \
  -output_drc         $reports/5_2_route_drc_first.rpt \
  -or_seed            $route_seed \
  -droute_time_limit  $route_time_limit \
  -verbose            1

# =============================================================================
# Repair on extracted wires
# =============================================================================

# Nets that the router took round a macro column came out longer than their
# global routes, so slew and setup are repaired once more on extracted
# parasitics, and the changed nets are routed again.
layout_repair_routed $platform/rcx_patterns.rules $routed_hold_margin $route_time_limit

# =============================================================================
# Fill cells
# =============================================================================

# Plain fill cells only, after the repair so that its buffers find room: the
# kit's decap cells break Metal1 spacing next to some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Checks
# =============================================================================

set violations [layout_route_violations $reports/5_2_route_drc.rpt]
set opens [layout_wiring_faults]
puts "route: $violations router violations, $opens wiring faults"

write_db $build/5_2_route.odb
