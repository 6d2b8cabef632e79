# -----------------------------------------------------------------------------
# config.tcl : layout settings of void_engine by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Design and tools
# =============================================================================

set design              void_engine
set threads             [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set kit                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform            $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner              slow_1p08V_125C
set fast_corner         fast_1p32V_m40C
set fast_macro_corner   fast_1p32V_m55C
set sp_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set tp_master           RM_IHPSG13_2P_256x32_c2_bm_bist

# =============================================================================
# Floorplan
# =============================================================================

# The die area is a parameter; the default is revision A's routed die. At
# 60% utilization the present netlist needs 9.30 mm2 (core 2.956 mm2 of
# macros plus 3.660 / 0.6 mm2).
set die_area_target     [expr {[info exists ::env(FLOW_DIE_AREA)] ? $::env(FLOW_DIE_AREA) : 10500000.0}]
set die_aspect          1.5
set die_margin          20.0
set site_width          0.48
set row_height          3.78
set track_x_pitch       0.48
set track_y_pitch       0.42

# Revision B lowers the north edge by 5% of the die height; 10 um more keeps
# its new grid cut clear of the last row. The strip holds rows and cells.
set revision_b_share    0.05
set revision_b_extra    10.0

# =============================================================================
# Macros
# =============================================================================

# A channel gives each active pin of the macros that it serves one track
# along it, a quarter spare, at 0.42 um on Metal3: 141 pins of a 512x64 need
# 74.0 um, 2 x 86 of the facing 256x32 rows 90.3 um, and 86 of one band row
# over a column 45.2 um, each drawn in whole rows. An apron outside a column
# mouth gives the same escapes one upright track each on Metal2 and Metal4 at
# 0.48 um (4.17 a um), 42.3 um. The pin band holds a 512x64's 64 capture
# flops, 207 ties and its hold cells, about 12,000 um2, at half density.
set macro_halo          5.0
set pin_channel         75.60
set band_channel        90.72
set band_edge_channel   45.36
set apron_width         42.24
set pin_band_rows       8
set abut_gap            4.8
set band_gap            150.0
set allowed_orients     {R0 MX}

# =============================================================================
# Pins
# =============================================================================

set side_pin_layer      Metal3
set side_pin_pitch      0.84
set end_pin_layer       Metal2
set end_pin_pitch       0.96
set south_pin_pitch     6.72

# =============================================================================
# Power grid
# =============================================================================

set rail_width          0.44
set metal5_width        2.2
set metal5_rows         14
set top_width           2.2
set top_pitch           37.8
set top_offset          10.0

# =============================================================================
# Scan
# =============================================================================

set scan_chains         16
set pclk_chain          15
set scan_flop_map {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# =============================================================================
# Placement
# =============================================================================

set signal_layers       Metal2-Metal5
set clock_layers        Metal4-Metal5
set place_density       [expr {[info exists ::env(FLOW_PLACE_DENSITY)] ? $::env(FLOW_PLACE_DENSITY) : 0.62}]
set place_seed          1
set route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set density_bin         100.0

# Pins on one tie cell, Liberty's fanout limit
set tie_fanout          8

# Resistance of one cut, in ohms, as the technology LEF gives it
set cut_resistance {
  Via1     20.0
  Via2     20.0
  Via3     20.0
  Via4     20.0
  TopVia1  4.0
  TopVia2  2.2
}

# =============================================================================
# Routing
# =============================================================================

# Global routing stops the run when the router foresees that detailed
# routing will not close. FLOW_ALLOW_CONGESTION=1 lets a trial run go on to
# see where the router ends.
set groute_stop         [expr {!([info exists ::env(FLOW_ALLOW_CONGESTION)] && $::env(FLOW_ALLOW_CONGESTION))}]
set hold_margin         0.1
# Ends left under this setup slack on global routes get a second repair, at
# this price of area for 1% of the period (the tool's default is 1.2). The
# nearest ends are the voxel inputs' threshold comparators, thirteen-gate
# ripple chains stretched along the south rows, which the first repair would
# not buffer or rebuild at the default price. Without the second repair this
# stage's worst setup slack was +0.032 ns, and sign-off's after routing
# -0.006 ns, on one of those chains.
set grt_near_margin     0.1
set grt_near_price      20
set routed_hold_margin  0.05
# Sign-off times the slow corner on 12% more wire capacitance than the
# extraction gives, which cost the worst routed paths 0.34 ns; the routed
# repair aims that far above zero.
set routed_setup_margin 0.4
# Sign-off allows a 150 ps clock edge at the registers at the typical
# corner, which is about 0.23 ns at the slow one. A clock gate further than
# gate_offset from the middle of its registers is moved back there, and one
# whose own edge is then slower than gate_slew at the slow corner gets
# gate_buffer.
set gate_slew           0.19
set gate_offset         10.0
set gate_buffer         sg13g2_buf_4
set antenna_margin      30
set antenna_diode       sg13g2_antennanp
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed          1

# Detailed routing that has not closed after this many seconds stops with its
# violations left, so that the run ends and reports them.
set route_time_limit    5400

# =============================================================================
# Sign-off ECO
# =============================================================================

# The ECO times unchanged nets on sign-off's own parasitics, so it keeps no
# setup margin and only this much for hold, against the estimates of the
# nets that it routes again.
set eco_hold_margin     0.01
