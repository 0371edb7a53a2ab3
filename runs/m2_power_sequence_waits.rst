=======================================
M2: the power sequence's waits at ports
=======================================

A power control that leaves ``DRAIN`` after one cycle passed every run of
the bench at 71baf72. The fault is line 75 of ``rtl/xfp_power_control.sv``
written as ``if (!(count_done && !partition_busy))`` or as
``if (!partition_busy)``. ``pf_power_req`` then falls about 15 cycles
earlier, and ``DOWN_WAIT``, ``OFF`` and the later reads look as usual. No
check of the bench looked at when ``pf_power_req`` falls.

1. Fix
======

Commit 58e33cd holds ``pf_power_req`` to the waits of interface section
9.2 that the ports show, as ``tests/cases/README.rst`` section 4 lists
them. The ``DRAIN`` bound counts from the first ``reg_clk`` edge that sees
the power-down write and takes nothing from this register port's crossing,
because the specification gives no floor for it.

2. Probe
========

Each fault below was put into a scratch copy of the RTL, and the bench was
built from that copy with the sign-off bench's Verilator command and run on
all twelve cases. The copies were not kept.

====  ============================================================
Name  Change to ``rtl/xfp_power_control.sv``
====  ============================================================
D1    line 75 as ``if (!(count_done && !partition_busy))``
D2    line 75 as ``if (!partition_busy)``
D10   ``DRAIN`` left when the count is 9 (10 cycles)
D11   ``DRAIN`` left when the count is 10 (11 cycles)
DB    line 75 as ``if (count_done)``, without the partition's busy
R8    ``RESET`` left on count bit 3 (8 cycles)
AS    ``acknowledge`` taken from ``pf_power_ack`` without the
      synchronizer
ON    ``ON`` left while ``POWER_REQUEST`` is 1
====  ============================================================

The results are below. An edge count is taken from the first ``reg_clk``
edge that sees the write clearing ``POWER_REQUEST``, or from the edge at
which the modelled controller moved ``pf_power_ack``, and was printed by a
copy of the bench with display lines added.

==========  =======  ==========================================================
RTL         Bench    Result
==========  =======  ==========================================================
committed   58e33cd  all pass; the two ``DRAIN`` ends of run ``power`` fall 22
                     edges after the write, the five falls that wait in
                     ``RECOVER`` for the acknowledge 3 edges after it rose, the
                     rises 4 or more edges after it fell
D1          71baf72  ``power``, ``resets`` and ``corner_cases`` pass
D1          58e33cd  ``power`` fails: 7 and 7 edges
D2          58e33cd  ``power`` fails: 10 and 7 edges
D10         58e33cd  ``power`` fails: 16 and 16 edges
D11         58e33cd  all pass: 17 and 17 edges
DB          58e33cd  all pass: 22 and 22 edges, as committed
R8          58e33cd  all pass
AS          58e33cd  ``power`` and ``corner_cases`` fail: a rise 2 edges after
                     the acknowledge fell, falls 1 edge after it rose
ON          58e33cd  ten runs fail: a fall with no write clearing
                     ``POWER_REQUEST``
==========  =======  ==========================================================

3. Not caught
=============

The register port in this design carries a write out about 6 edges after
``reg_clk`` first sees it, so a ``DRAIN`` of 11 to 15 cycles still falls
17 or more edges after that edge. ``RESET`` is seen at the ports only
through ``STATUS`` and refused table accesses, whose moment in the core the
ports do not give. Run ``power`` reads ``RESET`` early in that state, and
a ``RESET`` of 8 cycles passes. No run has an event inside the partition
when the 16 cycles of ``DRAIN`` end, so the wait for the partition to
empty is not exercised. The README lists the three as open.

4. Sign-off checks with the new bench
=====================================

The design did not change. Before run S16 (``runs/s16_signoff_run.rst``),
which passed sign-off at both levels with this bench, the sign-off
command's checks that run the bench were run with 58e33cd as listed below.

==================================  ============================  =====================================
Run                                 Where                         Result
==================================  ============================  =====================================
``.ci/run``, empty HOME             clean clone of 58e33cd        exit 0 in 17 min 19 s
bench                               same CI run                   16 of 16 (top, 44 s), 15 of 15
                                                                  (partition, 39 s)
coverage (top)                      same CI run                   99.7% of lines and 99.6% of
                                                                  branches, as before
mutants                             same CI run                   28 of 30 and 18 of 20 (top), 29 of
                                                                  30 and 18 of 20 (partition); the
                                                                  same survivors as before
gatesim, ``-j 4``                   S15's clone pulled to         24 of 24 (top, 525 s), 24 of 24
                                    58e33cd, on S15's netlists    (partition, 305 s)
==================================  ============================  =====================================
