=======================================================
Run S8: slew limits on the partition's views, final ECO
=======================================================

Run S8 built the partition's input slew limits (3435e33, 2bdcee4): S7's
flat timing found the first cells on the partition's scan inputs at up to
0.476 ns, behind top wires that no view limited (``runs/s7_closure_run.rst``,
section 5). All runs used ``make signoff AUTOMATON_CORES=6
TOP_EARLY_CORES=4 NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11``.

1. Starts
=========

===  =========  ==========================================================
Run  Commit     Course
===  =========  ==========================================================
S8a  3435e33    clean clone, empty build folder; stopped after 10 minutes
                writing the placed partition's views::

                  [ERROR FLW-0930] Input clk reaches the macro pin g_transition\[1\].u_sram.memory/clk directly.

                Before the tree the clock port's net reaches the SRAMs'
                clock pins, and the placed partition's scan enable, not yet
                repaired, read 14 ns at the pins behind it. 2bdcee4 gives
                the placed views 320 ps on each data input and no limit on
                ``clk``; the routed views keep the per-pin limits.
S8   2bdcee4    clean clone, empty build folder, started at minute 55 of
                the session; ran to the top's sign-off and the project's
                scan, four-state, layout and flat timing checks, and was
                stopped by hand after 3 h 14 min, during the partition's
                view check and the hand-off views, to take the final ECO
                of section 5
S8b  819a968    the same clone and build folder, ``git pull`` and the same
                command: every stage up to the top's routing was up to
                date, the partition's views were written again
                (byte-identical), and the top's final stage and both
                levels' sign-off ran again; stopped by hand during the
                project's checks once the top's sign-off had failed
                (section 6)
S8c  b829687    the same clone and build folder: ``make
                ABSTRACT_STAGE=6_final gds`` and ``signoff run`` at each
                level (section 6)
===  =========  ==========================================================

S8, S8b and S8c together are not one invocation from a clean clone.

2. Wall time of S8
==================

From the stages' own elapsed times. A CI run (``.ci/run``, about 26
minutes) ran beside the partition's first stages and the top's synthesis
and placement.

==========================================  ==========  ================================
Stage                                       Time (min)  Notes
==========================================  ==========  ================================
Partition, synthesis to global route        16          6 threads, beside CI
Partition, routing stage                    32
Partition, fill, final report               2
Top, synthesis to placement                 29          4 threads, beside the partition
                                                        and CI
Top, clock tree                             12          11 threads
Top, global route with repair               15
Top, routing stage with two repair rounds   62
Top, reports, fill, merge, final report     13
==========================================  ==========  ================================

3. Partition
============

The partition's databases are bit-identical to S7's (SHA-1 of
``3_place.odb``, ``4_1_cts.odb`` and ``6_final.odb``), and its sign-off
gave::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its routed views give each input pin a ``max_transition`` of 320 ps less
what its net inside adds: 296.8 to 320 ps at FF and 297.1 to 320 ps at SS
(``table_write_data[5]`` lowest), 123 pins in each view; the placed views
give 320 ps on 122 data inputs.

4. Top level
============

The placement's repair now sees the partition's input limits: it found 31
slew nets (S7 36) and buffered the five scan nets, whose drivers now stand
at x = 279 to 289 um, 40 to 50 um from the partition's pins at x = 328.3 um
(S7: one wire each from x = 1.3 or 97.6 um).

==========================================  ====================  ====================
Reading                                     S7                    S8
==========================================  ====================  ====================
Clock tree, setup / hold after its repair   +10.3 / +4.4 ps       +10.4 / -60.4 ps
Clock tree, hold buffers added              2,041                 573
Global route, setup / hold                  +9.1 / +5.0 ps        +9.9 / +4.4 ps
Routed repair, round 1                      -12.0 / -7.3 ps, 51   -19.4 / -17.1 ps, 61
                                            slew pins             slew pins
Routed repair, round 2                      +10.4 / +4.1 ps, 0    -1.7 / +0.3 ps, 0
Final report, setup / hold                  +10.4 / +4.1 ps       -15.2 / +5.0 ps
==========================================  ====================  ====================

In S8 the second round, the last, read -1.7 ps and repaired: setup at two
endpoints (+12.7 ps on its estimated wires) and hold at nine, with 8
delay cells. Nothing read the routed result again. One of those cells,
``u_front/u_classifier/hold18632`` (HB4xp67, 94.9 ps at SS), lies on the
path from ``s_axis_tdata[73]`` to ``beat_second[152]``, and the final
report and sign-off both read setup -15.2 ps there::

   SIGNOFF FAIL xfp (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed: hold +5.0 ps at FF, clock slew 44.1 ps, port
register skew 59.4 ps, IR drop VDD 1.262%, VSS 1.723%, VDD_PF 1.600%, DRC,
LVS, routing. The setup and hold figures time the SRAMs through their
typical-only views and are estimates.

Project checks in S8: SCAN PASS, FOUR-STATE PASS, LAYOUT PASS, and flat
timing FAIL on that one setup path alone. With both netlists timed
together no pin is over the slew limit in any of the 12 sessions::

   FAIL   func   SS setup WNS    -15.2 ps  TNS       -15.2 ps  1 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0
   PASS   func   SS hold  WNS      9.2 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0
   PASS   func   FF setup WNS    331.8 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0
   PASS   func   FF hold  WNS      5.0 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0

S7's five partition pins at up to 0.476 ns are gone.

5. Final ECO
============

``flow/scripts/final_eco.tcl`` (819a968) is the top's final-stage hook. It
reads the extracted wires with the routed repair's port budgets and, while
the worst setup slack is under 5 ps, swaps cells on the worst path to the
next faster threshold voltage, which keeps outline and pins and so every
wire. A swap stays only where the path gains and the worst hold slack
stays at its value or the 5 ps margin. Run by hand on S8's filled database
before S8b (with an earlier draft that differed only in the units of its
messages), it made one swap in 228 s::

   [INFO FLW-0934] Final ECO: setup -15.2 ps, hold 5.0 ps on the extracted wires.
   [INFO FLW-0937] Final ECO: 1 swaps, setup 8.7 ps, hold 5.0 ps.

``hold18632`` went from HB4xp67 R to L.

6. Continuations
================

S8b (819a968) ran the swaps in the final stage and then both levels'
sign-off and the project's checks, in the same clone and build folder.
The swaps gave the same result as by hand (one swap, setup +8.7 ps), and
the top's slack passed in sign-off (+8.7 ps at SS, +5.0 ps at FF, 54 of 54
items), but its routing, DRC and LVS checks failed::

   SIGNOFF FAIL xfp (not signed off): 24 passed; failed: routing, drc, lvs, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

   fail rules/Min_Area/M2: 21965 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS

The swap session extracted the wires itself, in the session that then
wrote ``6_final.odb``, and the extraction dropped the router's
minimum-area patches. ``levels`` failed because the partition's GDS was
merged again by the top's ``make gds`` after the partition's sign-off had
judged an earlier copy: ORFS merges a GDS on every request of its
``finish`` target (the merge rule depends on the phony ``check-klayout``),
and a merge writes new bytes. S8b was stopped during its checks.

b829687 reads the routed stage's parasitics (``5_route.spef``, which
``report_route.tcl`` writes in a session of its own) in place of the
extraction. S8c ran, in the same clone and build folder at b829687, ``make
ABSTRACT_STAGE=6_final gds`` (the top's final stage again; the swaps gave
setup -15.2 to +8.7 ps, hold 5.0 ps, as before) and then ``signoff run``
at both levels side by side (the top's at 11 threads, the partition's at
4, started once the partition's GDS had been merged for the last time).

S8c's sign-off::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL xfp (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail xfp_automaton: no run of its own has judged this GDS; see 'signoff help levels'

The top's run read ``levels`` at its start (0 s), when the partition's run,
started beside it, had not judged the GDS yet. ``signoff run
signoff/xfp.toml --only levels`` after the partition's run::

   PASS  levels       1 of 1 items passed, 8 s

=====================  ====================  ====================
Item                   S8                    S8c
=====================  ====================  ====================
Setup at SS            -15.2 ps              +8.7 ps
Hold at FF             +5.0 ps               +5.0 ps
Clock slew at TT       44.1 ps               44.1 ps
Port register skew     59.4 ps               59.4 ps
Routing, DRC, LVS      pass                  pass
Partition              SIGNOFF PASS          SIGNOFF PASS, +14.2 /
                                             +5.2 ps, 57.6 ps clock
                                             slew, 53.3 ps port skew
=====================  ====================  ====================

The top's IR check in S8c read VDD 1.262%, VSS 1.44% and VDD_PF 0% (the
partition carrying no current), most likely because it ran while the
partition's run beside it was rewriting the partition's power figures (not
traced), so its drop figures are not used. S8's (VDD 1.262%, VSS 1.723%,
VDD_PF 1.600%) stand for the same grid and a design that differs by one
cell's threshold voltage. A ``signoff run --only ir`` after both runs was
started at the end of the session and stopped unread.

Flat timing of S8c's netlists (``make flat-timing`` in the same clone,
after both sign-off runs)::

   PASS   func   SS setup WNS      8.7 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0
   PASS   func   SS hold  WNS      9.2 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0
   PASS   func   FF hold  WNS      5.0 ps  TNS         0.0 ps  0 of 37996 endpoints failing  unconstrained 0  unclocked 0  slew pins 0  unannotated 0
   FLAT-TIMING PASS

with the same figures in pf_off, and shift at +850.8 ps setup, and its
bad cases failing as they must.

7. Not done
===========

- S8, S8b and S8c are not one invocation from a clean clone; a single
  ``make signoff`` of b829687 or later that passes is still needed.
- The scan shift, four-state, layout and view-slew checks, the drop per
  rail and the hand-off views were not run on S8c's databases; flat timing
  was.
- ``make signoff`` requests the partition's ``finish`` target three times
  (``place gds-automaton``, ``abstract-automaton``, the top's ``gds``), and
  each request merges its GDS again; when the partition's sign-off runs
  beside the top's ``gds``, the two can judge different copies. Not
  changed.
- The routed repair's last round still repairs without reading its result;
  the final ECO reads it, but only mends setup by threshold swaps.
