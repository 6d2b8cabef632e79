# -----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set views  $::env(VIEW_DIR)
set work   $::env(VIEW_WORK)
set name   $::env(VIEW_NAME)
set step   $::env(VIEW_STEP)
file mkdir $views $work

set_thread_count $threads

# =============================================================================
# Libraries of one corner
# =============================================================================

# Each session holds one corner alone: with several loaded, a fast timing
# model takes the slow clock-to-output and hides hold misses at the top.
set corners {
  slow     {slow_1p08V_125C  slow_1p08V_125C}
  typical  {typ_1p20V_25C    typ_1p20V_25C}
  fast     {fast_1p32V_m40C  fast_1p32V_m55C}
}
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
if {![dict exists $corners $view_corner]} {
  error "views: no corner $view_corner"
}
lassign [dict get $corners $view_corner] cell_corner macro_corner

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
# The SRAM views are the kit's own, as in every stage.
foreach master [list $sp_master $tp_master] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}

read_db $::env(VIEW_ODB)

proc publish {file} {
  file rename -force $file.new $file
  puts "views: $file"
}

# =============================================================================
# Netlist, DEF and parasitics
# =============================================================================

# The extraction is the final stage's, with the technology LEF's cut
# resistance. It is written at nominal wire capacitance, and each corner's
# SPEF is scaled from it.
if {$step eq "export"} {
  write_verilog -remove_cells $fill_cells $views/$name.v.new
  publish $views/$name.v
  write_def $work/$name.def.new
  publish $work/$name.def

  source $platform/setRC.tcl
  foreach {layer ohms} $cut_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/${name}_nominal.spef.new
  publish $work/${name}_nominal.spef
  exit
}

# =============================================================================
# Abstract
# =============================================================================

# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the
# whole outline except at the pins. TopMetal2 stays free for the top level.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef.new
  publish $views/$name.lef
  exit
}

# =============================================================================
# Constraints and timing model
# =============================================================================

set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The constraints of each mode are written out whole, with the port delays
# against the register clock pin that the mean arrival named here.
if {$step eq "sdc"} {
  write_sdc $::env(VIEW_OUTPUT).new
  publish $::env(VIEW_OUTPUT)
  exit
}

if {$step eq "model"} {
  write_timing_model -library_name ${name}_$view_corner -cell_name $design $::env(VIEW_OUTPUT).new
  publish $::env(VIEW_OUTPUT)
  exit
}

error "views: no step $step"
