=========================================
Trials after S2: clocks, routing and views
=========================================

The misses of run S2 (``runs/s2_full_signoff.rst``) were traced on its
databases, and each fix was tried on copies of them before it went into the
flow. None of the trials is a full run, and the next ``make signoff`` is
the first to carry every change.

1. Leaf buffers and the partition's clock gate
==============================================

``flow/scripts/cts_leaves.tcl`` runs after the tree is built. It moves each
leaf buffer that stands more than ``XFP_LEAF_DISTANCE`` (10 um) from the
median of its flops to that median, with its dummy loads, and lets the
legalizer find the sites. Leaf positions on S2's tree database, counted
against the centre of each leaf's flops:

==========================  ========  ===================
Leaf buffers                S2        S2 tree, moved
==========================  ========  ===================
Over 10 um from the flops   97        31
Over 20 um                  53        1
Over 30 um                  28        0
==========================  ========  ===================

The leaves still over 10 um serve hash file entries whose flops lie on both
sides of an SRAM column, 38 to 48 um apart.

``flow/scripts/cts_detach.tcl`` gives a clock gate that drives a
partition's clock pin alone an ICGx4 before the tree is built. On the first
trial the swap came after the tree, and the worst setup into the partition
before repair fell from -128.5 ps (S2) to -232.8 ps, because the tree had
balanced the partition's clock with the ICGx1's delay.

2. The partition's fast view
============================

Flat timing of S2 found hold 59.5 ps short at the partition's outputs where
the top's flow and sign-off saw it met. ``write_timing_model`` gives each
clock-to-output arc the delay of the latest register path. Timed in the
partition alone at FF without derates, ``push_state[7]`` has its earliest
register path at 215.6 ps and its latest at 436.8 ps, and the view's arc
read 399 ps. ``flow/scripts/abstract.tcl`` now writes the earliest and
latest register arrival of every output for the corners in
``XFP_HOLD_VIEWS`` (fast), and ``flow/scripts/hold_view.py`` scales each
clock-to-output arc of that view by their ratio (0.49 to 0.97 on S2's
partition). The view is used for hold alone, since setup is timed at SS.

The top of S2 was timed again with the scaled view in place of the old one:

=======================  ==========  ==========  ==============
Hold at FF (ps)          Old view    New view    Flat timing
=======================  ==========  ==========  ==============
WNS                      +2.3        -84.1       -59.5
TNS                      0           -5,759.7    -5,900.8
Worst endpoint           n/a         g_bank[7] wd_in[47]  g_bank[7] wd_in[47]
=======================  ==========  ==========  ==============

The new view shows the same miss at the same SRAM pin, 25 ps more
pessimistic, so the top's hold repair now sees it.

3. Repair on the routed wires
=============================

Each round of ``route_eco.tcl`` routes every signal net again, 35 to
45 minutes a round at the top and 20 in the partition, and each full reroute
put new detours on nets that had met the slew limit (partition: 18 slew pins
before round 1, 24 before round 2).

*Detailed routing in a new session.* One round on S2's routed top, loaded
from its database in a fresh session, with only the 188 changed nets
stripped: the router counted 3,445,866 violations in its first pass and
stopped with ``checkConnectivity break, net s_axis_tdata[36]`` and a
segmentation fault. The same on S2's partition gave 487,773 violations
halfway through the first pass, with no net stripped at all. The router
took over the wires of the design that it had routed in the same session
(below), not those of a database read afresh, so the repair stays in the
routing stage's own session.

*In the routing stage.* The partition's routing stage was run from S2's
global route with the repair keeping every wire but those of changed nets:

==============================  ==========================  ========================
Round                           S2 (every net routed again)  Trial (changed nets only)
==============================  ==========================  ========================
Round 1 start                   -30.8 / -1.5 ps, 18 pins     -30.8 / -1.5 ps, 18 pins
Nets routed again               15,435                       45
Round 2 start                   -2.3 / +0.7 ps, 24 pins      +5.5 / +5.0 ps, 9 pins
==============================  ==========================  ========================

Round 2 then only swapped the pins of one gate, which left two nets without
wires, and the stage stopped with ``Design has unrouted nets``: the old
script took a round that changed no cell for one that changed nothing. A
round now also counts the nets that the repair left without wires.

A full partition build with this repair (trial P8, below) routed clean. The
same repair at the top (trial T7, from the tree and global route of
section 1) did not hold: round 1 started at -2.9 / -12.1 ps with 105 slew
pins, changed 233 cells and rerouted 480 nets, and round 2 started at
-80.8 ps of setup; its repair then crashed with signal 11. The routed-wire
repair was therefore put back to routing every signal net again after each
round, keeping the 10 ps setup margin and the count of stripped nets.

5. Partition built with the changes
===================================

Trial P8 built the partition from a clean clone of commit c8b1f01 to GDS
(6 threads) and ran its sign-off, SIGNOFF OPEN with 24 passed:

==============================  ============  ============
Figure                          S2            P8
==============================  ============  ============
Sign-off setup (ps)             +0.9          +7.3
Sign-off hold (ps)              +3.1          +5.1
Slew pins over 0.32 ns at SS    5 (0.475)     7 (0.395)
Clock pins over 60 ps at TT     41 (247)      56 (258)
Port register skew (ps)         63.8          91.5
VDD_PF drop                     0.354%        0.352%
Routing stage (minutes)         69            78, on a loaded machine
==============================  ============  ============

The port register skew rose with the 34 leaf buffers that the partition
moved, so the move is now made at the top alone. The slow clock leaf is the
same one as in S2 (``u_state_file.g_entry[54]``), whose route crosses the
congested band along the SRAMs' lower edge.

6. Placement density of the partition
=====================================

The partition's congestion map shows its cells packed into one block beside
the SRAMs at the platform's density of 0.60, with 41% of the free area used.
A trial at 0.50 raised global routing's overflow from 393 to 606 (M4 249,
M5 284) and the wire length from 247,146 to 260,884 um, so the overflow is
not from the packing. The 15 routing cells left congested lie along the
SRAMs' lower edge (y = 57 to 58 um), where horizontal capacity is zero. The
density was left at 0.60.

7. Grid and margins
===================

* M9 strap pairs outside the partition at a fifth of the bump pitch (8 um)
  instead of half, so that each bump feeds two straps (plan, section 7.4).
  The feed points in ``signoff/xfp.toml`` were copied from the new
  ``power_sources.toml`` of a floorplan built with it. OpenROAD's static
  analysis of S2's tree database with the new grid put VSS at the worst
  cell 27% lower, about 1.8% of the supply if sign-off scales alike.
* ``SETUP_SLACK_MARGIN`` = 10 ps for every repair, the routed-wire repair
  included, since the flow ended S2 2.3 ps short with no margin.
* ``make signoff`` now runs the partition's sign-off beside the top's build.
