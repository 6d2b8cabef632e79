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

read_db $::env(CHECK_ODB)
read_sdc constraints/void_engine_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef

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

proc fall_at {object} {
  set arrival [get_property $object arrival_max_fall]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# =============================================================================
# Clocked clears into registers outside their reset
# =============================================================================

# A clear launched by reset_sync_clocked lands anywhere in its cycle, so a
# register that it does not clear must see the change settle before the next
# edge. The accumulator's registers without a clear carry data that its
# cleared valid bits discard, so only registers outside it count there.
foreach {item synchronizer inside} {
  clears_accumulator u_accum_reset            u_accum.*
  clears_pclk_link   u_regs.u_pclk_link_reset {}
  clears_vclk_link   u_regs.u_vclk_link_reset {}
} {
  set launch [get_pins "${synchronizer}.stages\[1\]*/CLK"]
  if {[llength $launch] != 1} {
    verdict $item 0 "no single output flop of $synchronizer"
    continue
  }
  set paths [find_timing_paths -from $launch -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]

  set cleared {}
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] eq "RESET_B"} {
      dict set cleared [get_full_name [get_cells -of_objects $end]] 1
    }
  }

  set worst ""
  set worst_end ""
  set counted 0
  foreach path $paths {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[get_property $end lib_pin_name] eq "RESET_B"} {
      continue
    }
    if {![catch {get_cells -of_objects $end} cell] && [dict exists $cleared [get_full_name $cell]]} {
      continue
    }
    if {$inside ne "" && [string match $inside $end_name]} {
      continue
    }
    incr counted
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end_name
    }
  }
  if {$worst eq ""} {
    verdict $item 0 "no timed path from $synchronizer to a register outside its reset"
    continue
  }
  line [format "%s cleared registers %d" $synchronizer [dict size $cleared]]
  verdict $item [expr {$worst >= 0.0}] [format "%d endpoints, worst slack %.3f ns at %s" $counted $worst $worst_end]
}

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

foreach pin {vrst_n prst_n} {
  set other [expr {$pin eq "vrst_n" ? "prst_n" : "vrst_n"}]
  set_case_analysis 1 [get_ports $other]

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
    set arrival [fall_at $sync]
    if {$arrival eq ""} {
      verdict ${pin}_link 0 "no arrival at the $side link synchronizer"
      continue
    }
    dict set link $side $arrival
    line [format "%s link %s %.3f ns" $pin [get_full_name $sync] $arrival]
  }

  set ports [expr {$pin eq "vrst_n" ? {vin_ready mask_valid} : {apb_pready apb_pslverr irq}}]
  foreach port $ports {
    set arrival [fall_at [get_ports $port]]
    if {$arrival eq ""} {
      verdict ${pin}_ports 0 "no arrival at port $port"
      continue
    }
    line [format "%s port %s %.3f ns" $pin $port $arrival]
  }

  # A vclk reset alone raises no false event only while the combined reset
  # reaches the pclk link synchronizer less than a vclk period, less the pclk
  # capture window, after the vclk one.
  if {$pin eq "vrst_n" && [dict size $link] == 2} {
    set lag [expr {[dict get $link pclk] - [dict get $link vclk]}]
    set allowed [expr {$vclk_period - $pclk_window}]
    verdict link_order [expr {$lag < $allowed}] [format "pclk link synchronizer %.3f ns after the vclk one, under %.2f ns" $lag $allowed]
  }

  # A pclk reset alone commits no value launched as it falls only while the
  # combined reset reaches the vclk link synchronizer less than a vclk period,
  # less the vclk capture window, after the fall: the request launched at the
  # first pclk edge after the fall cannot arrive before the fall.
  if {$pin eq "prst_n" && [dict exists $link vclk]} {
    set allowed [expr {$vclk_period - $vclk_window}]
    set arrival [dict get $link vclk]
    verdict commit_order [expr {$arrival < $allowed}] [format "vclk link synchronizer %.3f ns after the fall, under %.2f ns" $arrival $allowed]
  }

  unset_case_analysis [get_ports $other]
}

close $report
puts "check_reset_timing: $failures check(s) failed"
if {$failures} {
  exit 1
}
