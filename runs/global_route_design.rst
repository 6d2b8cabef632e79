.. ---------------------------------------------------------------------------
.. global_route_design.rst : global route of the design after the clock tree
.. ---------------------------------------------------------------------------

=========================================
Global route of the design
=========================================

1 Runs
======

``make -o build/DIR/3_place.odb -o build/DIR/4_cts.odb groute
FLOW_DIR=build/DIR FLOW_THREADS=4`` was run after the clock stage on the
placements of ``clock_tree_structure.rst``, with the adjustments of the
configuration (0.65 on Metal2, 0.50 on Metal3, 0.15 on Metal4 and Metal5).
The stage stops before repair when the router's routability check, which
routes a copy in detail without timing, says that detailed routing will not
close. Probes of the clock structure ran the clock stage up to the tree and
a global route of its own (``GRT-9012`` figures), without repair.

2 Results
=========

No run reached detailed routing. The placement alone already failed the
check, and the clock stage raised the overflow two to four times:

::

   [WARNING GRT-9042] The design will not route. A first detailed routing leaves 133649
   violations among 207468 nets, 9.8 a net where they lie (most dies close under 4, few
   over 5). The tightest area, (1713.6, 2044.8) (1742.4, 2073.6) um, asks for 301% of
   what detailed routing fills with ease; 12% of the die asks for over 100%

.. table:: Global route by placement and clock structure

   ===========================================  ===========  ===========  ================
   Database                                     Die over     Peak         Tracks over 115%
   ===========================================  ===========  ===========  ================
   c007fd0 placement (h3b)                      12%          253%         41,081
   h3b after the tree and repair                26%          621%         132,644
   17:53 placement (h3c)                        7%           238%         28,125
   h3c after the tree and repair                25%          922%         134,721
   h3c tree before repair                       26%          1086%        156,562
   h3c tree, no scan enable and reset trees     22%          842%         117,682
   h3c tree, gate copies per 32, no leaves      11%          314%         41,524
   h3c tree, copies per 32 with leaf buffers    21%          539%         99,841
   bb7d703 placement (h3d)                      8%           227%         32,606
   h3d after the tree and repair                26%          1080%        161,483
   h3d, tree of 164dcc5, after repair           18%          428%         73,307
   ===========================================  ===========  ===========  ================

Setup repair after the tree lowers the overflow a little; the structure
raises it. The gate copies per eight registers (about 6,000) are the larger
part: each copy takes the gate's enable and test enable to a new place, and
those nets then reach every group of a gate across its tile. With copies
per 32 registers and no buffers behind them (834 copies, a probe that
breaks the fanout limit) the route was barely worse than the placement's.
Copies per 32 with a buffer for each eight registers (2,892 copies, 5,172
buffers) gave 21% and a clock of 1.78 to 3.66 ns before repair, worse on
both counts than copies per eight, so the committed stage keeps copies per
eight. The rebuilt scan enable and reset trees add about a quarter to the
overflow over the chains they replace.

The committed tree, which legalizes the gate copies with the registers
free to shift, eases the route (18% against 26%), but the check still reads
339,436 violations in a first detailed routing, 438% at (1757, 2030) um in
the north band's shared channel.

The crowded places are the top of the east column at (2800 to 3600, 1500 to
1900) um, where the label banks' channels open into the centre, the north
band's shared channel near (1700 to 1900, 2030) um, and the top of the west
column. Half of the nets listed there are repair buffers' nets, then
u_label, u_accum, u_resolve and the trees' nets.

3 Not done
==========

Detailed routing, antenna repair, fill, the GDS and the hand-off views were
not run on the design: the rules of the flow start detailed routing only on
a route that the check finds routable. The view scripts were run once on
the clock stage's database in place of a routed one (abstract and fast
model written); the GDS merge and the final stage are untested on this
netlist. The floorplan needs room in those channels, or the gate copies
need to be made before the last placement pass, before the route can be
judged again.
