# -----------------------------------------------------------------------------
# final.tcl : routed database, DEF, netlist, parasitics and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] density.tcl]

read_db $build/$::env(FLOW_ECO_LAST).odb
load_parasitics
use_cut_resistance

global_connect
check_placement -verbose

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# =============================================================================
# Extraction and reports
# =============================================================================

# The database and the DEF are written before extraction, which drops the
# router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_constraints
write_sdc $build/6_final.sdc

set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
set timing [open $reports/6_final_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $timing "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
puts $timing "worst hold slack, slow corner [format %.3f [sta::worst_slack -min -corner slow]] ns"
puts $timing "worst hold slack, fast corner [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $timing "antenna violations $antennas"
close $timing
report_checks -path_delay max -format full_clock_expanded >> $reports/6_final_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_latency > $reports/6_final_latency.rpt
report_clock_skew    > $reports/6_final_skew.rpt
report_density $reports/6_final_density.rpt
report_design_area
