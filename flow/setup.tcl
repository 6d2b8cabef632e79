# -----------------------------------------------------------------------------
# setup.tcl : libraries, parasitics and shared queries of every stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set build    $::env(FLOW_BUILD)
set logs     $build/logs
set reports  $build/reports
file mkdir $logs $reports

set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# Views come from the flow platform where it has them, as sign-off reads
# them, and from the kit otherwise.
proc view_file {kind name} {
  global platform kit
  if {[file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  foreach library {sg13g2_stdcell sg13g2_sram} {
    if {[file exists $kit/$library/$kind/$name]} {
      return $kit/$library/$kind/$name
    }
  }
  error "setup: no view $kind/$name"
}

read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
foreach master [list $sp_master $tp_master] {
  read_lef [view_file lef $master.lef]
}

# Setup binds at the slow corner and hold at either, as in sign-off, so both
# are loaded and every repair sees both.
define_corners slow fast
read_liberty -corner slow [view_file lib sg13g2_stdcell_$corner.lib]
read_liberty -corner fast [view_file lib sg13g2_stdcell_$fast_corner.lib]
# The SRAM views are the kit's own: the platform's copy of the 512x64 view
# gives its read data a capacitance limit of 6.4e-14 pF, a unit slip for the
# kit's 0.064 pF, which no load meets.
foreach master [list $sp_master $tp_master] {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_$corner.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_$fast_macro_corner.lib
}

# =============================================================================
# Constraints behind the tree
# =============================================================================

# The constraints place the port budgets against the clock arrivals of the
# moment they are read, and OpenSTA can't place them again in the session.
# Sign-off reads its parasitics first, so the stages behind the tree read
# the constraints only once the stage's parasitics are in: its estimate, or
# sign-off's own files.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Queries
# =============================================================================

# One macro, by its master and a pattern on its instance path. Separators and
# escapes in the path are ignored, so u_label*g_bank[3]* finds
# u_label.g_bank\[3\].u_bank_ram.u_macro.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ "" / .} [$inst getName]]
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# =============================================================================
# Parasitics and layers
# =============================================================================

proc load_parasitics {} {
  global platform signal_layers clock_layers route_adjustments
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The platform's RC script sets each cut at a tenth of the resistance that
# the technology LEF gives, which left over half of a long net's resistance
# out of the routed figures. Routed stages take the LEF's values. The
# placement, tree and global-route stages keep the platform's: with the
# LEF's, their repairs crowded the east channel mouths past what the
# router's routability check accepts.
proc use_cut_resistance {} {
  global cut_resistance
  foreach {layer ohms} $cut_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# =============================================================================
# Routing
# =============================================================================

# The router's own steps (routability check, repair on the routed design)
# come from the tool's hook file.
source $::env(FLOW_HOOKS)

# The congestion report counts the tracks over the adjusted capacity, which
# reserves room for the detailed router; the routability check says whether
# the route can close at all. A route that cannot stops the run before
# detailed routing.
proc route_overflow {file} {
  set overflow 0
  set edges 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
      incr overflow [expr {$usage - $capacity}]
      incr edges
    }
    close $channel
  }
  return [list $edges $overflow]
}

proc routability_checked {report} {
  global groute_stop
  set crowded [file rootname $report]_crowded.rpt
  if {[layout_routable $crowded]} {
    puts "global route: routable"
  } elseif {$groute_stop} {
    error "global route: detailed routing would not close ($crowded)"
  } else {
    puts "global route: not routable, going on as asked ($crowded)"
  }
}

proc global_route_checked {report} {
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  lassign [route_overflow $report] edges overflow
  puts "global route: $edges gcell edges over the adjusted capacity by $overflow tracks"
  routability_checked $report
}
