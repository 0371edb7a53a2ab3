========================================
Trial T16: causes of the top's S6 misses
========================================

Run S6 left the top with four sign-off misses besides the levels item.
Each was traced on S6's own databases and reports, a fix written for it,
and the fix tried on a copy of S6's build at 4 threads where a stage could
be run alone. Run S7 (``make signoff`` from a clean clone of 61977b0) then
tests all of them together.

1. VDD drop
===========

Sign-off's drop map put every one of the 66 instances below 0.690 V on one
row, y = 49.41 um, from x = 226.2 to 257.6 um, at 0.6781 V (21.9 mV)::

   u_regport/u_request_sync/q$_SDFF_PN0_   VDD  M1  227.8260  49.4100  0.678119
   clkbuf_3_7__f_clk                       VDD  M1  240.4620  49.4100  0.678815

The flow context ``u_verdict/u_context/memory`` ends at y = 47.904 um, so
the SRAM grid's 1.5 um halo ends at 49.404 um. The rail at 49.41 um is
0.018 um wide and reached 9 nm into it, and pdngen put no M2 to M5 via on
it over the SRAM's width: the rail was fed from its east end, 36 um away.
S5 had the same grid and read 1.258%, with smaller cells on that row. In S6
the branch buffer ``clkbuf_3_7__f_clk`` was moved there by the branch rule.
With the halo at 1.0 um (9fdfd1c), the PDN step on S6's floorplan gives
that rail its vias. A scan of every M2 rail of both nets for the longest
run without a via to M5 gave:

==============================  ==========  ==========
Longest via-free rail end (um)  S6          T16
==============================  ==========  ==========
VDD                             40.02       3.73
VSS                             3.54        3.54
==============================  ==========  ==========

2. Setup at the ingress port
============================

Sign-off read -1.8 ps at ``s_axis_tdata[98]`` to ``beat_second[196]`` and
the flow's final report +12.3 ps. Sign-off counted the input budget from
``beat_second[4]``, its register nearest the mean clock arrival on the
extracted wires. The flow's constraints still named ``flow_open[43]``,
which the clock tree stage had chosen on placement parasitics. The routed
repair now reads the constraints again after each extraction (b4f177e).
Its first round on S6's routed top then read what sign-off read::

   [INFO FLW-0970] ECO round 1: setup -2.4 ps, hold 5.0 ps, 5 pins over the slew limit.

The round's detailed route then stopped on ``checkConnectivity`` (signal
11), as in trial E1, because the routed top was read into a new session
without the router's own guides. Within the flow the repair runs in the
routing stage's session, so this trial tested the reading only.

3. Slew pins behind wire buffers
================================

All five slew pins sat behind HB1xp67 cells named ``wire184xx`` that the
routed repair_design had inserted. S6's final top held 28 such wire
buffers and one ``load_slew`` buffer of HB1xp67, and 133 HB4xp67 hold
buffers. The routing stage sets no dont-use list, so the repair could
take any cell. The platform's barred cells are now barred for the routed
repair_design at the top (492 cells, FLW-0928 above).

4. Clock slew
=============

The four pins over 60 ps at TT all lay on ``clknet_leaf_206_clk_regs``::

   u_front/u_tokenizer/name_high[9]$_SDFFCE_PN0N_/CLK   0.066358
   u_stack/access_hash[11]$_DFF_P_/CLK                  0.064624
   u_regport/u_request_sync/q$_SDFF_PN0_/CLK            0.064578
   u_front/u_tokenizer/name_high[11]$_SDFFCE_PN0N_/CLK  0.061948

That leaf drove 12 flip-flops over 58 um and the clock pin of stack bank 7
(25 fF in its view), which joined the net after the tree was built. The
clock tree stage now moves the flip-flops of each net that an SRAM joined
to a copy of its buffer (3f23f8f). On S6's placed top::

   [INFO FLW-0987] u_stack/g_bank\[7\].u_sram/memory gives 12 flops on clknet_leaf_206_clk_regs to clkbuf_leaf_206_clk_regs_flops at (198.4, 50.1) um.
   [INFO FLW-0988] 8 SRAM leaves gave their flops to a copy of their buffer.

The stage was stopped during its hold repair to free the cores for S7,
so its slack and clock slew were not read.
