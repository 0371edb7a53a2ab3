===========================================================
Run S14: both levels signed off in one invocation
===========================================================

Run S14 is ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` from a clean clone of 497f4e3 with
an empty build folder, started at 14:52 and ended at 18:19 without a stop
(3 h 27 min). Both levels passed the sign-off command, and every project
check and hand-off view passed, in this one invocation.

1. Change under test
====================

The design, constraints and flow settings are S13b's. Between 5acebbc and
497f4e3 the routed and final stages' scripts changed in form alone:
636bf30 puts the final ECO's threshold-voltage swap into one proc, and
55a3776 gives the routed repair and the final ECO one slew-miss parser
(``flow/scripts/slew_misses.tcl``). S14 is the first run of the routed
stage with that parser. The other commits change documents and records.

2. Wall time
============

From the stages' logs.

==========================================  ==========  ================================
Stage                                       End         Notes
==========================================  ==========  ================================
Partition, synthesis to global route        15:06       6 threads
Partition, routing to final report          15:38
Partition sign-off                          15:59       4 threads
Top, synthesis to placement                 15:19       4 threads
Top, clock tree                             15:52       11 threads
Top, global route with repair               16:14
Top, routing stage with two repair rounds   17:10
Top, reports, fill, final ECO, merge        17:21
Top sign-off                                17:46       11 threads, 25 min
Project checks and views                    18:19       scan shift, four-state and
                                                        layout beside the top's sign-off
==========================================  ==========  ================================

3. Results
==========

Every reading of the flow matched S13 and S13b. The routed repair's
rounds, with the shared parser::

   [INFO FLW-0970] ECO round 1: setup -41.3 ps, hold -15.9 ps, 88 pins over the slew limit, 88 register clock pins over 50 ps.
   [INFO FLW-0977] ECO round 1: 18 slew drivers sized up.
   [INFO FLW-0970] ECO round 2: setup 8.7 ps, hold -26.6 ps, 3 pins over the slew limit, 1 register clock pins over 50 ps.
   [INFO FLW-0977] ECO round 2: 0 slew drivers sized up.

The final ECO printed S13b's lines, among them::

   [INFO FLW-0995] Final ECO: u_front/u_tokenizer/carry_bytes[110]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, slew excess 49.4 to 0.0 ps, setup 10.4 ps, hold 4.7 ps.
   [INFO FLW-0983] Final ECO: 3 clock cell swaps, farthest port register 58.3 ps from the mean (u_front/u_ingress/beat_data[5]$_DFF_P_/CLK, slow).
   [WARNING FLW-0989] Final ECO: port register skew 58.3 ps is over the 55.0 ps target.

The sign-off command at both levels::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xfp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both sign-off reports carry the same figures and item texts as S13's
partition and S13b's top, apart from the bench's run times and the
reports' own paths, and ``runs/signoff.csv`` came out unchanged. The
figures are given below. Every figure that times an SRAM rests on the
SRAMs' typical-only views and is an estimate.

=============================  =====================  =====================
Figure                         ``xfp``                ``xfp_automaton``
=============================  =====================  =====================
Setup at SS, every mode        +10.7 ps               +14.2 ps
Hold at FF, every mode         +4.7 ps                +5.2 ps
Clock slew at TT               45.9 ps                57.6 ps
Port register skew (func)      58.3 ps at SS          53.3 ps
Static IR drop (sign-off)      VDD 1.248%, VSS        VDD_PF 0.237%
                               1.703%, VDD_PF 1.580%
Router and DRC violations      0 and 0                0 and 0
Cells placed                   91,825                 15,386
Mutants, all and control       28 of 30, 18 of 20     29 of 30, 18 of 20
=============================  =====================  =====================

4. Project checks and views
===========================

Each check below ran in the same make, and each one's bad-input cases
failed first as they should.

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
Scan shift        PASS    16 chains; longest core-clock chain 1,195 flops, 2.1%
                          over the mean of 15 at the top
Four-state        PASS    each reset alone, VDD_PF off, power-up and reload
Layout            PASS    every instance in its region and on its rail; SLVT
                          0.8% (top, 730 of 91,825 cells), 0.7% (partition);
                          57.8% flat
Flat timing       PASS    setup +10.7 ps at SS, hold +20.4 ps at SS and +4.7 ps
                          at FF in func and pf_off; shift setup +826.8 ps; no
                          pin over the slew limit in any of the 12 sessions
View slews        PASS    the four partition views against their netlist
IR per rail       PASS    VDD 1.560%, VDD_PF 2.271%, VSS 2.401%
Views             PASS    write, abstract, models (329 of 329 ports, worst
                          +2.28 ps at ``scan_in[15]``), parasitics and power
                          intent
================  ======  =====================================================

``make pictures`` on S14's final database drew ``doc/xfp_layout.png``
byte for byte as S13b's.

5. Not run or not checked
=========================

- The routed repair still ends on a round that no extraction reads
  (``XFP_ECO_ROUNDS`` = 2); the final ECO's threshold-voltage swaps
  catch what it leaves (one slew swap and three clock cell swaps).
- The final ECO did not reach its own 55 ps port register skew target
  (58.3 ps against the specification's 62.5 ps).
- Clock skew and the hold buffers at chain crossings between per-entry
  gated groups are S13's and were not changed.
