==================================================
P9: the partition's SRAM row edge, straps and band
==================================================

Trial P9 built the partition from a clean clone of commit 4aabab1 with the
changes below, at 6 threads, to find out whether the open items of runs S2
and P8 (clock slew, port register skew, signal slew, the congested band
under the SRAM row and the drop of both nets) share the causes found on the
databases of P8. It is judged first at global route, where every figure
comes from the flow's own stage. It did not reach GDS: the routing stage
stopped in the second round of the routed-wire repair (section 4), and
sign-off was not run.

1. Causes
=========

*Band under the SRAM row.* P8's first global route ended with an overflow
of 390 (M4 215, M5 165). The same database routed again in a separate
session, with the flow's layers, pin access and 30 overflow rounds, gave
394. Without pin access it gave 0, and with the dictionary SRAM on the west
edge and the inner transition SRAM each moved 0.3 um, so that their pin
edges fell elsewhere in the routing cells, it gave 426. The overflow is
therefore not bound to the routing cells that straddle the pin edges. It
comes from the cell density at the dictionary channel's mouth: in 5 x 5 um
bins the cells covered 85 to 99% of the area just under the row between
x = 10 and 30 um, against the placer's target of 60%, and the routing
congestion map shows the same cells at 100%::

   violation type: Vertical congestion
   srcs: net:_02042_ net:_02189_ ... net:net2194
   comment: capacity:15 usage:16 overflow:1
   bbox = (27.9300, 57.0000) - (28.5000, 57.5700) on Layer -

*Clock and scan detours.* The overflow rounds moved nets out of that band,
and the detailed router followed their guides. The slow clock leaf
``clknet_1_1__leaf_u_state_file.g_entry[54].entry_clk`` has 14 pins within
51 um of half perimeter and a global route of 217 um (103 um of it on M3),
which ran down to y = 1.6 um and back. Six clock nets in P8 had a global
route longer than twice their half perimeter plus 20 um, and 9 scan inputs
a detour over 50 um. The same leaf set P8's hold repair at global route,
which spent 901 s stuck at -63.4 ps on its scan input.

*Drop at the row ends.* The channel rows stop 1.5 um short of each pin
edge. With the M5 pitch of 5.4 um from the core's west edge, the rows at
the east end of the dictionary channel (to x = 33.10 um) and at the west
end of the transition channel (from x = 61.24 um) lay 4.5 and 4.9 um from
their first strap pair, fed from one side only. The straps that fall inside
those halos (x = 33.72 and 60.72 um) cross no rail. Sign-off's worst drop
of both nets lies in such a row, at ``clkbuf_leaf_10_clk_regs``
(63.6, 80.2 um), and the flow's own drop map shows both row ends hot.

2. Changes
==========

The changes are in ``flow/scripts/macros_xfp_automaton.tcl``,
``flow/scripts/pdn_xfp_automaton.tcl``, the new
``flow/scripts/pdn_xfp_automaton_finish.tcl`` and
``flow/xfp_automaton/config.mk``. No shared script, no setting of the top
and no constraint changed.

* A soft blockage at half density (``XFP_SRAM_BAND_DENSITY`` = 50) from
  6 um under the row's lower edge to 6 um above it, over the dictionary
  pair (x up to 42.97 um). The global placer reads its density and the
  legalizer ignores it.
* Soft blockages with no density at the lower corner of every pin edge,
  3 um past the halo and 3 um either side of the lower edge. The first try
  made them hard, and detailed placement stopped on the endcaps that
  tapcell had put at the channel row ends::

     [WARNING DPL-0004] Placed in rows check failed (72).
     [ERROR DPL-0033] detailed placement checks failed.

* The second try ran the band across the whole width. Global routing
  then had no overflow either, but the floorplan check failed::

     FAIL  orientation/g_transition\[0\].u_sram.memory: MY, pins on the east edge, logic centre -6.3 um from the macro centre towards them

  so the band now ends at the dictionary pair, and the check passes
  (-2.3 um against the limit of -4.2 um; P8 read +5.5 um).
* A local M5 strap pair inside each channel row end that lies more than
  half a pitch from a regular pair, from the lowest channel row to the
  core's north edge (x = 32.50 and 61.50 um), and the regular straps in
  the halos beside the pin edges cut above the row's lower halo. pdngen
  cuts its straps at block obstructions, so temporary M5 obstructions
  shape both and the new hook removes them after pdngen::

     [INFO FLW-0940] Local M5 straps at x = 32.50 um beside g_dictionary\[1\].u_sram.memory, 4.5 um from the regular pair.
     [INFO FLW-0940] Local M5 straps at x = 61.50 um beside g_transition\[0\].u_sram.memory, 4.9 um from the regular pair.
     [INFO FLW-0941] Removed 6 temporary M5 obstructions.

  Each local strap carries about 500 vias of its net.

The clock layers were left at M4 and M5. On P8's database without pin
access, clocks on M3 to M5 and M2 to M5 gave overflows of 0 and 19 against
0 on M4 and M5, so the layers were not the cause.

3. Global route
===============

The figures below are from each run's global route stage, and the net
lengths from its ``route.guide`` (global route length against the half
perimeter of the pins). The congestion map of the band under the SRAM row
(``runs/p9_congestion_band.png``, P8 above, P9 below) comes from a
separate session on each run's clock tree database with the same settings,
whose first global route matched the stage's own (394 against 390 for P8,
and 233,563 um with no overflow for P9).

=================================================  ==============  ==============
Figure                                             P8              P9
=================================================  ==============  ==============
Overflow, first global route                       390             0
Overflow rounds used                               30              7
Wire length, first global route (um)               247,359         233,563
Setup WNS after the stage's repair (ps)            -67.2           +40.3
Hold WNS at FF, func / shift (ps)                  -41.5 / -35.6   +5.2 / +5.4
Hold buffers                                       1,368           533
Cells                                              16,338          15,433
Utilization (%)                                    59.1            58.3
Clock nets over 2 x half perimeter + 20 um         6 of 1,044      0 of 1,048
Global route of the ``g_entry[54]`` leaf (um)      217.2           66.7
Longest clock leaf global route (um)               220.0           82.1
Scan inputs with a detour over 50 um               9               4
Longest scan input global route (um)               145.0           115.1
Global route stage (min:s)                         27:52           6:30
=================================================  ==============  ==============

The congestion map at the channel mouth fell from a mean of 78.7% to 73.1%
of capacity between y = 50 and 64 um. Over the whole die more routing cells
stand at exactly 100% (955 against 489), in the logic that the band pushed
below y = 50 um, but none is over.

4. Detailed route
=================

The first detailed route ended clean after 2,007 s (P8: 2,400 s), with
11,376 violations after its first pass against P8's 13,119 and 193,773 um
of wire. The routed-wire repair then ran::

   [INFO FLW-0970] ECO round 1: setup -5.6 ps, hold -4.1 ps, 2 pins over the slew limit.
   [INFO FLW-0972] ECO round 1: 17 cells new or resized, 15348 nets routed again.
   [INFO FLW-0970] ECO round 2: setup 19.2 ps, hold 5.3 ps, 19 pins over the slew limit.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew2824/Y' and net 'net2823' at grid (78375, 82935): found route to 1 pins, expected 12
   Error: detail_route.tcl, 73 RSZ-0074

P8 started its first round at -95.5 / -34.4 ps with 28 slew pins. After
the full reroute of round 1, the slew pins rose from 2 to 19, as in S2
(18 to 24): each full reroute puts new detours on nets that had met the
limit. The crash is in ``route_eco.tcl`` on a buffer that round 1 had
added, whose global route the second round's repair could not rebuild. That
script is being changed elsewhere and was left alone here. The stage wrote
no database.

A second routing stage from the same global route was started with the
repair rounds set to 0 on the command line (a trial setting, not in the
patch), to reach a database for sign-off. Its placement, clock tree and
global route came out equal to the first (233,563 um, setup +40.3 ps), and
its first pass again counted 11,376 violations. With the machine's load at
24 on 15 cores it was still in its second pass 25 minutes in, and it was
stopped at the end of the time set for the trial.

The table gives what the two runs reached after detailed routing, from the
extracted wires of the routed-wire repair.

==============================================  ==============  ==============
Figure                                          P8              P9
==============================================  ==============  ==============
First pass violations                           13,119          11,376
Violations at the end of the first route        0               0
Wire length after the first route (um)          n/a             193,773
Setup / hold before ECO round 1 (ps)            -95.5 / -34.4   -5.6 / -4.1
Slew pins before ECO round 1                    28              2
Setup / hold before ECO round 2 (ps)            +2.4 / +5.1     +19.2 / +5.3
Slew pins before ECO round 2                    7               19
==============================================  ==============  ==============

5. Stage times
==============

Wall times of each stage at 6 threads, from the stage logs. P9's are from
the run that reached the routing stage (the earlier tries stopped in
placement, or were stopped at detailed routing after the floorplan check
failed). The machine carried other work throughout.

=========================  ==========  ==========
Stage                      P8          P9
=========================  ==========  ==========
Floorplan (2_1)            0:36        0:42
Macros (2_2)               0:19        0:20
Tapcell (2_3)              0:20        0:19
Power grid (2_4)           0:21        0:20
Global place (3_1 to 3_3)  3:20        2:53
Resize (3_4)               1:27        1:07
Detailed place (3_5)       1:18        1:05
Clock tree (4_1)           1:51        1:24
Global route (5_1)         27:52       6:30
Routing (5_2)              78:14       79:09, stopped in ECO round 2
=========================  ==========  ==========

6. Not done or unchecked
========================

* Sign-off was not run. No sign-off figure exists for P9: clock slew, port
  register skew, signal slew, the drop of either net, setup and hold
  stay open at P8's figures until a run reaches GDS. The local straps'
  effect on the drop was not measured.
* No GDS, no final report and no final layout or drop picture were made
  for P9. The pictures after the change are the global route's congestion
  map of the band (``runs/p9_congestion_band.png``) against P8's.
* The routed-wire repair's second round crashes on this layout
  (RSZ-0074), and its full reroute raised the slew pins from 2 to 19.
  Both belong to the version of ``route_eco.tcl`` at 4aabab1, which made
  the repair's global route once, before the first round. The version of
  973f457 makes it afresh in every round and reroutes only the changed
  nets (``runs/t8_run_time_and_boundary.rst``); it has not run on the
  partition.
* The floorplan check passes with 1.9 um to spare on the inner transition
  SRAM's orientation, against 9.7 um in P8.
* The shifted-SRAM and clock-layer experiments ran in separate sessions on
  P8's database, not in the flow.
