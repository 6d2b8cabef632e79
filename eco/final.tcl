# -----------------------------------------------------------------------------
# final.tcl : fill cells, revision B's database, netlist and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow density.tcl]

read_db $build/6_eco.odb
load_parasitics
use_cut_resistance

# =============================================================================
# Fill cells
# =============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

set violations [layout_route_violations $reports/7_final_drc.rpt]
set opens [layout_wiring_faults]
puts "final: $violations router violations, $opens wiring faults"

write_db  $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v

# =============================================================================
# Extraction and reports
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
read_constraints
write_sdc $build/7_final.sdc

set antennas [check_antennas -report_file $reports/7_final_antenna.rpt]
set timing [open $reports/7_final_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $timing "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
puts $timing "worst hold slack, slow corner [format %.3f [sta::worst_slack -min -corner slow]] ns"
puts $timing "worst hold slack, fast corner [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $timing "antenna violations $antennas"
puts $timing "router violations $violations"
close $timing
report_checks -path_delay max -format full_clock_expanded >> $reports/7_final_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/7_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_density $reports/7_final_density.rpt
report_design_area
