# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and placed location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# Tracing
# =============================================================================

proc is_scan_flop {inst} {
  global scan_flop_map
  return [expr {[[$inst getMaster] getName] in [dict values $scan_flop_map]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port that reaches a flop, through buffers, inverters and clock
# gates. An inverted clock would need a lockup latch, so it is refused.
proc clock_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$inverted} {
        error "scan_stitch: an inverted clock from [$bterm getName]"
      }
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] driven by $master"
    }
  }
  error "scan_stitch: clock net too deep"
}

# The scan flop whose Q reaches this D pin, through buffers only, or NULL.
proc flop_before {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "Q"} {
      return $inst
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# =============================================================================
# Segments
# =============================================================================

# A segment is a run of flops kept in order in its chain: one flop, or the
# stages of one synchronizer bit from the first to the last, so that no chain
# ends on a first stage and each first stage feeds only its second.
set synchronizers {}
set channel [open $::env(FLOW_SYNC)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend synchronizers [string trim $line]
  }
}
close $channel

set domain_of [dict create]
set groups    [dict create]
set singles   {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {vclk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from $port"
  }
  dict set domain_of $inst $port
  set name [string map {\\ ""} [$inst getName]]
  set group ""
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      set group $path
    }
  }
  if {$group eq ""} {
    lappend singles $inst
  } else {
    dict lappend groups $group $inst
  }
}

set segments {}
foreach inst $singles {
  lappend segments [list $inst]
}
dict for {group members} $groups {
  set next [dict create]
  set heads {}
  foreach inst $members {
    set before [flop_before [$inst findITerm D]]
    if {$before ne "NULL" && $before in $members} {
      dict set next $before $inst
    } else {
      lappend heads $inst
    }
  }
  foreach head $heads {
    set segment [list $head]
    while {[dict exists $next [lindex $segment end]]} {
      lappend segment [dict get $next [lindex $segment end]]
    }
    lappend segments $segment
  }
}

# =============================================================================
# Chains
# =============================================================================

proc segment_x {segment} {
  return [lindex [[lindex $segment 0] getLocation] 0]
}
proc segment_y {segment} {
  return [lindex [[lindex $segment 0] getLocation] 1]
}

# Orders segments up the west half of their strip and back down the east half,
# so that a chain starts and ends near the south edge where its pins are.
proc order_strip {strip} {
  if {[llength $strip] < 2} {
    return $strip
  }
  set by_x [lsort -command {apply {{a b} {expr {[segment_x $a] - [segment_x $b]}}}} $strip]
  set half [expr {[llength $by_x] / 2}]
  set up   [lsort -command {apply {{a b} {expr {[segment_y $a] - [segment_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -command {apply {{a b} {expr {[segment_y $b] - [segment_y $a]}}}} [lrange $by_x $half end]]
  return [concat $up $down]
}

proc flop_count {segments} {
  set count 0
  foreach segment $segments {
    incr count [llength $segment]
  }
  return $count
}

# Cuts the segments into strips of equal flop count from west to east.
proc strips {segments count} {
  set sorted [lsort -command {apply {{a b} {expr {[segment_x $a] - [segment_x $b]}}}} $segments]
  set total [flop_count $sorted]
  set result {}
  set strip {}
  set filled 0
  foreach segment $sorted {
    lappend strip $segment
    incr filled [llength $segment]
    if {$filled >= $total * ([llength $result] + 1) / $count && [llength $result] < $count - 1} {
      lappend result $strip
      set strip {}
    }
  }
  lappend result $strip
  return $result
}

set vclk_segments {}
set pclk_segments {}
foreach segment $segments {
  lappend [dict get $domain_of [lindex $segment 0]]_segments $segment
}

set chains [dict create]
set chain 0
foreach strip [strips $vclk_segments [expr {$scan_chains - 1}]] {
  dict set chains $chain [order_strip $strip]
  incr chain
}
dict set chains $pclk_chain [order_strip $pclk_segments]

# =============================================================================
# Stitching
# =============================================================================

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ ""} [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

set freed_nets {}
set report [open $reports/scan_chains.rpt w]
dict for {chain ordered} $chains {
  set flops [concat {*}$ordered]
  if {![llength $flops]} {
    error "scan_stitch: chain $chain is empty"
  }
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop]
  }

  # The RTL ties the scan outputs low until the chains are stitched.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    lappend freed_nets $old_net
  }
  $scan_out connect $net

  set domain [dict get $domain_of [lindex $flops 0]]
  puts $report [format "chain %2d  %-4s  %6d flops  first %s  last %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Synthesis may have used a tied scan output's net as a constant for other
# loads. Such a net keeps them under a name of its own, since one named as
# the port would meet the port's new net in a written netlist.
foreach net [lsort -unique $freed_nets] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  if {[$block findBTerm [$net getName]] ne "NULL"} {
    $net rename "[string map {\[ _ \] {}} [$net getName]]_low"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "scan_stitch: $unstitched scan flops left out of the chains"
}
puts "scan_stitch: [dict size $chains] chains stitched"
