=================================================
B1: first clock tree and routing of the partition
=================================================

Run B1 took the partition of commit 59a5169 (``FILTER_COUNT`` = 32) from
placement through the clock tree and global routing into detailed routing,
with the hooks of commit 790c696 at 8 threads. It reached no routed database
and no GDS: detailed routing was stopped in its 13th round with 211
violations left, falling by 2 to 6 a round.

After the clock tree, with placement parasitics, the partition met setup and
hold, but hold repair needed 5,181 buffers. Each scan chain runs from one
flip-flop's QN straight to the next one's SI, and neighbours sit behind
different clock gates, so about 2,400 shift paths missed hold at 0 ps. With a
15 ps margin the repair stopped at its buffer limit::

   [INFO RSZ-0032] Inserted 3463 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stock tree gave each of the 224 clock gates its own tree with the
doubled clock rule, and the trunks met in the same routing cells::

   capacity:18 usage:210 overflow:192

Without the doubled rule and with clocks on M2 to M5 the overflow fell from
over 56,000 to 1,663, most of it on M2 where about 82 nets cross the SRAM
row. The copies of the leaf clock buffers that clock the SRAMs landed up to
44 um from their parent nets, which left ``g_transition[0]/clk`` 195 ps late
and hold at -149 ps after global routing. 200 of the 219 router violations
of round 10 are M4 shorts at SRAM pin edges.

=========================  ==========  ============  =================
Figure                     Placement   Clock tree    Global route
=========================  ==========  ============  =================
Setup WNS / TNS (ps)       +100.6 / 0  +52.1 / 0     -147.1 / -6,204
Hold WNS at FF (ps)        n/a         +3.2          -149.0
Overflow                   n/a         n/a           1,663
Cells                      13,126      20,056        20,056
=========================  ==========  ============  =================

Next: stitch chains within each clock gate's group of flip-flops, place the
SRAM clock buffers beside their leaf buffers, keep logic out of the gaps of
the SRAM row with soft blockages, and restore repair at global routing.
Not run: antenna repair, fill, GDS, the final report and IR drop.
