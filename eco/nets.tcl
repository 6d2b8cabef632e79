# -----------------------------------------------------------------------------
# nets.tcl : touched nets and their wires
# -----------------------------------------------------------------------------

# Signal nets on the pins of the given instances, as a dict of nets.
proc nets_of_insts {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Name, master and place of every instance but fill, for comparisons.
proc cell_states {} {
  global fill_cells
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
      continue
    }
    dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Instances whose master or place differs from a saved state, or that are new.
proc changed_insts {states} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $states $name] || [dict get $states $name] ne $state} {
      if {[lindex $state 0] ni $::fill_cells} {
        lappend changed $inst
      }
    }
  }
  return $changed
}

# Top edge of a net's routed wire, in database units.
proc wire_top {wire} {
  set box [$wire getBBox]
  if {[llength $box] == 4} {
    return [lindex $box 3]
  }
  return [$box yMax]
}

# Worst setup, total negative and worst hold slack into a report and the log.
proc timing_report {file} {
  set line [format "setup %.3f ns, TNS %.3f ns, hold %.3f ns (slow %.3f ns, fast %.3f ns)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  puts "timing: $line"
  set channel [open $file w]
  puts $channel $line
  close $channel
}
