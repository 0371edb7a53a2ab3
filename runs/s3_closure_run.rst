=====================================
Run S3: the first single make signoff
=====================================

Run S3 started ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=8
NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` in a clean clone of
commit 25451d1, on a machine that was otherwise idle but for the trials
below. The partition's routing stage stopped after 42 minutes, and the run
was started again in the same clone and build folder at commit bd4fab5,
which changes only ``route_eco.tcl``. Every stage before the partition's
routing was found up to date by its inputs' content and was not run again,
so the figures are those of a clean run of bd4fab5 with the same thread
counts. It is not a single invocation.

1. Wall time
============

The stages' own elapsed times are given below. The top's synthesis and
placement ran beside the partition's flow, and the partition's sign-off
beside the top's flow from the clock tree on.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        12          6 threads
Partition, routing stage (second start)     21          first start: 29, then RSZ-0074
Partition, fill, final report, views        8
Top, synthesis to placement                 23          8 threads, beside the partition
Top, clock tree                             14          11 threads
Top, global route with repair               23
Top, routing stage with two repair rounds   55          first route 23 (pin access 3)
Top, fill, merge and final report           11
==========================================  ==========  ================================

2. Partition
============

The first start ended in the second repair round::

   [INFO FLW-0970] ECO round 2: setup 14.1 ps, hold 5.0 ps, 3 pins over the slew limit.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew2728/Y' and net 'net2727' at grid (77805, 78945): found route to 1 pins, expected 10

Timing was met after the first round, and the round was run only for three
slew pins that ``repair_design`` had left. Commit bd4fab5 runs a round for
slew alone only while the slew count still falls, and keeps what a repair
changed before an error. On the second start the routing stage ended with::

   [INFO FLW-0973] ECO round 2: timing met and 3 slew pins left after the last round, no further round.

The partition's sign-off gave SIGNOFF FAIL. IR drop passed on both nets,
the first time for this level, with the local M5 straps of P9 (VDD_PF
0.233%, VSS 0.220% against 0.3%), so the pending row is stale. Port
register skew passed at every corner (49.3 ps at SS). Setup and hold
passed. What failed:

* routing: 12,792 markers of the router's own checker on the layout read
  back from the database (7,266 M2 minimum area, 3,585 corner spacing on
  M2 to M4, 1,219 M4 minimum area, 680 M3 minimum area, the rest end of
  line and spacing), and 6 wires missing from the GDS
* drc: 7,960 deck markers in the 36 sampled windows (6,868 V1 enclosure by
  M2, 877 and 196 corner spacing on M3 and M2), which stock blocks do not
  have; lvs fails on the same 6 missing wires
* clocks: 3 of 5,974 clock pins over 60 ps at TT, worst 95.3 ps at
  ``u_tables.start_state[10]`` (41 pins, 247 ps in S2)
* electrical: 3 pins over 0.32 ns at SS, worst 0.337 ns at
  ``step_symbol[6]``'s D input, on a net driven by an ``AO22x1`` that the
  repair did not resize (5 pins, 0.475 ns in S2)

The router had counted no violation at the end of either pass. The cause,
found with the trials of section 4, is the extraction that ended the repair
rounds, which drops the router's patches.

3. Top
======

The flow's reports at each stage of the top are given below.

====================  =========  =========  ============  =============
Stage                 Setup      Hold       Hold buffers  Note
====================  =========  =========  ============  =============
Clock tree            +6.2 ps    -94.8 ps   2,030         RSZ-0064
Global route          -1.8 ps    -56.1 ps   2,887         RSZ-0064
Routed, round 1       -11.7 ps   -66.2 ps                 54 slew pins
Routed, round 2       -59.7 ps   -41.2 ps                 12 slew pins
Final report          +7.9 ps    +4.6 ps    3,070         router DRC 0
====================  =========  =========  ============  =============

The hold repair after the tree stopped with RSZ-0064 at the stream's input
registers, which the tree clocks about 130 ps after the mean arrival that
the port budgets count from (``s_axis_tdata[5]`` at global route: clock
network delay 416.1 ps for the input, 546.95 ps at ``beat_data[5]``, slack
-56.1 ps behind five hold buffers). Round 1 rerouted 1,515 nets and lost
48 ps of setup, round 2 recovered it.

The top's sign-off gave SIGNOFF FAIL with 22 checks passed. Setup and hold
passed in every mode (+3.5 ps setup at SS from ``m_axis_tready``, +4.6 ps
hold at FF), and so did the RTL comparison (11,591 of 12,062 registers'
next states proved, the rest simulated in 64 random runs, every output,
clock, reset and macro input proved), so the packed ``beat_second`` of
107fae7 is confirmed; both checks failed only on their stale pending rows.
Routing, DRC and LVS passed. Open:

* electrical: 23 pins over 0.32 ns at SS, worst 0.420 ns at
  ``u_regport/u_handshake/_696_/A1``, on the register port's read data
  nets (22.1 fF at ``wire21474``). The flow's own reading before the last
  round was 12 pins, and the round does not count what it leaves
* clocks: port register skew 73.9 ps at SS (89 of 502 port registers over
  62.5 ps, ``u_verdict/u_queue/head_data[34]`` 73.9 ps after the mean), 72.3
  ps at TT, 73.1 ps at FF; clock slew 63.2 ps at TT on 4 of 11,662 pins
* ir: VSS 2.123% at ``clkload10`` (204.55, 4.32), on the south edge below
  the stack SRAM columns, against the top's 2.1% share; VDD 1.969% and
  VDD_PF 1.593% pass
* levels: the partition's FAIL

The project's checks on the final databases:

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Scan shift                      SCAN PASS, 16 chains, longest 1,195 (2.1% over the mean)
Four-state                      FOUR-STATE PASS, after its bad case was mended (below)
Regions, rails, SLVT            LAYOUT PASS, SLVT 0.6% (top) and 0.7% (partition)
IR per rail (x 1.25)            IR PASS: VDD 2.461%, VDD_PF 2.283%, VSS 2.929%
Flat timing                     FAIL: SS setup -14.9 ps (3 endpoints), SS hold -4.1 ps,
                                FF hold -6.3 ps (52 endpoints); S2 had -15.1, -27.4, -59.5
Views: abstract, parasitics     PASS
Views: power intent             PASS, 149 partition outputs with clamps as their only loads
Views: models                   FAIL: 312 of 329 ports within 3 ps (setup), 297 (hold);
                                worst +93.7 ps at ``scan_in[14]``
==============================  ==========================================================

Two faults of the flow itself were found. The four-state check stopped on
its bad case, which connects loads to the partition's output nets, now
do-not-touch (ODB-0373), so the real check never ran; the case now clears
that flag first, and the check then passed on S3's netlists. The IR per
rail check ran beside the top's sign-off, before its report existed, and
failed on the missing file; ``make signoff`` now runs it after both levels'
sign-off. Both were run again by hand on S3's databases for the figures
above.

The power intent check passing confirms c9ce051: no hold buffer stands
between a partition output and its clamp.

4. Trials
=========

T10, port register leaves on earlier branches
---------------------------------------------

On the top placed by S3, with the placed partition's views, each leaf whose
stream input registers missed hold by more than 40 ps after the tree was
to be hung on a nearby branch net that arrives earlier, timed and kept only
if its worst hold improved with setup above 100 ps. Of 214 flip-flops
within four gates of the stream's ports, 58 leaves qualified. The first
three moves made hold worse, and the trial was stopped::

   [INFO FLW-0982] clknet_leaf_58_clk_regs kept on clknet_4_14_0_clk_regs (hold -259.7 ps, setup 156.5 ps): clknet_2_1_0_clk gave hold -442.4 ps (expected -156.3), setup 1.3 ps.
   [INFO FLW-0982] clknet_leaf_52_clk_regs kept on clknet_4_14_0_clk_regs (hold -254.1 ps, setup 267.6 ps): delaynet_262_clk gave hold -421.0 ps (expected -158.7), setup -152.6 ps.

The worst hold of these leaves includes the paths that their flip-flops
launch, and those miss as well once the leaf arrives earlier. The input
registers and their next stage are late together, so moving leaves alone
trades one hold miss for another. This is the fourth attempt at the top's
tree after T6, T8 and T9. The script was not committed.

P10, slew drivers sized up
--------------------------

The partition's routing stage was run again from S3's global route with
``route_eco.tcl`` sizing up the driver of every net that the extraction
still shows over the slew limit. The ``AO22x1`` became an ``AO22x2``, and
the second round started with no slew pin::

   [INFO FLW-0977] ECO round 1: 1 slew drivers sized up.
   [INFO FLW-0970] ECO round 2: setup 15.2 ps, hold 5.0 ps, 0 pins over the slew limit.

P11, the partition routed without repair
----------------------------------------

The same stage with ``XFP_ECO_ROUNDS=0`` gave a database that the sign-off
command's routing and drc checks passed (``--only routing,drc``)::

   PASS  routing      5 of 5 items passed, 95 s
   PASS  drc          3 of 3 items passed, 370 s

So the markers of section 2 come from the repair rounds, which rerouted
113 nets and kept the wires of 15,190 others with their drawn global
routes. The router's count after those rounds was 0, so only sign-off
showed them. Trial T8 at the top had been judged by that count alone.

P12, every net rerouted in the repair rounds
--------------------------------------------

P10's stage again, with every signal net's wires destroyed after each
round's repair and routed again from the global routes, as in S2. The
second round started at setup +13.0 ps, hold +2.1 ps and no slew pin, and
the sign-off command (``--only routing,drc,lvs,electrical,clocks,slack``)
found the same faults as in S3::

   FAIL  routing      4 of 13 items passed, 130 s
         fail rules/Min_Area/M2: 7282 in .../routing/violations.txt
   FAIL  drc          2 of 8 items passed, 276 s
         fail rule/V1.M2.EN.2: 6954 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs          6 of 7 items passed, 32 s
         fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS

Its electrical check passed (the stale pending row aside), which confirms
P10's sizing, and clock slew was 93.8 ps on 6 pins. Rerouting every net
does not remove the markers, so that change was not kept.

P13, the routed partition routed again
--------------------------------------

P11's final database was read into a new session and given to
``detailed_route`` again with no change, which found no violation and kept
its wires. The sign-off routing check passed on the result. A second
routing pass alone, in its own session, does not make the markers.

P14, extraction alone
---------------------

P11's final database was read into a new session and extracted with
``extract_parasitics`` as the repair rounds do, and written as DEF. Its
nets held 35,483 patch rectangles before and none after, with 33,286 wire
segments written against 487,140: the extraction rewrites every wire and
drops the router's minimum-area patches. The first marker of S3's routing
check, M2 minimum area on ``_00008_`` at (2.601, 33.399) um, is the place
of the first patch in P11's DEF.

This is the cause of the markers. Each repair round starts with an
extraction, and in S3 the partition's rounds ended on the reading that
found timing met, so the routing stage wrote the stripped wires. The top's
rounds ended on a detailed route, which had put every patch back (its
second round's router started with 6,430 violations), and the top passed.
The repair now runs the router once more whenever an extraction was the
last change to the wires (commit ca8dd85).

P16, the fix on S3's partition
------------------------------

P10's stage again with ca8dd85: after the second round's reading (setup
+15.2 ps, hold +5.0 ps, no slew pin) the router ran once more::

   [INFO FLW-0978] Routing again after the last extraction.

The sign-off command (``--only routing,drc,lvs,electrical,clocks,slack``)
then passed routing, DRC (3 of 3 items, the 6 missing wires gone too),
LVS, slack (setup +15.0 ps, hold +5.0 ps) and electrical, which failed only
on its stale pending row. The one item left open was clock slew at TT:
95.3 ps on 3 of 5,974 pins, at ``u_tables.start_state[10]``, [8] and [11],
the far flops of the leaf ``clkbuf_leaf_15_clk_regs`` (a ``BUFx24``), which
also clocks both transition SRAMs, 32 and 50 um away, hung there after the
tree by ``cts_repair.tcl``.

P17, one SRAM on each leaf
--------------------------

S3's partition again from the clock tree on, with ca8dd85 and with
``cts_repair.tcl`` giving each SRAM the nearest leaf that clocks no SRAM
yet (a7c43e6), so ``g_transition[1]`` moved to ``clkbuf_leaf_16_clk_regs``,
58.1 um away. The routing stage's rounds read setup -4.6 ps and hold
-8.3 ps with 16 slew pins, then setup +22.9 ps and hold -6.6 ps with none,
and ended on a detailed route. The sign-off command (``--only
routing,drc,lvs,electrical,clocks,slack,ir``) passed routing, DRC, LVS,
slack (setup +19.9 ps, hold +5.2 ps), electrical and IR, the last two
failing only on stale pending rows. Clock slew at TT fell from 95.3 to
64.2 ps, on 3 pins of another leaf, at ``u_state_file.g_entry[60]``.

================================  ==========  ==========  ==========
Partition sign-off item           S3          P16         P17
================================  ==========  ==========  ==========
Routing markers                   12,792      0           0
DRC deck markers                  7,960       0           0
Slew pins at SS                   3           0           0
Clock slew at TT, worst           95.3 ps     95.3 ps     64.2 ps
Setup / hold (ps)                 +13.9/+5.0  +15.0/+5.0  +19.9/+5.2
================================  ==========  ==========  ==========
