======================================
P4 and P5: the partition routed to GDS
======================================

Runs P4 and P5 took the partition of commit 6fe4fbe (``FILTER_COUNT`` = 32,
RTL of 59a5169 for this level) from placement to GDS at 8 threads, after the
three faults of run B1 had been given a cause. P5 is the first GDS of the
partition. It is routed with one spacing violation left, and it misses
setup and hold after extraction.

Scan and clocks
===============

B1 stitched each chain in bands across the die, so that neighbours sat
behind different clock gates and 5,181 hold buffers were needed on shift
paths. The chains now keep the flops of each clock net together, in rows,
and are cut to equal lengths (4 chains of 1,493 or 1,494 flops, 191 clock
nets). The SRAM clock pins join the nearest leaf net of their own clock's
tree instead of a copied leaf buffer, whose long input wire had made an
SRAM 195 ps late::

   [INFO FLW-0963] g_transition\[0\].u_sram.memory clocked from clkbuf_leaf_9_clk_regs, 19.9 um away.
   [INFO RSZ-0032] Inserted 356 hold buffers.

Routing
=======

B1 left 1,663 overflowed routing cells, because logic filled the pinless
gaps of the SRAM row and its nets could not cross a macro on M2 or M4. The
outer SRAMs now sit on the core edges and the inner two back to back, so
only the two pin channels remain. P4 still overflowed over the dictionary
SRAM on the west edge, where pins had been spread along the whole edge::

   violation type: Horizontal congestion
   srcs: net:table_write_data[2]
   comment: capacity:0 usage:1 overflow:1

The west pins were then held below the SRAM row (P5). With clocks on every
layer, the global route ended with 23 overflowed cells, but the clock trees'
skew then grew on M2 and M3 until shift paths missed hold by 76 ps. With
clocks on M4 and M5, as the tree's wire model assumes, the first pass had an
overflow of 351 and the route after repair 8 congested cells, which the
detailed router cleared. Antenna repair after global routing found no diode
cell in the platform and dropped the routes that the stage's last estimate
needed (EST-0005), so antennas are repaired after detailed routing only,
where none were found.

===========================  ==========  ==========  ==========  ==========
Figure                       B1          P5 tree     P5 global   P5 final
===========================  ==========  ==========  ==========  ==========
Setup WNS (ps)               -147.1      +76.2       -56.2       -71.8
Setup TNS (ps)               -6,204      0           -191.0      -675.4
Hold WNS at FF (ps)          -149.0      +2.5        -31.3       -63.1
Hold WNS in shift (ps)       n/a         +5.3        -0.4        +3.8
Overflow                     1,663       n/a         8 cells     n/a
Router violations            211         n/a         n/a         1
Hold buffers                 5,181       356         1,010       1,121
Cells                        20,056      15,134      15,927      16,105
===========================  ==========  ==========  ==========  ==========

B1's figures are after global routing except its router count. The final
column is the extracted database of the finishing stage; the cell count
leaves out taps and fill.

Diagnosis of the misses
=======================

The worst setup path comes in at ``event_flow[3]`` and ends at an
``access_state`` flip-flop. It carries seven hold buffers (about 230 ps),
which the repair added because the same endpoint has a short path from the
same port, whose minimum input delay is 0 at the mean clock arrival, while
the capture flop is clocked 52 ps after the mean. The worst hold misses are
the same kind at ``table_write_data`` into the dictionary write register.
The partition's tree spreads from 160 to 460 ps of insertion delay between
its gated and ungated branches, which sets both::

   461.58 source latency u_tables.operation_address[8]$_DFFE_PP_/CLK ^
  -191.10 target latency u_tables.g_accept[7].g_word[0].u_gate.gate/CLK ^
   300.48 setup skew

The remaining router violation is an M4 spacing at a pin of a dictionary
SRAM. Not done in this run: the timing ECO on the routed database and the
full sign-off, which follow in the run table.
