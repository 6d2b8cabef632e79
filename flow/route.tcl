# -----------------------------------------------------------------------------
# route.tcl : detailed route, routed repair and fill cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_grt.odb
load_parasitics
use_cut_resistance
estimate_parasitics -placement
read_constraints

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Rail stacks
# =============================================================================

source [file join [file dirname [info script]] rail_stacks.tcl]

# =============================================================================
# Port buffers
# =============================================================================

# Each port gets a buffer of its own beside its pin, so that no port meets
# the logic directly.
buffer_ports

# =============================================================================
# Gated clock drivers
# =============================================================================

# Repair and legalization since the tree have moved some gate copies and
# registers apart: one copy's four registers lay on 126 um of routed wire and
# missed sign-off's clock edge. Each copy goes back to the middle of its
# registers first.
set gates_moved 0
foreach gate [[ord::get_db_block] getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set box [$gate getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - ([$box yMax] - [$box yMin]) / 2}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > [to_dbu $gate_offset]} {
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    incr gates_moved
  }
}
detailed_placement
puts "route: $gates_moved clock gates moved back among their registers"

# A clock gate's output is weak, and on gate copies whose registers spread
# over a long wire the edge at the registers came out over sign-off's limit.
# Each such copy gets a buffer beside it that drives its registers.
estimate_parasitics -placement
set slow_gates {}
foreach gate [[ord::get_db_block] getInsts] {
  if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"
      && [[$gate findITerm GCLK] getNet] ne "NULL"
      && [get_property [get_pins [$gate getName]/GCLK] slew_max] > $gate_slew} {
    lappend slow_gates $gate
  }
}
foreach gate $slow_gates {
  set gated  [[$gate findITerm GCLK] getNet]
  set name   [$gate getName]_edge
  set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $gate_buffer] $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$driver findITerm A] connect $gated
  [$driver findITerm X] connect $output
  $driver setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
}
puts "route: [llength $slow_gates] clock gates over $gate_slew ns given a buffer"
detailed_placement

# =============================================================================
# Detailed route
# =============================================================================

# The guides are the global route's, taken again on the repaired placement.
# The clock nets are routed first, so that they keep the short ways that the
# tree was built and balanced on.
global_route_checked $reports/5_2_route_congestion.rpt
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
detailed_route \
  -first_nets         $clock_nets \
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
layout_repair_routed $platform/rcx_patterns.rules $routed_setup_margin $routed_hold_margin $route_time_limit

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

write_db  $build/5_2_route.odb
write_def $build/5_2_route.def
