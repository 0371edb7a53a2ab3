====================================================
Run S6: one make signoff with the trial fixes landed
====================================================

Run S6 started ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4
NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` in a clean clone of
commit 6d14877 and ran as one invocation in 173 minutes (``real
173m12s``). It carried every fix of run S5's misses: the faster flavor for
slew drivers without a larger size (a16fda3, trial P20), the branch clock
buffer moves that count every load (64b9d0b, trial T15), the ``BUFx2`` in
place of a barred wire buffer (795f3ba) and the partition's timing views
as tables over input and clock transition with derated checks.

1. Wall time
============

The stages' own elapsed times are given below.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        10          6 threads
Partition, routing stage                    28
Partition, fill, final report, views        3
Top, synthesis to placement                 17          4 threads, beside the partition
Top, clock tree                             11
Top, global route with repair               11          11 threads
Top, routing stage with two repair rounds   57
Top, fill, merge and final report           5
Sign-off, project checks and views          33          after the top's final report
==========================================  ==========  ================================

2. Partition
============

Every sign-off check of the partition passed: routing, drc, lvs, clocks
(57.6 ps of clock slew, port register skew 53.3 ps), slack (setup +14.2 ps
at SS, hold +5.2 ps at FF), electrical (0 pins over, worst 0.316 ns), ir
(VDD_PF 0.243%, VSS 0.220%). The run still ended SIGNOFF FAIL, because the
pending row of S5's two slew pins no longer covered a miss::

   fail pending/*: nothing fails under the pending row xfp_automaton:electrical: remove the row

The row is removed (90bec3e). The sign-off command was then run again on
S6's partition databases, in S6's clone at 90bec3e, with ``signoff run
signoff/xfp_automaton.toml -j 4`` into a folder of its own (19 min)::

   SIGNOFF PASS xfp_automaton: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

This run is outside S6's ``make signoff`` invocation, and the top's levels
check of S6 read the partition's first report.

3. Top level
============

The top ended SIGNOFF FAIL with 23 checks passed, among them rtl, routing,
drc, lvs and hold (+5.0 ps at FF). The branch moves held after routing:
port register skew passed at every corner (54.4 ps at SS, 42.7 ps at FF,
0 of 502 over; S5 76.0 ps). The flow read::

   4_1_cts     worst slack max 10.11, min 4.43
   5_1_grt     WNS +10.1 ps after repair, 474 hold buffers
   [INFO FLW-0970] ECO round 1: setup -30.8 ps, hold -22.6 ps, 59 pins over the slew limit.
   [INFO FLW-0970] ECO round 2: setup -59.5 ps, hold 0.4 ps, 16 pins over the slew limit.
   6_final     setup +12.3 ps at SS, hold +5.0 ps at FF, router DRC 0

The misses in sign-off follow.

=====================  ==================================================  ========================
Item                   S6                                                  S5
=====================  ==================================================  ========================
setup (func, pf_off)   -1.8 ps, 1 endpoint, s_axis_tdata[98] to            +5.4 ps
                       beat_second[196]
clock slew             66.4 ps on 4 pins (name_high[9])                    86.2 ps on 11 pins
port register skew     54.4 ps, passes                                     76.0 ps
slew pins              5, 0.382 ns behind wire18471 (regport read data)    4, 0.392 ns
IR drop, VDD           3.126% at u_regport/u_request_sync/q                1.258%
levels                 partition FAIL on its stale row                     partition FAIL
=====================  ==================================================  ========================

The setup miss is a stream input into the classifier, where the flow's
final report read +12.3 ps against the partition's views; the two timers
differ by 14 ps on that path, not studied. The second repair round ended on
setup -59.5 ps before its changes, so the routed repair again cost setup in
its first round. The VDD drop rose from 1.258% to 3.126% with an unchanged
grid script; its spot lies at the register port's synchronizer near the
east end of the stack rows. The cause was not found in this session, and
the drop map was not read. The slew pins lie behind a wire buffer of the
routed repair on the register port's read data, as in S5.

4. Project checks
=================

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
Scan shift        PASS
Four-state        PASS
Layout            PASS
Flat timing       PASS    setup +12.3 ps at SS, hold +15.2 ps at SS and
                          +0.2 ps at FF (check of 6d14877); the check of
                          20345ca fails at -1.8 ps (below)
Views: slews      PASS    the four partition views within 1.5 ps
Views: abstract,  PASS
parasitics, power
Views: models     FAIL    306 of 329 ports (setup), 294 (hold); scan_in[11]
                          -23.8 and -14.5 ps
IR per rail       FAIL    VDD 3.907% (top 3.126%), VDD_PF 2.304%, VSS 2.429%
================  ======  =====================================================

Flat timing in S6's clone used the check of 6d14877, which counts the port
budgets from the mean of both levels' registers, and passed in every mode::

   PASS   func   SS setup WNS     12.3 ps  TNS         0.0 ps  0 of 38021 endpoints failing
   PASS   func   SS hold  WNS     15.2 ps  TNS         0.0 ps  0 of 38021 endpoints failing
   PASS   func   FF hold  WNS      0.2 ps  TNS         0.0 ps  0 of 38021 endpoints failing

S5's boundary setup miss (``event_flow[4]`` into the partition, -26.4 ps)
is gone with the table views. The check was changed in 20345ca after S5's
hold misses were all found at top input ports, where the mean of both
levels moved the reference register 21.7 ps earlier than the top's
sign-off (doc/plan.rst). Run by hand on S6's sign-off output
(``python3 scripts/flat_timing.py --top .../signoff/xfp --partition
.../signoff/xfp_automaton --jobs 6``), the changed check fails with the top's
own sign-off miss and passes hold::

   FAIL   func   SS setup WNS     -1.8 ps  TNS        -1.8 ps  1 of 38021 endpoints failing
   PASS   func   SS hold  WNS     19.8 ps  TNS         0.0 ps  0 of 38021 endpoints failing
   PASS   func   FF hold  WNS      5.0 ps  TNS         0.0 ps  0 of 38021 endpoints failing

The failing endpoint is ``beat_second[196]`` from ``s_axis_tdata[98]``, the
path that misses in the top's sign-off.

5. Not done
===========

- make views with the derated model checks (151a973 to 60b456c) was not run
  on S6's databases.
- The top's VDD hot spot, the 14 ps gap between the flow and sign-off at
  ``beat_second[196]``, the four clock slew pins and the slew pins behind
  wire18471 were not traced.
