# -----------------------------------------------------------------------------
# check_reset_timing.tcl : reset timing that sign-off does not time
# -----------------------------------------------------------------------------

set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/void_engine"}]
source [file join [file dirname [info script]] .. flow setup.tcl]

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" || ![file exists $spef]} {
  puts "FAIL parasitics: no sign-off slow-corner parasitics (CHECK_SPEF '$spef')"
  puts "check_reset_timing: 1 check(s) failed"
  exit 1
}

# The port budgets take the routed tree's mean clock arrival, as in sign-off.
read_db $::env(CHECK_ODB)
read_spef -corner slow $spef
set ::clock_tree_built 1
read_sdc constraints/void_engine_func.sdc
set_propagated_clock [all_clocks]

# A reset reaches the registers behind a clear pin through the flop's
# clear-to-output arc, which static timing leaves out unless asked.
set sta_preset_clear_arcs_enabled 1

set vclk_period 8.0
set vclk_window 0.74
set pclk_window 1.1

set report [open $::env(REPORT) w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

set failures 0
proc verdict {item pass text} {
  global failures
  if {$pass} {
    line "PASS $item: $text"
  } else {
    incr failures
    line "FAIL $item: $text"
  }
}

proc pin_name {object} {
  if {[catch {get_property $object lib_pin_name} name]} {
    return ""
  }
  return $name
}

# Scan pins and ports carry no functional value in func mode.
proc scan_endpoint {object} {
  set name [get_full_name $object]
  return [expr {[string match "scan_out*" $name] || [pin_name $object] in {SCD SCE}}]
}

# =============================================================================
# Clocked clears into registers outside their reset
# =============================================================================

# A clear launched by reset_sync_clocked lands anywhere in its cycle, so a
# register that it does not clear must see the change settle before the next
# edge, and not before the launching edge's hold time. A synchronizer of the
# other clock needs only the crossing bound. The accumulator is cleared only
# in a vclk reset, two or three edges after vclk_rst_n, which then holds the
# domain's valid bits in reset, so the data behind them is discarded. Its
# clear counts only at the registers that keep working: the record output
# stage, record_valid, which takes the clear as data, and any synchronizer of
# the other clock.
foreach {item synchronizer readers} {
  clears_accumulator u_accum_reset            {u_resolve.u_output.* u_accum.record_valid*}
  clears_pclk_link   u_regs.u_pclk_link_reset {*}
  clears_vclk_link   u_regs.u_vclk_link_reset {*}
} {
  set launch [get_pins "${synchronizer}.stages\[1\]*/CLK"]
  if {[llength $launch] != 1} {
    verdict $item 0 "no single output flop of $synchronizer"
    continue
  }

  set cleared {}
  set late [find_timing_paths -from $launch -path_delay max -group_path_count 100000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $late {
    set end [get_property $path endpoint]
    if {[pin_name $end] eq "RESET_B"} {
      dict set cleared [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  line [format "%s clears %d registers" $synchronizer [dict size $cleared]]

  set early [find_timing_paths -from $launch -path_delay min -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst [dict create reader "" crossing "" hold ""]
  set where [dict create reader "" crossing "" hold ""]
  foreach {kind paths} [list max $late min $early] {
    foreach path $paths {
      set end [get_property $path endpoint]
      set end_name [get_full_name $end]
      if {[pin_name $end] in {RESET_B SET_B} || [scan_endpoint $end]} {
        continue
      }
      if {![catch {get_cells -of_objects $end} cell] && [dict exists $cleared [get_full_name $cell]]} {
        continue
      }
      if {$kind eq "min"} {
        set group hold
      } elseif {[get_full_name [get_property $path endpoint_clock]] eq [get_full_name [get_property $path startpoint_clock]]} {
        set group reader
      } else {
        set group crossing
      }
      set counted [expr {$group eq "crossing"}]
      foreach pattern $readers {
        if {[string match $pattern $end_name]} {
          set counted 1
        }
      }
      if {!$counted} {
        continue
      }
      set slack [get_property $path slack]
      if {[dict get $worst $group] eq "" || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
        dict set where $group $end_name
      }
    }
  }
  if {[dict get $worst reader] eq "" || [dict get $worst hold] eq ""} {
    verdict $item 0 "no timed path from $synchronizer to a register outside its reset"
    continue
  }
  set pass 1
  set parts {}
  foreach group {reader crossing hold} {
    set slack [dict get $worst $group]
    if {$slack eq ""} {
      continue
    }
    if {$slack < 0.0} {
      set pass 0
    }
    lappend parts [format "%s %.3f ns at %s" $group $slack [dict get $where $group]]
  }
  verdict $item $pass [join $parts "; "]
}

# Required time of each reset-driven port for a clocked launch at edge 0
set port_required {}
foreach port {vin_ready mask_valid apb_pready apb_pslverr irq} {
  foreach path [find_timing_paths -to [get_ports $port] -path_delay max -corner slow -group_path_count 10] {
    if {[get_property $path startpoint_clock] ne ""} {
      dict set port_required $port [get_property $path required]
    }
  }
}

# Clock insertion spread of the flops that an order compares
proc clock_spread {patterns} {
  set arrivals {}
  foreach pattern $patterns {
    foreach clock_pin [get_pins -hierarchical $pattern] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  set sorted [lsort -real $arrivals]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}
set pclk_spread [clock_spread {u_regs.u_pclk_link_reset.stages*/CLK u_regs.u_sticky_sync.*/CLK u_regs.u_volume_sync.*/CLK}]
set vclk_spread [clock_spread {u_regs.u_vclk_link_reset.stages*/CLK u_regs.u_request_sync.*/CLK}]

# =============================================================================
# Assertion times from each pin
# =============================================================================

# Every clocked launch is cut, so each falling arrival below comes from the
# pin through the synchronizers' clear-to-output arcs.
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"]
if {[llength $flops] == 0} {
  verdict flops 0 "no register found"
}
set_disable_timing -from CLK -to Q $flops

proc fall_at {object} {
  set arrival [get_property $object arrival_max_fall]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Earliest or latest slow-corner arrival from a pin, with its hold exception
# lifted so that the early side is timed too
proc pin_arrival {pin target kind} {
  set paths [find_timing_paths -from [get_ports $pin] -to $target -path_delay $kind -corner slow -unconstrained]
  if {[llength $paths] != 1} {
    return ""
  }
  return [get_property [lindex $paths 0] arrival]
}

foreach pin {vrst_n prst_n} {
  set other [expr {$pin eq "vrst_n" ? "prst_n" : "vrst_n"}]
  set_case_analysis 1 [get_ports $other]
  unset_path_exceptions -hold -from [get_ports $pin]

  set latest 0.0
  set latest_pin ""
  set reached 0
  foreach reset_pin [get_pins -hierarchical */RESET_B] {
    set arrival [fall_at $reset_pin]
    if {$arrival eq ""} {
      continue
    }
    incr reached
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $reset_pin]
    }
  }
  if {$reached == 0} {
    verdict ${pin}_registers 0 "no register clear reached"
  }
  line [format "%s registers %d latest %.3f ns %s" $pin $reached $latest $latest_pin]

  foreach sync [get_pins -hierarchical {*_reset.stages[*]*/RESET_B}] {
    set arrival [fall_at $sync]
    if {$arrival ne ""} {
      line [format "%s synchronizer %s %.3f ns" $pin [get_full_name $sync] $arrival]
    }
  }

  set link {}
  foreach side {vclk pclk} {
    set sync [get_pins "u_regs.u_${side}_link_reset.stages\[0\]*/D"]
    foreach kind {min max} {
      set arrival [pin_arrival $pin $sync $kind]
      if {$arrival eq ""} {
        verdict ${pin}_link 0 "no $kind arrival at the $side link synchronizer"
        continue
      }
      dict set link $side $kind $arrival
    }
    if {[dict exists $link $side max] && [dict exists $link $side min]} {
      line [format "%s link %s %.3f to %.3f ns" $pin [get_full_name $sync] \
              [dict get $link $side min] [dict get $link $side max]]
    }
  }

  # A port driven from a cleared register shows the reset from the first edge
  # k after the fall with arrival <= (k - 2) periods + required time, since
  # the fall can come just before an edge.
  set ports [expr {$pin eq "vrst_n" ? {vin_ready mask_valid} : {apb_pready apb_pslverr irq}}]
  set period [expr {$pin eq "vrst_n" ? $vclk_period : 20.0}]
  foreach port $ports {
    set arrival [fall_at [get_ports $port]]
    if {$arrival eq "" || ![dict exists $port_required $port]} {
      verdict ${pin}_ports 0 "no arrival or required time at port $port"
      continue
    }
    set required [dict get $port_required $port]
    set edge 2
    while {$arrival > ($edge - 2) * $period + $required} {
      incr edge
    }
    line [format "%s port %s %.3f ns, required %.3f ns, at 0 from edge %d" $pin $port $arrival $required $edge]
  }

  # A vclk reset alone raises no false event only while the combined reset
  # reaches the pclk link synchronizer less than a vclk period, less the pclk
  # capture window and clock spread, after it can first reach the vclk one.
  if {$pin eq "vrst_n"} {
    if {[dict exists $link pclk max] && [dict exists $link vclk min] && $pclk_spread ne ""} {
      set lag [expr {[dict get $link pclk max] - [dict get $link vclk min]}]
      set allowed [expr {$vclk_period - $pclk_window - $pclk_spread}]
      verdict link_order [expr {$lag < $allowed}] \
        [format "pclk link synchronizer up to %.3f ns after the vclk one, under %.3f ns" $lag $allowed]
    } else {
      verdict link_order 0 "arrivals or clock spread missing"
    }
  }

  # A pclk reset alone commits no value launched as it falls only while the
  # combined reset reaches the vclk link synchronizer less than a vclk period,
  # less the vclk capture window and clock spread, after the fall: a request
  # launched at the first pclk edge after the fall cannot arrive earlier.
  if {$pin eq "prst_n"} {
    if {[dict exists $link vclk max] && $vclk_spread ne ""} {
      set arrival [dict get $link vclk max]
      set allowed [expr {$vclk_period - $vclk_window - $vclk_spread}]
      verdict commit_order [expr {$arrival < $allowed}] \
        [format "vclk link synchronizer %.3f ns after the fall, under %.3f ns" $arrival $allowed]
    } else {
      verdict commit_order 0 "arrival or clock spread missing"
    }
  }

  set_false_path -hold -from [get_ports $pin]
  unset_case_analysis [get_ports $other]
}

close $report
puts "check_reset_timing: $failures check(s) failed"
if {$failures} {
  exit 1
}
