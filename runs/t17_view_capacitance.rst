=================================================
Trial T17: capacitance ranges in partition views
=================================================

The top's timing models missed flat timing by more than 3 ps at five
ports in run S7 and again on S8c's databases, all at the scan inputs
``scan_in[15:11]``, whose chains enter the partition. On S8c the check
read::

   FAIL   xfp_func_slow setup 329 ports within 3.0 ps of flat timing: 324, ... worst (ps): scan_in[15] +5.19, scan_in[13] +5.16, scan_in[14] +5.15, scan_in[12] +5.12, scan_in[11] +5.10
   PASS   xfp_func_fast hold  329 ports within 3.0 ps of flat timing: 329, ...

The model follows the top timed with the partition's view, so the miss is
in the view. T17 ran both sessions on S8c's databases at b829687 and
commit 9023207 by hand, in OpenSTA with the slow corner's libraries and
SPEF.

1. Cause
========

The same setup path from ``scan_in[15]`` was reported with both netlists
flat and with the top and the slow partition view. The data paths agree to
the partition's pin. The capture clock differs at the partition's clock
gate, whose output drives the partition's ``clk`` pin:

================================  ==========  ==========  ==========
``u_partition_clock_gate`` GCLK   Load (fF)   Slew (ps)   Time (ps)
================================  ==========  ==========  ==========
flat                              18.29       81.29       1516.61
top with the view, b829687        19.43       84.70       1520.58
top with the view, 9023207        18.25       79.83       1519.22
================================  ==========  ==========  ==========

``report_net clk`` in the partition gives a total of 13.23 to 14.41 fF: the
wire's 9.88 fF and two BUFx24 inputs of 1.68 to 2.27 fF each. The view
gave the pin 14.41 fF alone, the net's largest. A capture clock is an
early path for setup, and on early paths the timer takes the low end of a
cell input's range, which the view had lost. The top's clock then reached
the view's pin about 4 ps late, and the top's setup at the partition's
inputs read about 4 ps optimistic.

2. Fix
======

``flow/scripts/abstract.tcl`` writes the range of every input pin's net
(``capacitance`` at min and at max, wire and pins), and
``flow/scripts/slew_tables.py`` adds ``rise_capacitance_range`` and
``fall_capacitance_range`` to each input pin of the view. It stops when the
written capacitance is not the range's high end. The same range serves both
edges, which differ by 0.02 fF at each BUFx24 input.

The partition's views of S8c were written again with 9023207
(``make -o gds-automaton ABSTRACT_STAGE=6_final abstract-automaton``),
then the top's models (``make views-write views-models VIEWS_JOBS=3``), on
S8c's top database, which was built with the old views:

============================  ===================  ===================
Models check                  b829687 views        9023207 views
============================  ===================  ===================
func SS setup, within 3 ps    324 of 329           329 of 329
worst setup                   scan_in[15] +5.19    scan_in[15] +2.41
func FF hold, within 3 ps     329 of 329           329 of 329
worst hold                    scan_out[14] +2.41   scan_in[15] -1.61
pf_off SS setup               319 of 324           324 of 324
VIEWS-MODELS                  FAIL                 PASS
============================  ===================  ===================

The 2.4 ps left at ``scan_in[15]`` comes from the clock gate's own delay
(48.95 ps against 46.34 ps flat at about the same load): flat timing sees
the resistance of the partition's clock wire, and the view a lumped pin.

3. Not done
===========

- The top's flow reads the partition's views from its clock tree on, so
  the top of a run with 9023207 differs from S8c's. No full run has been
  made with it; run S9 built 4c5aee2, before it.
- ``make -o gds-automaton ABSTRACT_STAGE=6_final view-slews`` on the same
  build with the new views passed at all three corners, the slow hold copy
  included, and its three bad cases failed as they must.
- The placed views (``3_place``) get the ranges too. They were not written
  again by hand; CI writes them.
