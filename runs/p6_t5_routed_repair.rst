=================================================
P6 and T5: denser partition straps, routed repair
=================================================

Run P6 took the partition of commit 1e12ac7 from the floorplan to routing
with M5 straps at half the pitch of P5, and run T5 routed the top level of
commit b807974 against the partition's views from its tree (P5). Both ran
the repair on the extracted routed wires (``route_eco.tcl``) for the first
time inside the flow. Neither reached a usable GDS.

Partition with M5 straps at 2.7 um
==================================

The straps were halved in pitch for the partition's 0.3% share of the drop
(0.40% in P5). They took every second M5 track over the logic, and the
nets of the SRAM row, which can only leave the row on M5, lost most of
their room. Setup after global routing fell from -56.2 ps (P5) to
-145.4 ps, and after detailed routing to -206.3 ps::

   [INFO FLW-0970] ECO round 1: setup -206.3 ps, hold -24.5 ps, 74 pins over the slew limit.
   [INFO FLW-0972] ECO round 1: 44 cells new or resized, 16423 nets routed again.
   [INFO FLW-0970] ECO round 2: setup -343.3 ps, hold 4.0 ps, 87 pins over the slew limit.

The first round stopped at the start of its hold repair, because the
routing stage had dropped ``HOLD_SLACK_MARGIN``; the repair now takes its
own copy (``XFP_ECO_HOLD_MARGIN``). In the second attempt the new detailed
route of the first round left setup 137 ps worse than before it, with 44
cells changed, which shows that the crowded M5 layer, not the repair, set
the slack. That route also ended with 5 violations after its last pass, and
the run was stopped in the second round's detailed route with 19 left. The pitch went back to 5.4 um (commit
897d8e6), and the partition's drop stays a listed miss.

Top level, routed and repaired
==============================

The detailed route of T5 ended with no violation after 3,628 s at four
threads. The repair then ran two rounds, each of which routed all 91,861
signal nets again from their global routes::

   [INFO FLW-0970] ECO round 1: setup -28.7 ps, hold -10.0 ps, 52 pins over the slew limit.
   [INFO RSZ-0032] Inserted 196 hold buffers.
   [INFO FLW-0970] ECO round 2: setup -14.7 ps, hold -3.6 ps, 13 pins over the slew limit.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   Took 7373 seconds: source .../route_eco.tcl

=========================  ==========  ==========  ==========
Figure                     Global      Round 1     Round 2
=========================  ==========  ==========  ==========
Setup WNS (ps)             -5.8        -28.7       -14.7
Hold WNS at FF (ps)        +4.9        -10.0       -3.6
Pins over the slew limit   n/a         52          13
Router violations          n/a         0           0
=========================  ==========  ==========  ==========

Each column is measured before that round's repair, so the figures after
the second round's route were not extracted in this run. The worst setup
endpoints are the classifier's second half-beat registers
(``u_front/u_classifier/beat_second``), whose cells the setup repair could
only swap to a faster threshold voltage. The final GDS merge then stopped,
because the partition's layout was not among the top's inputs::

   [ERROR] LEF Cell 'xfp_automaton' has no matching GDS/OAS cell. Cell will be empty.

The abstract step now copies the finished partition's GDS beside its views,
and the top merges it (commit 897d8e6). T5 was placed against the placed
partition's view, so its figures are not those of the released flow, which
builds the top against the finished partition.

Not done in these runs: the sign-off command on either level, and the top's
IR drop, which needs the merged layout.
