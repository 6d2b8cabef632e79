# -----------------------------------------------------------------------------
# layout_hooks.tcl : router-specific steps of the layout scripts
# -----------------------------------------------------------------------------

# =============================================================================
# Routability check
# =============================================================================

# laypnr's check_routability routes a copy in detail without timing and
# says whether the route would close; 1 is routable.
proc layout_routable {report} {
  return [check_routability -allow_congestion -report_file $report]
}

# =============================================================================
# Repair on the routed design
# =============================================================================

# laypnr's repair_routed_timing extracts, repairs slew, load, setup and hold,
# routes the changed nets in detail and extracts again, and takes back a
# round that loses. The routed ECO of the flow is this one call. Slew and
# load keep a margin, since sign-off's own extraction read up to 12% more
# than the flow's on a few nets. With -more_rounds and -all_gains it goes on
# while a round gains anything, and at the end of a narrow miss it moves the
# clocks of late registers; three plain rounds had stopped at -0.30 ns.
proc layout_repair_routed {rules setup_margin hold_margin time_limit} {
  repair_routed_timing \
    -rounds       3 \
    -more_rounds \
    -all_gains \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args  [list -slew_margin 15 -cap_margin 15] \
    -route_args   [list -droute_time_limit $time_limit]
}

# =============================================================================
# Repair in an ECO
# =============================================================================

# The routed repair above, held to sizing and buffers. Besides pin swaps and
# clones, laypnr's repair_timing rebuilds logic, moves cells and shifts
# register clocks on a near miss, which -skip_remap, -skip_cell_moves and
# -skip_last_gasp stop; -all_gains is left out for the same reason, and
# -skip_layers keeps it from routing untouched late nets again on higher
# layers.
proc layout_repair_eco {rules setup_margin hold_margin slew_margin cap_margin time_limit} {
  repair_routed_timing \
    -rounds       3 \
    -skip_layers \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args  {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_last_gasp -skip_cell_moves} \
    -hold_args    {-skip_cell_moves} \
    -design_args  [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args   [list -droute_time_limit $time_limit]
}

# =============================================================================
# Hold repair on sign-off's parasitics
# =============================================================================

# laypnr pads every end that meets hold narrowly, for coupling and variation
# (400 buffers here), which sign-off's parasitics and derates already hold.
# -hold_missed_only repairs only the ends that miss the margin.
proc layout_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# =============================================================================
# Trials
# =============================================================================

# laypnr's begin_trial opens a trial, and end_trial -undo takes everything
# since then back, the wiring too.
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {undo} {
  if {$undo} {
    end_trial -undo
  } else {
    end_trial -keep
  }
}

# =============================================================================
# Router violations
# =============================================================================

# Counts the violations that the routed design holds now, into a report.
# The router writes the report even when it is empty, so a missing report
# is an error rather than a count of zero.
proc layout_route_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "router violations: the router wrote no report $report"
  }
  set channel [open $report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  return $violations
}

# Opens and loops in the routed wires, as a count.
proc layout_wiring_faults {} {
  return [check_wiring]
}
