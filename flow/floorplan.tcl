# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, scan flops and power grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

# =============================================================================
# Outline
# =============================================================================

# The height follows from the target area at the fixed aspect ratio. The core
# starts on the first site and row past the margin and holds whole rows.
set core_left    [expr {ceil($die_margin / $site_width - 1e-9) * $site_width}]
set core_bottom  [expr {ceil($die_margin / $row_height - 1e-9) * $row_height}]
set die_height   [expr {sqrt($die_area_target / $die_aspect)}]
set core_height  [snap [expr {$die_height - $core_bottom - $die_margin}] $row_height]
set die_height   [expr {$core_bottom + $core_height + $die_margin}]
set core_width   [snap [expr {$die_aspect * $die_height - $core_left - $die_margin}] $site_width]
set die_width    [expr {$core_left + $core_width + $die_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]] \
  -site      CoreSite

# Signal tracks follow the cells' grid, 0.48 um across and 0.42 um up, on
# Metal1 to Metal5; the platform's own tracks miss it and leave Metal5 few
# upright tracks. The TopMetal tracks are the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $track_x_pitch -y_offset 0.0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
load_parasitics

puts [format "die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_width $core_height]

# =============================================================================
# Macros, pins, scan flops and grid
# =============================================================================

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Scan flops go in before the grid is built: the kit's scan swap is known to
# fail once the grid exists, and the swap script keeps to the same order.
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# =============================================================================
# Results
# =============================================================================

report_design_area > $reports/2_floorplan_area.rpt
write_db $build/2_floorplan.odb
