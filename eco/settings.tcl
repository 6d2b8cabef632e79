# -----------------------------------------------------------------------------
# settings.tcl : revision B's repair and routing settings
# -----------------------------------------------------------------------------

# =============================================================================
# Repair
# =============================================================================

# B repairs what its own change breaks. Revision A's routed repair aimed
# 0.4 ns above zero over the whole design; aiming as high here would reopen
# every path of A and spend the move limit on them.
set eco_setup_margin   0.05
# Just under zero, so that ends that meet hold narrowly get no padding. At
# A's 0.05 ns the repair padded 686 such ends over the whole die with 798
# delay cells, which cost 0.19 ns of setup.
set eco_hold_margin    -0.001
set eco_slew_margin    0
set eco_cap_margin     0
set eco_tie_cells      {sg13g2_tiehi sg13g2_tielo}
set eco_dont_use       {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Routing
# =============================================================================

set eco_route_time_limit 1800

# =============================================================================
# Placement
# =============================================================================

# The cells that the new edge displaces need room near the edge. The rows
# from the edge down are freed until they hold their cells at this density,
# so that the north region packs down as a whole. The incremental placement
# aims at the same density, or it would send the cells to the emptier centre.
# The freed rows stop early where their cells would pass the share of all
# cells kept for placement, which leaves the rest of the 25% limit for the
# repair's resized cells.
set eco_region_density 0.80
set eco_place_share    0.20

