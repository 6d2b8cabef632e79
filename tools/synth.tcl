# -----------------------------------------------------------------------------
# synth.tcl : synthesis of void_engine at the slow corner
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

set top         $env(SYNTH_TOP)
set sources     $env(SYNTH_FILES)
set includes    $env(SYNTH_INCLUDES)
set lanes       $env(SYNTH_LANES)
set sdc         $env(SYNTH_SDC)
set netlist     $env(SYNTH_NETLIST)
set reports     $env(SYNTH_REPORTS)
set units       $env(SYNTH_UNITS)
set synchronizers $env(SYNTH_SYNCHRONIZERS)
set threads     $env(SYNTH_THREADS)

set kit         $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros      {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $threads

# Views come from the flow platform where it has them, as the layout and
# sign-off read them, and from the kit otherwise.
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
  error "synth: no view $kind/$name"
}

# =============================================================================
# Libraries
# =============================================================================

# The standard cells come first because the first library sets the time unit.
read_liberty [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [view_file lib ${macro}_slow_1p08V_125C.lib]
}

read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef [view_file lef $macro.lef]
}

# Scan flops are swapped in after the floorplan, and clock gates come only from
# the RTL's wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# =============================================================================
# Design
# =============================================================================

# Registers keep their names and are never joined, so that the sign-off
# register comparison can follow every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart so that their cells can be counted and placed by name, and
# the synchronizer wrappers so that the scan stitch can find their stages.
set_keep_hierarchy {*}$units {*}$synchronizers

set include_options {}
foreach folder $includes {
  lappend include_options -include $folder
}
read_rtl -top $top -parameter LANES=$lanes {*}$include_options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# =============================================================================
# Synthesis
# =============================================================================

# The inner stages guide the equivalence check and leave the netlist as it is.
set stage_options {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
  lappend stage_options -stages $env(SYNTH_STAGES)
}
synthesize -effort medium {*}$stage_options

report_results
write_netlist -flat -paths $netlist

# =============================================================================
# Synchronizer list
# =============================================================================

# The hierarchical netlist names the module of every kept instance. Walk it
# from the top and list the paths of the synchronizer instances.
set hierarchical $reports/synth_hierarchy.v
write_netlist $hierarchical
set channel [open $hierarchical]
set text [read $channel]
close $channel
file delete $hierarchical

set children [dict create]
set module ""
foreach line [split $text "\n"] {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
    set module [string trimleft $name "\\"]
    dict set children $module {}
  } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> master instance]} {
    dict lappend children $module [list [string trimleft $master "\\"] [string trimleft $instance "\\"]]
  }
}

proc synchronizer_paths {children module prefix patterns} {
  set found {}
  foreach child [dict get $children $module] {
    lassign $child master instance
    if {![dict exists $children $master]} {
      continue
    }
    set path [expr {$prefix eq "" ? $instance : "$prefix.$instance"}]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend found $path
    } else {
      lappend found {*}[synchronizer_paths $children $master $path $patterns]
    }
  }
  return $found
}

set channel [open $env(SYNTH_SYNCHRONIZER_LIST) w]
foreach path [lsort [synchronizer_paths $children $top "" $synchronizers]] {
  puts $channel $path
}
close $channel

# =============================================================================
# Reports
# =============================================================================

report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt

# Cells, flops and area by unit, the unit being the first level of the path.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set fields {cells flops area macros macro_area}
set units_seen {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set levels [split $name "./"]
  set unit [lindex $levels 0]
  if {[llength $levels] == 1} {
    set unit top
  }
  if {$unit ni $units_seen} {
    lappend units_seen $unit
    foreach field $fields {
      set total($unit,$field) 0
    }
  }
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr total($unit,macros)
    set total($unit,macro_area) [expr {$total($unit,macro_area) + $area}]
    continue
  }
  incr total($unit,cells)
  set total($unit,area) [expr {$total($unit,area) + $area}]
  if {[dict exists $registers $name]} {
    incr total($unit,flops)
  }
}

set row_format "%-12s %8d %8d %14.1f %7d %14.1f"
set channel [open $reports/synth_area.rpt w]
puts $channel [format "%-12s %8s %8s %14s %7s %14s" unit cells flops cell_um2 macros macro_um2]
foreach field $fields {
  set total(total,$field) 0
}
foreach unit [lsort $units_seen] {
  set values [lmap field $fields {set total($unit,$field)}]
  puts $channel [format $row_format $unit {*}$values]
  foreach field $fields {
    set total(total,$field) [expr {$total(total,$field) + $total($unit,$field)}]
  }
}
puts $channel [format $row_format total {*}[lmap field $fields {set total(total,$field)}]]
puts $channel "LANES $lanes"
close $channel
