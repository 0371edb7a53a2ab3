=====================================================
Trials T11 to T15, P18 to P20, and run S4
=====================================================

These trials went for the items that run S3 left open: the top's port
register skew and its VSS hot spot, the partition's clock slew and the
slew pins that the routed repair leaves. Run S4 (``make signoff`` in a
clean clone of d9b12a5) was stopped at the top's global route once the
fixes below were in, so that run S5 could start with them.

1. Port register skew at the top
================================

In S3's sign-off the verdict queue's output register ``head_data[34]`` was
clocked 73.9 ps after the mean of the 502 port registers, against 62.5 ps.
Its leaf ``clkbuf_leaf_174_clk_regs`` took 117.6 ps at SS, most of it wire
from its parent ``clkbuf_4_10_0_clk_regs``. That level-4 buffer and its
three siblings of the register tree's east half stood in the SRAM stack's
east channel at x = 204 um, and drove leaves at x = 260 to 320 um::

   clkbuf_4_10_0_clk_regs       at ( 203.7,  4.0) loads 11 median ( 290.2, 10.7) dist  93.1 nearest  81.4
   clkbuf_4_11_0_clk_regs       at ( 203.7,  3.8) loads 12 median ( 280.4, 38.7) dist 111.6 nearest 100.2

The builder's branch points fell on the stack's SRAMs, and its buffers
were legalized into the channels. Each trial below built the top's tree
on S3's placed top with S3's partition views, at 4 threads, and the port
registers (484 flip-flops with a timed path from or to a data port) were
timed at SS with placement parasitics in a session of their own. This
reading is a trend only: it put ``head_data[34]`` at +48 ps where S3's
sign-off read +73.9 ps.

T11 covered the SRAM group (116.6 to 260.9 um in x) with a hard placement
blockage while the builder ran (``CTS-0201 ... 2 blockages``), so that it
would place and balance its buffers outside. The builder moved the whole
register tree west instead: ``clkbuf_0_clk_regs`` went to x = 113 um and
the east half's level-4 buffer to x = 92 um, and ``repair_clock_nets``
put two wire buffers on the 200 um branch. The verdict queue's registers
came 63 to 87 ps after the port registers' mean. T12 moved each branch
buffer that drives two or more clock buffers, none within 45 um, to their
median: the four east level-4 buffers and one gate tree's root. The
verdict queue's registers came to +2 to +10 ps, but a group of ingress
leaves under ``clkbuf_4_14_0_clk_regs``, at x = 195.9 um for leaves at
x = 100 to 112 um, stayed at +56 to +60 ps. T13 (commit c158848) moves a
branch buffer that stands more than 45 um from the median of its loads,
which moved 18 buffers::

   [INFO FLW-0985] clkbuf_4_10_0_clk_regs moved from (203.7, 4.0) to (289.4, 10.5) um, 11 loads.
   [INFO FLW-0985] clkbuf_4_14_0_clk_regs moved from (195.9, 71.5) to (111.4, 67.2) um, 16 loads.
   [INFO FLW-0986] 18 branch clock buffers moved to their loads.

The trials' figures after the tree stage's own repair are these. Hold is
the flow's own reading over both corners; port register arrivals and the
spread of all registers are at SS.

===========================================  ==========  ==========  ==========  ==========
After the clock tree stage                   S3          T11         T12         T13
===========================================  ==========  ==========  ==========  ==========
Branch buffers moved                         0           blockage    5           18
Port registers, earliest to latest (ps)      -35.6/53.1  -30.9/87.4  -28.5/59.9  -24.7/33.1
Port registers over 62.5 ps                  0           78          0           0
Verdict queue head_data (ps)                 +32/+48     +75/+87     +2/+10      +6/+14
All registers, standard deviation (ps)       53.6        50.1        50.9        56.9
Worst setup (ps)                             +6.2        +7.2        +10.0       +10.0
Worst hold after repair (ps)                 -94.8       -31.7       -82.2       -33.2
===========================================  ==========  ==========  ==========  ==========

Run S5 carried T13's rule with 12 sinks a leaf (commit 59b9e84), on a
placement that the channel straps of section 2 had changed. Its tree had
one more level, and the rule made things worse there: it took the median
of two loads, which is the farther load, and it skipped a buffer that also
drove a flip-flop, so ``clkbuf_4_10_0_clk_regs`` went to x = 299 um while
its child ``clkbuf_5_20__f_clk_regs`` stayed at x = 205 um, 75 to 85 um
west of its five leaves and one flip-flop. T14 and T15 rebuilt the tree on
S5's placed top with S5's partition views. T14 moved the branch buffers
lowest first, to the centre of their loads; T15 (commit 64b9d0b) also
counted flip-flops and clock gates among the loads of a buffer that drives
a clock buffer.

===========================================  ==========  ==========  ==========
After the clock tree stage                   S5          T14         T15
===========================================  ==========  ==========  ==========
Branch buffers moved                         24          26          27
Port registers, earliest to latest (ps)      -17.6/101.9 -15.7/72.4  -34.3/23.4
Port registers over 62.5 ps                  12          12          0
Verdict queue head_data (ps)                 +17/+101    n/a         -0/+6
All registers, standard deviation (ps)       53.2        n/a         53.1
Worst setup (ps)                             -7.2        +10.0       +10.3
Worst hold after repair (ps)                 +2.9        +3.4        +3.4
===========================================  ==========  ==========  ==========

T13 is the fifth attempt at this item after T6, T8, T9 and T10, and the
first that acted on the branches alone with the leaves left as the
builder clustered them. T9 had moved 84 branch buffers that stood more
than 20 um from their loads' median, on a tree whose leaves had also been
split, and hold before repair fell to -139.5 ps. T13's figures after
routing come from run S5. The latest one percent of all registers
moved from +80.9 to +108.6 ps after the mean, which S5's hold repair has
to absorb.

2. VSS hot spot at the top
==========================

S3's worst VSS drop, 14.9 mV (2.123% against the top level's 2.1%
share), was at ``clkload10`` and ``clkbuf_4_11_0_clk_regs`` (x = 204.6 um,
y = 4.3 um), the bottom end of the stack's east channel. The channel's
rails end with its rows at 195.75 and 206.388 um; the M5 pattern put a
pair at 201.12 um and the next at 206.52 um, just outside the rails, so the
east 5.3 um of each rail hung from one via stack. The rest of the channel
read about 1.1%. Commit ec81ea1 adds a strap pair 0.6 um inside every
channel end that lies more than 2 um from the pattern; pdngen on S3's
tapcell database placed four pairs with via stacks to every rail::

   [INFO FLW-0984] M5 pair at x = 196.350 um for the channel rows from 195.750 to 206.388 um.
   [INFO FLW-0984] M5 pair at x = 205.476 um for the channel rows from 195.750 to 206.388 um.

T13 also moves both clock buffers of the hot spot away from the channel.
Neither change has been through sign-off's ir check yet.

3. Partition clock slew (P18)
=============================

With one SRAM on each leaf (P17) the partition missed only the clock slew
limit, 64.2 ps at TT on three flops of ``u_state_file.g_entry[60]``, whose
leaf drove 15 flops spread over 29 x 27 um through 100 um of wire, 47 um
of it on M3. P18 ran the partition from its clock tree with 12 sinks a
leaf instead of 16 (commit 59b9e84) and took it through sign-off (``--only
routing,drc,lvs,electrical,clocks,slack,ir``).

==========================================  ==========  ==========
Partition sign-off                          P17         P18
==========================================  ==========  ==========
Clock slew at TT, worst (ps)                64.2        57.6
Clock pins over 60 ps                       3           0
Port register skew at SS (ps)               48.4        53.3
Setup / hold (ps)                           +19.9/+5.2  +17.5/+5.5
Routing, drc, lvs, ir                       pass        pass
Pins over the slew limit at SS              0           2
==========================================  ==========  ==========

The worst pin is still on ``g_entry[60]``, 2.4 ps under the limit. The two
slew pins are the next section's case.

4. Slew drivers in the routed repair (P19)
==========================================

P18's last repair round started with two pins over the slew limit, and
sized none::

   [INFO FLW-0970] ECO round 2: setup 19.1 ps, hold 4.3 ps, 2 pins over the slew limit.
   [INFO FLW-0977] ECO round 2: 0 slew drivers sized up.

Sign-off then found both (``_18682_/B2`` at 0.340 ns against 0.32). The
drivers were read after ``repair_design``, whose touched nets carry
estimated wires, so the extraction's violations could hide. Commit 30f6163
takes them from the round's extraction. P19 repeated P18's routing stage
with it, read the same two pins in its second round, and still sized
nothing::

   [INFO FLW-0970] ECO round 2: setup 19.1 ps, hold 4.3 ps, 2 pins over the slew limit.
   [INFO FLW-0977] ECO round 2: 0 slew drivers sized up.

Their driver ``_18681_`` is an ``OAI21x1``, and the library has no larger
OAI21, so the sizing found no cell. Commit a16fda3 gives such a driver the
same size in the next faster flavor. On P18's final database with its SPEF
at SS, ``OAI21x1_ASAP7_75t_L`` left no pin over the limit (0.282 ns at
``_18682_/B2``). P19 was stopped before its sign-off, since its layout
repeats P18's. P20 repeated the stage with a16fda3: its first round
sized one driver, its second round started with none over the limit, and
the sign-off command's routing, drc, lvs, electrical, clocks, slack and ir
checks passed (setup +14.2 ps, hold +5.2 ps, clock slew 57.6 ps), failing
only on their pending rows, which no longer had anything to cover::

   [INFO FLW-0977] ECO round 1: 1 slew drivers sized up.
   [INFO FLW-0970] ECO round 2: setup 15.8 ps, hold 4.3 ps, 0 pins over the slew limit.

5. Run S4
=========

Run S4 started ``make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=8
NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`` in a clean clone of
d9b12a5 at minute 0 of the session. Its partition repeated trial P17 to
the picosecond (both repair rounds' readings and the four SRAM taps are
the same), so its sign-off would have failed on the clock slew alone. Its
top reached the clock tree with setup +10.2 ps and hold -93.2 ps. It was
stopped 100 minutes in, during the top's global route, and S5 was started
from commit ec81ea1. The partition's routing stage took 33 minutes beside
three trials, against 21 in S3.
