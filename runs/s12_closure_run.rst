=====================================================
Run S12: the register port and ingress mends laid out
=====================================================

Run S12 is ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` from a clean clone of 5654933 with an
empty build folder, started at minute 61 of the session. The partition
passed its sign-off. The top's sign-off found hold 6.6 ps short at FF and
was stopped after its timing checks, and the top was run again from its
final stage with a hold pass in the final ECO (S12b, section 5).

1. Change under test
====================

S12 is the first layout of three RTL mends and one constraint change:

- d51bafd: the register port's request synchronizer, acknowledge and read
  data follow the synchronized request and not the core reset, so an
  access is carried out once and acknowledged once with its own data
  whatever the timing of a core reset (interface specification, sections
  8.5 and 10.1).
- 696535d: the ingress counts one more slot for an unresolved last beat
  whose bytes allow a byte error after its last close, so that a verdict
  leaves within 19 cycles of its last beat for every input (plan 4.4).
- fc0afa5: the bench's twelfth run, ``corner_cases``, which fails on the
  RTL before the mends (10 verdicts 20 or 21 cycles late, a flow context
  row of zeros, ``CONTROL`` 4 and 6 after a reset, two acknowledges for one
  request, read data 0) and passes after them.
- 5654933: ``scan_en`` is free in the ``shift`` constraints of both levels,
  so its 2.5 ns budget and its tree are timed at every corner.

The partition's RTL, constraints of ``func`` and flow did not change, and
its layout came out as in S11. The top's synthesis read the new RTL.

2. Wall time
============

From the stages' logs. The top waited for the partition's routed views
from 02:19 to 02:44.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        13          6 threads
Partition, routing stage                    30
Partition, fill, final report, views        8
Partition sign-off                          23          4 threads, beside the top's
                                                        clock tree and global route
Top, synthesis to placement                 26          4 threads
Top, clock tree                             9           11 threads
Top, global route with repair               24          repair_timing 16 min
Top, routing stage with two repair rounds   58
Top, reports, fill, final ECO, merge        12
Top sign-off, to its timing checks          19          stopped there
==========================================  ==========  ================================

3. Results
==========

The partition's sign-off::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are S11's (setup +14.2 ps, hold +5.2 ps, clock slew 57.6 ps,
port register skew 53.3 ps) with ``shift`` now timing ``scan_en``: setup
+4.66 ns at SS in ``shift``, and 31,074 timed endpoints against 24,910.

The top's readings by stage, against S11:

==========================================  ====================  ====================
Reading                                     S11                   S12
==========================================  ====================  ====================
Placement, setup (ideal clocks)             not recorded          -78.0 ps, one
                                                                  endpoint (ingress
                                                                  ``ready``)
Clock tree, setup / hold after repair       +10.4 / -60.4 ps      +3.1 / -62.9 ps
Global route, setup / hold                  +8.6 / +4.9 ps        -1.0 / -15.6 ps
Routed repair round 1 reading               -7.2 / -14.1 ps, 30   -43.4 / -26.8 ps, 96
                                            slew pins, 4 clock    slew pins, 67 clock
                                            pins                  pins over 50 ps
Routed repair round 2 reading               +11.2 / +3.5 ps       -29.3 / -21.8 ps, 4
                                                                  slew pins, 5 clock
                                                                  pins over 50 ps
Routed report                               +11.2 / +5.0 ps       +9.4 / -6.6 ps
Cells at the routed report                  88,493                91,570
==========================================  ====================  ====================

The ingress ``ready`` register is the new critical endpoint: the mend's
trailing-error flag joins the port count ahead of it, and the worst setup
path of the second round's reading ended there (-29.3 ps, repaired to
+10.4 ps by threshold swaps). The global route's repair inserted 1,760
hold buffers against 684 endpoints.

The top's sign-off passed placement, size, design, bench, structure,
equivalence, coverage, crossings, grid, LVS, power, gate-level simulation,
macros, electrical, parasitics and corners, and failed on hold::

   FAIL  slack        51 of 54 items passed, 822 s
           fail hold/func/FF: -0.00663 ns (at least 0), u_front/u_tokenizer/u_hash_file/g_entry[54].stored[16]$_DFF_P_/QN to u_front/u_tokenizer/u_hash_file/g_entry[54].stored[6]$_DFF_P_/SI; 2 of 24553 endpoints miss, by 0.01168 ns in all

The same item failed in ``pf_off`` and ``shift``. The scan shift check
passed on S12's final netlists. The invocation was stopped there, before
the top's clocks, DRC and IR checks and the project's remaining checks.

4. Cause of the hold miss
=========================

The routed repair's second round found five register clock pins over
50 ps and gave each a buffer beside its flop, two of them at ``stored[6]``
of hash file entries 54 and 58::

   [INFO FLW-0970] ECO round 2: setup -29.3 ps, hold -21.8 ps, 4 pins over the slew limit, 5 register clock pins over 50 ps.
   [INFO FLW-0990] Clock buffer beside u_front/u_tokenizer/u_hash_file/g_entry[54].stored[6]$_DFF_P_/CLK at (169.0, 48.2) um, from clknet_2_3_0_u_front/u_tokenizer/u_hash_file/g_entry[54].entry_clk.

The round then repaired hold with the new buffers' nets estimated, and
``XFP_ECO_ROUNDS`` (2) ended the rounds there, so no extraction read the
result. On the routed wires each of these flops is clocked about 90 ps
after its neighbour in the chain, and the shift path from the neighbour's
QN to its SI missed hold by 6.6 and 5.1 ps at FF. The flow's routed report
read the same two misses as sign-off, to 0.01 ps. The final ECO swapped
cells for setup only.

5. Fix and run S12b
===================

8d5a128 adds a hold pass to ``final_eco.tcl``: while hold is under
``XFP_FINAL_ECO_HOLD_PS`` (2 ps), the launching register and the data
cells of the worst hold path are tried in the next slower threshold
voltage, then the clock buffers above the capturing register in the next
faster one, each swap kept only where the path gains and setup stays at
its floor. The swaps keep every outline and wire. By hand on S12's filled
top, before the rerun::

   [INFO FLW-0991] Final ECO: u_front/u_tokenizer/u_hash_file/g_entry[54].stored[16]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_front/u_tokenizer/u_hash_file/g_entry[54].stored[6]$_DFF_P_/SI hold -6.6 to 1.7 ps, setup 9.4 ps.
   [INFO FLW-0991] Final ECO: u_front/u_tokenizer/u_hash_file/g_entry[58].stored[38]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_front/u_tokenizer/u_hash_file/g_entry[58].stored[6]$_DFF_P_/SI hold -5.1 to 4.3 ps, setup 9.4 ps.
   [INFO FLW-0991] Final ECO: eco_clkbuf22704 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, u_front/u_tokenizer/u_hash_file/g_entry[54].stored[6]$_DFF_P_/SI hold 1.7 to 3.8 ps, setup 9.4 ps.
   [INFO FLW-0993] Final ECO: 3 hold swaps, setup 9.4 ps, hold 2.9 ps.

Run S12b is ``make -k PARTITION_FINISHED=1 AUTOMATON_CORES=6
TOP_EARLY_CORES=4 NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11
top-signoff`` and then ``... output-checks views ir-per-rail`` in S12's
clone after ``git pull`` to 8d5a128, so that the partition, the top's
placement, clock tree and wires stay S12's. Only the final stage ran again,
and its final ECO made the three swaps above. The final report read setup
+9.4 ps and hold +2.9 ps.

The top's sign-off::

   FAIL  clocks       18 of 24 items passed, 1128 s
           fail port_skew/func/SS/clk: 0.099878 ns (at most 0.0625), u_stack/u_nesting_file/g_entry[41].entry_value[4]$_DFF_P_/CLK at 0.5918, mean 0.6917; 9 of 503 port registers over
           fail port_skew/func/TT/clk: 0.077586 ns (at most 0.0625), u_stack/u_nesting_file/g_entry[41].entry_value[4]$_DFF_P_/CLK at 0.4348, mean 0.5124; 3 of 503 port registers over
           fail port_skew/func/FF/clk: 0.064395 ns (at most 0.0625), u_stack/u_nesting_file/g_entry[41].entry_value[4]$_DFF_P_/CLK at 0.3497, mean 0.4141; 1 of 503 port registers over
   SIGNOFF FAIL xfp (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The same three items failed in ``pf_off``. The sign-off figures are given
below. Every figure that times an SRAM rests on the SRAMs' typical-only
views and is an estimate.

=============================  =====================  =====================
Figure                         ``xfp`` (S12b)         ``xfp_automaton`` (S12)
=============================  =====================  =====================
Setup at SS, every mode        +9.0 ps                +14.2 ps
Hold at FF, every mode         +2.9 ps                +5.2 ps
Clock slew at TT               43.9 ps                57.6 ps
Port register skew (func)      99.9 ps                53.3 ps
Static IR drop (sign-off)      VDD 1.250%, VSS        VDD_PF 0.237%
                               1.703%, VDD_PF 1.580%
Router and DRC violations      0 and 0                0 and 0
Cells placed                   91,570                 15,386
Utilization                    67.8%                  58.3%
Mutants, all and control       28 of 30, 18 of 20     29 of 30, 18 of 20
=============================  =====================  =====================

The project's checks and the views on S12b's databases, with S12's
partition:

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
Scan shift        PASS    16 chains; longest core-clock chain 1,195 flops, 2.1%
                          over the mean of 15 at the top
Four-state        PASS    each reset alone, VDD_PF off, power-up and reload
Layout            PASS    every instance in its region and on its rail; SLVT
                          0.8% (top, 753 of 91,570 cells), 0.7% (partition);
                          57.8% flat
Flat timing       PASS    setup +9.0 ps at SS, hold +9.0 ps at SS and +2.9 ps at
                          FF in func and pf_off; shift setup +760.2 ps with
                          ``scan_en`` timed into both netlists; no pin over the
                          slew limit in any of the 12 sessions
View slews        PASS    the four partition views against their netlist
IR per rail       PASS    VDD 1.563%, VDD_PF 2.271%, VSS 2.400%
Views             PASS    write, abstract, models (329 of 329 ports, worst
                          +2.23 ps), parasitics and power intent
================  ======  =====================================================

6. Cause of the port register skew miss
=======================================

The last flop of each scan chain drives its ``scan_out`` pin, which has an
output budget in ``func``, so sign-off counts it as a port register. The
scan stitch orders the chains from the placement, and in S12 chain 3 ended
at ``u_stack/u_nesting_file/g_entry[41].entry_value[4]``, a flop behind its
entry's clock gate, which sign-off reads 99.9 ps before the clock's mean
at SS. The flow saw the same kind of miss: its final ECO read a nesting
file flop 93.5 ps early (``g_entry[22].entry_value[7]``, the first flop of
chain 4, which the flow's reading counts through ``scan_in[4]`` because it
frees ``scan_en``), but it swaps clock buffers only above late registers::

   [WARNING FLW-0989] Final ECO: port register skew -93.5 ps is over the 55.0 ps target.

Not tried: ending each chain at a flop on an ungated leaf near the mean
(``scan_stitch.tcl``), or slower swaps above early port registers in the
final ECO. Either needs a full run.

7. Not done
===========

- The S12 invocation was stopped during the top's sign-off, so S12 has no
  top clocks, DRC or IR reading and, but for the scan shift, no project
  checks; S12b has them on the same layout with three cells of another
  threshold voltage. S12b's checks ran as two makes side by side (the
  database checks and then, from 05:37, the output checks, views and drop
  per rail).
- The ingress ``ready`` path was not timed before S12 on a placed
  database with the old ingress, so the mend's cost there is not measured;
  a crude synthesis of the ingress alone put it at 60 to 140 ps.
- The 1,760 hold buffers of the top's global route (S11 not recorded) and
  the 67 register clock pins over 50 ps in the first routed round (S11: 4)
  were not traced.
- The flow's port register set (571) still differs from sign-off's (503).

