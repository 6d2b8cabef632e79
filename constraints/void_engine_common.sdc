# -----------------------------------------------------------------------------
# void_engine_common.sdc : clocks, ports and crossings of both modes
# -----------------------------------------------------------------------------

# =============================================================================
# vclk
# =============================================================================

create_clock -name vclk -period $vclk_period [get_ports vclk]
set_clock_uncertainty -setup 0.24 [get_clocks vclk]
set_clock_uncertainty -hold  0.05 [get_clocks vclk]

# =============================================================================
# pclk
# =============================================================================

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# =============================================================================
# Variation and environment
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set vclk_outside [at_mean_arrival vclk]
set pclk_outside [at_mean_arrival pclk]

# =============================================================================
# Voxel input link (vclk, west edge)
# =============================================================================

set voxel_inputs [get_ports {vin_valid vin_data[*] vin_sov vin_eol vin_eos vin_eov}]
set_input_delay  {*}$vclk_outside -max 3.2 $voxel_inputs
set_input_delay  {*}$vclk_outside -min 0.0 $voxel_inputs
set_output_delay {*}$vclk_outside -max 3.6 [get_ports vin_ready]
set_output_delay {*}$vclk_outside -min 0.0 [get_ports vin_ready]

# =============================================================================
# Opened mask (vclk, east edge)
# =============================================================================

set mask_outputs [get_ports {mask_valid mask_data[*] mask_eol mask_eos}]
set_output_delay {*}$vclk_outside -max 3.6 $mask_outputs
set_output_delay {*}$vclk_outside -min 0.0 $mask_outputs

# =============================================================================
# Void records (vclk, north edge)
# =============================================================================

set record_outputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_output_delay {*}$vclk_outside -max 4.4 $record_outputs
set_output_delay {*}$vclk_outside -min 0.0 $record_outputs
set_input_delay  {*}$vclk_outside -max 4.4 [get_ports rec_tready]
set_input_delay  {*}$vclk_outside -min 0.0 [get_ports rec_tready]

# =============================================================================
# Register bus and interrupt (pclk, south edge)
# =============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$pclk_outside -max 9.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# =============================================================================
# Scan chains (south edge)
# =============================================================================

# Chains 0 to 14 shift on vclk and chain 15 on pclk. The tester keeps a quarter
# of each period on either side of the block.
set vclk_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend vclk_chains $chain
}
set vclk_scan_in  [get_ports [lmap chain $vclk_chains {string cat "scan_in\[$chain\]"}]]
set vclk_scan_out [get_ports [lmap chain $vclk_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay  {*}$vclk_outside -max [expr {0.25 * $vclk_period}] $vclk_scan_in
set_input_delay  {*}$vclk_outside -min 0.0 $vclk_scan_in
set_output_delay {*}$vclk_outside -max [expr {0.25 * $vclk_period}] $vclk_scan_out
set_output_delay {*}$vclk_outside -min 0.0 $vclk_scan_out
set_input_delay  {*}$pclk_outside -max [expr {0.25 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$pclk_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max [expr {0.25 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[15]}]

# =============================================================================
# Resets
# =============================================================================

# vrst_n asserts asynchronously and must reach its reset synchronizers within
# one vclk period. Beyond them the assertion runs on the nets of the release,
# which is timed from the synchronizer's flops as a recovery path, so every
# register of that reset is cleared by the third vclk edge after the fall.
# The release is retimed by the synchronizer, so hold does not apply. The
# link and accumulator resets leave flops and are timed as ordinary recovery
# paths.
set_max_delay $vclk_period -ignore_clock_latency -from [get_ports vrst_n]
set_false_path -hold -from [get_ports vrst_n]

# prst_n likewise reaches its reset synchronizer within one pclk period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]

# =============================================================================
# Crossings between vclk and pclk
# =============================================================================

# The clocks are asynchronous. Every crossing enters a two-stage synchronizer
# or is data held stable under a synchronized handshake, so the bound only
# keeps each word's skew inside one vclk period, and hold does not apply.
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks pclk]
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks vclk]
set_false_path -hold -from [get_clocks vclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks vclk]
