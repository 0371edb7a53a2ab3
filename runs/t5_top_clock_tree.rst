=========================================
T5: the top level's clock tree and routing
=========================================

Run T5 placed the top level of commit b807974 (the tokenizer fix of the
four-state check) against the placed partition, and built its clock tree
against the partition's views from its own tree (run P5). Three faults came
out of the first tree and each was given a cause before the next attempt.

Clock tree
==========

The first tree balanced every register to the partition. The placed view of
the partition has no clock tree of its own, so its clock pin carries about
3 pF and the always-on clock gate took 5 ns to drive it. The tree builder
then put 1,316 delay buffers into the register branches, 218 of them in
series from the clock port::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 1316 delay buffers
   ARR u_automaton/clk 5473.261719

With the view written after the partition's tree (clock pin 12 fF, insertion
delay 276 ps) the tree needed 114 delay buffers. The top's clock tree now
refuses to start from a placed view (Makefile, ``ABSTRACT_STAGE``).

The same first tree hung all nine SRAM clock pins on a leaf of ``reg_clk``
(``clkbuf_3_5__f_reg_clk``, up to 142 um away), because the clock's own
ungated leaves sat behind that chain of delay buffers and were not found.
Each SRAM now joins the nearest leaf of the tree that its own clock net
roots (``cts_repair.tcl``).

With the scan enable freed for the repair and timed at the core period,
the resizer's slew repair chained 50 buffers through its 12,000 loads and
the repair started 3.4 ns short on it. The scan enable matters for setup in
shift alone, at 100 MHz, so the flow times it for hold only.

Global routing
==============

The global route had no overflow. Setup after repair was 6 ps short on the
pacing path into ``u_front/u_ingress/ready`` and the classifier's second
half-beat registers, and hold was met in both the functional and the shift
timing.

=========================  ==========  ==========  ==========
Figure                     Placement   Tree        Global
=========================  ==========  ==========  ==========
Setup WNS (ps)             -31.0       -0.5        -5.8
Setup TNS (ps)             -120.0      -0.5        -11.7
Hold WNS at FF (ps)        -13.7       -76.5       +4.9
Hold WNS in shift (ps)     n/a         -11.6       +5.0
Overflow                   n/a         n/a         0
Cells                      81,884      90,541      91,793
Utilization (%)            52.6 flat   67.4        67.6
=========================  ==========  ==========  ==========

The tree's hold misses are at the flow context SRAM's write data, which the
register port's gated flops drive 140 ps ahead of the ungated leaf that
clocks the SRAM; the repair at global routing cleared them. Utilization
after placement counts both levels flat; later columns count the top alone,
with the partition as one macro.
