=======================================
T1: register port crossing at placement
=======================================

The first placement of the top level missed setup by almost 4 ns on the
``reg_clk`` side. The resizer report of run T1 gave::

   worst slack max -3956.75
   Endpoint: reg_rdata[12] (output port clocked by reg_clk)
                          1250.00 1250.00   max_delay
                         -5000.00 -3750.00   output external delay

The locked limits give the register port a 5 ns budget against ``reg_clk``
and bound every crossing to 1.25 ns. In T1 the register port sampled
``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` straight from the
pins into the core clock domain, and the crossing bound also reached paths
that start or end at the port's pins, so the 5 ns outside budget came out of
the 1.25 ns bound. The synthesized netlist showed the input side as well
(``reg_addr[5]`` into the core's access register at -3,829 ps, ``reg_req``
into its synchronizer at -3,792 ps). No constraint can serve both limits on
such a path.

The fix is in the RTL (commit 1d8270e): the request and its fields are
registered on ``reg_clk`` as the request rises, and the core synchronizes and
samples the held copies. The constraints find crossing endpoints only at
registers. Run T2 met the crossing bounds with 850 ps to spare, and its
worst path moved into the front end. All eleven bench runs passed before and
after.

=========================  ==========  ==========
Figure                     T1          T2
=========================  ==========  ==========
Worst setup slack (ps)     -3,949.6    -53.3
Crossing bound slack (ps)  -3,949.6    +850.5
=========================  ==========  ==========
