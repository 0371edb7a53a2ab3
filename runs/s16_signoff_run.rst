========================================================
Run S16: sign-off repeated with the power sequence waits
========================================================

Run S16 is ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` from a clean clone of da2964d with
an empty build folder, started at 17:05 and ended at 19:52 without a stop
(2 h 47 min). Both levels passed the sign-off command, and every project
check and hand-off view passed, in this one invocation.

1. Change under test
====================

The design, constraints and flow are those of runs S14 and S15: no RTL,
constraint, flow or script file changed between 2c849db and da2964d. The
bench changed in 58e33cd, which holds ``pf_power_req`` to the waits of the
power sequence (``runs/m2_power_sequence_waits.rst``). The sign-off
command's bench, coverage, mutant and gate-level runs, and the project's
checks, ran with that bench. 083caf0 changed two documents and no
behaviour.

2. Wall time
============

From the results' file times. Nothing else ran beside it.

==========================================  ==========  ================================
Stage                                       End         Notes
==========================================  ==========  ================================
Partition, synthesis to GDS                 17:41       6 threads
Partition sign-off                          18:01       4 threads
Top, synthesis to placement                 17:23       4 threads
Top, clock tree                             17:52       11 threads
Top, global route with repair               18:06
Top, routing stage with two repair rounds   18:56
Top, fill, final ECO, merge                 19:05
Top sign-off                                19:27       11 threads
Project checks and views                    19:52
==========================================  ==========  ================================

3. Results
==========

Every flow report of both levels (the stage summaries, path reports, DRC
and antenna reports and synthesis statistics) is byte for byte the same as
S15's, which were still on this machine, so the runs table's S16 rows are
S15's. The synthesized netlists differ from S15's only in the checkout's
path.

The sign-off command at both levels::

   SIGNOFF PASS xfp_automaton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xfp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every PASS, FAIL, figure and note line that the make printed is S15's,
taken in sorted order with paths and times set aside, except that S15's
bench printed "the runs took 42 s in all; over 40 s makes gatesim and
mutants slow" at both levels and S16's printed no such note. The figures of
``runs/s15_signoff_run.rst`` sections 3 and 4 therefore stand for S16, and
``runs/signoff.csv`` was not rewritten. Every figure that times an SRAM
rests on the SRAMs' typical-only views and is an estimate.

4. Not run or not checked
=========================

- ``make pictures`` was not run; the picture in the README is S14's.
- The GDS files were not compared with S15's beyond their size, which is
  the same.
- The open items of the S15 record stand unchanged: the routed repair's
  last round, port register skew against the final ECO's 55 ps target, and
  clock skew with the hold buffers at chain crossings.
