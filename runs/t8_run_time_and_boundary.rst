==================================================
Trials after S2: run time, clock tree and boundary
==================================================

Run S2 needed about seven hours for ``make signoff``, and its misses at the
boundary of the two levels were found only by flat timing. The trials below
were made on copies of S2's databases. None is a full run: the next
``make signoff`` is the first to carry every change.

1. Wall time of run S2
======================

The stage logs of S2 give the wall time of each stage (10 threads, other
work on the machine at the same time). The top's stages after placement
waited for the partition's finished views.

==========================  ===============  ===============
Stage                       Partition        Top
==========================  ===============  ===============
Synthesis                   1 min            8 min
Floorplan and placement     8 min            24 min
Clock tree and its repair   1 min            36 min
Global route and repair     11 min           35 min
Detailed route and repair   69 min           170 min
Fill and final report       5 min            23 min
Views (three corners)       2 min            n/a
Sign-off command            about 40 min     about 70 min
==========================  ===============  ===============

In the top's clock tree stage, ``repair_timing`` took 1,549 s, and 1,281 s
after global routing, most of it for hold (2,457 and 357 hold buffers). The
router's pin access took 538 s at every detailed route. Of the top's sign-off,
the RTL comparison took 4,075 s, mutants 3,460 s and DRC 3,271 s, run side
by side.

``make signoff`` now places the top against the placed partition's views
while the partition is routed (``abstract_place``), and builds the top's
clock tree and later stages against the finished views. The abstract LEF is
the same at both stages, because ``abstract.tcl`` writes one obstruction over
the whole outline on M1 to M6 (the written one covered 99.383 um of height
when placed and 100.337 um when routed). Each level has its own pinned
thread count (``AUTOMATON_CORES``, ``TOP_EARLY_CORES``, ``NUM_CORES``).

2. Repair on the routed wires
=============================

Trial T7 (last session) kept the wires of unchanged nets and rerouted only
the changed ones, in the routing stage's own session. The router's first
pass then found 3,494 violations, setup fell from -2.9 to -80.8 ps, and the
next repair crashed (signal 11). Trial E1 ran one such round on S2's routed
top read into a new session: the repair changed 222 cells and 544 nets, and
the router stopped with ``checkConnectivity break`` on nets such as
``core_rst_n`` and ``clamp_enable``, then crashed (signal 11).

In both, the repair's own global route of the whole design, which the
repair needs for its estimates (without it, RSZ-0074), had replaced the
global routes of every net. The router then found wires that lay outside
their new guides and redrew nets far from the changed ones.
``route_eco.tcl`` now records the guides that the wires were drawn in,
gives them back to every net that keeps its wires after the repair, and
keeps the new guides only for the nets it reroutes. Saving and restoring
the guides of the partition's 16,321 nets took 3.3 s and 2.2 s, and the
restored guides equal the saved ones. The repair's global route is made
afresh at the start of each round. Trial T8 (section 4) is the first run of
it.

3. Hold and setup across the levels
===================================

``scripts/flat_timing.py`` now times setup and hold at both SS and FF in
every mode (it timed setup at SS and hold at FF only). On S2's final
netlists and parasitics:

========  ============  ===========  ============  ===========
Mode      SS setup      SS hold      FF setup      FF hold
========  ============  ===========  ============  ===========
func      -15.1 ps      -27.4 ps     +362.0 ps     -59.5 ps
pf_off    -15.1 ps      -27.4 ps     +362.0 ps     -25.1 ps
shift     +833.2 ps     +0.2 ps      +1,037.5 ps   -59.5 ps
========  ============  ===========  ============  ===========

Hold at SS misses at partition outputs, which the top's flow and sign-off
time with the slow view, whose clock-to-output arcs have the latest
register path. The slow view is needed for setup, and the sign-off command
takes one view a corner, so ``abstract.tcl`` now also writes a copy of the
slow view whose arcs have each output's earliest register path
(``xfp_automaton_slow_hold.lib``, XFP_SPLIT_VIEWS). The top's clock tree,
global route, routed-wire repair and stage reports read it with
``read_liberty -min`` (``hold_views.tcl``), which in a test in sta changed
the min arrival of ``match_vector[24]`` at SS from 599.6 to 247.3 ps and
left the max arrival as it was. Timing computed before the read has to be
dropped (``sta::delays_invalid``), or it stands. On P8's routed partition
the copy's 84 arcs are scaled by 0.51 to 0.96. The sign-off command still
reads the slow view for both checks at SS, so the hold at SS across the
boundary is judged by flat timing alone.

4. The ingress register and the clock tree (T8, T9)
===================================================

In S2, 2,872 endpoints missed hold after the top's tree, worst -144.8 ps at
``u_front/u_ingress/beat_data[63]``, and each input bit of the stream took
about a dozen hold buffers. In S2's final database at FF the input's
reference register (nearest the mean arrival) is clocked at 502.5 ps and
``beat_data[97]`` at 639.3 ps, of which 114.7 ps is the leaf buffer
``clkbuf_leaf_123_clk_regs`` with its wire.

Trial T8 built the top's tree on S2's placement with the flow of 973f457,
which split every leaf whose sinks spread over more than 30 um (width plus
height) and gave the far half a copy of the leaf buffer. On T6's tree 325
of about 1,480 leaves were that wide, up to 77 um, and 43 were left after
the split. Trial T9 also moved every branch buffer standing more than
20 um from the median of its loads to that median, because in T8 the
level-4 buffer ``clkbuf_4_12_0_clk_regs`` stood at x = 195.9 um, on the
edge of a stack SRAM column, and drove 19 leaf buffers from x = 95 to
172 um; the ingress leaf ``clkbuf_leaf_121_clk_regs`` took 129.7 ps at FF,
most of it wire, and ``beat_data[63]`` still started hold repair at
-138.0 ps.

==============================  ==========  ==========  ==========
After the tree (placement RC)   T6          T8          T9
==============================  ==========  ==========  ==========
Leaf copies / branch moves      0 / 0       455 / 0     455 / 84
Hold endpoints before repair    2,524       2,579       5,106
Worst hold before repair        -125.4 ps   -138.0 ps   -139.5 ps
Hold buffers                    2,078       2,577       not run
Setup after repair              +3.3 ps     -26.8 ps    not run
==============================  ==========  ==========  ==========

Both changes moved buffers after the builder had balanced the tree, and
both made it worse: the copies shortened some leaves' latency against
their neighbours', and the branch moves lengthened the wire from each
moved buffer's parent. T9 was stopped in its hold repair, and both changes
were taken out again (1846c0b). The cause stands: the builder's branch
points fall on SRAMs and the legalizer puts the buffers at their edges. A
fix has to act before the tree is balanced, for example by a blockage that
keeps the builder's buffers off the SRAM columns, and was not tried.
After global routing T8 read setup -10.1 ps and hold +2.2 ps, with 2,897
hold buffers and no overflow; its global route stage took 53 minutes, of
which pin access 19 and repair 29, on a machine at a load of about 22.

5. Routed-wire repair in T8
===========================

T8 routed its global route with the router's ``Number of violations = 0``
after 74 minutes of routing (load about 20 on 15 cores, 8 threads), and
the repair of 973f457 then ran on the extracted wires:

::

   [INFO FLW-0970] ECO round 1: setup -18.6 ps, hold -21.5 ps, 79 pins over the slew limit.
   [INFO FLW-0972] ECO round 1: 345 cells new or resized, 706 nets with new pins and 315 without wires routed again, 89205 nets kept.
   [INFO DRT-0199]   Number of violations = 4539.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0970] ECO round 2: setup 11.2 ps, hold -5.5 ps, 0 pins over the slew limit.

The router's first pass over the kept wires still found 4,539 violations
and redrew nets around them, but the nets kept their global routes, and
setup after the round is +11.2 ps where T7 read -80.8 ps:

=================================  ==========  ==========  ==========
After the first repair round       S2 (full)   T7          T8
=================================  ==========  ==========  ==========
Nets routed again                  all         480         1,021
Router, first pass violations      n/a         3,494       4,539
Setup (ps)                         -12.5       -80.8       +11.2
Hold (ps)                          0.0         +4.4        -5.5
Pins over the slew limit           36          0           0
Round's routing time               about 45    about 25    32.6
=================================  ==========  ==========  ==========

Of T8's 32.6 minutes, 14.3 went to the router's pin access, which it does
for the whole design in every call, and 18.3 to routing, on a machine at
about twice its cores. The second round changed 14 cells and rerouted 61
nets, and took 26.2 minutes (pin access 12.4, routing 13.8) to end with
``Number of violations = 0``: with the kept wires the router still passes
over the whole design, so a round costs about the same however little it
changes. The routing stage took 2 h 53 min in all. After the second
round the stage report on the extracted wires reads setup +11.2 ps and
hold +5.0 ps (+5.1 ps in shift), 3,028 hold buffers, router DRC 0 and no
antenna net, against S2's partition views without the hold-scaled copies.
T8 was not taken to GDS or sign-off. T8's clock tree still had the split leaves of section 4,
which were taken out afterwards.

6. Hand-off views and the clamps
================================

``make views`` (c09ee64) on S2's databases found 34 partition outputs
(``match_valid``, ``table_done`` and ``table_read_data[31:0]``) that reach
a hold buffer on VDD before their clamp, whose input floats while VDD_PF is
off. The four-state simulation did not show it, since an unknown input
through the buffer is still forced to 0 by the clamp. From c9ce051 the 149
partition output nets are do-not-touch from the floorplan (CI's placement
of c9ce051 logs ``149 partition output nets held free of buffers up to
their clamps``), so hold is repaired behind the clamps. The views check
also showed that the partition's views counted the constraints' 5 fF output
load into each output arc, which the top adds again (13.8 ps on one arc);
the views are now written without it.
