# -----------------------------------------------------------------------------
# eco.tcl : routed repair on sign-off's own parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set input  $::env(FLOW_ECO_INPUT)
set output $::env(FLOW_ECO_OUTPUT)

read_db $build/$input.odb
load_parasitics
use_cut_resistance

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Sign-off parasitics
# =============================================================================

# Sign-off extracts the routed DEF once and scales the capacitance by
# corner. Its files are read as they are, so that every unchanged net is
# timed here as sign-off times it.
set parasitics $::env(FLOW_ECO_PARASITICS)
read_spef -corner slow $parasitics/$corner.spef
read_spef -corner fast $parasitics/$fast_corner.spef
read_constraints

# New and changed nets are estimated from their global routes. The
# platform's layer values are nominal, so each corner's take the capacitance
# scale that its sign-off file states in its unit.
proc spef_capacitance_scale {file} {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> scale]} {
      close $channel
      return $scale
    }
  }
  close $channel
  error "eco: $file states no capacitance unit"
}

set channel [open $platform/setRC.tcl]
set layer_values [regexp -all -inline -line \
  {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} [read $channel]]
close $channel
if {![llength $layer_values]} {
  error "eco: no layer values in $platform/setRC.tcl"
}
foreach {scene file} [list slow $parasitics/$corner.spef fast $parasitics/$fast_corner.spef] {
  set scale [spef_capacitance_scale $file]
  foreach {line layer resistance capacitance} $layer_values {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  puts "eco: $scene corner estimates at $scale times the nominal capacitance"
}

proc eco_report {file label} {
  set channel [open $file a]
  puts $channel "$label"
  foreach scene {slow fast} {
    puts $channel [format "  %-5s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
      [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
      [sta::worst_slack -min -corner $scene]]
  }
  puts $channel [format "  slew %d  capacitance %d  fanout %d pins over" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  close $channel
}

set eco_report_file $reports/$output.rpt
file delete $eco_report_file
eco_report $eco_report_file "sign-off parasitics, before repair"

# =============================================================================
# Repair
# =============================================================================

# Each cell's master, place and nets, to tell afterwards which cells and
# nets the repair changed.
proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set signatures [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $signatures
}

remove_fillers
set before [cell_signatures]

global_route -start_incremental
repair_design

# The setup repair's tries strip the wires of several hundred nets that it
# leaves as they were, and routing those again cost the accumulator's paths
# 27 ps at sign-off. Where it only resizes, it runs in a trial that is taken
# back with its wiring, and its sizes are set again. The clock tree is left
# as built.
proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

set sized [masters]
layout_trial_begin
repair_timing -setup -skip_last_gasp
set repaired [masters]
if {[lsort [dict keys $repaired]] eq [lsort [dict keys $sized]]} {
  layout_trial_end 1
  set resized 0
  foreach {name master} $repaired {
    if {[dict get $sized $name] ne $master} {
      replace_cell [get_cells $name] $master
      incr resized
    }
  }
  puts "eco: setup repair taken back, $resized cells resized again"
} else {
  layout_trial_end 0
}

layout_repair_hold $eco_hold_margin

# =============================================================================
# Legalisation
# =============================================================================

# Only new and resized cells move: every other placed cell is locked while
# the legaliser runs.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Changed nets
# =============================================================================

# The wires of every net on a new, removed, resized, moved or repinned cell
# go, and incremental global and detailed routing lay them again.
set after [cell_signatures]
set changed_nets [dict create]
foreach {name signature} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
    foreach net [lindex $signature 3] { dict set changed_nets $net 1 }
  }
}
foreach {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    foreach net [lindex $signature 3] { dict set changed_nets $net 1 }
  }
}
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, $rerouted nets to route again"

global_route -end_incremental -allow_congestion
eco_report $eco_report_file "sign-off parasitics and global-route estimates, after repair"

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -output_drc         $reports/${output}_drc_first.rpt \
  -or_seed            $route_seed \
  -droute_time_limit  $route_time_limit \
  -verbose            1

# Rerouted nets can break the antenna rule again; each round of diodes is
# routed in detail once more.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $reports/${output}_antenna.rpt] == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -or_seed $route_seed -droute_time_limit $route_time_limit
}

# =============================================================================
# Fill cells
# =============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Checks
# =============================================================================

set violations [layout_route_violations $reports/${output}_drc.rpt]
set opens [layout_wiring_faults]
set antennas [check_antennas -report_file $reports/${output}_antenna.rpt]
puts "eco: $violations router violations, $opens wiring faults, $antennas antenna violations"

write_db  $build/$output.odb
write_def $build/$output.def
