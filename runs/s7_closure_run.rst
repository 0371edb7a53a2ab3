==============================================
Run S7: SIGNOFF PASS at both levels in one run
==============================================

Run S7 started ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4
NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` in a clean clone of
61977b0 with an empty build folder, 37 minutes into a session. It holds the
fixes of trial T16 (``runs/t16_top_fixes.rst``) for the top's four S6
misses. Both levels ended SIGNOFF PASS within the one invocation.

1. Wall time
============

The stages' own elapsed times are given below. For part of the top's
global route and routing a 4-thread job of another task ran beside the run.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        8           6 threads
Partition, routing stage                    32
Partition, fill, final report               2
Top, synthesis to placement                 17          4 threads, beside the partition
Top, clock tree                             13          11 threads
Top, global route with repair               14
Top, routing stage with two repair rounds   61
Top, fill, merge and final report           5
Sign-off, project checks and views          40          after the top's final report
==========================================  ==========  ================================

2. Partition
============

The partition's databases are bit-identical to S6's (the same inputs at
the same thread counts, checked by the SHA-1 of ``3_place.odb`` and
``4_1_cts.odb``), and its sign-off gave::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +14.2 ps at SS and hold +5.2 ps at FF, clock slew 57.6 ps at TT,
port register skew 53.3 ps, VDD_PF drop 0.243% and VSS 0.220%.

3. Top level
============

The top's routed repair read the port budgets again on each extraction
and kept the barred cells out of repair_design::

   [INFO FLW-0928] 492 barred cells for repair_design.
   [INFO FLW-0970] ECO round 1: setup -12.0 ps, hold -7.3 ps, 51 pins over the slew limit.
   [INFO FLW-0972] ECO round 1: 213 cells new or resized, 442 nets with new pins and 157 without wires routed again, 87071 nets kept.
   [INFO FLW-0970] ECO round 2: setup 10.4 ps, hold 4.1 ps, 0 pins over the slew limit.

S6 entered its second round at -59.5 ps and left 16 slew pins. The flow's
final report read +10.4 ps and +4.1 ps, and sign-off +10.4 ps and +3.9 ps::

   SIGNOFF PASS xfp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every S6 miss is met.

=====================  ==================================================  ==================================================
Item                   S6                                                  S7
=====================  ==================================================  ==================================================
Setup at SS            -1.8 ps, s_axis_tdata[98] to beat_second[196]       +10.4 ps, s_axis_tdata[46] to beat_second[88]
Hold at FF             +5.0 ps                                             +3.9 ps, scan_in[1] to token_file g_entry[48]
Clock slew at TT       66.4 ps on 4 pins (name_high[9])                    52.9 ps, 0 of 11,662 pins over 60
Port register skew     54.4 ps at SS                                       50.8 ps at SS, 0 of 502 over 62.5
Slew pins              5, 0.382 ns behind wire18471                        0, worst 0.3187 ns against 0.32
IR drop, VDD           3.126% at u_regport/u_request_sync/q                1.260% at stack bank 3
IR drop, VSS           1.723%                                              1.723% at u_automaton
IR drop, VDD_PF        1.600%                                              1.600%
Levels                 the partition's report read FAIL (stale row)        PASS
=====================  ==================================================  ==================================================

The setup and hold figures time the SRAMs through their typical-only
views and are estimates. The worst slew pin now lies 1.3 ps under the
limit at a clock gate's enable in the hash file. The top's hold at FF is
3.9 ps, 1.1 ps under the flow's 5 ps margin.

4. Project checks
=================

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
Scan shift        PASS    16 chains
Four-state        PASS
Layout            PASS    regions, rails, SLVT 0.6% (top) and 0.7% (partition)
Flat timing       PASS    setup +10.4 ps at SS, hold +19.5 ps at SS and
                          +3.9 ps at FF in every mode
Views: slews      PASS    the four partition views
Views: abstract   PASS    and the parasitics, power intent and writing
Views: models     FAIL    27 of 329 ports over 3 ps (setup, func), 31 (hold);
                          worst scan_out[11] +5.92 ps, reg_rdata[30] -6.86 ps
IR per rail       PASS    VDD 1.575%, VDD_PF 2.304%, VSS 2.429%
================  ======  =====================================================

Flat timing, with the check of 20345ca, in the same invocation::

   PASS   func   SS setup WNS     10.4 ps  TNS         0.0 ps  0 of 38021 endpoints failing
   PASS   func   SS hold  WNS     19.5 ps  TNS         0.0 ps  0 of 38021 endpoints failing
   PASS   func   FF hold  WNS      3.9 ps  TNS         0.0 ps  0 of 38021 endpoints failing
   FLAT-TIMING PASS

The drop per rail adds both levels' sign-off figures at 1.25 times the
workload::

   PASS  VDD: 1.25 x (1.260% (xfp)) = 1.575% (at most 3%)
   PASS  VDD_PF: 1.25 x (1.600% (xfp) + 0.243% (xfp_automaton)) = 2.304% (at most 3%)
   PASS  VSS: 1.25 x (1.723% (xfp) + 0.220% (xfp_automaton)) = 2.429% (at most 3%)

5. Not done
===========

- The top's timing models failed with the scripts of 61977b0. The scripts
  of 6dac02d (clock-to-output tables timed at the port over seven loads),
  run by hand on S7's databases with ``make views-write views-models
  VIEWS_JOBS=4`` in a clone of bcb3020, give::

     FAIL   xfp_func_slow setup 329 ports within 3.0 ps of flat timing: 324, ... worst (ps): scan_in[15] +5.25, scan_in[13] +5.07, scan_in[14] +5.06, scan_in[12] +4.98, scan_in[11] +4.82
     PASS   xfp_func_fast hold  329 ports within 3.0 ps of flat timing: 329, ... worst (ps): scan_out[14] +2.09

  The remaining misses are timed through the partition's view, whose clock
  pin carries 1.1 fF more than the partition's clock net and whose setup
  tables end at 320 ps of input transition. A third approach, models
  written by OpenSTA from both netlists, met every port on S6's databases
  but was not taken: the model would then be written and read back by the
  same session type, and timed at exactly the check's own conditions.
- The flat timing session of ``func_SS_setup``, with a slew report added
  by hand, shows 5 pins over the 0.32 ns limit at SS, all first cells on
  the partition's scan inputs::

     u_automaton/hold3570/A                320.00  476.34 -156.34 (VIOLATED)
     u_automaton/hold3434/A                320.00  463.61 -143.61 (VIOLATED)
     u_automaton/hold3494/A                320.00  411.88  -91.88 (VIOLATED)
     u_automaton/hold3601/A                320.00  397.53  -77.53 (VIOLATED)
     u_automaton/hold3514/A                320.00  372.24  -52.24 (VIOLATED)

  The top's sign-off reads the slew at the partition's pin through its view
  and passes, and the partition's sign-off drives these inputs from its
  assumed driver. The flat timing check reads slew since a4775ec and, run by hand on
  S7's sign-off output, fails in all 12 sessions with these 5 pins (0.476 ns
  at SS, 0.391 ns at FF), setup and hold unchanged. In the
  top's final database each of these five nets is one wire with no
  repeater, from a buffer near the west pins (``wire3821``, a BUFx12f at
  x = 1.3 um, or ``place14350``, a BUFx2 at x = 97.6 um) to the partition's
  pins at x = 328.3 um. Inside the partition the first cells stand within
  3 um of its pins, so the slew at the pins is about that at the cells.
  The partition's timing views (``flow/abstract/xfp_automaton_*.lib``)
  carry no ``max_transition`` on any pin, so neither the top's repair nor
  its sign-off holds the partition's input pins to the limit. That is the
  likely cause, not yet tried: a limit on the views' input pins needs a new
  top build.
- Release 1.0 was not made, because of the slew above.
