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

# Port budgets count from the register nearest the clock's mean arrival, which
# sign-off finds at each corner on its own, one corner to a session. The
# layout tool loads the slow and fast corners together, and at_mean_arrival
# then takes one register that is near the mean at both, which at the slow
# corner can arrive tens of picoseconds before sign-off's. So, with more than
# one corner loaded, the late (-max) budgets count from the register that
# sign-off takes at the slowest corner loaded, where setup binds, and the
# early (-min) budgets from the one it takes at the fastest, where hold binds:
# each the register nearest that corner's mean, ties taken by name, as
# at_mean_arrival does with that corner alone. OpenSTA keeps a reference pin
# for each of -max and -min. With one corner, and before the tree, both are
# at_mean_arrival's words.
proc port_budget {clock side} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    # The sign-off timer: the file's other form, which sign-off runs with
    # one corner loaded.
    return [at_mean_arrival $clock]
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] < 2} {
    return [at_mean_arrival $clock]
  }
  # The layout tool counts the SRAMs among the registers; sign-off leaves
  # out every block.
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set chosen ""
  dict for {corner pins} $found {
    set pins [dict filter $pins script {pin time} {
      expr {[get_property [$pin instance] ref_name] ni $blocks}
    }]
    dict set found $corner $pins
    set mean [::clock_arrival::mean $pins]
    if {$chosen eq ""
        || ($side eq "max" && $mean > $chosen_mean)
        || ($side eq "min" && $mean < $chosen_mean)} {
      set chosen $corner
      set chosen_mean $mean
    }
  }
  set ranked {}
  dict for {pin time} [dict get $found $chosen] {
    lappend ranked [list [expr {abs($time - $chosen_mean)}] [get_full_name $pin] $pin]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $clock -reference_pin $pin]
}

set vclk_late  [port_budget vclk max]
set vclk_early [port_budget vclk min]
set pclk_late  [port_budget pclk max]
set pclk_early [port_budget pclk min]

# =============================================================================
# Voxel input link (vclk, west edge)
# =============================================================================

set voxel_inputs [get_ports {vin_valid vin_data[*] vin_sov vin_eol vin_eos vin_eov}]
set_input_delay  {*}$vclk_late -max 3.2 $voxel_inputs
set_input_delay  {*}$vclk_early -min 0.0 $voxel_inputs
set_output_delay {*}$vclk_late -max 3.6 [get_ports vin_ready]
set_output_delay {*}$vclk_early -min 0.0 [get_ports vin_ready]

# =============================================================================
# Opened mask (vclk, east edge)
# =============================================================================

set mask_outputs [get_ports {mask_valid mask_data[*] mask_eol mask_eos}]
set_output_delay {*}$vclk_late -max 3.6 $mask_outputs
set_output_delay {*}$vclk_early -min 0.0 $mask_outputs

# =============================================================================
# Void records (vclk, north edge)
# =============================================================================

set record_outputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_output_delay {*}$vclk_late -max 4.4 $record_outputs
set_output_delay {*}$vclk_early -min 0.0 $record_outputs
set_input_delay  {*}$vclk_late -max 4.4 [get_ports rec_tready]
set_input_delay  {*}$vclk_early -min 0.0 [get_ports rec_tready]

# =============================================================================
# Register bus and interrupt (pclk, south edge)
# =============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$pclk_late -max 9.0 $apb_inputs
set_input_delay  {*}$pclk_early -min 0.0 $apb_inputs
set_output_delay {*}$pclk_late -max 9.0 $apb_outputs
set_output_delay {*}$pclk_early -min 0.0 $apb_outputs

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
set_input_delay  {*}$vclk_late -max [expr {0.25 * $vclk_period}] $vclk_scan_in
set_input_delay  {*}$vclk_early -min 0.0 $vclk_scan_in
set_output_delay {*}$vclk_late -max [expr {0.25 * $vclk_period}] $vclk_scan_out
set_output_delay {*}$vclk_early -min 0.0 $vclk_scan_out
set_input_delay  {*}$pclk_late -max [expr {0.25 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$pclk_early -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_late -max [expr {0.25 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_early -min 0.0 [get_ports {scan_out[15]}]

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
