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
