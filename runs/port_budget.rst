.. ---------------------------------------------------------------------------
.. port_budget.rst : port budgets in the flow, runs slack_before to budget_a
.. ---------------------------------------------------------------------------

======================================================================
Port budgets in the flow, runs slack_before, budget_1 and budget_a
======================================================================

1 Cause
=======

The constraints count each port's budget from the register nearest the
clock's mean arrival (``at_mean_arrival`` of sign-off's SDC helper), and
the timer places it when the constraints are read. Sign-off reads its
parasitics first and times one corner to a session, so each corner gets the
register nearest its own mean. The layout tool loads the slow and fast
corners together, and ``at_mean_arrival`` then takes one register that is
near the mean at both. On clear_a that register arrived 51 ps before
sign-off's at the slow corner, so every stage behind the clock tree saw the
input paths 51 ps better than sign-off does. The flow also read the
constraints before the stage's parasitics, so the register was picked on
arrivals without wires.

The ECO rounds, which time on sign-off's own parasitics, left
``vin_data[112]`` to ``u_input.entry_volume[0][7]`` at +0.044 ns, and
sign-off read -0.005574 ns (``runs/record_clear.rst``, section 5).

2 Mend (commit 16e4c0d)
=======================

- ``constraints/void_engine_common.sdc``: ``port_budget CLOCK max|min``
  gives the words of each budget. With one corner loaded, as in sign-off,
  and before the tree, they are ``at_mean_arrival``'s, so sign-off's
  constraints do not change. With more than one corner, the late (``-max``)
  budgets count from the register nearest the mean of the slowest corner
  loaded, where setup binds, and the early (``-min``) ones from the register
  nearest the mean of the fastest, where hold binds, as sign-off takes each
  with that corner alone. The SRAMs, which the layout tool's form of the
  helper counts among the registers, are left out, as sign-off leaves them.
  OpenSTA keeps a reference pin for each of ``-max`` and ``-min``: a probe
  that set two on one port timed setup from the first and hold from the
  second.
- Every stage behind the tree, of the flow and of revision B's ECO, reads
  the constraints only once its parasitics are in (the placement estimate,
  the extraction, or sign-off's files), through ``read_constraints`` in
  ``flow/setup.tcl``.

A layout session with both corners, clear_a's database, sign-off's own
parasitics of clear_a and the new constraints reads the failing path at
-0.0063 ns, against sign-off's -0.005574 ns. Its registers arrive within
0.3 ps of sign-off's: at the slow corner 2.45735 ns against 2.45714 ns
(mean 2.45740 ns), at the fast corner 1.19439 ns against 1.19434 ns. They
are other registers by name, since the two forms of the helper rank by
slightly different arrivals.

3 The test before the mend, run slack_before
============================================

Sign-off's slack check on clear_a's build at 15a554f, with the row
``void_engine:slack:setup/func/slow_1p08V_125C`` taken out of
``tb/pending`` (``signoff run signoff/void_engine.toml --only slack -j 4``,
its own output folder, 736 s):

::

   FAIL  slack        35 of 36 items passed, 736 s
         fail setup/func/slow_1p08V_125C: -0.005574 ns (at least 0),
         vin_data[112] to u_input.entry_volume[0][7]$_DFFE_PP_/D;
         1 of 47379 endpoints miss, by 0.005574 ns in all

4 The budgets alone, run budget_1
=================================

Laid out again from synthesis with the mend (working tree of 16e4c0d
without the global-route change below). Synthesis, floorplan and placement
came out byte for byte as clear_a's, since before the tree the
constraints are the same; the tree stage onward differs.

.. table:: Worst setup slack by stage, clear_a and budget_1

   ======================================  ==============  ==============
   Stage                                   clear_a         budget_1
   ======================================  ==============  ==============
   Tree, placement estimate                +0.194 ns       +0.277 ns
   Global route, after repair              -0.270 ns       +0.032 ns
   Sign-off parasitics of the route        -0.096 ns       -0.006 ns
   Sign-off parasitics after ECO round 1   +0.044 ns       -0.001 ns
   ======================================  ==============  ==============

The flow's figures now follow sign-off's. What is left is a real near
miss: ``vin_data[0]`` to ``u_input.entry_start[0][0]``, at -0.0014 ns on
sign-off's parasitics of the first ECO round. It is lane 0's threshold
comparator, a chain of thirteen ``sg13g2_a221oi_1`` (the kit's only size)
strung from x = 218 to 527 um along the south rows, then about 200 um to
its last two gates and its flop at x = 721 to 727 um, with edges up to
0.50 ns at the slow corner. The capture flop is clocked 0.28 ns before the reference register's late
arrival, most of it the 5% derate on both sides of the tree, for which
a port path gets no reconvergence credit.

Three trial ECO rounds on budget_1's first-round database and sign-off
parasitics, each taken back:

.. table:: Trials on the last near miss

   ==========================================  ==================================
   Trial                                       Result on sign-off's parasitics
   ==========================================  ==================================
   Repair at an area price of 20 for 1% of     -0.001 ns, no cell changed
   the period
   Repair with its last steps for near         -0.001 ns, no cell changed
   misses (no ``-skip_last_gasp``)
   A buffer (``sg13g2_buf_2`` or ``_4``) in    every one 106 to 227 ps worse; the
   front of each of the path's 22 loads,       original net keeps sign-off's wire
   timed one at a time                         on the driver's side, so no trial
                                               could show a gain
   ==========================================  ==================================

The price is ``set_opt_config -area_per_period``. Resizing each cell of
the path to each other size of its kind, timed alone, gained nothing
either (the flop at ``sg13g2_sdfrbp_1``: -0.0014 ns). The next change
was therefore made before routing.

5 Second repair at global route, run budget_a
=============================================

At global route the repair had left the comparator chains at +0.04 to
+0.06 ns on the estimates: the rows where it would buffer or rebuild logic
were taken back, since at the tool's price they cost more than they
gained (RSZ-9933: at that slack 1% of the period was worth 2.7% of area).
The stage now runs
a second setup repair, on the ends under 0.1 ns only, at a price of 20
(``grt_near_margin``, ``grt_near_price`` in ``flow/config.tcl``), and sets
the price back to 1.2 for the stages after it. The margin covers the 38 ps
by which budget_1's global-route figure overstated sign-off's after
routing.

That repair sized up 8,523 cells and down 9 (8,532 in all), swapped pins
on 664, and added 1.0% of cell area. Global route read +0.146 ns after
repair (budget_1: +0.032 ns), with 7,648 gcell edges over the adjusted
capacity by 20,979 tracks before repair, as in budget_1; detailed routing
ended with no violation.

.. table:: ECO rounds of budget_a, sign-off's parasitics

   ==================================  ===========  ===========  ===========
   Round                               Slow setup   Fast hold    Pins over
   ==================================  ===========  ===========  ===========
   Round 1, before repair (5_2_route)  +0.151 ns    +0.026 ns    4 (load)
   Round 1, after repair               +0.151 ns    +0.026 ns    0
   Round 2, before repair (5_3_eco)    +0.151 ns    +0.026 ns    0
   ==================================  ===========  ===========  ===========

The first round added 2 cells for the four load pins and routed 16 nets
again; the second changed nothing. The flow's own extraction of the final
database reads +0.254 ns setup and +0.061 ns hold (fast corner), with no
antenna violation. The final DEF has sha256 c51e5492.

6 Whole sign-off, run signoff_budget
====================================

``signoff run signoff/void_engine.toml -j 4 --record`` at 16e4c0d on
budget_a's build, with no slack row in ``tb/pending``, took 107 minutes:
SIGNOFF OPEN, 28 checks pass, and only the outline goal is open.

::

   PASS  slack        36 of 36 items passed, 1384 s
   PASS  clocks       16 of 16 items passed, 2050 s
   PASS  mutants      2 of 2 items passed, 6398 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN void_engine (not signed off): 28 passed; open: goals;
   not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures, clear_a and budget_a

   ==========================  ==================  ==================
   Figure                      signoff_clear       signoff_budget
   ==========================  ==================  ==================
   Setup, slow corner          -0.006 ns           +0.151 ns
   Hold, worst corner          +0.022 ns           +0.026 ns
   Cell area                   2.917 mm2           2.972 mm2
   Wire length                 13.83 m             13.82 m
   Power, workload             109.9 mW            110.0 mW
   IR drop, VDD and VSS        0.055%, 0.122%      0.054%, 0.122%
   Clock edge, typical         130.5 ps            130.9 ps
   Mutants, all and control    26/30, 16/20        26/30, 16/20
   Coverage, lines, branches   98.8%, 97.3%        98.8%, 97.3%
   ==========================  ==================  ==================

The worst setup path is ``vin_data[33]`` to ``u_input.entry_start[0][2]``
at +0.151225 ns, the figure that the flow's ECO rounds gave on sign-off's
parasitics. Sign-off's register for the late budgets at the slow corner is
``u_accum.sums_history_1[100]``, at 2.464 ns. The same 8 mutants survive
as on clear_a. The RTL check leaves 393 of 68,795 compare points to random
cycles.

7 Project checks, run checks_budget
===================================

A clean clone of 16e4c0d with an empty build folder and HOME rebuilt the
layout with ``make final`` at eight threads; its final DEF is budget_a's
(sha256 c51e5492). The checks ran there at four threads:

.. table:: Project checks on budget_a

   ===========================  ==============================  ==============================
   Check                        clear_a                         budget_a
   ===========================  ==============================  ==============================
   Accumulator's clear          +2.502 ns, hold +0.964 ns       +2.159 ns, hold +1.188 ns
   pclk link half's clear       +10.622 ns                      +10.627 ns
   vclk link half's clear       +5.175 ns                       +5.019 ns
   Link order, limit 6.90 ns    0.270 ns                        0.472 ns
   Commit order, limit 7.26 ns  2.155 ns                        2.018 ns
   vclk insertion, limit 3.0    2.409 to 2.989 ns               2.406 to 2.935 ns
   vclk skew, limit 0.6         0.580 ns                        0.529 ns
   Floorplan and scan targets   pass                            pass
   Scan flush                   16 of 16                        16 of 16
   Equivalence to the RTL       proved                          proved
   Views read back              2 of 9 ports fail               3 of 9 ports fail
   ===========================  ==============================  ==============================

``make check-reset-timing-fault`` still fails both orders on its broken
copy. On budget_a ``vin_ready`` shows a ``vrst_n`` from the second vclk
edge (5.957 ns against 6.601 ns), one edge earlier than on clear_a.

The views check (``make views``, then ``make check-views`` against
signoff_budget's output) fails on ``apb_paddr[8]`` at every corner, for
which sign-off's timing facts hold no setup slack, and on ``vin_valid`` and
``vin_data[1]`` at the slow corner, where the models read +0.469 and
+0.097 ns against the +1.042 and +0.508 ns that sign-off gives the
endpoints whose worst path those ports start (-0.346 ns allowed). A layout
session on budget_a with sign-off's parasitics and both corners times the
ports' own worst paths at +0.56 ns (``vin_valid`` to
``u_input.entry_start[1][1]``) and +0.18 ns (``vin_data[1]`` to
``u_input.entry_start[0][0]``), endpoints whose worst paths start at other
ports, within 0.09 ns of the models. The check is left as it is and stays a
listed miss. The other six ports agree within -0.184 to +0.021 ns.

8 Not checked, and weak points
==============================

- The register of each budget is picked on the parasitics of the stage.
  Only the ECO rounds read sign-off's own; there the registers arrived
  within 0.3 ps of sign-off's (on clear_a). The final stage's, picked on
  the flow's extraction, arrive 13 ps (slow, late budgets) and 12 ps (fast,
  early budgets) before sign-off's on budget_a. The stages before routing
  pick on estimates and were not compared.
- The second repair at global route sized up cells wherever an end lay
  under 0.1 ns, not only on port paths: 1.0% more cell area, 2.972 mm2
  routed against clear_a's 2.917 mm2.
- The trial that buffered the near miss in the ECO timed each buffer with
  sign-off's wire left on the driver's net, so it could not show a gain;
  a trial with the nets estimated again was not run.
- Revision B's ECO was not run on budget_a; its figures remain those of
  clear_a (``runs/revision_b_strip.rst``).
- The four-state runs, an RTL check, were not run again; the RTL is
  unchanged since 08507c8.
- No ``make signoff`` release run was made at 16e4c0d; its steps for
  revision A were run one by one as above.
