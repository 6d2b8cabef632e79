# -----------------------------------------------------------------------------
# pins.tcl : port placement by interface and edge
# -----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_right  [to_microns [$die xMax]]

# The bits of a port, in index order, or the scalar port itself.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [string map {\\ ""} [$bterm getName]]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port_list {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# Places ports one pitch apart along an edge, from a start point, on tracks.
proc place_run {ports edge start pitch layer} {
  global die_right die_top
  set position $start
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_right $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_top] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Splits ports over channels from the bottom up, each channel less its halos.
proc place_in_channels {ports edge channels pitch layer} {
  global macro_halo
  foreach {bottom top} $channels {
    set room [expr {int(floor(($top - $bottom - 2 * $macro_halo) / $pitch)) + 1}]
    place_run [lrange $ports 0 [expr {$room - 1}]] $edge [expr {$bottom + $macro_halo}] $pitch $layer
    set ports [lrange $ports $room end]
    if {![llength $ports]} {
      return
    }
  }
  error "pins: [llength $ports] ports left over on the $edge edge"
}

set channels {}
for {set level 0} {$level < $stacked} {incr level} {
  set bottom [expr {$core_bottom + $level * $stack_pitch}]
  lappend channels $bottom [expr {$bottom + $channel_height}]
}

# =============================================================================
# Voxel input, west edge
# =============================================================================

# The link enters through the channels of the lowest west macros, where the
# input stage and the erosion sit.
set voxel_ports [port_list {vin_valid vin_ready vin_sov vin_eol vin_eos vin_eov vin_data}]
place_in_channels $voxel_ports west $channels $side_pin_pitch $side_pin_layer

# =============================================================================
# Opened mask, east edge
# =============================================================================

set mask_ports [port_list {mask_valid mask_eol mask_eos mask_data}]
place_in_channels $mask_ports east $channels $side_pin_pitch $side_pin_layer

# =============================================================================
# Void records, north edge
# =============================================================================

# Centred over the gap between the second and third record columns.
set record_ports  [port_list {rec_tvalid rec_tready rec_tlast rec_tdata}]
set record_centre [expr {$band_left + 2 * $tp_width + 1.5 * $band_gap}]
set record_start  [expr {$record_centre - $end_pin_pitch * ([llength $record_ports] - 1) / 2}]
place_run $record_ports north [snap $record_start $site_width] $end_pin_pitch $end_pin_layer

# =============================================================================
# Clock corner, south edge
# =============================================================================

# vclk stands at the west end of the south edge, next to the clock generator.
place_run [port_list {vclk vrst_n}] south [expr {$core_left + 4 * $site_width}] $south_pin_pitch $end_pin_layer

# =============================================================================
# Test, register bus and interrupt, south edge
# =============================================================================

set south_ports [port_list {
  scan_en test_mode scan_in scan_out
  pclk prst_n
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr irq
}]
# Between the columns, or east of the clock trunk where a left-over pair
# stands west of it
set centre_left  [expr {[llength $leftover] ? $pair_x + $sp_width + 3 * $macro_halo : $west_edge + $macro_halo}]
set centre_right [expr {$east_edge - $macro_halo}]
set south_start  [expr {($centre_left + $centre_right - $south_pin_pitch * ([llength $south_ports] - 1)) / 2}]
place_run $south_ports south [snap $south_start $site_width] $south_pin_pitch $end_pin_layer

# =============================================================================
# Check
# =============================================================================

foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: [$bterm getName] has no place"
  }
}
