=========================================
Run S9: both levels signed off in one run
=========================================

Run S9 is ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` from a clean clone of 4c5aee2 with an
empty build folder, started at minute 1 of the session. It ran as one
invocation in 3 h 19 min and ended with exit status 2, from the top's
timing models alone.

1. Change under test
====================

In S8b and S8c the top's ``levels`` check failed because the partition's
sign-off had judged a different copy of its GDS than the one the top
merged: ORFS merges a level's GDS anew on every request of its ``finish``
target, and the top's ``gds`` asked for the partition's finish again while
the partition's sign-off ran beside it. 4c5aee2 runs every step after the
partition's finish with ``PARTITION_FINISHED=1``, which passes ``-o
gds-automaton`` to the top's makes, so the partition's finish is not asked
for again. The partition's GDS was merged for the last time at 04:36, and
its sign-off started at 04:41.

2. Wall time
============

From the stages' own logs. CI (``.ci/run``, 25 min) ran beside the first
stages, and the hand runs of T17 on S8's build (the partition's views at 4
threads, then the models at 3 sessions and the view slews at one) beside
the top's clock tree, global route and routing.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        15          6 threads
Partition, routing stage                    33
Partition, fill, final report, merge        4
Partition, final views (three corners)      5           one thread
Top, synthesis to placement                 29          4 threads, then 27 min waiting
                                                        for the partition's views
Top, clock tree                             12          11 threads
Top, global route with repair               15
Top, routing stage with two repair rounds   60
Top, reports, fill, final ECO, merge        15
Partition sign-off                          20          4 threads, beside the top's
                                                        clock tree and global route
Top sign-off                                23          11 threads, the database checks
                                                        beside it
Views and the drop per rail                 16          after the top's sign-off
Whole invocation                            199
==========================================  ==========  ================================

3. Results
==========

The partition's databases are bit-identical to S7's and S8's, and the
top's placement and clock tree databases to S8's. The top's readings
matched S8 and S8c stage by stage: clock tree +10.4 / -60.4 ps, global
route +9.9 / +4.4 ps, routed repair round 1 -19.4 / -17.1 ps with 61 slew
pins, round 2 -1.7 / +0.3 ps with none, routed -15.2 / +5.0 ps. The final
ECO made the same swap::

   [INFO FLW-0935] Final ECO: u_front/u_classifier/hold18632 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, u_front/u_classifier/beat_second[152]$_DFF_P_/D setup -15.2 to 8.7 ps, hold 5.0 ps.

The sign-off command at each level::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xfp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed, 0 s

The sign-off figures are given below. Every figure that times an SRAM
rests on the SRAMs' typical-only views and is an estimate.

=============================  =====================  =====================
Figure                         ``xfp``                ``xfp_automaton``
=============================  =====================  =====================
Setup at SS, every mode        +8.7 ps                +14.2 ps
Hold at FF, every mode         +5.0 ps                +5.2 ps
Clock slew at TT               44.1 ps                57.6 ps
Port register skew             59.4 ps                53.3 ps
Static IR drop (sign-off)      VDD 1.262%, VSS        VDD_PF 0.243%, VSS
                               1.723%, VDD_PF 1.600%  0.220%
Router and DRC violations      0 and 0                0 and 0
Cells placed                   88,391                 15,386
Utilization                    67.2%                  58.3%
Coverage, lines and branches   99.7% and 99.6%        100% and 100%
Mutants                        28 of 30, 18 of 20     29 of 30, 18 of 20
=============================  =====================  =====================

The top's IR check read the partition's current this time (S8c's read
VDD_PF 0% while the partition's run beside it rewrote its power figures).

The project's checks in the same invocation:

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
Scan shift        PASS    16 chains; longest core-clock chain 1,195 flops, 2.1%
                          over the mean of 15 at the top, 0.0% over the mean of 5
                          in the partition
Four-state        PASS    each reset alone, VDD_PF off, power-up and reload
Layout            PASS    every instance in its region; SLVT 0.6% (top), 0.7%
                          (partition)
Flat timing       PASS    setup +8.7 ps at SS, hold +9.2 ps at SS and +5.0 ps at
                          FF in func and pf_off; no pin over the slew limit in
                          any of the 12 sessions
View slews        PASS    the four partition views against their netlist
IR per rail       PASS    VDD 1.577%, VDD_PF 2.304%, VSS 2.429%
Views             FAIL    write, abstract, parasitics and power intent pass;
                          the models miss (below)
================  ======  =====================================================

Flat timing::

   PASS   func   SS setup WNS      8.7 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0
   PASS   func   FF hold  WNS      5.0 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0

4. Miss
=======

The top's timing models::

   FAIL   xfp_func_slow setup 329 ports within 3.0 ps of flat timing: 324, untimed in both 72, timed in one session only 0; model less flat, worst (ps): scan_in[15] +5.19, scan_in[13] +5.16, scan_in[14] +5.15, scan_in[12] +5.12, scan_in[11] +5.10
   PASS   xfp_func_fast hold  329 ports within 3.0 ps of flat timing: 329, untimed in both 72, timed in one session only 0; model less flat, worst (ps): scan_out[14] +2.41, scan_out[12] +1.73, scan_out[11] +1.73, scan_out[15] +1.71, scan_out[13] +1.70

These are S8c's figures to the hundredth. The cause is the capacitance of
the partition view's clock pin, one value at the net's high end, which
the top reads on the capture clock's early path
(``runs/t17_view_capacitance.rst``). 9023207 and c02b8f4 give every input
pin of the views its net's range; on S8c's databases the models then met
every port (worst +2.41 ps). No full run has been made with them.

5. Changes after S9
===================

- 9023207, c02b8f4: the capacitance ranges of the partition's views
  (T17). The first CI after 9023207 stopped in the placed views, whose
  unrepaired scan enable reads 7,188 fF; c02b8f4 lifts the parse limit
  and keeps each range's width below the written value, which the placed
  views give 0.47 fF under the net's figure.
- 0b2e526: flat timing, the views and the drop per rail run after both
  levels' sign-off runs. In S9 the make that ran the top's sign-off had two
  job slots, so the project's checks ran beside it, and flat timing read
  the top's sign-off netlist and parasitics (written in its first 5 min)
  at 06:42, while the top's run went on to 06:48. The outcome was right,
  but nothing held the order.

6. Not done
===========

- The hand-off views were not all read back (models, section 4).
- S9 was not repeated, and the release was not made from it: its views
  miss, and the fix of section 5 changes the partition's views and so the
  top's build.
- A run at c02b8f4 (S10, ``make signoff`` with the same settings from a
  clean clone) was started after S9 to see the top's stages with the new
  views. It cannot end within the session and is not a release run. Its
  readings so far:

  ==========================================  ====================  ====================
  Reading                                     S9                    S10
  ==========================================  ====================  ====================
  Partition sign-off                          SIGNOFF PASS          SIGNOFF PASS, the
                                                                    same figures
  Top clock tree, setup / hold after repair   +10.4 / -60.4 ps      +10.4 / -60.4 ps
  Top global route, setup / hold              +9.9 / +4.4 ps        +8.6 / +4.9 ps
  Top cells after global route                88,147                88,118
  Top routed repair, round 1 reading          -19.4 / -17.1 ps, 61  -7.2 / -14.1 ps, 30
                                              slew pins             slew pins
  ==========================================  ====================  ====================

  S10's partition has the same netlist, figures and sign-off as S9's, but
  its routed database differs from S9's in its bytes (not traced).
