# -----------------------------------------------------------------------------
# views.tcl : abstract and timing model of the routed block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set build  $::env(FLOW_BUILD)
set views  $build/views
set view   $::env(VIEW_CORNER)
file mkdir $views

set_thread_count $threads

# =============================================================================
# Libraries of one corner
# =============================================================================

# Each timing model is written in a session that holds its corner alone:
# with several corners loaded, a fast model takes the slow clock-to-output
# and hides hold misses at the top level.
set corners {
  slow      {slow_1p08V_125C  slow_1p08V_125C}
  fast      {fast_1p32V_m40C  fast_1p32V_m55C}
  typical   {typ_1p20V_25C    typ_1p20V_25C}
  abstract  {slow_1p08V_125C  slow_1p08V_125C}
}
if {![dict exists $corners $view]} {
  error "views: no corner $view"
}
lassign [dict get $corners $view] cell_corner macro_corner

proc view_file {kind name} {
  global platform kit
  foreach folder [list $platform/$kind $kit/sg13g2_stdcell/$kind $kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "views: no view $kind/$name"
}

read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
foreach master [list $sp_master $tp_master] {
  read_lef [view_file lef $master.lef]
}
read_liberty [view_file lib sg13g2_stdcell_$cell_corner.lib]
foreach master [list $sp_master $tp_master] {
  read_liberty [view_file lib ${master}_$macro_corner.lib]
}

read_db $build/6_final.odb

# =============================================================================
# Abstract
# =============================================================================

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.new
  file rename -force $views/$design.lef.new $views/$design.lef
  exit
}

# =============================================================================
# Timing model
# =============================================================================

# The driving cells of the constraints are left out, since the model would
# count the clock port's driver into every arc; the top level gives its own.
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib.new
file rename -force $views/${design}_$view.lib.new $views/${design}_$view.lib
puts "views: $views/${design}_$view.lib"
