.. ---------------------------------------------------------------------------
.. route_closure.rst : floorplan and die for a routable design
.. ---------------------------------------------------------------------------

=====================================
Floorplan and die for routing closure
=====================================

1 Runs
======

All runs start from the synthesized netlist of 04b8d41 (177,545 cells), each
in its own build folder with the flow's scripts changed as the table says,
and were run through placement, and the better ones through the clock tree
and global route with ``FLOW_ALLOW_CONGESTION=1``. The router's routability
check routes a copy in detail without timing; its count of violations in
that first pass decides whether detailed routing is started.

2 Causes
========

On the 8.8 mm2 die of 04b8d41 the overflow lay in three places. The gaps
of the north band (60 um) carried every wire of the eight macros that face
its shared channel down to the accumulator, since the macros block Metal1
to Metal4. The mouths of the east channels carried the label banks' wires
and those of union-find entries that the placer had spread into the
channels. The placer also read the routing layer adjustments (0.65 on
Metal2) as lost room.

::

   [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill,
   up to 411% near (1958.4, 2030.4) um.
   [WARNING GRT-9042] The design will not route. A first detailed routing leaves
   350323 violations among 224972 nets

3 Results
=========

.. table:: Global route by floorplan and die

   ======================================  =====  ================  ================  ===================
   Change                                  Die    Placement         After the tree    Router check
   ======================================  =====  ================  ================  ===================
   none (04b8d41)                          8.8    8%, peak 227%     18%, peak 411%    350,323, no route
   placement without layer adjustments     8.8    7%, 208%          not run
   routability-driven placement            8.8    8%, 227%          not run
   gaps 150 um, channels 96 um             8.8    7%, 207%          not run
   both of the above                       8.8    5%, 205%          10%, 226%         not run
   both, die 9.6 mm2                       9.6    4%, 204%          5%, 206%          21,645, no route
   both, 112 um channels, soft blockages   9.6    4%, 205%          5%, 201%          16,248, no route
   at the channel mouths
   as above, union-find kept in the        9.6    34%, 2532%        stopped
   centre during global placement
   gaps and channels, die 10.5 mm2         10.5   under 1%          under 1%          routes
   ======================================  =====  ================  ================  ===================

The percentages are the share of the die that asks for more than detailed
routing fills with ease (GRT-9012); below about 1% the router prints no
share. With the wider gaps, placement against the full tracks and the
10.5 mm2 die, the router's check found the clock-tree database routable
(3,663 violations in the first pass, 1.0 a net where they lie), and the
detailed route ended with no violation and no open after 259 s on eight
threads.

The region for the union-find was removed before legalization, since the
legalizer keeps every other cell out of a region; the legalization before
that had already pushed the labeler and accumulator cells out of the centre
into the channels and the band, hence the overflow of that run.

4 Timing after routing
======================

The first extraction after detailed routing read -2.339 ns of setup slack
(TNS -9.2 ns) and 886 slew violations on a few nets of the dilation, whose
logic sat in two channels of the west column. The router had taken those
nets round the macro between them, about 1,400 um of wire behind a
sg13g2_buf_1. A repair on the extracted parasitics, with the changed nets
routed again, was added to the route stage and closed setup and hold:

.. table:: Routed design of the 10.5 mm2 trial

   ==========================  ===========  ===========
   Figure                      Before       After repair
   ==========================  ===========  ===========
   Setup, slow corner          -2.339 ns    +0.048 ns
   Hold, fast corner           +0.013 ns    +0.054 ns
   Router violations           0            0
   Antenna violations          0            0
   ==========================  ===========  ===========

768 capacitance violations remained at the 512x64 macros' read data pins.
The flow platform's copy of that macro's Liberty gives those pins a limit of
6.4e-14 pF, where the kit's own view gives 0.064 pF, so the flow and
sign-off now read the kit's view.

5 Not done
==========

The outline stays above the specification's 7 mm2: 10.5 mm2 is the smallest
die tried that routes. A die between 9.6 and 10.5 mm2 was not tried.
