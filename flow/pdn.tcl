# -----------------------------------------------------------------------------
# pdn.tcl : rails, Metal5 and TopMetal1 straps, SRAM grids
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Metal5 and TopMetal1 straps, SRAM grids
# =============================================================================

# No ring: every structure crosses the revision-B strip as a strap that can be
# cut at the new north edge. The TopMetal1 straps are the block's supply pins.
# The Metal5 straps over the rows lie between two rails, and the rail next
# to a strap of the other net gets no via stack; rail_stacks.tcl takes these
# straps off and gives those rails their stacks before detailed routing.
set metal5_pitch   [expr {$metal5_rows * $row_height}]
set metal5_offset  [expr {2.5 * $row_height - $metal5_width / 2}]
set metal5_spacing [expr {$row_height - $metal5_width}]

define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5    -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid straps -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# straps cross them at the core's pitch.
define_pdn_grid -name sram -macro -cells [list $sp_master $tp_master] -halo $macro_halo -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $reports/pdn_failed_vias_straps.rpt

# =============================================================================
# Rails
# =============================================================================

# The grid builder does not join rails to TopMetal1 past Metal5 straps of the
# same grid, so the rails are a second pass over the straps built above.
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name rails -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid rails -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

pdngen -failed_via_report $reports/pdn_failed_vias_rails.rpt
