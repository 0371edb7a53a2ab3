=====================================
M1: survivors of the top's mutant run
=====================================

The sign-off command's mutant check of the top level was run on commit
25451d1, whose RTL, testbench and cases are those of c9ce051:

.. code-block:: sh

   signoff run signoff/xfp.toml --only mutants -j 2 --out <folder>

It passed in 874 s with the same four survivors as CI at c9ce051. The
command printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 874 s
     note: survivor 11 (all): rtl/xfp_tag_stack_flow_file.sv:33: u_front.u_classifier.u_lexer_file.rst_n stuck at 1 in '!rst_n', in the logic of u_stack.u_nesting_file.g_entry[35].entry_enable
     note: survivor 23 (all): rtl/xfp_sram_64x256.sv:13: u_regport.flow_data_word[6].word[28] stuck at 1 at pin wd_in of u_verdict.u_context.memory
     note: survivor 91 (control): rtl/xfp_power_control.sv:145: 'state_next == POWER_ON' stuck at 1 in 'state_next == POWER_RESET || state_next == POWER_ON', in the logic of u_power.clock_running
     note: survivor 107 (control): rtl/xfp_power_control.sv:138: u_front.u_classifier.u_lexer_file.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_power.reset_released

The net named ``u_front.u_classifier.u_lexer_file.rst_n`` is the
synchronized core reset. None of the four changes reaches a port under any
input that doc/interface.rst allows, so no test was added for them.

1. Survivors
============

The reason for each survivor is given below, from the RTL.

======  =================================  ====================================================
Mutant  Change                             Why no port shows it
======  =================================  ====================================================
11      the nesting entry of flow 35 is    The entry is read only when the event is not the
        not cleared by a core reset        first of its message (``depth_before``,
                                           ``root_closed_before`` and ``element_seen_before``
                                           in ``xfp_tag_stack.sv``). The reset clears
                                           ``flow_open`` and the token file, so the first
                                           event of every flow after it carries
                                           ``event_first`` and writes the entry before any
                                           later event reads it.
23      bit 220 of every flow context row  Bits 255:112 of a row are stored and never read.
        is written as 1                    The verdict takes bits ``FILTER_COUNT``-1:0 and
                                           111:96, and ``FLOW_DATA`` reads the holding
                                           register, not the memory.
91      the partition clock also runs in   In those four states the partition reset is held
        OFF, UP_WAIT, DOWN_WAIT and        and the clamps are closed, both registered from
        RECOVER                            the same ``state_next``. The extra edges apply the
                                           reset earlier, and a table access left pending by a
                                           core reset is issued or dropped at the first
                                           clocked edge in either design, from the same frozen
                                           state. Table accesses are refused in those states,
                                           and every way to ON passes through RESET, which
                                           clocks the held reset for 16 cycles in both designs.
107     the partition reset is released    This happens only in the first cycle of a core
        in the first cycle of a core       reset, and the same edge clears ``clock_running``
        reset that starts in ON or DRAIN,  and closes the clamps. The latch of the partition's
        or as RESET ends                   clock gate then blocks the next edge, so no
                                           partition flip-flop samples the released reset. In
                                           test mode the reset is held released anyway.
======  =================================  ====================================================

2. Comparison in step
=====================

The four changes were also made by hand in a scratch copy of the RTL, each
behind a plusarg, and that copy was simulated beside the unchanged RTL
under the testbench, with every output compared at every clock edge
(``m_axis_tdata`` while ``m_axis_tvalid`` is high, ``reg_rdata`` while
``reg_ack`` is high). The copy was not kept. The results are below.

==============================  =========================  ==============================
Change                          Runs                       Result
==============================  =========================  ==============================
11, 23, 91, 107, one at a time  all eleven, zero start     every run passes, no output
                                                           differs
11, 23, 91, 107, one at a time  all eleven, random start,  every run passes, no output
                                seeds 1 and 2              differs
clock enable inverted, as a     all eleven, random start,  outputs differ in ten runs,
check of the comparison         seeds 1 and 2              all but ``keys``, which never
                                                           powers the partition up
==============================  =========================  ==============================

3. Counts
=========

The catch counts stay as they were, because no test changed.

=======================  ================  ================
Draw                     CI at c9ce051     Run M1
=======================  ================  ================
All modules (bar 26)     28 of 30          28 of 30
Control logic (bar 14)   18 of 20          18 of 20
=======================  ================  ================

The in-step comparison covers only the inputs that the eleven runs apply,
and it is no proof. The argument of section 1 covers the rest.
