# -----------------------------------------------------------------------------
# cts.tcl : vclk trunk and H-tree, trees below the taps, repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
load_parasitics

# The tree is built and balanced on the technology LEF's cut resistance, as
# the routed tree is timed; without it the taps were balanced on estimates
# 0.13 ns short of the routed ones. The repairs at the end go back to the
# platform's values, as the other placed stages do.
use_cut_resistance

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
# Trunk and H-tree are built of inverters, whose delay is a third of a
# buffer's at these loads; every path to a tap passes an even number.
set trunk_cell      sg13g2_inv_16
set tree_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pad_buffer      sg13g2_buf_8
set macro_buffer    sg13g2_buf_8
set fanout_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set enable_leaf     sg13g2_buf_1
set trunk_step      400.0
set tap_levels      4
set leaf_cluster    8
set leaf_skew       0.10
set gate_fanout     8
set gate_span       80.0
set gate_reach      60.0
set far_gate_buffer sg13g2_buf_8
set fanout_tree_min 1000
set macro_clocks    {A_CLK B_CLK}
set channel_buffer  sg13g2_buf_16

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
set die_top  [to_microns [[$block getDieArea] yMax]]
set tree_top [expr {$die_top - $revision_b_share * $die_top - $revision_b_extra - $row_height}]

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

# A cell that would land on a macro moves up or down to the nearer free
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

# An H-tree cell whose place falls in a macro column, over a macro or in a
# pin channel, moves sideways to the column's inner edge. Left in the column,
# the tree's upright nets ran round the macros between their ends, up to
# 1,870 um of routed wire for 650 um of estimate, and the east taps came
# 0.1 ns later than balanced.
proc clear_of_columns {x y} {
  global macro_boxes core_x0 core_x1 row_height
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1} {
      if {$x0 <= $core_x0} {
        set x [expr {$x1 + $row_height}]
      } elseif {$x1 >= $core_x1} {
        set x [expr {$x0 - 2 * $row_height}]
      }
    }
  }
  return [list $x $y]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  return [[output_of $inst] getNet]
}

# A buffer or inverter with a new output net, its input on the given net
# or left open for NULL, moved clear of the macros unless clear is 0
proc new_buffer {name master x y input {clear 1}} {
  if {$clear} {
    lassign [clear_of_macros $x $y] x y
  }
  set block  [ord::get_db_block]
  set output [odb::dbNet_create $block "${name}_out"]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [input_of $inst] connect $input
  }
  [output_of $inst] connect $output
  return $inst
}

proc clock_buffer {name master x y input {clear 1}} {
  set inst [new_buffer $name $master $x $y $input $clear]
  [output_net $inst] setSigType CLOCK
  return $inst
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

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Groups of at most limit items {x y object}, each no wider plus taller than
# span microns when a span is given, split in halves across the longer side
# of the group's bounding box so that every group stays compact.
proc split_groups {items limit {span 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($span <= 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_groups [lrange $sorted $half end] $limit $span]]
}

proc centroid {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A gate goes to the middle of its registers as it is; the legalizer finds
# the nearest free site, also for registers in a macro's halo.
proc move_to {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [to_dbu $x] [to_dbu $y]
}

# The registers stay where they are while a few new cells are legalized or
# a repair adds its own: a register pushed aside would lengthen the wire of
# the clock gate placed among its group.
proc hold_registers {script} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  uplevel 1 $script
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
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
# centre of the core, one inverter every trunk step and an even count.
set pin_box  [[lindex [[$block findBTerm vclk] getBPins] 0] getBBox]
set pin_x    [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_y  [expr {$core_y0 + $pin_channel / 2}]
set corners  [list [list $pin_x $core_y0] [list $pin_x $trunk_y] [list $centre_x $trunk_y] [list $centre_x $centre_y]]

set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set trunk_cells [expr {int(ceil($length / $trunk_step)) + 1}]
if {$trunk_cells % 2} {
  incr trunk_cells
}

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

# The first inverter stands at the pin, so that the outside driver sees no
# trunk wire.
set net        $vclk_net
set tree_cells {}
for {set step 0} {$step < $trunk_cells} {incr step} {
  lassign [along_trunk [expr {$length * $step / ($trunk_cells - 1)}]] x y
  set inst [clock_buffer "vclk_trunk_$step" $trunk_cell $x $y $net]
  lappend tree_cells $inst
  set net [output_net $inst]
}
puts [format "cts: trunk of %.0f um in %d inverters" $length $trunk_cells]

# =============================================================================
# H-tree
# =============================================================================

# Each level splits a region in two across its longer side and drives each
# half from an inverter at its centre. Four levels leave 16 taps at the
# centres of a 4 x 4 grid of core tiles.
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
      lassign [clear_of_columns [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}]] x y
      set inst [clock_buffer "vclk_tree_${level}_$index" $trunk_cell $x $y $input]
      lappend tree_cells $inst
      lappend next [list $hx0 $hy0 $hx1 $hy1 [output_net $inst]]
      incr index
    }
  }
  set regions $next
}
if {($trunk_cells + $tap_levels) % 2} {
  error "cts: an odd number of inverters between the pin and the taps"
}

foreach inst $tree_cells {
  assign_ndr -ndr clock_trunk -net [[output_net $inst] getName]
}
assign_ndr -ndr clock_trunk -net [$vclk_net getName]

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
  error "cts: ($x, $y) lies outside every tap tile"
}

proc tap_of {tile} {
  global regions
  return [lindex $regions $tile 4]
}

# =============================================================================
# Pin channels of the macro columns
# =============================================================================

# A pin channel under a column macro is closed on three sides. A tree net that
# reached into one from a buffer above its macro was routed round the macro's
# end, 1,200 um for 215 um of estimate, and made the capture flops of label
# bank 5 the latest sinks of the routed tree. Each sink in a channel therefore
# hangs on a net of the channel's own, driven by a buffer at its open end, and
# the tree builder works below that buffer inside the channel.
set channels {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set west [expr {$x0 <= $core_x0}]
  if {!$west && $x1 < $core_x1} {
    continue
  }
  set floor $core_y0
  foreach other $macro_boxes {
    lassign $other other_x0 other_y0 other_x1 other_y1
    if {$other_y1 <= $y0 && $other_x0 < $x1 && $other_x1 > $x0} {
      set floor [expr {max($floor, $other_y1)}]
    }
  }
  if {$y0 - $floor >= $row_height} {
    lappend channels [list $x0 $floor $x1 $y0 [expr {$west ? $x1 : $x0}] [expr {($floor + $y0) / 2}]]
  }
}
set channel_nets [dict create]

proc channel_of {x y} {
  global channels
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# The net that a sink at (x, y) hangs on: its channel's, or else its tile's tap
proc sink_net {x y} {
  global channels channel_nets channel_buffer tree_cells
  set channel [channel_of $x $y]
  if {$channel < 0} {
    return [tap_of [tile_of $x $y]]
  }
  if {![dict exists $channel_nets $channel]} {
    lassign [lindex $channels $channel] x0 y0 x1 y1 mouth_x mouth_y
    set inst [clock_buffer "vclk_channel_$channel" $channel_buffer $mouth_x $mouth_y \
      [tap_of [tile_of $mouth_x $mouth_y]] 0]
    lappend tree_cells $inst
    dict set channel_nets $channel [output_net $inst]
  }
  return [dict get $channel_nets $channel]
}

# =============================================================================
# Clock gates as leaves
# =============================================================================

# A clock gate drives at most eight registers and no tree of its own, so
# that gated and free registers sit at the same depth below their tap and
# the tree builder balances them as one tree. Each gate's registers are
# split by tile and pin channel into groups of eight or fewer within
# gate_span microns, since the gate's weak output would give a spread group
# a slow edge; the gate keeps the largest group and a copy, sharing its
# enable and test enable, serves each other group from its middle.
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_tile [dict create]
  foreach iterm [loads_of $gated] {
    lassign [centre_of $iterm] x y
    dict lappend by_tile [list [tile_of $x $y] [channel_of $x $y]] [list $x $y $iterm]
  }
  set groups {}
  dict for {tile items} $by_tile {
    foreach group [split_groups $items $gate_fanout $gate_span] {
      lappend groups [list $tile $group]
    }
  }
  if {![llength $groups]} {
    continue
  }
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $groups]
  lassign [lindex $groups 0] tile group
  [$gate findITerm CLK] connect [sink_net {*}[centroid $group]]
  move_to $gate {*}[centroid $group]
  set index 0
  foreach entry [lrange $groups 1 end] {
    lassign $entry tile group
    set name [$gate getName]_copy_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    move_to $copy {*}[centroid $group]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    [$copy findITerm CLK] connect [sink_net {*}[centroid $group]]
    set output [odb::dbNet_create $block "${name}_gclk"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr gate_copies
    incr index
  }
}
puts "cts: [llength $gates] clock gates, $gate_copies copies, at most $gate_fanout registers each"

# Free registers hang on the tap of their tile.
foreach iterm $sinks {
  if {[is_gate [$iterm getInst]]} {
    continue
  }
  lassign [centre_of $iterm] x y
  $iterm connect [sink_net $x $y]
}
puts "cts: [dict size $channel_nets] pin channels with a net of their own"

# The sinks outside the channels hang on a buffer of their tile, beside the
# channel buffers on the tap, so that the tree of a tile and each channel's
# tree start at the same depth; the tree builder does not balance a channel
# buffer that stands as a sink among the sinks of a tree against the tree
# behind it, and gave its channel 0.8 ns more than its neighbours.
set channel_buffers [lmap net [dict values $channel_nets] {[driver_of $net] getInst}]
set branch_nets {}
set index 0
foreach region $regions {
  set tap     [lindex $region 4]
  set outside {}
  foreach iterm [loads_of $tap] {
    if {[lsearch -exact $channel_buffers [$iterm getInst]] < 0} {
      lappend outside $iterm
    }
  }
  if {[llength $outside]} {
    set inst [clock_buffer "vclk_tile_$index" $channel_buffer {*}[centre_of [driver_of $tap]] $tap]
    lappend tree_cells $inst
    foreach iterm $outside {
      $iterm disconnect
      $iterm connect [output_net $inst]
    }
    lappend branch_nets [output_net $inst]
  }
  incr index
}
set branch_nets [concat $branch_nets [dict values $channel_nets]]

# =============================================================================
# Scan enable and reset trees
# =============================================================================

# Placement repair buffered the scan enable and the synchronized resets as
# chains over 30 cells deep. Each such net with more than fanout_tree_min
# loads is built again as a tree: its loads are split into compact groups of
# eight, each group gets a buffer at its middle, and the buffers are grouped
# the same way up to the net's driver.
proc added_by_layout {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string first . $name] < 0 && ![string match _* $name] \
    && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])}]
}

# Loads behind the net and the added buffers and inverters on the way, with
# the number of inverters passed
proc fanout_of {net} {
  set loads {}
  set cells {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[added_by_layout $inst] && [output_net $inst] ne "NULL"} {
        lappend cells $inst
        set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend pending [list [output_net $inst] [expr {$inversions + $inverting}]]
      } else {
        lappend loads [list $iterm $inversions]
      }
    }
  }
  return [list $loads $cells]
}

# Items {x y iterm} grouped under buffers, level by level, until at most
# top loads remain for the net
proc build_tree_onto {net items prefix top buffers} {
  global leaf_cluster
  set level 0
  set count 0
  while {[llength $items] > $top} {
    set master [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]
    set next {}
    foreach group [split_groups $items $leaf_cluster] {
      lassign [centroid $group] x y
      set inst [new_buffer "${prefix}_${level}_$count" $master $x $y NULL]
      foreach item $group {
        [lindex $item 2] connect [output_net $inst]
      }
      lappend next [list $x $y [input_of $inst]]
      incr count
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $net
  }
  return [list $level $count]
}

# Loads that the old buffering reached through an odd number of inverters
# get a tree of their own behind one inverter at the root.
#
# Scan enables are held at 0 in the functional mode and shift at a fifth of
# vclk's rate, so a tree of scan enables (all its loads but under 1%) gets
# the smallest buffer at its leaves. The repair after the tree is not sure to
# size larger leaves down: in one run it made nearly all of them the
# smallest, in another its changes were taken back and they stayed.
proc build_fanout_tree {net prefix} {
  global leaf_cluster fanout_buffers enable_leaf
  lassign [fanout_of $net] loads cells
  set enables [llength [lsearch -all -exact [lmap load $loads {[[lindex $load 0] getMTerm] getName}] SCE]]
  set buffers $fanout_buffers
  if {$enables >= 0.99 * [llength $loads]} {
    set buffers [lreplace $fanout_buffers 0 0 $enable_leaf]
  }
  set even {}
  set odd  {}
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    if {[lindex $load 1] % 2} {
      lappend odd [list {*}[centre_of $iterm] $iterm]
    } else {
      lappend even [list {*}[centre_of $iterm] $iterm]
    }
  }
  set outputs [lmap inst $cells {output_net $inst}]
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  set top $leaf_cluster
  if {[llength $odd]} {
    set inverter [new_buffer "${prefix}_invert" sg13g2_inv_8 {*}[centroid $odd] $net]
    build_tree_onto [output_net $inverter] $odd "${prefix}_odd" $leaf_cluster $buffers
    incr top -1
  }
  lassign [build_tree_onto $net $even $prefix $top $buffers] levels count
  puts "cts: [$net getName] rebuilt as a tree of $levels levels for [llength $even] loads and [llength $odd] inverted ones ([llength $cells] cells before)"
}

# The nets to rebuild: those whose loads, through added buffers, exceed the
# threshold and are nearly all scan enables or asynchronous resets.
proc is_control_net {net} {
  global fanout_tree_min
  set loads [lindex [fanout_of $net] 0]
  if {[llength $loads] <= $fanout_tree_min} {
    return 0
  }
  set control 0
  foreach load $loads {
    if {[[[lindex $load 0] getMTerm] getName] in {SCE RESET_B}} {
      incr control
    }
  }
  return [expr {$control >= 0.9 * [llength $loads]}]
}

set roots {}
foreach port {scan_en test_mode} {
  lappend roots [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {![added_by_layout $inst]} {
    continue
  }
  set input [[input_of $inst] getNet]
  if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} {
    continue
  }
  set driver [driver_of $input]
  if {$driver ne "NULL" && ![added_by_layout [$driver getInst]] && [lsearch -exact $roots $input] < 0} {
    lappend roots $input
  }
}
set trees 0
foreach net $roots {
  if {[is_control_net $net]} {
    build_fanout_tree $net "fanout_tree_$trees"
    incr trees
  }
}

# The new cells are legalized with the registers free to shift a little.
# Held in place, the register banks left no room, and gates landed up to
# 900 um from their groups with edges of over a nanosecond.
detailed_placement

# Where the rows around a group were full, as in the pin channels of the
# north band, the legalizer put its gate or some of its registers far off,
# and a register that repair made larger can move far too. Such a gate gets
# a buffer beside it to drive the long wire, since the gate's own output
# would give the registers an edge of over a nanosecond. The buffers are
# legalized with the registers free to shift: held, they left no room in
# the register banks and pushed buffers up to 400 um from their gates.
proc drive_far_gates {} {
  global far_gate_buffer gate_reach
  set count 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![is_gate $gate]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads [loads_of $gated]
    if {[[ord::get_db_block] findInst "[$gate getName]_drive"] ne "NULL"} {
      continue
    }
    lassign [centre_of [$gate findITerm GCLK]] gate_x gate_y
    set farthest 0.0
    foreach iterm $loads {
      lassign [centre_of $iterm] x y
      set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
    if {$farthest <= $gate_reach} {
      continue
    }
    set driver [clock_buffer "[$gate getName]_drive" $far_gate_buffer $gate_x $gate_y $gated 0]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [output_net $driver]
    }
    incr count
  }
  detailed_placement
  puts "cts: $count clock gates over $gate_reach um from a register, each given a buffer"
}

drive_far_gates

foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]

estimate_parasitics -placement
hold_registers {
  repair_design
}

# =============================================================================
# Trees below the taps
# =============================================================================

# The tree builder buffers only the nets of the tiles and channels, and
# pclk; the trunk and the H-tree stay as built, and the gates, each with
# eight registers or fewer, are leaves. It balances each net on its own, so
# these branches are evened out afterwards.
set clock_nets [lmap net $branch_nets {$net getName}]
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

# The registers behind a net, through buffers and clock gates
proc registers_behind {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[output_of $inst] ne "NULL" && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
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

# A branch whose registers see the clock early gets a buffer after its
# driver, one a pass, until it is within the tolerance of the latest branch.
set pad_tolerance 0.05
set pad_passes    8

set tap_pins [lmap net $branch_nets {registers_behind $net}]

proc pad_tap {net name} {
  global pad_buffer
  set loads [loads_of $net]
  set pad [clock_buffer $name $pad_buffer {*}[centre_of [driver_of $net]] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [output_net $pad]
  }
  return $pad
}

proc unpad_tap {net pad} {
  set output [output_net $pad]
  set loads  [loads_of $output]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $net
  }
}

set means  [lmap pins $tap_pins {mean_arrival $pins}]
set target [tcl::mathfunc::max {*}$means]
puts [format "cts: branches from %.3f to %.3f ns before balance" [tcl::mathfunc::min {*}$means] $target]
set pads    0
set settled [lrepeat [llength $branch_nets] 0]
for {set pass 0} {$pass < $pad_passes} {incr pass} {
  set added {}
  set index 0
  foreach net $branch_nets mean $means {
    if {![lindex $settled $index] && $target - $mean > $pad_tolerance} {
      set pad [pad_tap $net "vclk_pad_$pads"]
      lappend tree_cells $pad
      lappend added [list $index $pad]
      incr pads
    }
    incr index
  }
  if {![llength $added]} {
    break
  }
  hold_registers {
    detailed_placement
  }
  estimate_parasitics -placement
  set means [lmap pins $tap_pins {mean_arrival $pins}]

  # A pad that overshoots the target is taken out again and its tap settled.
  set undone 0
  foreach entry $added {
    lassign $entry index pad
    if {[lindex $means $index] - $target > $pad_tolerance} {
      set tree_cells [lsearch -all -inline -not -exact $tree_cells $pad]
      unpad_tap [lindex $branch_nets $index] $pad
      lset settled $index 1
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
    set means [lmap pins $tap_pins {mean_arrival $pins}]
  }
  puts [format "cts: balance pass %d, %d branches padded, %d taken back, from %.3f to %.3f ns against %.3f ns" \
    $pass [llength $added] $undone [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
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
    set net [[input_of $inst] getNet]
    if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
      return 0
    }
    set inst [[driver_of $net] getInst]
    if {[lsearch -exact $tree_cells $inst] >= 0} {
      return 1
    }
    if {[is_gate $inst] || [input_of $inst] eq "NULL"} {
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
  foreach iterm [loads_of $output] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]]} {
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
    if {[llength [[[input_of $leaf] getNet] getITerms]] > 8} {
      continue
    }
    lassign [centre_of [output_of $leaf]] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  if {![llength $ranked]} {
    error "cts: no leaf net has room for [[$iterm getInst] getName]"
  }
  set leaf [lindex [lsort -real -index 0 $ranked] 0 1]
  set copy [clock_buffer "vclk_macro_[llength $copies]" $macro_buffer $pin_x $pin_y [[input_of $leaf] getNet]]
  $iterm connect [output_net $copy]
  lappend copies $copy
}
hold_registers {
  detailed_placement
}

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
    set parent [driver_of [[input_of $copy] getNet]]
    if {$parent eq "NULL" || [input_of [$parent getInst]] eq "NULL" || [is_gate [$parent getInst]]} {
      continue
    }
    set upper [[input_of [$parent getInst]] getNet]
    if {$upper eq "NULL" || [llength [loads_of $upper]] >= 8} {
      continue
    }
    [input_of $copy] disconnect
    [input_of $copy] connect $upper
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

load_parasitics
estimate_parasitics -placement

# The constraints place port delays against the mean register arrival, which
# exists only now.
read_constraints

# Setup repair leaves the tree alone: its last steps would clock single
# registers up to 0.9 ns early, which the skew limit does not allow.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
drive_far_gates

# The setup repair sizes cells on paths that met as well as on those that
# failed (over 12,000 made larger here). Power recovery gives the slack
# beyond the target back as smaller cells, before hold repair so that hold
# is repaired on the final sizes.
estimate_parasitics -placement
repair_timing -recover_power 100
detailed_placement
estimate_parasitics -placement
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
puts $timing "worst hold slack, slow corner [format %.3f [sta::worst_slack -min -corner slow]] ns"
puts $timing "worst hold slack, fast corner [format %.3f [sta::worst_slack -min -corner fast]] ns"
close $timing
report_checks -path_delay max -format full_clock_expanded >> $reports/4_cts_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/4_cts_timing.rpt
report_clock_latency > $reports/4_cts_latency.rpt
report_clock_skew    > $reports/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area

write_db  $build/4_cts.odb
write_def $build/4_cts.def
