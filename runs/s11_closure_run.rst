==============================================
Run S11: the top's clock pins after new wires
==============================================

Run S11 is ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` from a clean clone of 4936d26 with an
empty build folder, started at minute 1 of the session. It ran as one
invocation in 3 h 25 min and ended with exit status 2. The partition, the
project's checks and every hand-off view passed. The top missed sign-off on
its clocks check alone.

1. Change under test
====================

S11 is the first full run with the capacitance ranges of the partition's
views (9023207, c02b8f4, trial T17). The partition's netlist and sign-off
figures are the same as S9's, and its views differ from S9's only in the
``rise_capacitance_range`` and ``fall_capacitance_range`` lines. The top
reads those views from its clock tree on, so its global route repair and
every later stage differ from S9's.

2. Wall time
============

From the stages' own databases and reports. Hand sessions of sta and
OpenROAD on S9's and S11's databases (section 4) ran beside the flat
timing, views and drop per rail, from about 12:45.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        10          6 threads
Partition, routing stage                    27
Partition, fill, final report, merge        3
Partition, final views (three corners)      4           one thread
Top, synthesis to placement                 22          4 threads, then 22 min waiting
                                                        for the partition's views
Top, clock tree                             10          11 threads
Top, global route with repair               12
Top, routing stage with two repair rounds   64
Top, reports, fill, final ECO, merge        11
Partition sign-off                          17          4 threads, beside the top's
                                                        clock tree and global route
Top sign-off                                30          11 threads, the database checks
                                                        beside it
Flat timing, views, drop per rail           34          after both levels' sign-off
Whole invocation                            205
==========================================  ==========  ================================

3. Results
==========

The top's readings by stage, against S9 and the partial S10 (both at the
same thread counts):

==========================================  ====================  ====================
Reading                                     S9                    S11
==========================================  ====================  ====================
Clock tree, setup / hold after repair       +10.4 / -60.4 ps      +10.4 / -60.4 ps
Global route, setup / hold                  +9.9 / +4.4 ps        +8.6 / +4.9 ps
Routed repair round 1 reading               -19.4 / -17.1 ps, 61  -7.2 / -14.1 ps, 30
                                            slew pins             slew pins
Routed repair round 2 reading               -1.7 / +0.3 ps, 0     +11.2 / +3.5 ps, 1
Final ECO                                   -15.2 to +8.7 ps      -2.0 to +11.2 ps
                                            (one swap)            (one swap)
==========================================  ====================  ====================

S11's global route and first round equal S10's. The final ECO swapped one
delay cell again::

   [INFO FLW-0935] Final ECO: u_front/u_classifier/hold18716 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, u_front/u_classifier/beat_second[43]$_DFF_P_/D setup -2.0 to 37.1 ps, hold 5.0 ps.

The sign-off command at each level::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL xfp (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  clocks       17 of 24 items passed, 1283 s
           fail port_skew/func/SS/clk: 0.068536 ns (at most 0.0625), u_front/u_ingress/beat_data[15]$_DFF_P_/CLK at 0.7173, mean 0.6487; 16 of 502 port registers over
           fail slew/func/TT: 88.247 ps (at most 60), u_front/u_tokenizer/u_hash_file/g_entry[53].stored[4]$_DFF_P_/CLK; 2 of 11662 pins over
           fail port_skew/func/TT/clk: 0.063193 ns (at most 0.0625), u_front/u_ingress/beat_data[15]$_DFF_P_/CLK at 0.5585, mean 0.4953; 12 of 502 port registers over

The same three items failed in ``pf_off``, and the clock slew item in
``shift``. The sign-off figures are given below. Every figure that times an
SRAM rests on the SRAMs' typical-only views and is an estimate.

=============================  =====================  =====================
Figure                         ``xfp``                ``xfp_automaton``
=============================  =====================  =====================
Setup at SS, every mode        +11.2 ps               +14.2 ps
Hold at FF, every mode         +4.7 ps                +5.2 ps
Clock slew at TT               88.2 ps (S9 44.1)      57.6 ps
Port register skew             68.5 ps (S9 59.4)      53.3 ps
Static IR drop (sign-off)      VDD 1.262%, VSS        VDD_PF 0.243%, VSS
                               1.723%, VDD_PF 1.600%  0.220%
Router and DRC violations      0 and 0                0 and 0
Cells placed                   88,493                 15,386
Utilization                    67.2%                  58.3%
=============================  =====================  =====================

The project's checks and the views in the same invocation:

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
Scan shift        PASS    16 chains; longest core-clock chain 1,195 flops, 2.1%
                          over the mean of 15 at the top, 0.0% over the mean of 5
                          in the partition
Four-state        PASS    each reset alone, VDD_PF off, power-up and reload
Layout            PASS    every instance in its region and on its rail; SLVT
                          0.5% (top), 0.7% (partition); 57.2% flat
Flat timing       PASS    setup +11.2 ps at SS, hold +20.0 ps at SS and +4.7 ps
                          at FF in func and pf_off; no pin over the slew limit
                          in any of the 12 sessions
View slews        PASS    the four partition views against their netlist
IR per rail       PASS    VDD 1.578%, VDD_PF 2.304%, VSS 2.429%
Views             PASS    write, abstract, models, parasitics and power intent
================  ======  =====================================================

The top's timing models, the miss of S9, now meet flat timing at every
port::

   PASS   xfp_func_slow setup 329 ports within 3.0 ps of flat timing: 329, untimed in both 72, timed in one session only 0; model less flat, worst (ps): scan_in[15] +2.12, scan_in[13] +1.88, scan_in[14] +1.86, scan_in[12] +1.83, scan_in[11] +1.82
   PASS   xfp_func_fast hold  329 ports within 3.0 ps of flat timing: 329, untimed in both 72, timed in one session only 0; model less flat, worst (ps): scan_in[15] -0.82, scan_out[14] +0.53, scan_out[13] -0.30, scan_out[15] -0.29, scan_out[12] -0.29

4. Causes of the clock misses
=============================

Both misses come from the top's routing, on the same clock tree as S9's.

Clock slew. The two pins over the limit are ``stored[4]`` of hash file
entries 53 and 55. Each sits at x = 140 um, 50 um east of the leaf buffer of
its entry's gated clock (x = 91.6 um), which drives eight flops near itself
and this one. S9 and S11 placed them alike. S11's router drew the leaf net
of entry 53 in 110 um of M2 to M5 with 54 vias, where S9's used 81 um up to
M6 with 44 vias, and its resistance in the TT extraction rose from 2,293 to
3,562 ohm and its capacitance from 14.2 to 22.0 fF. The slew at the far
flop went from 35.3 to 88.2 ps at TT. The final top holds 118 register
clock pins more than 30 um from their leaf buffer, mostly in the hash file,
so the tree leaves the limit to the router's choices.

Port register skew. The late registers are 16 ingress ``beat_data``
registers on five leaves below ``clkbuf_5_30__f_clk_regs``. Their clock
arrives 8.5 ps later than in S9 (0.7173 against 0.7086 ns at SS), the
branch's load having risen from 39.7 to 42.8 fF and its delay from 51.0 to
57.6 ps. S9 passed with 3.1 ps to spare, so any change of the wires could
tip it.

5. Fix and trial S11b
=====================

c2b8a60 acts on the routed database, where both misses appear:

- ``route_eco.tcl`` counts the register clock pins over
  ``XFP_ECO_CLOCK_SLEW_PS`` (50 ps at SS at the top, off in the partition)
  on each round's extraction, and gives each a ``BUFx4_ASAP7_75t_L`` of its
  own beside its flop. The long wire then ends at the buffer's input, and
  the round's repairs time the new latency. A round runs while any such
  pin remains. On S11's routed top, by hand, the check found the four pins
  over 50 ps at SS (91.7, 78.0, 56.9 and 56.5 ps) and read 12.6 ps at each
  after the insertion, with placement estimates for the new nets.
- ``final_eco.tcl`` swaps the clock buffers above the latest port register
  to the next faster threshold voltage while it lies more than
  ``XFP_FINAL_ECO_SKEW_PS`` (55 ps) after the mean, keeping a swap only where
  that register comes nearer the mean and setup and hold stay at their
  floors. On S11's filled top, by hand, it read 68.5 ps at the slow corner,
  as sign-off did, and three branch swaps took it to 50.3 ps (52.5 ps at the
  fast corner), setup 11.1 ps and hold 5.0 ps.

Trial S11b reruns S11's top from its routing stage with c2b8a60, in the
same clone and at the same thread counts (``make -k PARTITION_FINISHED=1
... top-signoff``), so that the partition, the placement, the clock tree and
the global route stay S11's.

S11b's routing stage repeated S11's up to the first round's reading, then
buffered the four pins::

   [INFO FLW-0970] ECO round 1: setup -7.2 ps, hold -14.1 ps, 30 pins over the slew limit, 4 register clock pins over 50 ps.
   [INFO FLW-0990] Clock buffer beside u_front/u_tokenizer/u_hash_file/g_entry[53].stored[4]$_DFF_P_/CLK at (141.6, 89.2) um, from clknet_2_0__leaf_u_front/u_tokenizer/u_hash_file/g_entry[53].entry_clk.
   [INFO FLW-0970] ECO round 2: setup 11.8 ps, hold 2.1 ps, 1 pins over the slew limit, 0 register clock pins over 50 ps.

The final stage made one setup swap, as in S11, and two clock buffer swaps::

   [INFO FLW-0980] Final ECO: 571 port registers of clk, farthest 67.6 ps from the mean (u_front/u_ingress/beat_data[15]$_DFF_P_/CLK, slow).
   [INFO FLW-0981] Final ECO: clkbuf_5_30__f_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_front/u_ingress/beat_data[15]$_DFF_P_/CLK 67.6 to 59.8 ps from the mean at slow, setup 12.0 ps, hold 3.5 ps.
   [INFO FLW-0981] Final ECO: clkbuf_3_7_0_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_front/u_ingress/beat_data[15]$_DFF_P_/CLK 59.8 to 54.5 ps from the mean at slow, setup 11.9 ps, hold 4.8 ps.

The flow counts 571 port registers where sign-off counts 502. The extra
ones only make the flow's reading stricter, since the swaps follow the
latest register.

The top's sign-off::

   PASS  clocks       24 of 24 items passed, 1101 s
   SIGNOFF PASS xfp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==========================  =================  =================
Figure (``xfp``)            S11                S11b
==========================  =================  =================
Setup at SS, every mode     +11.2 ps           +10.2 ps
Hold at FF, every mode      +4.7 ps            +3.3 ps
Clock slew at TT            88.2 ps            44.7 ps
Port register skew          68.5 ps            54.5 ps
Cells placed                88,493             88,509
Verdict                     SIGNOFF FAIL       SIGNOFF PASS
==========================  =================  =================

The project's checks on S11b's databases, with S11's partition:

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
Scan shift        PASS    as in S11
Four-state        PASS    each reset alone, VDD_PF off, power-up and reload
Layout            PASS    every instance in its region and on its rail; SLVT
                          0.5% (top, 453 of 88,509 cells), 0.7% (partition)
Flat timing       PASS    setup +10.2 ps at SS, hold +21.1 ps at SS and +3.3 ps
                          at FF in func; no pin over the slew limit
View slews        PASS    the four partition views against their netlist
IR per rail       PASS    VDD 1.578%, VDD_PF 2.304%, VSS 2.429%
Views             PASS    write, abstract, models (329 of 329 ports, worst
                          +2.12 ps), parasitics and power intent
================  ======  =====================================================

These ran as ``make -k PARTITION_FINISHED=1 output-checks views
ir-per-rail`` in the same clone after the top's sign-off. The top's hold at FF fell from +4.7 to +3.3 ps: the second
round's hold repair left +3.5 ps in the flow's reading, and the final swaps
guard a floor of the lower of the start and 5 ps.

6. Not done
===========

- Release 1.0 was not made: S11's top is not signed off, and S11b, which
  passed, is not one invocation from a clean clone.
- The partition's clock slew (57.6 ps, 2.4 ps inside the limit) is left to
  its tree: the partition's run has passed unchanged since S7, and the new
  repair is off there.
