==================
dhulikhel-xfp plan
==================

1. Design
=========

dhulikhel-xfp checks XML messages for well-formedness and evaluates up to
``FILTER_COUNT`` path filters on them, for 64 flows that interleave beat by
beat, at one tag event per cycle. It is built in ASAP7 for 800 MHz at the slow
corner (SS, 0.63 V, 100 C) with about 50,000 cells and 13 SRAMs. The behaviour
at the ports and registers is that of the interface specification.

Data flows from west to east along a 4:1 strip. Beats enter on the north edge
in the west third. The front end registers them, labels all 16 bytes and
resolves the lexer state across them, reduces each element name to a keyed
32-bit hash and a length, and issues one event per cycle. The tag stack in the
middle pushes start tags and pops and compares end tags against eight SRAM
banks. The automaton partition at the east end maps names through its
dictionary, steps the path automaton and records matches. The verdict unit
between the two reads the flow context and queues the verdicts, which leave on
the south edge in the east third.

The units and their modules are listed below.

==============  =====================================  =========  ===============================================
Unit            Module (instance)                      Level      Work
==============  =====================================  =========  ===============================================
Front end       ``xfp_front`` (``u_front``)            top        pacing, lexer, beat queue, tokenizer, hash
Tag stack       ``xfp_tag_stack`` (``u_stack``)        top        depth and error state, stack banks, compare
Automaton       ``xfp_automaton`` (``u_automaton``)    partition  dictionary, transitions, accept masks, matches
Verdict         ``xfp_verdict`` (``u_verdict``)        top        flow context, report mask, 8-entry queue
Register port   ``xfp_regport`` (``u_regport``)        top        ``reg_clk`` handshake, synchronizers, registers
Power control   ``xfp_power_control`` (``u_power``)    top        VDD_PF handshake, clamp enable, clock, reset
Clamps          ``xfp_clamp``                          top        AND clamps on every partition output
==============  =====================================  =========  ===============================================

2. Levels and partitioning
==========================

The top level ``xfp`` holds everything on VDD. The hardened partition
``xfp_automaton`` is the whole of the VDD_PF domain, so the domain boundary and
the level boundary coincide. A hardened block is instantiated without
parameter overrides, so the sizing constant ``FILTER_COUNT`` lives in the
package ``xfp_pkg``, which both levels read. Match ports stay 96 bits wide
(``MATCH_BITS``) whatever its value, and the bits from ``FILTER_COUNT`` up are
tied to zero and removed by synthesis.

The partition's ports fall into the groups below. Every output passes an
``xfp_clamp`` in the top level, and no input needs one.

===================  =========  ==================================================================================
Group                Direction  Signals
===================  =========  ==================================================================================
Event record         in         ``event_valid``, ``event_flow``, ``event_kind``, ``event_hash``, ``event_length``,
                                ``event_first``, ``event_last``, ``event_active``
Stack exchange       in         ``stack_push``, ``stack_pop``, ``pop_state[12:0]``
Stack exchange       out        ``push_state[12:0]``
Matches              out        ``match_valid``, ``match_vector[95:0]``
Table port           in         ``table_request``, ``table_write``, ``table_address[13:0]``, ``table_write_data``
Table port           out        ``table_done``, ``table_read_data[31:0]``, ``busy``
Clock, reset, scan   in / out   ``clk``, ``rst_n``, ``scan_en``, ``scan_in[4:0]`` / ``scan_out[4:0]``
===================  =========  ==================================================================================

That is 123 input and 149 output pins, so the clamps take 149 AND gates.

``FILTER_COUNT`` is the one constant that moves size much. Each filter adds 64
match bits (one per flow) and 31 accept-mask bits in the partition and 8 bits
of the verdict queue, with their read selection. That is about 105 flip-flops
and 200 cells per filter, so the accepted range of 32 to 96 spans about 12,800
cells. The first synthesis ran at ``FILTER_COUNT`` = 64 and counted the cells
of both levels, which the table compares with the budget.

==========================  ============  ==============================================
Level                       Budget at 64  First synthesis at 64
==========================  ============  ==============================================
``xfp`` (own cells)         35,000        85,643 (run T2, partition as a black box)
``xfp_automaton``           20,000        19,011 (run P2)
Total                       55,000        about 104,700
Chosen ``FILTER_COUNT``     64            32
==========================  ============  ==============================================

``FILTER_COUNT`` is set to 32, the accepted value nearest 50,000, but at
about 200 cells per filter that removes only a small part of the excess. The
planned size is therefore the synthesized one, 97,757 cells at
``FILTER_COUNT`` = 32 (runs T3 and P3), about twice the specification's
estimate of 50,000. The design is neither padded nor cut to reach the
estimate. The table gives the cells of each unit in the synthesis of run S2
(84,001 at the top level and 13,323 in the partition, 97,324 in all).

=====================================  ======  ==================================================
Unit                                   Cells   Main content
=====================================  ======  ==================================================
``u_front.u_tokenizer``                44,445  name hash product arrays, token and hash files
``u_front.u_classifier``               28,078  lexer start-state maps, beat queue
``xfp_automaton`` (partition)          13,323  automaton, accept masks, state and flow files
``u_stack``                            3,674   tag-stack engine around the stack SRAMs
``u_regport``                          2,397   register port and holding registers
``u_verdict``                          2,256   verdict assembly and flow context queue
``u_front.u_key_schedule``             2,173   hash key registers
``u_front.u_ingress``                  689     ingress beat register and pacing
clamps, power control, resets, glue    275
=====================================  ======  ==================================================

3. Clocks, resets and modes
===========================

3.1 Clocks, resets and crossings
--------------------------------

The two clocks are unrelated. The partition's clock is ``clk`` through an
always-on clock gate beside the partition's clock pin.

===================  ========  ===================  ================================================================
Clock                Period    Enters               Reaches
===================  ========  ===================  ================================================================
``clk``              1.25 ns   north, west third    every register but the register port's handshake registers
partition clock      1.25 ns   top's clock gate     partition registers and the four partition SRAMs
``reg_clk``          10 ns     west edge            register port handshake and holding registers, scan chain 10
===================  ========  ===================  ================================================================

Each 64-entry flow file has one clock gate per flow, so a write clocks only the
entry of its flow. A reset forces every per-entry gate of its domain open so
that the files clear, and ``scan_en`` opens every gate during shift.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one. The resets are listed below. Their synchronizers are
bypassed in test mode.

===================  ==========================================  ==================================================
Reset                Source and synchronizer                     Clears
===================  ==========================================  ==================================================
``rst_n``            chip, two flops on ``clk``                  core state (interface specification, section 10.1)
``reg_rst_n``        chip, two flops on ``reg_clk``              register port handshake registers only
``por_n``            chip at power-on, two flops on ``clk``      the power request flip-flop only
partition reset      power control, on ``clk``                   every partition register
===================  ==========================================  ==================================================

Every crossing between ``clk`` and ``reg_clk`` is in the register port.
``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are registered on
``reg_clk`` as the request rises, so that the 5 ns outside budget ends at a
register and not inside the crossing (run T1). The core passes the held request
through an ``xfp_synchronizer`` and samples the held fields after it, and the
acknowledge returns through another. The request synchronizer, the core's
acknowledge and its read data are cleared when the synchronized request
falls and not by ``rst_n``, so that a core reset can neither repeat an
access nor lose its acknowledge. ``pf_power_ack`` passes a synchronizer
on ``clk``, and ``pf_power_req`` leaves from a flip-flop with the test-mode
gate after it. Every crossing and asynchronous input is held to 1.25 ns.

3.2 Modes
---------

Sign-off times three modes at the slow corner (SS) for setup and the fast
corner (FF) for hold, and power is taken at the typical corner.

==========  ============  =======================================  ==========================================
Mode        Domains       Clocks                                   Case analysis
==========  ============  =======================================  ==========================================
``func``    both on       ``clk`` 1.25 ns, ``reg_clk`` 10 ns       ``test_mode`` 0, ``scan_en`` 0
``pf_off``  VDD_PF off    as ``func``                              as ``func``, and the clamp enable 1
``shift``   both on       ``clk`` and ``reg_clk`` 10 ns            ``test_mode`` 1, ``scan_en`` free
==========  ============  =======================================  ==========================================

In ``pf_off`` only the clamp enable is held, at the power control's output. The
partition clock gate stays free, so the partition's clock pin is still clocked
and the paths into it are still timed. In ``shift``, ``test_mode`` forces the
clamp enable to 0, the partition clock gate open and ``pf_power_req`` high. The
partition's own configuration has the modes ``func`` and ``shift`` with the
same clock name ``clk``.

``scan_en`` is left free in ``shift`` at both levels, so that its quarter of
the shift period and its buffer tree to every scan flip-flop and clock gate
are timed at every corner, and with them the change from shift to capture
at the shift rate. The tree has 10 - 2.5 = 7.5 ns less the setup time and
the 30 ps uncertainty. The flow holds ``scan_en`` at 0 until the clock tree
is built, then repairs the port's slew and hold with the port free, and
leaves its setup to the ``shift`` mode of sign-off. The partition's timing
views are written in ``func`` with ``scan_en`` at 0, so they carry no check
at that pin. The top level's ``shift`` times ``scan_en`` up to the
partition's pin and the partition's own ``shift`` times the rest from its
2.5 ns budget. The top's tree reaches the pin later than that budget, so
only flat timing, which times both netlists together, covers the whole
path.

4. Pipeline
===========

4.1 Events and names
--------------------

An event is a tag close (interface specification, section 5.1). The back end
takes one event per cycle and never stalls. A message end is a flag on the last
event of its final beat, and takes a slot of its own only when that beat holds
no tag close. ``<>`` is a syntax error and makes no event, so the shortest tag
that makes one is three bytes. A 16-byte beat therefore holds at most six
events, as in ``><a><b><c><d><e>`` after a beat that ended inside a start tag.

The tokenizer folds the name bytes of each beat into the keyed hash (interface
specification, section 5.3). Each byte is multiplied by the key power for its
distance to the end of its name segment, and the running hash of a name
continued from the previous beat is multiplied by K^L, where L is the length of
the segment in this beat. Software loads K^1 to K^16 for each of the two keys,
so the hardware computes no power itself. Errors follow sections 4.3 and 4.4 of
the interface specification. Processing goes on after an error, and only the
first error of a message is reported.

4.2 Stages
----------

The table counts edges from the handshake of a message's last beat (edge 0),
for a beat with one event that meets no backlog.

====  ===============================================================================  =================
Edge  Registered                                                                       Unit
====  ===============================================================================  =================
0     ingress register, with the beat's ``>`` count as a thermometer code               ``xfp_front``
1     lexer state maps of the four quarter-beats for all 16 start states               ``xfp_front``
2     selection by the carried state, per-lane decode, exact tag-close count           ``xfp_front``
3     error state, beat queue, first event picked, name segment aligned                ``xfp_front``
4     segment fold (name bytes times key powers), K^L of the running hash              ``xfp_front``
5     running hash times K^L plus the segment, event record                            ``xfp_front``
6     dictionary read, set ``H[7:0] ^ length``                                         ``xfp_automaton``
7     R: transition read and stack bank access                                         both
8     hash and length compare, match update                                            both
9     result record                                                                    ``xfp_tag_stack``
10    ``m_axis_tvalid``                                                                ``xfp_verdict``
====  ===============================================================================  =================

There is no skid buffer. The ingress decides ``s_axis_tready`` a cycle ahead,
counting the beat at the port, so the pipeline behind it never stalls; beats
with several events wait in an 8-entry beat queue at edge 3.

The flow context read starts as the event record with ``event_last``
appears at edge 5. A register write of the flow context takes priority over
it, and a short queue in the verdict unit absorbs the delay.

4.3 One-cycle loops
-------------------

An event may follow another of the same flow in the next cycle, so the loops
below must close in one cycle at the slow corner.

=============  ==========================================================================================  =========
Loop           Path                                                                                        Level
=============  ==========================================================================================  =========
Transition     transition SRAM data, way compare, next state or default entry, next transition address     partition
Top of stack   popped entry, bank select, hash and length compare, depth                                   top
Restore        popped entry into the parent state and the next transition address                          both
Sibling        popped entry into the write data of a same-flow push in the next cycle                      top
Lexer state    carried lexer state of the flow into the selection of its next beat                         top
Name hash      running hash of the flow, times K^L, into the fold of its next beat                         top
=============  ==========================================================================================  =========

The transition loop sets the partition's pace. Of the 1.22 ns left after
uncertainty, the SRAM's clock-to-output (0.218 ns) and setup (0.050 ns) take
0.295 ns with the 10% derate of its typical-only model. That leaves about
0.92 ns for the compare, the selection and the address, an estimate that rests
on the typical model. Depth, error flags and match vectors are also updated in
place every cycle, but their logic is shallow.

4.4 Latency and pacing
----------------------

F is the fixed latency from the handshake of a last beat to ``m_axis_tvalid``
for a beat with one event and no backlog, so F = 10 by the stage table. A beat
with k events issues them in consecutive cycles, and the message end leaves
with the last of them, k - 1 cycles after the first. A beat accepted against a
backlog of B events issues its first event B cycles late. The verdict latency
is therefore F + B + k - 1. Pacing holds B at or below S, and k is at most 6,
so the worst case is F + S + 5. The specification's limit of 19 cycles gives
S = 14 - F = 4, with no cycle to spare, and the ingress derives its
``BACKLOG_LIMIT`` the same way. The testbench has measured at most 19 cycles
(``dense`` run) and 10 (``workload`` run).

Every accepted beat is owed one event slot, and the ingress keeps the backlog
B, the number of events waiting beyond those slots. In each cycle B changes by
the count of the beat accepted in it less one, and it never falls below zero.
Once the lexer has resolved a beat, its count is exact: its tag closes, plus
one for a last beat that has no close or that has a byte error after its last
close (interface specification, section 5.4). The beats accepted in the last
two cycles are not resolved when ``s_axis_tready`` is decided. For them every
``>`` byte counts as a possible close, and a last beat counts one more when it
has no ``>``. It also counts one more when its bytes allow every ``>`` to close
a tag and a byte error to follow the last one, the only case in which a last
beat needs more slots than it has ``>`` bytes. After a close the lexer is in
text, where only ``<`` leads to another state, so this needs a ``<`` between
every two ``>`` and a ``<`` with a kept byte after it behind the last ``>``.
The ingress finds these in a four-level tree over the lanes, beside the
thermometer count, so the count is never below the resolved one. A beat is
accepted only while B is at most S = 4, so its first event leaves by edge
5 + S, and at most S + 6 = 10 events wait in the front end.

At the rated load every beat holds one tag close, so B stays at zero and
``s_axis_tready`` stays high. Each beat may also hold two ``>`` bytes that
close no tag, because the two unresolved beats then add at most 4 to B. A
last beat with three ``>`` bytes whose bytes allow a byte error after its
last close counts 4 until it is resolved, even when it holds one close, and
can hold ``s_axis_tready`` low for one cycle. Such a beat ends inside markup
or holds a syntax error, so it belongs to a malformed message. No count
taken from a beat's bytes alone avoids this, because the lexer state that
the flow carries into the beat is not known at the port: ``<x><a--><b><``
followed by a space needs four slots when its flow is in text and holds one
close when the flow is inside a comment. More tag
closes or more such bytes hold ``s_axis_tready`` low as the interface
specification describes (section 5.4). When the verdict queue is full, the
front end holds its event with ``event_last`` until ``verdict_ready`` returns,
B grows and pacing closes the ingress. The latency bound holds while
``m_axis_tready`` stays high (interface specification, section 7.4).

5. Memories
===========

Each SRAM is a fakeram macro behind a wrapper module, with synchronous read and
no write mask. Every bank is single-ported and takes at most one access per
cycle.

===================  ===================  ==============  =========  ==============================================
Instances            Macro                Size (um)       Level      Use
===================  ===================  ==============  =========  ==============================================
8 stack banks        ``fakeram_256x64``   16.72 x 42.0    top        64 flows by 32 levels of name and saved state
2 transition banks   ``fakeram_256x64``   16.72 x 42.0    partition  two ways of 256 sets
2 dictionary banks   ``fakeram7_256x32``  8.36 x 42.0     partition  two ways of 256 sets
1 flow context       ``fakeram7_64x256``  33.25 x 46.8    top        report mask and verdict tag, one row per flow
===================  ===================  ==============  =========  ==============================================

The macros cover 9,281 um2 (10 x 702.2, 2 x 351.1 and 1,556.1). The dictionary,
transition and flow context layouts are those of the interface specification
(sections 6.3, 6.4 and 7.2). ``fakeram7_64x256`` ships without a behavioural
model, so the project provides one.

The stack and the automaton share the access stage R. An end tag reads its
entry at R and a start tag writes one there, so a write is seen by a read of
the next cycle without a bypass. Levels interleave over the banks, and the
entry of level d (0 to 31) lies in bank ``d mod 8`` at row ``{flow, d / 8}``. A
start tag at depth 32 is not pushed, because no row is spare. An entry holds
the following fields.

======  ===================  ==========================================
Bits    Field                Contents
======  ===================  ==========================================
31:0    ``HASH``             name hash of the open element
39:32   ``LENGTH``           name length, saturated at 255
47:40   ``SAVED_STATE``      automaton parent state at the push
52:48   ``SAVED_DEFAULT``    its default index
63:53                        zero
======  ===================  ==========================================

The partition holds in flip-flops the default table of 32 entries, the 32
accept sets, ``START_STATE`` and the current and parent state of each flow. A
state is carried as an 8-bit number with its 5-bit default index. A default
entry gives the target state of the default step, the target's own default
index and the step's accepts, so a transition miss resolves without a second
read and chained descendant and wildcard steps keep their defaults. Partition
tables are written only while filtering is disabled and no event is inside.

A step that accepts a single filter names it in its own transition or default
entry (``ACCEPT_ONE`` and ``ACCEPT_FILTER``) and needs no accept set. Sets 1
to 31 serve only the steps that accept two filters or more, and set 0 is
empty (interface specification, sections 6.2 to 6.5).

6. Power domains and clamps
===========================

VDD and VDD_PF have the same voltage and share VSS. VDD_PF feeds only
``u_automaton`` with its four SRAMs and is switched by the chip's power
controller. VDD feeds everything else.

Every partition output, scan outputs included, passes an ``xfp_clamp`` that
drives 0 while the clamp enable is high. The clamps are AND gates instantiated
in the RTL and placed on the always-on side of the partition's pins. The UPF
names the two domains, their supplies and power states, and describes these
clamps as the domain's isolation. Nothing is retained, so the partition's
tables are lost at every power-down.

The power control is a state machine on ``clk`` whose states, outputs and
software sequence are those of the interface specification (section 9.2). The
clamps are open and the partition reset released only in ON and DRAIN, and the
partition clock runs in RESET, ON and DRAIN. The partition reset is held for 16
cycles with the clock running before it is released.

The request flip-flop is reset only by ``por_n``, so that a core reset cannot
withdraw a request that the chip has not answered. A core reset puts the
control into RECOVER, which completes any handshake in progress and ends with
the domain off (interface specification, section 9.3). In test mode
``pf_power_req`` is forced high after its flip-flop, so shifting the chains
cannot toggle it. Scan shifting starts once ``pf_power_ack`` is high, and test
mode is left through a core reset.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 4:1 strip whose area gives a starting utilization of 52%,
counted flat over every standard cell and macro. The first cut, with scan
flip-flops at full size (``SDFHx1``, 0.3645 um2), put about 50,000 cells at
8,150 um2 and gave a strip of about 366 x 92 um. Synthesis at
``FILTER_COUNT`` = 64 counted 12,080 flip-flops at the top (run T2) and 9,078
in the partition (run P2), against about 8,800 and 8,600 in the first cut. The
excess lies mostly in the lexer's 1,024 flip-flops of start-state maps and the
tokenizer's 8-entry beat queue. The outline therefore comes from the
synthesized areas. ``flow/scripts/outline.py`` reads the synthesis report of
each level, counts every flip-flop at the area of the ``SDFH`` scan flip-flop
of the same drive that replaces it, and solves for a 4:1 die whose core holds
both levels at 52% flat, never lower than two stacked 42 um SRAMs with their
blockage. Run T2 gave a die of 449.3 x 112.3 um at 52.2% flat. Each level is
also laid out near 52% on its own.

7.2 Bands and macros
--------------------

The units lie in bands from west to east, given below as a share of the width
and in um for the die of run T2.

==============  ============  =========================================================================
x               um in T2      Contents
==============  ============  =========================================================================
0 to 0.27       0 to 121      front end with its flow files and hash, register port on the west edge
0.27 to 0.52    121 to 234    stack banks in two columns, select and compare between the columns
0.52 to 0.715   234 to 321    flow context on the south edge, verdict assembly and clamps above it
0.715 to 1.0    321 to 449    ``xfp_automaton`` (VDD_PF region) from 6.5 um above the south edge to
                              the top of the core, verdict output registers in the channel below it
==============  ============  =========================================================================

The partition's west edge follows from its own area at 52%. It sat at 0.715 of
the width in T2, not at the 0.64 of the first cut, and P2 laid the partition
out as 126.8 x 104.8 um at 52.2%. The event record crosses at least 200 um
from the front end's output registers to the partition's west pins, with only
the dictionary set XOR behind it, so that path gets a cycle to itself.

Every macro is placed by a script that finds it by name, keeps a halo and faces
its pins to the logic that uses it. A fakeram has all its pins on one side edge
in M4, so macros that face each other share a pin channel.

* Stack banks. Each column holds two banks under the north edge and two on
  the south edge, about 15 um apart in T2. All eight face the channel between
  the columns, which holds the top-of-stack select and compare, so the west
  column is mirrored and the east column is not. Two 42 um banks take 84 um
  of the 110 um core height, and the gap between them is a hard placement
  blockage with its rows cut.
* Flow context. On the south edge just east of the stack band, with its pins
  facing the verdict assembly. At 46.8 um tall it shares its x range with no
  other macro, since two macros share one only if both are 42 um tall.
* Partition SRAMs. In one row along the partition's north edge at equal
  spacing, as two pairs that each face a common channel holding their lookup
  logic. The dictionary pair is in the west, where the event record enters,
  and the transition pair in the east. The logic fills the 60 um below them.
  A soft blockage holds the 6 um on either side of the row's lower edge
  under the dictionary pair to half density, and the lower 3 um corner of
  every pin edge is kept free of cells for the pin escapes. Without them
  the placer packed the dictionary channel's mouth to 85 to 99%, and global
  routing left an overflow of 390 there (trial P9,
  ``runs/p9_partition_row_edge.rst``).

7.3 Pins and layers
-------------------

``flow/scripts/pins_xfp.tcl`` places the pins by side as follows, north and
south pins on M5 and west pins on M4. Lengths are those of run T2.

===============================================  ====  ======================================  ======  ==========
Ports                                            Pins  Side                                    Edge    Mean pitch
===============================================  ====  ======================================  ======  ==========
``s_axis_*``, ``clk``, ``rst_n``                 155   north, 0 to 0.26 of the width           117 um  0.75 um
``m_axis_*``                                     131   south, east third                       150 um  1.14 um
``reg_*``, ``por_n``, ``test_mode``, ``scan_*``  120   west                                    112 um  0.94 um
``pf_power_req``, ``pf_power_ack``               2     south, 1 to 6 um west of the partition  5 um
===============================================  ====  ======================================  ======  ==========

The partition's 270 signal pins lie on its west and south edges, facing the
stack and the verdict unit. Signals of the top level use M1 to M7, and M7 may
cross the partition. The partition routes its signals on M1 to M5 and has its
supply pins on M6. M8 and M9 carry only power.

7.4 Power grid and bumps
------------------------

The chip's bumps sit at a 40 um pitch, with columns half a pitch either side
of the partition's west edge, so that every bump lies over one domain, and
rows centred on the die. Run T2 lies under eleven columns and two rows. The
three columns over the partition carry VDD_PF and VSS, the rest VDD and VSS.
M8 and M9 carry no signals, so wide strap pairs run on M8 at a quarter of
the bump pitch (10 um) and on M9 at a fifth of it (8 um) outside the
partition, with a pair under every bump row and column, and M5 to M7 straps
and M1/M2 rails below them. With pairs only under the bumps, the drop came
from spreading the current sideways between the sparse bumps, and the
denser M8 and M9 straps cut the worst drop of a placed top by 40 to 46% in
OpenROAD's static analysis. At 20 um on M9 (run S2) each bump still fed a
single M9 strap, and VSS dropped 2.45% in sign-off. At 8 um a second strap
of the bump's net lies wholly under each 16 um pad, and VSS dropped 2.123%
in the sign-off of run S3, against the top's share of 2.1%. Over the partition the top's straps carry
VDD_PF down to the partition's M6 supply pins. Each bump is modelled as a pad,
with the feed points on the M9 straps under it, because a single point per
bump overstates the drop.

The stack band is the densest load. Its eight banks draw 16 mW, about
1.3 W/mm2 of SRAM alone over the 112 x 112 um band of run T2.

Inside the partition, M1 and M2 rails meet M5 strap pairs at a 5.4 um pitch
and M6 straps, which are its supply pins. The channel rows stop at the
SRAMs' 1.5 um halo, and with that pitch the rows at the east end of the
dictionary channel and the west end of the transition channel lay 4.5 and
4.9 um from their first strap pair, fed from one side only, where sign-off
found the partition's worst drop in run S2 (0.354% against 0.3%). Those
row ends get a strap pair of their own (x = 32.50 and 61.50 um), and the
straps inside the halos, which cross no rail, are cut above the row. In the
sign-off of run S3 the partition dropped 0.233% on VDD_PF and 0.220% on
VSS.

At the top the SRAMs' own grid keeps a halo of 1.0 um, inside the rows'
1.5 um. With both at 1.5 um, the first rail above the flow context reached
9 nm into the grid's halo and got no via to M5 along the SRAM's 36 um, and a
clock buffer on that row dropped VDD by 3.126% in run S6.

7.5 Clock distribution
----------------------

``clk`` enters on the north edge in the west third and is built as one tree.
The port registers of both streams sit near their pins, the ingress register
under the north pins and the verdict output register in the channel below the
partition. The partition clock gate sits on the always-on side of the
partition's clock pin, and the top's tree is balanced to that pin with the
insertion delay of the partition's own tree. The SRAMs join the tree after
it is built. Each joins its nearest leaf, and one whose inputs then miss
hold by more than 10 ps moves to a nearby net of flip-flops or clock gates
that times better (``flow/scripts/cts_macro_timed.tcl``). The flow context's
write data come from gated holding registers, and its nearest leaf left
-148 ps of hold before repair, against +16.6 ps on the clock gates' net.
An SRAM's clock pin loads its net with 25 fF, so the flip-flops of the net
that an SRAM joins move to a copy of that net's buffer. In run S6 four
flip-flops that shared a leaf with bank 7 saw up to 66.4 ps of clock slew
at TT. ``reg_clk`` feeds a small tree beside the register port on the west
edge.

8. Budgets
==========

The static IR limit is 3% per rail at 1.25 times peak power. The workload run
is the peak case, and the drop scales with current, so the limit is
3% / 1.25 = 2.4% at the workload's power. The drops of the two levels add,
because the partition's grid hangs from the top's. The partition's grid spans
only from its M6 pins to its rails, under straps that lie directly above, so it
gets 0.3% and the top's grid gets 2.1%. The table gives the budgets and the
results so far, from the sign-off command on the routed top of run T5 and
the partition of run S1, and from the bench at ``FILTER_COUNT`` = 32.

=================  ========================================================================  ============================================================
Item               Budget                                                                    Result so far
=================  ========================================================================  ============================================================
Cells              about 50,000 in total (section 2)                                         97,757 at synthesis at ``FILTER_COUNT`` = 32 (T3, P3)
Utilization        52% at the start, flat and at each level                                  52.8% flat (T3), 52.7% in the partition (P3)
Setup              SS, 5% OCV, 10% on SRAMs, 30 ps uncertainty, placed within 5% of 1.25 ns  +0.5 ps in the top (T5), +0.9 ps in the partition (S1)
Hold               FF with 8 ps uncertainty, and 50 ps at the SRAM inputs                    +3.7 ps (T5) and +3.1 ps (S1)
Static IR drop     2.1% in the top's grid and 0.3% in the partition's, at workload power     top 3.14% VDD, 2.90% VDD_PF (T5), partition 0.35% (S1)
SRAM power for IR  2.0 mW per 256x64, 1.2 mW per 256x32, 3.0 mW for the 64x256
Port budgets       ingress 0.5 ns, verdicts 0.45 ns, register port 5 ns on ``reg_clk``       within the setup figures of T5
Crossings          1.25 ns on every crossing and asynchronous input                          met in the setup figures of T5
SLVT               at most 25% of the cells of each level                                    0.9% at the top (T5), 0.6% in the partition (S1)
Throughput         16 bytes and one event per cycle at one event per beat                    16.0 bytes and 1.0 events per cycle (``workload``)
Verdict latency    F = 10 cycles, worst case F + S + 5 = 19, with no spare cycle             19 cycles (``dense``), 10 (``workload``)
=================  ========================================================================  ============================================================

9. Verification and sign-off
============================

The Python reference model in ``model/`` computes the hash and compiles path
filters into the dictionary, transition, default and accept tables, and it
rejects filter sets that do not fit them. The self-checking testbench
``tb/xfp_tb.sv`` is written from the specification by an author other than the
RTL's, and it tests the partition where it stands. Its twelve runs read the
cases of ``tests/cases/``, which ``tests/gen_cases.py`` writes from the model,
and all of them pass at ``FILTER_COUNT`` = 32. The workload run is
short-element SOAP with a tag every beat on all 64 flows and all filters
loaded. It prints the throughput and the verdict latency, and it gives the
activity for power.

Sign-off is the installed ``signoff`` command, run with one configuration per
level that includes the locked limits of the same name
(``signoff/xfp.limits.toml`` and ``signoff/xfp_automaton.limits.toml``). It
checks the bench on the RTL and the netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in every mode at both
corners with extracted parasitics, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the grid, static IR drop, DRC and LVS.

The project's own checks cover the rest, and each of them first fails on its
bad case in ``tests/cases/``. ``scripts/check_floorplan.py`` holds each placed
level to the floorplan and scan targets (utilization, keep-outs, pin sides,
macro orientation, chains and routing layers) in CI. On the final databases,
``scripts/scan_shift.py`` shifts a pattern through every chain,
``scripts/four_state.py`` holds every VDD_PF flip-flop and output unknown,
then powers the partition up, reloads its tables and compares the verdicts
with the model, ``scripts/check_layout.py`` checks every instance against its
domain's region and rail and reports the SLVT share and flat utilization,
``scripts/ir_per_rail.py`` adds the two levels' drops on VDD, VDD_PF and VSS
at 1.25 times the workload's power, and ``scripts/flat_timing.py`` times both final
netlists with their parasitics in every mode and corner, with the top's port
budgets counted from the reference registers that the top's own sign-off
chose. ``make signoff``
builds both levels to GDS and runs the sign-off command and these scripts.

The second ``make signoff`` (run S2, ``runs/s2_full_signoff.rst``) ran every
step at both levels. The scan shift and the layout check passed on its final
databases, and the four-state simulation passed once its flop models had an
output delay (its first run failed on a race of the delay-free clock trees).
The drop per rail failed on VSS, which both levels share (3.48%), and the flat
timing on hold at the partition's outputs (-59.5 ps at FF), which the
partition's fast view hid: that view gave each clock-to-output arc its
latest register path. ``flow/scripts/abstract.tcl`` now scales the fast
view's clock-to-output arcs to each output's earliest register path, since
the top times hold alone with it. ``signoff/pending`` gives the figures.

The third ``make signoff`` (run S3, ``runs/s3_closure_run.rst``) ran both
levels in one clone in about 3 h 25 min. The scan shift, the four-state
simulation, the layout check and the drop per rail passed (VSS 2.93%), and
flat timing came within 15 ps (setup -14.9 ps at SS, hold -6.3 ps at FF).
Both levels met setup and hold in sign-off, and the top's RTL comparison
passed. The partition's layout held router markers that only the sign-off
checks saw, because its repair rounds ended on an extraction, which drops
the router's minimum-area patches; the router now runs once more after it.
The setup miss lay behind a partition input driven with 93 ps of
transition, which the partition's timing views did not see, because
``write_timing_model`` gave each check one value, timed with no input
transition. ``flow/scripts/abstract.tcl`` now writes each corner's view at
eight transitions from 0 to 320 ps, and ``flow/scripts/slew_tables.py``
merges the checks into tables over the transition at the pin and the
input-to-output delays into tables over transition and load. The hold
views scale each row of the delay tables to the earliest path of its edge.
``write_timing_model`` takes the latest path, and in S3's hold views the
arcs from ``stack_push`` to ``push_state`` were up to 97 ps (SS) and 44 ps
(FF) longer than the partition's earliest path. ``make view-slews``, part
of the final checks, compares every view with the partition's own timing at
transitions between the tables' points.

``write_timing_model`` also sets the timing derates aside, and the top's
``set_timing_derate`` scales a view's delay arcs but leaves its setup and
hold values as written, so the views' checks lacked the partition's own
derates. ``abstract.tcl`` now times every check again with the derates, and
the tables hold these values. On S3's routed partition the derates add 12.8
to 47.8 ps to the setup values and 13.1 to 33.5 ps to the hold values at SS.
The delay arcs stay underated, because the top derates them. ``make
view-slews`` compares the checks with the partition's derated timing.

The views were written with no transition on ``clk``, which the top drives
from the partition clock gate with 94.7 ps at SS in run S3. The
partition's clock then arrives about 20 ps later, so the views showed the
top about 20 ps too much hold margin at SS and too little setup margin.
``abstract.tcl`` now times the checks over both the input and the clock
transition (0, 40, 80, 120, 160 and 320 ps on ``clk``) and writes the
clock-to-output arcs again at each clock transition, into tables over the
clock transition and the load. The hold views scale these to the earliest
register path of each output edge at each clock transition. On S3's
routed partition the clock-to-output delays grow by 16.3 to 18.7 ps at
80 ps on ``clk`` and by 40.8 to 44.0 ps at 320 ps (SS). OpenROAD, timing
S3's routed top with the new slow view, took the setup value at
``event_flow[4]`` as 546.9 ps at 94.7 ps on ``clk`` (566.8 ps before) and
the hold value as 103.5 ps (81.6 ps before). The clock tree path arcs keep
their value at 0 ps. In the OpenROAD sources, clock tree synthesis looks up
a block's insertion delay at 0 ps alone, and the timer reads it for ideal
clocks only, at the ideal clock's transition. The top's constraints set no
clock transition, so both read the value at 0 ps.
``make view-slews`` pairs each input transition that it times with a clock
transition between the tables' points, compares the clock-to-output arcs
as well, and must first fail on a view written at 0 ps on ``clk`` alone.

The fifth ``make signoff`` (run S5, ``runs/s5_closure_run.rst``) ran as one
invocation in 172 minutes with 12 sinks a clock leaf, the top's branch
clock buffers moved off the stack's channels and M5 pairs at the channels'
ends. Routing, DRC, LVS and IR drop passed in sign-off at both levels (top
VSS 1.724% against its 2.1% share), and so did the scan shift, the
four-state simulation, the layout check and the drop per rail (VSS 2.43%).
The partition missed two slew pins and the top its port register skew and
clock slew behind one branch buffer that the move had skipped, and four
slew pins; the flow has changed for each since. Flat timing read setup
-26.4 ps at SS and hold -6.6 ps at FF with the views of S5, before the
table views above.
Every hold miss of that flat timing lay at a top input port (the stream's
input registers at FF, a scan input at SS). The sign-off command counts the
port budgets from the register nearest the mean clock arrival of the top's
registers, the hardened partition left out, while flat timing, with the
partition's netlist linked in, counted the partition's registers too: they
are clocked earlier than the top's, so the reference register at FF moved
from ``u_ingress/beat_data[125]`` to ``u_tokenizer/entry[445]``, clocked
21.7 ps earlier in the top's sign-off, and every input lost about that much
hold (``beat_data[72]``: +14.8 ps in sign-off, -6.6 ps flat). Flat timing now takes the reference registers from the
top's sign-off; timed again on S5's databases, hold passes in every mode
(+9.9 ps at SS, +4.7 ps at FF, the top sign-off's own figure), and setup
still misses by 26.4 ps, at the path from ``u_tokenizer/event_flow[4]`` into
the partition's ``access_state[1]``.

The seventh ``make signoff`` (run S7, ``runs/s7_closure_run.rst``) ran as
one invocation in 3 h 16 min and ended SIGNOFF PASS at both levels: top
setup +10.4 ps and hold +3.9 ps, partition +14.2 ps and +5.2 ps, flat timing
of both netlists +10.4 ps and +3.9 ps, and the drop per rail at most 2.429%
(VSS). The top's routed repair reads its port budgets again on each
extraction, because the budgets counted from the tree's placement estimate
left the flow 14 ps more optimistic than sign-off in run S6, and it keeps the
platform's barred cells out of its repair_design, whose HB1xp67 wire buffers
had left five slew pins. With both netlists timed together, the first cells
on the partition's scan inputs see up to 0.476 ns of slew against 0.32 ns,
which neither level's sign-off reads. The partition's timing views gave
its input pins no ``max_transition``, so the top's repair and sign-off held
them to no limit, and the top drove these five inputs over single wires of
230 to 330 um. ``flow/scripts/abstract.tcl`` now gives each input pin of
the routed partition's views the cells' 320 ps less what the pin's own net
inside adds at its worst load with 320 ps at the pin (up to 22.9 ps at SS
and 23.2 ps at FF on S7's partition, ``table_write_data[5]``), and each data
input of the placed views, which serve the top's synthesis and placement
alone, 320 ps. Timed with the new slow view, S7's routed top reads the five
pins over their limits (372 to 476 ps), as flat timing did.

The eighth ``make signoff`` (run S8, ``runs/s8_closure_run.rst``) built
these views. The partition came out bit-identical to S7's and passed its
sign-off; the top's placement buffered the five scan nets, and flat timing
of both netlists found no pin over the slew limit in any mode or corner.
The top's routed repair then ended on a hold repair in its last round,
which nothing read again: a delay cell on the path from
``s_axis_tdata[73]`` to the classifier's ``beat_second[152]`` left setup
-15.2 ps at SS, the top's one sign-off miss. ``flow/scripts/final_eco.tcl``,
the top's final-stage hook, now reads the extracted wires and swaps cells
on the worst path to a faster threshold voltage while setup is under 5 ps,
keeping each cell's outline and pins and so every wire; on S8's database
one swap (that delay cell from R to L) took setup to +8.7 ps with hold
unchanged at +5.0 ps.
A first try extracted the wires inside the final session, which dropped
the router's minimum-area patches from the final database (run S8b); the
hook now reads the routed stage's parasitics. With it, both levels passed
every timing, routing, DRC and LVS check of the sign-off command (run S8c,
top setup +8.7 ps and hold +5.0 ps), and flat timing of both netlists
passed (setup +8.7 ps, hold +5.0 ps at FF, no pin over the slew limit);
the views have not been run on that build.

The ninth ``make signoff`` (run S9, ``runs/s9_closure_run.rst``) ran from a
clean clone as one invocation in 3 h 19 min and ended SIGNOFF PASS at both
levels, ``levels`` included, because the top's steps no longer ask for the
partition's finish, whose GDS the flow merges anew on each request. The
project's scan, four-state, layout, flat timing and view slew checks
passed, and the drop per rail is at most 2.429% (VSS). The top's timing
models missed flat timing by up to 5.19 ps at ``scan_in[15:11]``. The
partition's view gave its ``clk`` pin one capacitance, the net's high end
(14.41 fF), where the two BUFx24 inputs on the net range from 1.68 to
2.27 fF; on the capture clock's early path the top then read the clock gate
4 ps slower than flat timing. The views now give every input pin its net's
range (13.23 to 14.41 fF on ``clk``), and on S8c's databases the models met
every port within 2.41 ps (trial T17, ``runs/t17_view_capacitance.rst``).

Run S11 (``runs/s11_closure_run.rst``), the same command from a clean clone
of 4936d26, was the first with those ranges: the partition, the project's
checks and every view passed, the models within 2.12 ps of flat timing at
every port. The top failed sign-off on its clocks check alone. Its new
wires took two hash file flops that stand 50 um from their leaf buffer to
88.2 and 74.8 ps of clock slew at TT (S9 35.3 and 43.8 ps), and the ingress
registers to 68.5 ps after the clock's mean at SS (S9 59.4 ps). The routed
repair now gives every register clock pin over 50 ps at SS a buffer beside
its flop, and the final stage swaps the clock buffers above a port register
more than 55 ps after the mean to a faster threshold voltage.

Run S12 (``runs/s12_closure_run.rst``) laid out the register port and
ingress mends of section 9.1 with ``scan_en`` timed in shift. The partition
passed. The top's routed repair buffered two hash file clock pins in its
last round, and the shift paths into those flops missed hold by 6.6 ps,
which no round read again. The final ECO now also swaps the launching
register and the data cells of the worst hold path to a slower threshold
voltage, and the clock buffers above the capturing register to a faster
one. Rerun from the final stage (S12b), the top met setup (+9.0 ps) and
hold (+2.9 ps) and missed port register skew alone: the last flop of scan
chain 3, a port register through ``scan_out[3]``, is a gated nesting file
flop clocked 99.9 ps before the mean at SS.

Run S13 (``runs/s13_closure_run.rst``) was the same command from a clean
clone of f893028, with the chains' ends moved to flip-flops on the ingress
paths (section 9) and a final ECO that counts the port registers as
sign-off does and moves early ones as well as late ones. The partition
passed again. The top met port register skew (58.3 ps at SS, 484 port
registers against 503) and every other check but electrical: three pins
on the net of one scan flip-flop's ``QN`` reached 0.342 ns of slew at SS,
which the routed repair's last round had left unread. The final ECO now
also swaps the drivers of such nets to a faster threshold voltage, and
the top was rerun from its final stage with it (S13b). One swap cleared
the three pins, and the top passed sign-off (setup +10.7 ps, hold
+4.7 ps at FF, port register skew 58.3 ps), so both levels now pass, with
the top's final stage run a second time.

Run S14 (``runs/s14_signoff_run.rst``) was the same command from a clean
clone of 497f4e3, whose routed and final stages differ from S13b's in the
form of their scripts alone. Both levels passed sign-off in that one
invocation, with S13b's figures, and so did every project check and view.

Scan uses 16 chains, and no chain crosses a domain or a clock. Synthesis maps
without SLVT cells, and ``flow/scripts/scan_replace.tcl`` swaps every
flip-flop for the ``SDFH`` scan flip-flop of the same drive. The longest
chain sets the shift time, so the flip-flops on the core clock of both levels
are shared out over 15 chains of nearly equal length. At ``FILTER_COUNT`` = 32
the partition holds 5,974 of them and the top level 11,575, and the
partition's share of the chains follows from the mean of 1,169.9 flip-flops a
chain, as the table below shows.

=====================  ==========  ======  ==================  =================
Level                  Flip-flops  Chains  Flip-flops a chain  Longest over mean
=====================  ==========  ======  ==================  =================
partition, at freeze   5,974       4       1,493 or 1,494      27.7%
partition              5,974       5       1,194 or 1,195      2.1%
top level, ``clk``     11,575      10      1,157 to 1,160      -0.8%
=====================  ==========  ======  ==================  =================

The partition therefore has five chains on ``scan_in[4:0]`` and
``scan_out[4:0]`` and the top level ten on ``clk``, chains 0 to 9, with chain
10 on ``reg_clk`` and chains 11 to 15 through the partition.
In ``func`` and ``pf_off`` each chain's first flip-flop is timed from its
``scan_in`` pin and its last to its ``scan_out`` pin, so both are port
registers and are held within 62.5 ps of the clock's mean arrival. Each of
the top level's chains on ``clk`` therefore starts and ends on a flip-flop
that the ingress inputs already reach, the nearest free one to the chain's
own ends, so the test pins add no register to that set.
``scripts/check_floorplan.py`` and ``scripts/scan_shift.py`` fail when the
longest chain on the core clock exceeds the mean of those chains by more
than 5%. A load takes 1,195 shift cycles, about 12 us at 100 MHz, against
15 us with four partition chains.

9.1 RTL freeze
--------------

The RTL is frozen at commit b807974, and a later change needs a reason from
a report, a review finding or a failing test. Five changes have been made
since. The partition's scan ports grew from four to five bits, with their
clamp in the top level, because the partition's four chains were 27.7%
longer than the mean and set the shift time (section 9). The classifier's
``beat_second`` array is declared packed, because synthesis built it as a
memory, merged its write ports and widened its words, so that its flip-flops
took names that mean other bits in the RTL, and the sign-off comparison of
registers paired the wrong ones (177 differences in run S2, none on a netlist
synthesized after the change, and none on the final netlist of run S3). At the freeze the
bench passed all eleven runs of that time, line and branch coverage were
99.7% and 99.6%, and the top's mutant run caught 28 of 30 and 18 of 20.

Three defects that the bench's ``corner_cases`` run now shows were mended
after run S11 at commits d51bafd and 696535d. A last beat with a byte error
after its last tag close was counted one slot short while unresolved, so a
verdict could leave 20 cycles after its last beat (section 4.4). A core
reset cleared the core half of the register handshake while ``reg_req`` was
still high, so an acknowledged access was carried out again after the
reset, and a read met by the reset was acknowledged with data 0
(section 3.1).
