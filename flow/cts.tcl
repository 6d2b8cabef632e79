# -----------------------------------------------------------------------------
# cts.tcl : vclk trunk and H-tree, trees below the taps, repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
load_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]

# Hold into the SRAM inputs is met with the kit's delay cells, so only the
# latches stay barred.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# =============================================================================
# Clock settings
# =============================================================================

# The working budget of vclk's 3.0 ns insertion: 1.0 ns of trunk, 0.9 ns of
# H-tree, 0.8 ns below the taps with the clock gates, 0.3 ns of margin.
set trunk_buffer    sg13g2_buf_16
set tree_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_step      400.0
set tap_levels      4
set leaf_cluster    8
set leaf_skew       0.15
set gate_cluster    32
set macro_clocks    {A_CLK B_CLK}

# Trunk and H-tree run on Metal4 and Metal5 at double width and spacing.
create_ndr -name clock_trunk \
  -width   {Metal4 0.40 Metal5 0.40} \
  -spacing {Metal4 0.42 Metal5 0.42}

set core        [$block getCoreArea]
set core_x0     [to_microns [$core xMin]]
set core_y0     [to_microns [$core yMin]]
set core_x1     [to_microns [$core xMax]]
set core_y1     [to_microns [$core yMax]]
set centre_x    [expr {($core_x0 + $core_x1) / 2}]
set centre_y    [expr {($core_y0 + $core_y1) / 2}]

# The revision-B strip carries no part of the tree.
set tree_top $core_y1
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set tree_top [expr {min($tree_top, [to_microns [[$blockage getBBox] yMin]] - $row_height)}]
  }
}

# Macro outlines with their halos, in microns
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {[to_microns [$box xMin]] - $macro_halo}] [expr {[to_microns [$box yMin]] - $macro_halo}] \
      [expr {[to_microns [$box xMax]] + $macro_halo}] [expr {[to_microns [$box yMax]] + $macro_halo}]]
  }
}

# A buffer that would land on a macro moves up or down to the nearer free
# edge, which is a pin channel or an abutment gap; the legalizer does the rest.
proc clear_of_macros {x y} {
  global macro_boxes row_height core_y0 tree_top
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set below [expr {$y0 - $row_height}]
        set above [expr {$y1 + $row_height}]
        if {($y - $below <= $above - $y && $below > $core_y0) || $above > $tree_top} {
          set y $below
        } else {
          set y $above
        }
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x [expr {min($y, $tree_top)}]]
}

proc new_buffer {name master x y input} {
  lassign [clear_of_macros $x $y] x y
  set block  [ord::get_db_block]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# =============================================================================
# Sinks
# =============================================================================

# Every sink leaves the vclk net. Registers and clock gates go to the taps
# below; macro clock pins wait for the finished register tree.
set vclk_net  [[$block findBTerm vclk] getNet]
set sinks        {}
set macro_sinks  {}
foreach iterm [$vclk_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {[[$iterm getMTerm] getName] ni $macro_clocks} {
      error "cts: vclk reaches [[$iterm getInst] getName] at [[$iterm getMTerm] getName]"
    }
    lappend macro_sinks $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
puts "cts: [llength $sinks] register and gate sinks, [llength $macro_sinks] macro clock pins"

# =============================================================================
# vclk trunk
# =============================================================================

# From the southwest pin east along the lowest pin channel, then north to the
# centre of the core, one buffer every trunk step.
set pin_box  [[lindex [[$block findBTerm vclk] getBPins] 0] getBBox]
set pin_x    [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_y  [expr {$core_y0 + $pin_channel / 2}]
set corners  [list [list $pin_x $core_y0] [list $pin_x $trunk_y] [list $centre_x $trunk_y] [list $centre_x $centre_y]]

set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]

# The point at a distance along the trunk
proc along_trunk {distance} {
  global corners
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $piece || $to eq [lindex $corners end]} {
      set share [expr {$piece > 0 ? min(1.0, $distance / $piece) : 1.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $piece}]
  }
}

# The first buffer stands at the pin, so that the outside driver sees no
# trunk wire.
set net        $vclk_net
set tree_cells {}
for {set step 0} {$step <= $steps} {incr step} {
  lassign [along_trunk [expr {$length * $step / $steps}]] x y
  set inst [new_buffer "vclk_trunk_$step" $trunk_buffer $x $y $net]
  lappend tree_cells $inst
  set net [output_net $inst]
}
puts [format "cts: trunk of %.0f um in %d buffers" $length [expr {$steps + 1}]]

# =============================================================================
# H-tree
# =============================================================================

# Each level splits a region in two across its longer side and drives each
# half from a buffer at its centre. Four levels leave 16 taps at the centres
# of a 4 x 4 grid of core tiles.
set regions [list [list $core_x0 $core_y0 $core_x1 $core_y1 $net]]
for {set level 1} {$level <= $tap_levels} {incr level} {
  set next  {}
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1 input
    if {$x1 - $x0 >= $y1 - $y0} {
      set middle [expr {($x0 + $x1) / 2}]
      set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    } else {
      set middle [expr {($y0 + $y1) / 2}]
      set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    }
    foreach half $halves {
      lassign $half hx0 hy0 hx1 hy1
      set x [expr {($hx0 + $hx1) / 2}]
      set y [expr {($hy0 + $hy1) / 2}]
      set inst [new_buffer "vclk_tree_${level}_$index" $trunk_buffer $x $y $input]
      lappend tree_cells $inst
      set taps [list [output_net $inst]]
      if {$level == $tap_levels} {
        set gate_tap [new_buffer "vclk_gates_$index" $trunk_buffer $x $y $input]
        lappend tree_cells $gate_tap
        lappend taps [output_net $gate_tap]
      }
      lappend next [list $hx0 $hy0 $hx1 $hy1 {*}$taps]
      incr index
    }
  }
  set regions $next
}

foreach inst $tree_cells {
  assign_ndr -ndr clock_trunk -net [[output_net $inst] getName]
}
assign_ndr -ndr clock_trunk -net [$vclk_net getName]

# Each tile has two taps, one for its registers and one for its clock gates,
# so that the gated branches can be balanced against the free ones.
foreach iterm $sinks {
  lassign [centre_of $iterm] x y
  set is_gate [expr {[[$iterm getInst] findITerm GCLK] ne "NULL"}]
  foreach region $regions {
    lassign $region x0 y0 x1 y1 register_tap gate_tap
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      $iterm connect [expr {$is_gate ? $gate_tap : $register_tap}]
      break
    }
  }
  if {[$iterm getNet] eq "NULL"} {
    error "cts: [[$iterm getInst] getName] lies outside every tap tile"
  }
}

# =============================================================================
# Clock gates by tile
# =============================================================================

# A gate with many registers, or with registers in several tiles, would need
# a long tree of its own behind it, later than every other branch. It is
# copied for each tile and each 32 registers, and each copy hangs on the gate
# tap of its tile; the copies share the enable and the test enable. Every gate
# then moves to the middle of its registers, since placement puts it near the
# logic of its enable.
proc tile_of {x y} {
  global regions
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

proc compare_x {a b} {
  return [expr {[lindex [centre_of $a] 0] < [lindex [centre_of $b] 0] ? -1 : 1}]
}

proc middle_of {iterms} {
  set xs [lmap iterm $iterms {lindex [centre_of $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [centre_of $iterm] 1}]
  return [clear_of_macros [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc move_to {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [to_dbu $x] [to_dbu $y]
}

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set tiles [dict create]
  foreach iterm [loads_of $gated] {
    dict lappend tiles [tile_of {*}[centre_of $iterm]] $iterm
  }
  set groups [dict create]
  dict for {tile loads} $tiles {
    set loads [lsort -real -command compare_x $loads]
    set count [expr {int(ceil(double([llength $loads]) / $gate_cluster))}]
    set size  [expr {int(ceil(double([llength $loads]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
      dict set groups "${tile}_$part" [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  if {![dict size $groups]} {
    continue
  }
  set ranked [lsort -decreasing -integer -index 1 [lmap {tile loads} $groups {list $tile [llength $loads]}]]
  set kept [lindex $ranked 0 0]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $regions [lindex [split $kept _] 0] 5]
  move_to $gate {*}[middle_of [dict get $groups $kept]]
  foreach entry [lrange $ranked 1 end] {
    set group [lindex $entry 0]
    set tile  [lindex [split $group _] 0]
    set loads [dict get $groups $group]
    set name  [$gate getName]_copy_$group
    set copy  [odb::dbInst_create $block [$gate getMaster] $name]
    move_to $copy {*}[middle_of $loads]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [lindex $regions $tile 5]
    set output [odb::dbNet_create $block "${name}_gclk"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    incr gate_copies
  }
}
puts "cts: $gate_copies clock gate copies"

# A gate tap left without gates is taken out again.
set tap_nets {}
foreach region $regions {
  foreach net [lrange $region 4 5] {
    if {[llength [loads_of $net]]} {
      lappend tap_nets $net
      continue
    }
    set driver [[driver_of $net] getInst]
    set tree_cells [lsearch -all -inline -not -exact $tree_cells $driver]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]

# =============================================================================
# Trees below the taps
# =============================================================================

# The tree builder buffers only the nets behind the clock gates, the tap nets
# and pclk; the trunk and the H-tree stay as built. It balances each net on
# its own, so the branches are evened out afterwards.
set clock_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets {*}[lmap net $tap_nets {$net getName}]
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]

clock_tree_synthesis \
  -clk_nets             $clock_nets \
  -buf_list             $tree_buffers \
  -root_buf             sg13g2_buf_16 \
  -sink_clustering_size $leaf_cluster \
  -max_skew             $leaf_skew \
  -apply_ndr            none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Tap balance
# =============================================================================

# The registers behind each tap, through buffers and clock gates.
proc registers_behind {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {$pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# The branches are the register taps and the clock gates. A branch whose
# registers see the clock early gets a buffer in front of it, one per pass,
# until it is within half a stage of the latest branch. Tap trees differ in
# depth and the trees behind the gates in size, so this evens them out.
set pad_buffer    sg13g2_buf_8
set pad_tolerance 0.06
set pad_passes    12

set branches {}
foreach region $regions {
  if {[lsearch -exact $tap_nets [lindex $region 4]] >= 0} {
    lappend branches [list net [lindex $region 4]]
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend branches [list pin [$inst findITerm CLK]]
  }
}

proc branch_registers {branch} {
  lassign $branch kind object
  if {$kind eq "net"} {
    return [registers_behind $object]
  }
  return [registers_behind [[[$object getInst] findITerm GCLK] getNet]]
}

# A buffer after the tap's driver, or in front of the gate's clock pin
proc pad_branch {branch name} {
  global pad_buffer
  lassign $branch kind object
  if {$kind eq "net"} {
    set loads [loads_of $object]
    set pad [new_buffer $name $pad_buffer {*}[centre_of [driver_of $object]] $object]
  } else {
    set loads [list $object]
    set input [$object getNet]
    $object disconnect
    set pad [new_buffer $name $pad_buffer {*}[centre_of $object] $input]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [output_net $pad]
  }
  return $pad
}

set branch_pins [lmap branch $branches {branch_registers $branch}]

# A gate later than every register tap first moves its clock pin one level
# up the tap's tree, where that net has room, so that the register taps and
# not the slowest gate set the target.
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set means [lmap pins $branch_pins {mean_arrival $pins}]
  set register_latest 0.0
  foreach branch $branches mean $means {
    if {[lindex $branch 0] eq "net"} {
      set register_latest [expr {max($register_latest, $mean)}]
    }
  }
  set moved 0
  foreach branch $branches mean $means {
    lassign $branch kind object
    if {$kind ne "pin" || $mean - $register_latest <= $pad_tolerance} {
      continue
    }
    set parent [driver_of [$object getNet]]
    if {$parent eq "NULL" || [lsearch -exact $tree_cells [$parent getInst]] >= 0 || [[$parent getInst] findITerm A] eq "NULL"} {
      continue
    }
    set upper [[[$parent getInst] findITerm A] getNet]
    if {[llength [loads_of $upper]] >= 8} {
      continue
    }
    $object disconnect
    $object connect $upper
    incr moved
  }
  if {!$moved} {
    break
  }
  puts "cts: $moved clock gates moved one level up"
}

set target [tcl::mathfunc::max {*}$means]
set latest [lindex $branches [lsearch -exact $means $target]]
puts [format "cts: latest branch %s at %.3f ns" [expr {[lindex $latest 0] eq "net" ? [[lindex $latest 1] getName] : [[[lindex $latest 1] getInst] getName]}] $target]
# A pad that overshoots the target, as one pushed far off by the legalizer
# in full rows can, is taken out again and its branch left as it was.
proc unpad_branch {branch pad} {
  lassign $branch kind object
  set input [[$pad findITerm A] getNet]
  set loads [loads_of [output_net $pad]]
  set output [output_net $pad]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

set pads 0
set last_pad [lrepeat [llength $branches] {}]
set settled  [lrepeat [llength $branches] 0]
for {set pass 0} {$pass < $pad_passes} {incr pass} {
  set padded 0
  set index 0
  foreach branch $branches mean $means {
    if {![lindex $settled $index] && $target - $mean > $pad_tolerance} {
      set pad [pad_branch $branch "vclk_pad_$pads"]
      lappend tree_cells $pad
      lset last_pad $index $pad
      incr pads
      incr padded
    } else {
      lset last_pad $index {}
    }
    incr index
  }
  if {!$padded} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [lmap pins $branch_pins {mean_arrival $pins}]
  set undone 0
  set index 0
  foreach branch $branches mean $means pad $last_pad {
    if {$pad ne "" && $mean - $target > $pad_tolerance} {
      set tree_cells [lsearch -all -inline -not -exact $tree_cells $pad]
      unpad_branch $branch $pad
      lset settled $index 1
      incr undone
    }
    incr index
  }
  if {$undone} {
    estimate_parasitics -placement
    set means [lmap pins $branch_pins {mean_arrival $pins}]
  }
  puts [format "cts: balance pass %d, %d of %d branches padded, %d taken back, from %.3f to %.3f ns against %.3f ns" \
    $pass $padded [llength $branches] $undone [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
}
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]

# =============================================================================
# Macro clock pins
# =============================================================================

# Each macro clock pin gets a buffer of its own, fed from the same net as the
# nearest leaf buffer of the ungated tree, so it sees the clock when the
# registers around it do. That net must have room for one more load under
# the fanout limit of 8.
proc is_free_leaf {inst} {
  global tree_cells
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
      return 0
    }
    set inst [[driver_of $net] getInst]
    if {[lsearch -exact $tree_cells $inst] >= 0} {
      return 1
    }
    if {[$inst findITerm A] eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [lsearch -exact $tree_cells $inst] >= 0} {
    continue
  }
  set output [output_net $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      incr registers
    }
  }
  if {$registers && [is_free_leaf $inst]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "cts: the tree has no ungated leaf buffers"
}

set copies {}
foreach iterm $macro_sinks {
  set pin_box [$iterm getBBox]
  set pin_x [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set ranked {}
  foreach leaf $leaves {
    if {[llength [[[$leaf findITerm A] getNet] getITerms]] > 8} {
      continue
    }
    lassign [centre_of [$leaf findITerm X]] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  if {![llength $ranked]} {
    error "cts: no leaf net has room for [[$iterm getInst] getName]"
  }
  set leaf [lindex [lsort -real -index 0 $ranked] 0 1]
  set copy [new_buffer "vclk_macro_[llength $copies]" $trunk_buffer $pin_x $pin_y [[$leaf findITerm A] getNet]]
  $iterm connect [output_net $copy]
  lappend copies $copy
}
detailed_placement

# A macro pin whose clock still comes late moves its buffer's input one level
# up the tree, where that net has room, until it is within 50 ps of the mean
# register arrival.
set register_pins {}
foreach pin [all_registers -clock_pins -rise_clock vclk] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend register_pins $pin
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set moved 0
  foreach iterm $macro_sinks copy $copies {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin arrival_max_rise] - $mean <= 0.05} {
      continue
    }
    set parent [driver_of [[$copy findITerm A] getNet]]
    if {$parent eq "NULL" || [[$parent getInst] findITerm A] eq "NULL"} {
      continue
    }
    set upper [[[$parent getInst] findITerm A] getNet]
    if {[llength [loads_of $upper]] >= 8} {
      continue
    }
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $upper
    incr moved
  }
  if {!$moved} {
    break
  }
  puts "cts: $moved macro clock buffers moved one level up"
}
set_dont_touch [get_cells [lmap inst $copies {$inst getName}]]

estimate_parasitics -placement
set arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
set macro_report [open $reports/4_cts_macro_clocks.rpt w]
puts $macro_report [format "registers from %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
foreach iterm $macro_sinks {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts $macro_report [format "%-60s %7.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $macro_report

# =============================================================================
# Port budgets behind the tree, and repair
# =============================================================================

# The constraints place port delays against the mean register arrival, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

set timing [open $reports/4_cts_timing.rpt w]
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $timing "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
close $timing
report_checks -path_delay max -format full_clock_expanded >> $reports/4_cts_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/4_cts_timing.rpt
report_clock_latency > $reports/4_cts_latency.rpt
report_clock_skew    > $reports/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

write_db  $build/4_cts.odb
write_def $build/4_cts.def
