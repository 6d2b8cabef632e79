# -----------------------------------------------------------------------------
# area_breakdown.tcl : standard-cell area by stage, master and purpose
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set source_dir $::env(AREA_SOURCE)
set stage      $::env(AREA_STAGE)
set stages     $::env(AREA_STAGES)
set area_dir   $::env(AREA_DIR)
file mkdir $area_dir

set master_areas [dict create]
proc master_area {name} {
  global master_areas
  if {![dict exists $master_areas $name]} {
    set master [[ord::get_db] findMaster $name]
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    dict set master_areas $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [dict get $master_areas $name]
}

proc is_counted {master} {
  global fill_cells
  return [expr {![$master isBlock] && [$master getName] ni $fill_cells}]
}

# =============================================================================
# Cells of one stage
# =============================================================================

# Each stage's cells go to a list of name, master and the worst setup slack
# at the cell's output. Placed stages are timed on placement estimates,
# routed ones on extracted wires.
proc write_cells {stage file} {
  global source_dir design platform
  if {$stage eq "1_synth"} {
    read_verilog $source_dir/1_synth.v
    link_design $design
  } else {
    read_db $source_dir/$stage.odb
  }
  set block [ord::get_db_block]

  set timed 0
  if {$stage ni {1_synth 2_floorplan}} {
    set ::clock_tree_built [expr {[$block findInst vclk_trunk_0] ne "NULL"}]
    read_sdc $::env(FLOW_SDC)
    load_parasitics
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      use_cut_resistance
      extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    } else {
      estimate_parasitics -placement
    }
    set timed 1
  }

  set channel [open $file.new w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} {
      continue
    }
    set slack -
    if {$timed} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
          if {[string is double -strict $value] && abs($value) < 1e6} {
            set slack [format %.3f $value]
          }
          break
        }
      }
    }
    puts $channel [list [$inst getName] [$master getName] $slack]
  }
  close $channel
  file rename -force $file.new $file
}

# =============================================================================
# Purpose by name
# =============================================================================

# Names as the flow's scripts and repairs give them. A resized or swapped
# cell keeps its name, so master changes of synthesized cells are counted
# apart, by stage. The repair names its cells rebuffer* both for setup and
# for the slew, load and fanout repair inside timing-driven placement, so
# only the stage logs tell those two apart.
proc purpose_of {name master} {
  switch -glob -- $name {
    vclk_trunk_* - vclk_tree_*                 { return "clock trunk and H-tree" }
    vclk_tile_* - vclk_channel_* - vclk_pad_*  { return "clock taps, channels and balance pads" }
    vclk_macro_*                               { return "clock buffers of macro pins" }
    clkbuf_*                                   { return "clock tree below the taps" }
    *_drive - *_edge                           { return "clock-gate drive buffers" }
    fanout_tree_*                              { return "scan-enable and reset trees" }
    tie_split_*                                { return "tie cells, split at placement" }
    hold*                                      { return "hold cells" }
    input* - output*                           { return "port buffers" }
    rebuffer* - split* - clone*                { return "rebuffer repair cells" }
    load_slew* - max_cap* - fanout* - wire*    { return "slew, load and fanout repair cells" }
    ANTENNA_*                                  { return "antenna diodes" }
  }
  if {[string match *lgcp* $master] && [regexp {_copy_[0-9]+$} $name]} {
    return "clock-gate copies"
  }
  if {[string match sg13g2_tie* $master]} {
    return "tie cells, added by repair"
  }
  return "other added cells"
}

# =============================================================================
# Breakdown
# =============================================================================

proc read_cells {file} {
  set cells [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name master slack
    dict set cells $name [list $master $slack]
  }
  close $channel
  return $cells
}

proc add {table key count area} {
  upvar 1 $table entries
  if {![dict exists $entries $key]} {
    dict set entries $key {0 0.0}
  }
  lassign [dict get $entries $key] old_count old_area
  dict set entries $key [list [expr {$old_count + $count}] [expr {$old_area + $area}]]
}

proc stage_changes {previous current label table_name} {
  upvar 1 $table_name table
  dict for {name entry} $current {
    if {![dict exists $previous $name]} {
      continue
    }
    set before [lindex [dict get $previous $name] 0]
    set after  [lindex $entry 0]
    if {$before eq $after} {
      continue
    }
    set delta [expr {[master_area $after] - [master_area $before]}]
    if {[regexp {^sg13g2_s?dfr} $before] && [regexp {^sg13g2_sdfr} $after] && ![regexp {^sg13g2_sdfr} $before]} {
      add table "scan swap ($label)" 1 $delta
    } elseif {$delta > 0} {
      add table "upsized ($label)" 1 $delta
    } else {
      add table "downsized ($label)" 1 $delta
    }
  }
}

if {$stage ne "report"} {
  write_cells $stage $area_dir/$stage.cells
  puts "area: $stage listed"
} else {
  set cells [dict create]
  foreach name $stages {
    dict set cells $name [read_cells $area_dir/$name.cells]
  }
  set first [lindex $stages 0]
  set last  [lindex $stages end]
  set synthesized [dict get $cells $first]
  set final       [dict get $cells $last]

  # Area by stage
  set report [open $area_dir/area_breakdown.rpt w]
  puts $report "Standard-cell area by stage (fill cells and macros excluded)"
  puts $report [format "  %-14s %9s %14s" stage cells um2]
  foreach name $stages {
    set total 0.0
    dict for {cell entry} [dict get $cells $name] {
      set total [expr {$total + [master_area [lindex $entry 0]]}]
    }
    dict set totals $name $total
    puts $report [format "  %-14s %9d %14.0f" $name [dict size [dict get $cells $name]] $total]
  }
  set added [expr {[dict get $totals $last] - [dict get $totals $first]}]

  # Synthesized cells: master changes and removals, stage by stage
  set purposes [dict create]
  set previous $synthesized
  foreach name [lrange $stages 1 end] {
    set current [dict get $cells $name]
    set kept [dict create]
    dict for {cell entry} $current {
      if {[dict exists $synthesized $cell]} {
        dict set kept $cell $entry
      }
    }
    stage_changes $previous $kept $name purposes
    dict for {cell entry} $previous {
      if {![dict exists $kept $cell]} {
        set master [lindex $entry 0]
        set kind [expr {[regexp {^sg13g2_(buf|inv)_} $master] ? "synthesized buffers removed" : "synthesized cells removed"}]
        add purposes "$kind ($name)" 1 [expr {-[master_area $master]}]
      }
    }
    set previous $kept
  }

  # Added cells: purpose, stage of first appearance, master
  set by_master [dict create]
  set by_stage  [dict create]
  dict for {cell entry} $final {
    if {[dict exists $synthesized $cell]} {
      continue
    }
    set master [lindex $entry 0]
    set purpose [purpose_of $cell $master]
    set area [master_area $master]
    add purposes $purpose 1 $area
    add by_master "$purpose|$master" 1 $area
    foreach name $stages {
      if {[dict exists [dict get $cells $name] $cell]} {
        add by_stage "$purpose|$name" 1 $area
        break
      }
    }
  }

  puts $report ""
  puts $report [format "Area added from %s to %s: %.0f um2" $first $last $added]
  puts $report [format "  %-52s %9s %12s %7s" purpose cells um2 share]
  set counted 0.0
  foreach {purpose entry} [lsort -stride 2 -index {1 1} -real -decreasing $purposes] {
    lassign $entry count area
    set counted [expr {$counted + $area}]
    puts $report [format "  %-52s %9d %12.0f %6.1f%%" $purpose $count $area [expr {100.0 * $area / $added}]]
  }
  puts $report [format "  %-52s %9s %12.0f" "sum of the rows" "" $counted]

  puts $report ""
  puts $report "Added cells by the stage that first holds them"
  foreach key [lsort [dict keys $by_stage]] {
    lassign [split $key |] purpose name
    lassign [dict get $by_stage $key] count area
    puts $report [format "  %-40s %-12s %9d %12.0f" $purpose $name $count $area]
  }

  puts $report ""
  puts $report "Added cells by master"
  foreach key [lsort [dict keys $by_master]] {
    lassign [split $key |] purpose master
    lassign [dict get $by_master $key] count area
    puts $report [format "  %-40s %-22s %9d %12.0f" $purpose $master $count $area]
  }

  # Slack of resized synthesized cells and of repair buffers at the last stage
  puts $report ""
  puts $report "Worst setup slack at the output, $last, of synthesized cells larger than synthesized and of added repair cells"
  set bounds {0.2 0.5 1.0 2.0}
  puts $report [format "  %-36s %9s %9s %9s %9s %9s %9s %12s" class <0.2 <0.5 <1.0 <2.0 >=2.0 untimed "um2 >=1.0"]
  set classes [dict create]
  dict for {cell entry} $final {
    lassign $entry master slack
    if {[dict exists $synthesized $cell]} {
      set before [lindex [dict get $synthesized $cell] 0]
      set delta [expr {[master_area $master] - [master_area $before]}]
      if {$delta <= 0 || [regexp {^sg13g2_sdfr} $master] && ![regexp {^sg13g2_sdfr} $before]} {
        continue
      }
      set class "upsized synthesized cells"
      set area $delta
    } else {
      set class [purpose_of $cell $master]
      if {$class ni {"rebuffer repair cells" "slew, load and fanout repair cells" "hold cells"}} {
        continue
      }
      set area [master_area $master]
    }
    set bin untimed
    if {$slack ne "-"} {
      set bin ">=2.0"
      foreach bound $bounds {
        if {$slack < $bound} {
          set bin "<$bound"
          break
        }
      }
    }
    dict incr counts "$class|$bin"
    if {$slack ne "-" && $slack >= 1.0} {
      add classes $class 1 $area
    } else {
      add classes $class 0 0.0
    }
  }
  foreach class [lsort [dict keys $classes]] {
    set row [format "  %-36s" $class]
    foreach bin {<0.2 <0.5 <1.0 <2.0 >=2.0 untimed} {
      set count 0
      if {[dict exists $counts "$class|$bin"]} {
        set count [dict get $counts "$class|$bin"]
      }
      append row [format " %9d" $count]
    }
    append row [format " %12.0f" [lindex [dict get $classes $class] 1]]
    puts $report $row
  }
  close $report
  puts "area: breakdown in $area_dir/area_breakdown.rpt"
}
