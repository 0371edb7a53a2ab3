==============================================
Run S5: one make signoff with the S3 fixes in
==============================================

Run S5 started ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4
NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` in a clean clone of
commit ec81ea1 and ran as one invocation in 172 minutes (``real
172m23s``), beside trials of 2 to 4 threads. It carried 12 sinks a clock
leaf, the slew drivers read from each repair round's extraction, the
top's branch clock buffer moves of c158848 and the M5 pairs at the stack
channels' ends. The trials that led to them are in
``runs/t11_clock_branches.rst``.

1. Wall time
============

The stages' own elapsed times are given below.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        10          6 threads
Partition, routing stage                    33          beside two 4-thread trials
Partition, fill, final report, views        6
Top, synthesis to placement                 20          4 threads, beside the partition
Top, clock tree                             9
Top, global route with repair               17          11 threads
Top, routing stage with two repair rounds   55
Top, fill, merge and final report           4
Sign-off, project checks and views          31          after the top's final report
==========================================  ==========  ================================

2. Partition
============

The partition ended SIGNOFF FAIL with 22 checks passed. Routing, drc,
lvs, clocks (57.6 ps of clock slew, port register skew 53.3 ps), slack
(+17.5 ps setup, +5.5 ps hold) and ir passed, and failed only on their
stale pending rows. Electrical found the two pins of trial P18::

   fail slew/func/SS: 2 pins over; worst _18682_/B2 0.3404 ns (at most 0.32), _18681_/Y 0.3305 ns (at most 0.32)

Their driver is an ``OAI21x1``, for which the repair rounds found no larger
cell. With a16fda3 (a faster flavor for such a driver) trial P20 repeated
the routing stage and passed the electrical check with the rest.

3. Top level
============

The top ended SIGNOFF FAIL with 24 checks passed, among them rtl,
routing, drc, lvs and slack (setup +5.4 ps, hold +4.7 ps in every mode).
Its global route stage ended at setup +10.3 ps and hold +5.0 ps after one
hold buffer, where S3's ended at -1.8 ps and -56.1 ps, and the routed
repair started its rounds at hold -20.4 ps (S3: -66.2 ps)::

   [INFO FLW-0970] ECO round 1: setup -7.9 ps, hold -20.4 ps, 46 pins over the slew limit.
   [INFO FLW-0970] ECO round 2: setup -23.7 ps, hold 3.6 ps, 5 pins over the slew limit.

The VSS drop fell from 2.123% to 1.724% and VDD from 1.969% to 1.258%,
both within the level's 2.1% share; ir failed only on its stale pending
row. What failed:

* clocks: port register skew 76.0 ps at SS against 62.5, at
  ``u_verdict/u_queue/write_pointer[2]`` (12 of 502 over), and clock slew
  86.2 ps on 11 pins at TT, at ``write_pointer[1]``. Both sit behind
  ``clkbuf_5_20__f_clk_regs``, which drives five leaves and one flip-flop
  and so was not moved: it stayed in the stack's channel at x = 205 um,
  75 to 85 um from its loads, while its parent went east. Trial T15 on
  S5's placed top is the fix (64b9d0b).
* electrical: 4 pins at SS, worst 0.392 ns at
  ``u_regport/u_handshake/_608_/A1``, behind ``wire19864``, an
  ``HB1xp67`` wire buffer that the sizing could not replace (795f3ba).
* levels: the partition's FAIL.

4. Project checks and views
===========================

The project's checks on S5's final netlists are these.

==========================  ======  ==============================================================
Check                       Result  Figures
==========================  ======  ==============================================================
Scan shift                  PASS    16 chains
Four-state                  PASS    power sequence and each reset alone
Layout, region and rail     PASS    SLVT 0.7% at both levels
IR per rail                 PASS    VDD 1.572%, VDD_PF 2.304%, VSS 2.430% at 1.25 x the workload
Flat timing                 FAIL    SS setup -26.4 ps (6 endpoints), SS hold -5.5 ps, FF hold -6.6 ps (106)
Views: write, abstract      PASS
Views: parasitics, power    PASS
Views: models               FAIL    312 of 329 ports (SS setup), 295 (FF hold); scan_in[11] +101.8 ps
==========================  ======  ==============================================================

Flat timing and the models rest on the partition's views, which in S5
still held one value per check, at no input or clock transition and
without the partition's derates. The views are now written as tables
over both transitions with derated checks (commits b0c318d to b0bdbc3),
and ``make view-slews`` compares them with the partition's own timing on
S3's database within 0.7 ps. On S5's routed partition, in a copy of S5's
build folder at commit 974b116 (``make -o gds-automaton
ABSTRACT_STAGE=6_final view-slews`` at 4 threads, 15.8 minutes), the
three bad views failed as required and all four views passed. The top
has not yet been built or timed against them.
