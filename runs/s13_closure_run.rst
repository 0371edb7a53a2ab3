===========================================================
Run S13: scan chain ends on the ingress paths, and S13b
===========================================================

Run S13 is ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` from a clean clone of f893028 with
an empty build folder, started at 06:58, 24 minutes into the session. The
partition passed its sign-off. The top passed port register skew, which
S12b had missed, and failed on three slew pins that the routed repair's
last round had left. The invocation was stopped during the project's
checks, and the top was rerun from its final stage with a slew pass in the
final ECO (S13b, section 5).

1. Change under test
====================

- 1268766: ``scan_stitch.tcl`` starts and ends each of the top's ten
  chains on ``clk`` on the nearest free flip-flop that the ingress inputs
  (``s_axis_*`` and ``m_axis_tready``) already reach, and cuts the rest
  into chains of equal length. In ``func`` a chain's first flip-flop is
  timed from ``scan_in`` and its last to ``scan_out``, so both are port
  registers; in S12b four of the twenty were per-entry gated flip-flops of
  the nesting and hash files, 80.4 to 99.9 ps from the clock's mean at SS.
- f893028: the final ECO's port register pass takes the registers as
  sign-off does (``test_mode`` and ``scan_en`` held at 0, path-delay ends
  left out, every register in an output's fan-in), moves early registers
  as well as late ones (the clock cells above an early register to a
  slower threshold voltage, clock gates included), keeps a swap only where
  the total excess over 55 ps shrinks, and passes over a register that no
  swap helps. In S12b the pass had counted 571 registers, stopped at once
  because the farthest one was early, and left five ingress registers
  63.6 to 75.0 ps late.

The partition's RTL, constraints and flow did not change; its databases
and sign-off figures came out as in S12.

2. Wall time
============

From the stages' logs.

==========================================  ==========  ================================
Stage                                       End         Notes
==========================================  ==========  ================================
Partition, synthesis to global route        07:09       6 threads
Partition, routing to final report          07:43
Partition sign-off                          08:06       4 threads
Top, synthesis to placement                 07:21       4 threads; waited for the
                                                        partition's routed views
Top, clock tree                             07:58       11 threads
Top, global route with repair               08:23       repair_timing 15 min
Top, routing stage with two repair rounds   09:27
Top, reports, fill, final ECO, merge        09:48
Top sign-off                                10:09       11 threads, 21 min
Project checks                              stopped     scan shift and layout passed
                                                        by 10:15
==========================================  ==========  ================================

3. Results
==========

The partition's sign-off::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with S12's figures: setup +14.2 ps, hold +5.2 ps, clock slew 57.6 ps,
port register skew 53.3 ps, VDD_PF drop 0.237%.

The stitch's own lines at the top's global placement::

   [INFO FLW-0939] 388 clock nets, 11570 flops.
   [INFO FLW-0938] 482 flops on port paths, 10 chains start and end on them.

The chains hold 1,157 to 1,160 flip-flops, as before. The top's readings
by stage, against S12:

==========================================  ====================  ====================
Reading                                     S12                   S13
==========================================  ====================  ====================
Placement, setup (ideal clocks)             -78.0 ps              -78.0 ps
Clock tree, setup / hold after repair       +3.1 / -62.9 ps       +1.7 / -47.1 ps
Global route, setup / hold                  -1.0 / -15.6 ps       -2.1 / -1.4 ps, 0
                                                                  overflow
Routed repair round 1 reading               -43.4 / -26.8 ps, 96  -41.3 / -15.9 ps, 88
                                            slew pins, 67 clock   slew pins, 88 clock
                                            pins over 50 ps       pins over 50 ps
Routed repair round 2 reading               -29.3 / -21.8 ps, 4   +8.7 / -26.6 ps, 3
                                            slew pins, 5 clock    slew pins, 1 clock
                                            pins                  pin
Final ECO reading                           +9.4 / -6.6 ps        +10.4 / +4.7 ps
Cells at sign-off                           91,570                91,825
==========================================  ====================  ====================

The final ECO's port register pass in S13::

   [INFO FLW-0980] Final ECO: 484 port registers of clk, farthest 73.7 ps from the mean (u_front/u_ingress/beat_data[5]$_DFF_P_/CLK, slow).
   [INFO FLW-0983] Final ECO: 3 clock cell swaps, farthest port register 58.3 ps from the mean (u_front/u_ingress/beat_data[5]$_DFF_P_/CLK, slow).

4. The top's sign-off
=====================

::

   FAIL  electrical   16 of 19 items passed, 794 s
           fail slew/func/SS: 3 pins over; worst u_front/u_tokenizer/name_digest[10]$_DFF_P_/SI 0.3419 ns (at most 0.32), u_front/u_tokenizer/place16190/A 0.335 ns (at most 0.32)
   FAIL  clocks       24 of 25 items passed, 1264 s
           fail pending/*: nothing fails under the pending row xfp:clocks: remove the row
   SIGNOFF FAIL xfp (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slew item failed in ``pf_off`` and ``shift`` too. Port register skew
passed at every corner (58.3 ps at SS, 48.5 ps at TT, 43.9 ps at FF, 0 of
484 over), so the clocks check failed only on the pending row that still
listed it. Setup +10.7 ps at SS, hold +4.7 ps at FF, clock slew 45.9 ps,
DRC, LVS and IR drop passed.

The two pins that the report names lie on the net that
``u_front/u_tokenizer/carry_bytes[110]`` drives from its ``QN``: its
neighbour's ``SI`` in chain 7 and a placement buffer on its functional
fan-out. One swap of that flip-flop cleared all three (section 5). The routed repair's second round read
three pins over the limit and sized none of their drivers: the driver is
a scan flip-flop, and the repair takes no cell that ``DONT_USE_CELLS``
lists, which holds every ``SDF*`` cell. No round read the wires again.
Neither pin is at a chain end.

5. Fix and run S13b
===================

5acebbc adds a slew pass to the final ECO: the driver of each net with a
pin over the slew limit is tried in the next faster threshold voltage, and
a swap stays only if the pins' total excess shrinks and setup and hold
stay at their floors. The same commit empties ``signoff/pending``. By hand
on S13's filled top, and again in S13b's final stage::

   [INFO FLW-0994] Final ECO: 3 pins over the slew limit, 49.4 ps over in all.
   [INFO FLW-0995] Final ECO: u_front/u_tokenizer/carry_bytes[110]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, slew excess 49.4 to 0.0 ps, setup 10.4 ps, hold 4.7 ps.
   [INFO FLW-0997] Final ECO: 1 slew swaps, 0 pins over the slew limit.

Run S13b is ``make -k PARTITION_FINISHED=1 AUTOMATON_CORES=6
TOP_EARLY_CORES=4 NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11
top-signoff`` and then ``... output-checks views ir-per-rail`` in S13's
clone after ``git pull`` to 5acebbc, so that the partition and the top's
placement, clock tree and wires stay S13's. Only the final stage ran again.

The final report read setup +10.4 ps and hold +4.7 ps. The top's
sign-off::

   SIGNOFF PASS xfp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The sign-off figures are given below. Every figure that times an SRAM
rests on the SRAMs' typical-only views and is an estimate.

=============================  =====================  =====================
Figure                         ``xfp`` (S13b)         ``xfp_automaton`` (S13)
=============================  =====================  =====================
Setup at SS, every mode        +10.7 ps               +14.2 ps
Hold at FF, every mode         +4.7 ps                +5.2 ps
Worst signal slew at SS        0.3145 ns              0.316 ns
Clock slew at TT               45.9 ps                57.6 ps
Port register skew (func)      58.3 ps at SS, 0 of    53.3 ps
                               484 over
Static IR drop (sign-off)      VDD 1.248%, VSS        VDD_PF 0.237%
                               1.703%, VDD_PF 1.580%
Router and DRC violations      0 and 0                0 and 0
Cells placed                   91,825                 15,386
Utilization                    67.8%                  58.3%
Mutants, all and control       28 of 30, 18 of 20     29 of 30, 18 of 20
=============================  =====================  =====================

6. Project checks and views
===========================

The project's checks and the views on S13b's databases, with S13's
partition. The database checks ran after the top's sign-off in the same
make; flat timing, the views and the drop per rail ran in a second make
once the sign-off outputs were written.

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
                          at FF in func and pf_off; shift setup +826.8 ps with
                          ``scan_en`` timed into both netlists; no pin over the
                          slew limit in any of the 12 sessions
View slews        PASS    the four partition views against their netlist
IR per rail       PASS    VDD 1.560%, VDD_PF 2.271%, VSS 2.401%
Views             PASS    write, abstract, models (329 of 329 ports, worst
                          +2.28 ps at ``scan_in[15]``), parasitics and power
                          intent
================  ======  =====================================================

A first start of the second make ran beside the top's sign-off and
stopped in flat timing, because the sign-off's timing folder was not yet
written; it was run again once the sign-off had ended, and its figures
are those above.

7. Not run or not checked
=========================

- S13's invocation was stopped at 10:15 during the four-state simulation;
  its remaining project checks and views ran only on S13b's databases.
- S13 and S13b together are not one invocation from a clean clone: the
  top's final stage ran twice, the second time with 5acebbc.
- The routed repair still ends on a round that no extraction reads
  (``XFP_ECO_ROUNDS`` = 2); the final ECO now covers setup, hold, slew
  and port register skew by threshold-voltage swaps alone.
- The top's clock tree spreads the per-entry gated files widely (clock
  skew 300.5 ps in S13's sign-off), and the chains still cross between
  gated groups, so every crossing needs hold buffers in shift: on S12's
  clock tree database by hand, the worst hold paths at FF were such
  crossings between error file entries (-123.5 ps from entry 62 to entry
  20 before the routed repairs). Not changed.
