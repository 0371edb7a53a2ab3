=====================================
Run S2: make signoff from a clean clone
=====================================

Run S2 built both levels from a clean clone at 12 and 10 threads and ran the
sign-off command at each level. The partition was built at commit 19b722c,
whose partition inputs equal those of every later commit of this run, and
the top from commit e32ea21 onwards. The partition went from synthesis to
GDS in 106 minutes on a machine shared with the experiments below, and gave
the same figures as S1 to the digit.

Partition
=========

``make signoff-automaton`` gave SIGNOFF OPEN: 24 checks passed, with
electrical, clocks and ir open, all three on the pending list with the same
figures as S1::

   fail slew/func/SS: 5 pins over; worst u_state_file.g_entry[30].entry_value[0]$_DFF_P_/SI 0.4745 ns (at most 0.32)
   fail slew/func/TT: 246.77 ps (at most 60), u_state_file.g_entry[54].entry_value[5]$_DFF_P_/CLK; 41 of 5974 pins over
   fail port_skew/func/FF/clk: 0.063766 ns (at most 0.0625)
   fail drop/VDD_PF: 0.35443 % (at most 0.3), 2.48 mV at clkbuf_leaf_10_clk_regs (63.558, 80.19)

Both slew misses sit on nets that the detailed router took far round. The
scan input's net joins a flip-flop 15 um away and one gate, with 203 um of
routed wire (118 um of it on M3), and the clock leaf holds 12 flip-flops and
a dummy load within 28 x 23 um, with 210 um of wire (108 um on M3, 28 um on
M2). Lengths were read from the final database's wires.

Top level: SRAM clock taps
==========================

In S1 the flow context SRAM took 2,228 hold buffers at its pins, and the
detailed route stopped there. Its write data come from eight gated holding
words, and the nearest leaf clocked it late. ``cts_macro_timed.tcl`` now
tries the nearby nets of flip-flops and clock gates for each SRAM whose hold
at the nearest leaf is below -10 ps, times each move, and keeps the best::

   [INFO FLW-0965] u_verdict/u_context/memory on leaf clknet_leaf_158_clk_regs: hold -148.0 ps, setup 621.1 ps in, 732.2 ps out.
   [INFO FLW-0966] u_verdict/u_context/memory on clknet_leaf_58_clk, 14.5 um away: hold 16.6 ps (expected -27.1), setup 369.0 ps.

The arrival that the script reads at a tap's buffer misses the SRAM's own
load by up to 60 ps, which is why each move is timed before it is kept. On
the first trial, a top placed against the partition's tree views, the
repair after the tree could not fix hold on scan paths of the nesting file
(-70.5 ps), whose capture leaf sat behind a long branch of the tree. That
run's partition views were not the final ones, and the same miss did not
appear in S2.

The square is x = 260 to 280 um, y = 0 to 20 um, counted on the database
after global routing.

==============================  ==============  ==============
Figure                          S1              S2
==============================  ==============  ==============
Hold buffers, whole top         2,647           2,723
BUFx2 cells in the square       2,228           198
Cell density in the square      84%             39%
Setup WNS at global route (ps)  -12.2           -27.7
Hold WNS at global route (ps)   +3.7            +5.0
Overflow                        0               0
==============================  ==============  ==============

The densest square of hold buffers in S2 lies at x = 100 to 120 um,
y = 60 to 80 um (786 BUFx2 cells at 57% density), on the ingress beat
register and the tokenizer entries.

Top level: routing
==================

The detailed route reached 0 violations in 7 iterations (7 left after the
fifth, 22,868 after the first), where S1 still had 938 after its twelfth.
The repair on the routed wires then ran its two rounds, each followed by a
full reroute, which again ended with 0 violations::

   [INFO FLW-0970] ECO round 1: setup -27.7 ps, hold -10.6 ps, 27 pins over the slew limit.
   [INFO FLW-0972] ECO round 1: 220 cells new or resized, 90539 nets routed again.
   [INFO FLW-0970] ECO round 2: setup -12.5 ps, hold 0.0 ps, 36 pins over the slew limit.
   [INFO FLW-0972] ECO round 2: 61 cells new or resized, 90749 nets routed again.

Each detailed route of the top took 35 to 45 minutes at 10 threads. The
top's GDS was written at 03:45 with the flow's final figures below.

=========================  ==========
Figure                     Final top
=========================  ==========
Setup WNS (ps)             -2.3
Hold WNS at FF (ps)        +2.3
Cells                      90,471
Hold buffers               2,827
Router DRC                 0
=========================  ==========
Top level: sign-off and project checks
======================================

``make signoff-top`` on the final top ran twice. The first run, with the
configuration of commit 5ce2679, was cut short by the end of its session
before the rtl check and the record. The second, from commit 5484261 (whose
flow and sign-off inputs equal 5ce2679's, with the pending rows updated),
ran to the end on the same databases, and then ``make final-checks``
ran the project's checks. The two runs agree on every item that both
reached. The command ended::

   SIGNOFF FAIL xfp (not signed off): 23 passed; failed: record; open: rtl, ir, slack, clocks, electrical, levels

The record itself was written (runs/signoff.csv, 17 figures of the top), and
the record item failed only because the pending row ``xfp:record`` had
nothing left to fail, so the row was removed. The open items and their
lines were::

   fail setup/func/SS: -0.003764 ns (at least 0), s_axis_tdata[66] to u_front/u_classifier/beat_second[1][56]$_DFF_P_/D; 3 of 24561 endpoints miss
   fail slew/func/SS: 4 pins over; worst u_partition_clock_gate/gate/GCLK 0.3625 ns (at most 0.32), place14853/Y 0.3394 ns (at most 0.32)
   fail drop/VSS: 2.454 % (at most 2.1), 17.2 mV at clkbuf_1_1_1_clk_regs (205.47, 13.5)
   fail slew/func/TT: 106.7 ps (at most 60), u_front/u_tokenizer/u_hash_file/g_entry[18].stored[5]$_DFF_P_/CLK; 157 of 11662 pins over
   fail port_skew/func/SS/clk: 0.074239 ns (at most 0.0625), u_front/u_key_schedule/g_word[22].stored[18]$_DFF_P_/CLK at 0.9671, mean 0.8929
   fail registers: 341 of 12199 registers' next states differ from the RTL: u_front.u_classifier.beat_second[1][11], ...
   fail xfp_automaton: build/signoff/xfp_automaton/report.json says OPEN

The denser M8 and M9 straps brought VDD and VDD_PF within the top level's
2.1% share, against 3.14% and 2.90% in T5, and VSS from 3.89% to 2.45%.
The test_mode net no longer breaks the slew limit. The LEF and the layout of
the partition now agree, so the macros row was removed in the first run.

The project's checks ran on the final databases and reports, and each first
failed on its bad case:

=============  ========  ===============================================================
Check          Result    Figures
=============  ========  ===============================================================
Scan shift     PASS      16 chains, four of them through the partition
Layout         PASS      regions and rails, SLVT 0.8% and 0.6%, 57.5% flat at the end
IR per rail    see text  VDD 2.37%, VDD_PF 2.43% at 1.25 times the workload's power
Flat timing    FAIL      setup -15.1 ps at SS, hold -59.5 ps at FF
Four-state     FAIL      one line, a simulation race; PASS once corrected
=============  ========  ===============================================================

The IR script judged VDD and VDD_PF only. VSS is a rail too, shared by both
levels, and it now counts as well: 1.25 x (2.454% + 0.331%) = 3.48%, over
the 3% limit.

Causes
======

The causes below were found on the S2 databases after the run. The fixes
went into the flow for the next full run and are described in
runs/t6_clock_and_route_trials.rst.

*Four-state.* The first mismatch that the check printed hid that every
up-phase verdict with matches arrived with match 0. The partition's
``match_vector`` port carried the model's value at each message end, and
the top's ``u_stack/result_match`` registers took the next cycle's value.
The partition's registers sit 13 cells from ``clk`` and the top's 24 to 29
(21 delay buffers balance the partition's insertion delay), so in a
simulation without delays the partition launched before the top captured
on the same edge. STA at FF on the same database gives +41.3 ps of hold on
that path. The check's flop models now have a 10 ps output delay (commit
be85753). ``make four-state`` at commit 6b0c302 on S2's final databases then
gave FOUR-STATE PASS, with the planted faults still failing first::

   FAIL   up   verdicts  9 seen, 9 expected, 6 differ; verdict 2 is 3f3f00ff000000000000000000000000, the model gives 3f3f00ff000000000000000000000002
   PASS   up   verdicts  9 equal the model word for word, 7 filtered
   FOUR-STATE PASS

*Flat timing.* The hold misses run from partition registers
(``u_automaton/access_state``, ``merge_vector_before``) to the stack SRAMs
and ``u_stack/result_match``. The partition's fast view gives each
clock-to-output arc the delay of its latest register path: 399 ps from clk
to ``push_state[7]``, whose earliest path takes 205 ps. The top's flow and
sign-off time hold through the view and see it met, while flat timing sees
the earliest path. In shift, 18,214 scan-enable endpoints were unconstrained,
because the script makes the freed ``scan_en`` and ``test_mode`` false as
start points.

*Slack.* The flow repaired setup to 0 ps with no margin, and sign-off read
1.5 ps worse than the flow's last report. The failing path from
``s_axis_tdata[66]`` carries two hold buffers that the port register on the
same input needs.

*Clocks.* 97 leaf buffers stood more than 10 um from the median of their
flops and 28 more than 30 um. The tree builder had put them on an SRAM and
the legalizer moved them to its edge: the key schedule's leaves at
x = 204.7 um for flops at 226 to 248 um, and the hash file's at x = 135 um,
38 um from theirs.

*Slew.* The partition's clock gate (ICGx1) drives the partition's clock pin
36 um away, and the tree builder puts no buffer between them.

*VSS drop.* Each bump fed only the M9 strap under its pad. The worst cell
lies 17 um from a VDD bump column and 23 um from a VSS one, and the M5 pair
at the east end of its channel misses the rails there.
