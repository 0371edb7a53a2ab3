=====================================================
S1 and T5: the first make signoff, and a top sign-off
=====================================================

Run S1 was ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clean clone
of commit 897d8e6. It took the partition to GDS and through the sign-off
command, and the top level through global routing. It was stopped in the
top's detailed route, which was not converging and could not have reached
the top's sign-off in the time left. The top level's own sign-off was then
run on the routed top of run T5, which was built against the views of the
partition of run P5. S1 is therefore not a complete ``make signoff``.

Partition of S1
===============

The partition went from synthesis to GDS in 40 minutes at 12 threads, with
M5 straps back at 5.4 um. The two repair rounds on the routed wires took
setup from -30.8 to +3.1 ps and hold from -1.5 to +3.1 ps::

   [INFO FLW-0970] ECO round 1: setup -30.8 ps, hold -1.5 ps, 18 pins over the slew limit.
   [INFO FLW-0970] ECO round 2: setup -2.3 ps, hold 0.7 ps, 24 pins over the slew limit.

The sign-off command's full run on this partition (``signoff run
signoff/xfp_automaton.toml -j 2``, outside make) passed slack, DRC, LVS,
routing, antennas, equivalence, the RTL comparison, crossings, the bench on
the netlist, coverage and mutants. Setup slack was +0.9 ps and hold +3.1 ps.
Three checks stayed open::

   fail slew/func/SS: 5 pins over; worst u_state_file.g_entry[30].entry_value[0]$_DFF_P_/SI 0.4745 ns (at most 0.32)
   fail slew/func/TT: 246.77 ps (at most 60), u_state_file.g_entry[54].entry_value[5]$_DFF_P_/CLK; 41 of 5974 pins over
   fail drop/VDD_PF: 0.35443 % (at most 0.3), 2.48 mV at clkbuf_leaf_10_clk_regs (63.558, 80.19)

The worst clock pin sits on a leaf net with 37.6 fF of wire for 13 flops
within 28 x 23 um, which points to a detour on the lower layers that the
trees may use.

Top of S1
=========

=========================  ==========  ==========
Figure                     Tree        Global
=========================  ==========  ==========
Setup WNS (ps)             -18.5       -12.2
Setup TNS (ps)             -59.9       -14.8
Hold WNS at FF (ps)        +3.5        +3.7
Cells                      92,860      93,573
Hold buffers               2,424       2,647
=========================  ==========  ==========

The detailed route still had 938 violations after its twelfth pass, where
T5 had 8 after its fifth. 831 of the 1,023 violations of the tenth pass lay
in one 20 x 20 um square at the pins of the flow context SRAM, on the nets
of its write data (``u_regport``) and read data (``u_verdict/u_context``).
That square held 2,228 BUFx2 cells at 84% cell density, against 1,408 at
70% in T5. They are hold buffers on the SRAM's write data, which the
register port's holding register launches from a gated branch of the tree
ahead of the leaf that clocks the SRAM. The run was stopped there.

Top sign-off on T5
==================

``signoff run signoff/xfp.toml -j 6`` on the routed top of T5 (commit
b807974 RTL, partition P5) passed placement, grid, equivalence, LVS, DRC,
routing, parasitics, corners, power (65.8 mW), gate-level simulation, SDC,
constrained, exceptions, bench, coverage and mutants. Functional setup and
hold passed. It failed:

========================  =========================================================
Check                     Finding
========================  =========================================================
structure                 68 constant verdict bits and reg_addr[1:0] not listed
crossings                 shift-mode reset entry named two resets that are not crossings there
slack                     shift: rst_n to s_axis_tready, -1.574 ns, through the bypassed synchronizer
electrical                9 pins over 0.32 ns at SS, worst 0.727 ns, on the unbuffered test_mode net
clocks                    80 clock pins over 60 ps at TT (89.8 ps); port skew 96.7 ps against 62.5
ir                        VDD 3.14%, VSS 3.89%, VDD_PF 2.90% at the top, against 2.1%
rtl                       339 of 12,200 registers' next states unmatched, all in the classifier
macros                    the partition's LEF (from P5's tree) differs from its final layout
========================  =========================================================

The first three were constraint and configuration faults. Commit 3558292
holds the resets inactive in shift, drops the shift-mode reset entry and
lists the constant bits, and a second run on the same database
(``--only structure,crossings,slack``) passed all three, with setup
+0.5 ps and hold +3.7 ps. The test_mode net is held by case analysis in
the flow's constraints, so no repair buffers it. It needs to be freed in
the flow like the scan enable. The RTL comparison names 42 netlist
registers without an RTL partner in the classifier, which points at
registers that synthesis merged, while equivalence and the gate-level bench
pass. The LEF difference comes from pairing T5 with P5's views from its
tree.

Project checks on T5 and P5
===========================

With the partition of P5 and the top of T5, each script failed first on
its bad case. The scan shift passed through all 16 chains (11 of 1,052 to
1,056 flops, one of 87 on reg_clk and four of 1,493 or 1,494 through the
partition). The four-state simulation of the final netlists passed in all
phases, power-up and reload included. The layout check passed (57.8% flat
utilization at the end, SLVT 0.9% at the top and 0.5% in the partition).
IR per rail failed, with 3.93% on VDD and 4.14% on VDD_PF at 1.25 times
the workload's power. Flat timing failed: -144.5 ps setup from the
tokenizer's ``event_flow`` into the partition, -63.1 ps hold inside P5,
and -2,697 ps in shift from ``test_mode`` to ``pf_power_req``, a path that
exists only because the script frees ``test_mode`` in that mode.

Not done: a complete ``make signoff``, the top's GDS and sign-off in the
released flow, and the project checks on a consistent pair of levels.
