===========================================================
Run S15: sign-off repeated with the power case's RESET read
===========================================================

Run S15 is ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` from a clean clone of 2c849db with
an empty build folder, started at 10:04 and ended at 14:38 without a
stop (4 h 33 min). Both levels passed the sign-off command, and every
project check and hand-off view passed, in this one invocation.

1. Change under test
====================

The design, constraints and flow are those of run S14 (497f4e3): no RTL,
constraint, flow or script file changed between 497f4e3 and 2c849db. The
bench changed in 2c849db: the power delay record arms a mark that the
modelled power controller raises with ``pf_power_ack``, and run ``power``
reads ``STATUS`` in the first ``reg_clk`` cycle after that mark at two
power-ups, where it must read ``RESET``. The sign-off command's bench,
coverage, mutant and gate-level runs, and the project's checks, ran with
that bench.

2. Wall time
============

From the stages' logs. CI (``.ci/run`` at 2c849db) ran beside the first
26 minutes, and the top's stages took longer than in S14.

==========================================  ==========  ================================
Stage                                       End         Notes
==========================================  ==========  ================================
Partition, synthesis to global route        10:20       6 threads
Partition, routing to final report          11:03
Partition sign-off                          11:33       4 threads
Top, synthesis to placement                 10:35       4 threads
Top, clock tree                             11:20       11 threads
Top, global route with repair               11:51
Top, routing stage with two repair rounds   13:15
Top, reports, fill, final ECO, merge        13:30
Top sign-off                                14:01       11 threads
Project checks and views                    14:38       scan shift, four-state and
                                                        layout beside the top's sign-off
==========================================  ==========  ================================

3. Results
==========

Every reading of the flow that S14 records came out the same: the routed
repair's two rounds (-41.3/-15.9 ps with 88 slew pins and 88 register
clock pins, then +8.7/-26.6 ps with 3 slew pins and 1 clock pin), and the
final ECO's one slew swap (``carry_bytes[110]`` SDFHx1 L to SL) and three
clock cell swaps ending at 58.3 ps, with the FLW-0989 warning at the 55 ps
target.

The top's stage summaries read as the runs table's S14 rows at placement
(-78.0 ps), clock tree (+1.7 ps, hold -47.1 ps, 89,539 cells) and global
route (-2.1 ps, TNS -3.6 ps, hold -1.4 ps, no overflow, 91,353 cells).
The flow's final summary (``6_final_summary.txt``) reads setup +10.5 ps,
hold +4.7 ps and 91,825 cells, where the runs table's S14 row gives
+10.4 ps. The final ECO printed setup 10.4 ps after its last swap in both
runs; S14's final summary is not kept, so whether it too read +10.5 ps
was not seen.

The sign-off command at both levels::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xfp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Each of the 33 figures of ``runs/signoff.csv`` (recorded from S13 and
S13b and unchanged by S14) came out the same in S15's two reports, so the
file was not rewritten. The figures below are from S15's reports. Every
figure that times an SRAM rests on the SRAMs' typical-only views and is an
estimate.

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
Lines and branches covered     99.7% and 99.6%        100% and 100%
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

``make pictures`` was not run on S15's database; the picture in the README
is S14's.

5. Not run or not checked
=========================

- The S14 reports are not on this machine, so S15's were compared with
  S14's recorded figures and log lines (``runs/s14_signoff_run.rst``,
  ``runs/signoff.csv``) and not byte by byte.
- The routed repair still ends on a round that no extraction reads
  (``XFP_ECO_ROUNDS`` = 2); the final ECO did not reach its own 55 ps port
  register skew target (58.3 ps against the specification's 62.5 ps);
  clock skew and the hold buffers at chain crossings between per-entry
  gated groups are unchanged.
