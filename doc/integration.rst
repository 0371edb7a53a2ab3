===============================
dhulikhel-xfp integration notes
===============================

1. Block
========

dhulikhel-xfp is the XML well-formedness and path-filter parser of the XML/SOAP
security gateway processor, which holds four of them. Each is a hard block in
ASAP7 for 800 MHz, a 4:1 strip of 432.0 x 108.0 um (plan, section 7.1). The
outline follows the synthesized area at 52% utilization at ``FILTER_COUNT`` =
32, and it was fixed at RTL freeze. The block has two supplies, VDD and the switched VDD_PF,
and one ground. Its behaviour at the ports and registers is given in the
interface specification.

2. Ports and sides
==================

The port list is in the interface specification (section 2.1). The ports are
placed by group as follows.

==========================================  ===================================  ==============
Ports                                       Side                                 Neighbour
==========================================  ===================================  ==============
``s_axis_*``, ``clk``, ``rst_n``            north edge, 0 to 0.26 of the width   reassembly
                                                                                 engine
``m_axis_*``                                south edge, east third               policy engine
``reg_*``, ``por_n``                        west edge                            register bus
``test_mode``, ``scan_*``                   west edge                            test control
``pf_power_req``, ``pf_power_ack``          south edge, just west of the VDD_PF  power
                                            region                               controller
==========================================  ===================================  ==============

North and south pins are on M5 and west pins on M4. The block routes its
signals on M1 to M7 and carries its power on M8 and M9, so no chip signal may
cross it.

The block's timing assumes the budgets below at each port, with a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output.

=============================  ===========================================================
Ports                          Budget outside the block
=============================  ===========================================================
``s_axis_*``                   0.5 ns of the ``clk`` cycle, inputs and ``s_axis_tready``
``m_axis_*``                   0.45 ns of the ``clk`` cycle, outputs and ``m_axis_tready``
``reg_*``                      5 ns of the ``reg_clk`` cycle, at registers on ``reg_clk``
``scan_*``, ``test_mode``      a quarter of the cycle in the functional modes
every port in scan shift       a quarter of the 10 ns shift cycle
=============================  ===========================================================

3. Clocks and resets
====================

The block takes two unrelated clocks and three resets.

===============  ========================  =======================================================
Port             Rate or use               Notes
===============  ========================  =======================================================
``clk``          800 MHz                   core clock, and the partition's clock through a gate
``reg_clk``      100 MHz                   register port only, unrelated to ``clk``
``rst_n``        core reset                sampled on ``clk``, synchronized release inside
``reg_rst_n``    register port reset       sampled on ``reg_clk``, clears only the port's handshake
                                           registers
``por_n``        power-on reset            sampled on ``clk``, resets the VDD_PF request flip-flop
===============  ========================  =======================================================

Each reset is sampled like data on its own clock by a two-stage
synchronizer (``por_n`` and ``rst_n`` on ``clk``, ``reg_rst_n`` on
``reg_clk``), so the clock must run while the reset is low, and the reset
must be held low for at least two rising edges of that clock. A pulse that
covers no rising edge is not seen. ``rst_n`` and ``reg_rst_n`` may be
asserted at any time, and take effect two to three rising edges later
(interface specification, section 2.1). ``por_n`` must be asserted at
power-on together with them and never again, because it is the only reset of
the power request, and asserting it later could withdraw a request that the
controller has not answered. During a core reset both streams stop, messages in flight are
dropped without a verdict, and the block powers VDD_PF down (interface
specification, sections 9.3 and 10.1).

4. Power domain
===============

4.1 Supplies and bumps
----------------------

VDD and VDD_PF have the same voltage and share VSS. VDD_PF feeds only the
filter automaton, which fills the east region of the strip (102.6 x 100.44 um
from x = 328.32 um, 0.760 of the width). The chip's bumps at a 40 um pitch feed
the block's M8 and M9 straps, which lie under the bump rows and columns. Over
the east region the bumps are VDD_PF and VSS, and elsewhere VDD and VSS. In run
T2 the block lies under eleven columns and two rows of bumps, three columns of
them over the VDD_PF region.

The block's grid puts the bump columns half a pitch either side of the VDD_PF
region's west edge, so that no bump straddles the two domains, and centres the
rows on the die. The chip's bump grid must be aligned to the block in the same
way once the outline is fixed at RTL freeze.

4.2 Power controller handshake
------------------------------

``pf_power_req`` and ``pf_power_ack`` form a four-phase handshake with the
chip's power controller. The block raises the request only while the
acknowledge is low and lowers it only while the acknowledge is high. The
block assumes the following of the controller.

* It raises ``pf_power_ack`` only once VDD_PF is up and stable, and holds it
  high until the request falls.
* It may remove VDD_PF as soon as the request falls, and lowers the
  acknowledge once the domain is off and may be requested again.
* It may take any time. The block has no time-out, and the acknowledge passes
  a synchronizer, so it may change at any moment.

While VDD_PF is off, every output of the domain is clamped to 0 on the
always-on side, and well-formedness checking runs at full rate.

4.3 Power-up and power-down
---------------------------

The power control's states and the software sequences are in the interface
specification (section 9.2). In short, power-up is a write of
``CONTROL.POWER_REQUEST``, a wait for ``STATUS.POWER_STATE`` ON, a reload of
every partition table and ``START_STATE``, and then a write of
``FILTER_ENABLE``. The tables are lost at every power-down. Power-down runs as
follows.

1. Software writes ``CONTROL`` with ``POWER_REQUEST`` 0, which also clears
   ``FILTER_ENABLE``. Messages whose last beat has not yet been accepted are
   then not filtered (interface specification, section 8.5).
2. The control waits until no event is inside the partition (DRAIN).
3. It closes the clamps, holds the partition in reset, stops its clock and
   lowers ``pf_power_req`` (DOWN_WAIT).
4. The power controller removes VDD_PF and lowers ``pf_power_ack``.
5. The control enters OFF, and ``STATUS.POWER_STATE`` reads 0.

5. Test mode
============

``test_mode`` is static. Test mode is entered from power-on reset, with
``por_n``, ``rst_n`` and ``reg_rst_n`` asserted. It bypasses the reset
synchronizers, opens the clamps and the partition clock gate, and forces
``pf_power_req`` high. The tester waits for ``pf_power_ack`` to rise before it
shifts, so that the partition's chains are powered. The 16 chains then shift
from ``scan_in`` to ``scan_out`` with ``scan_en`` high, at up to 100 MHz on
``clk`` and ``reg_clk``. Chains 11 to 15 run through the VDD_PF partition and
chain 10 holds the ``reg_clk`` flip-flops (interface specification, section
11). At ``FILTER_COUNT`` = 32 the longest chain holds 1,195 flip-flops, so a
load takes 1,195 shift cycles, about 12 us at 100 MHz.

Test mode is left through a core reset. The tester asserts ``rst_n``, lowers
``test_mode`` and releases ``rst_n``. The power control then completes the
handshake from RECOVER and ends with VDD_PF off, whatever the chains left in
the request flip-flop.

6. Hand-off views
=================

The views are written by ``make views`` into ``build/views/`` from the final
databases of both levels and the parasitics of the last ``make signoff``.
They are not committed. ``FLOW_BUILD``, ``SIGNOFF_REPORTS`` and
``VIEWS_BUILD`` select other build, sign-off and output folders. Each view
is read back once by a tool other than the one that wrote it, and a view
that cannot be read back fails the target.

6.1 Views
---------

The views are listed below by folder of ``build/views/``. ``LEVEL`` is
``xfp`` or ``xfp_automaton``.

====================================  ==========================================  ==============================
File                                  Contents                                    Written by
====================================  ==========================================  ==============================
``gds/xfp.gds``                       top level with the partition merged in      flow's final stage, copied
``gds/xfp_automaton.gds``             partition alone                             flow's final stage, copied
``lef/xfp.lef``                       abstract of the top level: outline, signal  OpenROAD
                                      pins on M4 (west) and M5 (north, south),
                                      VDD, VDD_PF and VSS pins on the M9 straps,
                                      obstructions on every layer
``lib/xfp_MODE_slow.lib``             timing model at SS, for setup, in           OpenROAD
                                      ``func`` and ``pf_off``
``lib/xfp_MODE_fast.lib``             timing model at FF, for hold, in            OpenROAD
                                      ``func`` and ``pf_off``
``verilog/LEVEL.v``, ``LEVEL.pg.v``   final netlist without and with supply       OpenROAD
                                      pins, without fill and tap cells
``spef/LEVEL_CORNER.spef``            extracted parasitics at SS, TT and FF       sign-off, copied
``sdc/LEVEL_MODE_CORNER.sdc``         constraints of each mode at SS and FF,      OpenROAD
                                      port budgets included
``upf/xfp.upf``                       power intent of the top level               ``upf/xfp.upf``, copied
``upf/xfp_automaton.upf``             power intent of the partition alone         ``scripts/views/write_views.py``
====================================  ==========================================  ==============================

6.2 Use
-------

The timing models are written from the top level's final database with its
sign-off SPEF, in one OpenROAD session for each mode and corner, and the
partition enters through its own timing views as in the top level's flow.
The slow model serves setup and the fast model hold. Each model carries the
block's clock insertion delay on ``clk`` and ``reg_clk``, and its clocks must
be propagated at the chip level: with an ideal clock OpenSTA subtracts that
delay from every arc.

Each output's capacitance in the model is that of its route inside the
block, and its clock-to-output tables are indexed by the total load, that
capacitance plus the chip's load. ``write_timing_model`` adds the chip's
load to the route's driver alone and so leaves out the route's resistance,
which made ``reg_rdata[28]`` 7.7 ps early at SS with 5 fF in run S6. The
tables are therefore filled from timing of the port itself with the chip's
load at 0, 2.5, 5, 10, 20, 40 and 80 fF, the slow model on the latest
register path and the fast model on the earliest, rise and fall apart. The
transition tables hold the slew at the port. The outputs are timed in
``scripts/views/view_model.tcl`` and the tables written by
``scripts/views/output_tables.py``.

The models hold no driver or load. Their delay arcs (clock to output) are
underated, and the chip applies its own derate to them with
``set_timing_derate -cell_delay``, which leaves setup and hold values as
written. The setup and hold value of every input is therefore timed with the
block's own sign-off derates and without clock uncertainty, as the chip
would time the path inside the block: late data and early clock for setup,
early data and late clock for hold. The derates are 0.95 and 1.05 on cells
and nets and 0.90 and 1.10 on the SRAMs. The partition's checks enter
through its own timing view, whose check values already carry its derates.
In ``make views`` on run S9's databases the derates added 9.0 to 61.7 ps
to the setup values and 10.3 to 50.0 ps to the hold values at SS, and 6.3
to 36.5 ps and 7.3 to 31.9 ps at FF. The
values are timed in ``scripts/views/view_model.tcl`` and written into the
model by ``scripts/views/derated_checks.py``, which first requires the
underated values to equal those of ``write_timing_model`` within 0.01 ps.

The constraints are those that sign-off reads, written by ``write_sdc`` after
they were read on the extracted database at the corner named. Every port
budget counts from the clock pin of the register nearest the mean clock
arrival at that corner (``-reference_pin``), so these files serve timing of
the netlists with their SPEF and not of the timing models. The typical
corner uses the budgets written at SS. The SS, TT and FF parasitics come
from the one extraction rule file of the PDK and are equal in content.

The top level's power intent places ``u_automaton`` in PD_PF on VDD_PF and
describes the clamps in the top level as the domain's output isolation. The
partition's own file holds PD_PF alone and no isolation. The SRAM views are
typical only, so every timing figure through an SRAM is an estimate.

6.3 Read-back checks
--------------------

The checks below run in ``make views`` after the views are written. Each
must first fail on its bad case, which ``tests/cases/views_bad/make_bad.py``
writes from the views.

===============  ==============================  ==================================================  ===========================
View             Read by                         Check                                               Bad case
===============  ==============================  ==================================================  ===========================
LEF, GDS         KLayout                         outline equal to the die area, every pin on the     ``m_axis_tvalid`` moved to
                 (``check_abstract.py``)         metal and rectangle of its labelled GDS pin, the    the west edge on M4
                                                 same supply straps, every metal's drawing inside
                                                 its obstruction, the merged partition equal to
                                                 its own GDS
Liberty          OpenSTA, a wrapper netlist      each port's setup slack at SS and hold slack at     a clock-to-output arc
                 (``check_models.py``)           FF within 3 ps of flat timing of both netlists      20 ps late, and every
                                                 with their SPEF                                     check value underated
Netlist, SPEF,   OpenSTA                         both levels link, every loaded driver is            a SPEF cut in a net, a
SDC              (``check_parasitics.py``)       annotated, every mode's constraints read without    budget counted from a
                                                 a warning, and timing runs at SS, TT and FF         missing register
UPF              Tcl and the netlists            the supply ports, every supply pin on its           PD_PF given VDD
                 (``check_power.py``)            domain's primary supply, and every PD_PF output
                                                 loaded by clamps alone
===============  ==============================  ==================================================  ===========================

Both sessions of the model check time the same ports under the same
conditions: the budget's clock at each port with no external delay, no
driver, the 5 fF loads, the sign-off derates and propagated clocks. The flat
session reads the derates of the written constraints, and the model session
gets the global 0.95 and 1.05 on cell and net delays as a chip would give
them, so its delay arcs are derated and its check values are not. The 3 ps
tolerance covers the model's own approximations, the linear interpolation of
each output table over load between its points and one check value for each
input. Note that the 5 fF of the check is one of the tables' points. In run S2 these leave at most 1.5 ps at every port outside
the scan chains through the partition whose route is below 10 fF.

6.4 Results of run S14
----------------------

``make views`` ran on the final databases and sign-off outputs of run S14,
in the same ``make signoff`` invocation that signed off both levels
(``runs/s14_signoff_run.rst``). Every view was written, and the results of
the checks are given below.

===============  ======  ===============================================================
Check            Result  Figures
===============  ======  ===============================================================
LEF, GDS         pass    408 signal pins (north M5 155, south M5 133, west M4 120), no
                         metal outside the obstructions, the partition merged unchanged
Netlist, SPEF,   pass    no unannotated driver, every constraint read in every mode at
SDC                      SS and FF
Liberty          pass    ports within 3 ps of flat timing: 329 of 329 at SS (setup) and
                         at FF (hold) in ``func``, 324 of 324 in ``pf_off``
UPF              pass    every supply pin on its domain's primary supply, and the
                         PD_PF outputs load only their clamps
===============  ======  ===============================================================

The worst port is ``scan_in[15]`` (+2.28 ps setup, -0.94 ps hold), whose
chain runs into the partition. In run S9 the models missed there by up to
5.19 ps, because the partition's view gave its clock pin one capacitance,
the high end of its net's, and the top's capture clock, an early path,
reached the pin about 4 ps later than in flat timing. The views now carry
each input pin's range (``runs/t17_view_capacitance.rst``).

7. Floorplan neighbours
=======================

The strip lies between the reassembly engine to the north and the policy
engine to the south. Ingress from the reassembly engine enters in the west
third of the north edge, and verdicts leave to the policy engine in the east
third of the south edge. The register bus and the test controls reach the
west edge. The power handshake pins sit on the south edge just west of the
VDD_PF region, nearest to the domain they control.

8. Known limitations
====================

* Pacing counts every ``>`` byte as a possible tag close until the lexer has
  resolved its beat. A beat with three or more ``>`` bytes that close no tag,
  in text or in attribute values, can hold ``s_axis_tready`` low for up to
  two cycles, so such content runs below 16 bytes per cycle. A last beat with
  a byte error after its last tag close also takes one more slot (interface
  specification, section 5.4).
* A beat with several tag closes holds ``s_axis_tready`` low for about one
  cycle per close beyond the first, because the back end takes one event per
  cycle.
* The XML subset has no CDATA sections and no document type declarations,
  which are reported as ``ERROR_UNSUPPORTED``. Attribute syntax is checked
  only for its quotes, and names, character references and entity references
  are not checked.
* End tags are matched by keyed 32-bit hash and length, so two different
  names of equal length match when their hashes collide. Changing the key
  changes which names collide.
* Filters see names through the dictionary. A name is taken as a dictionary
  name of equal length when their hashes collide, and as one of another
  length when the hashes differ only in bits 7:0, by the XOR of the two
  lengths. A name that begins with 0x00 can be made to hit any entry under
  every key.
* Nesting is limited to 32 levels, and a filter set must fit the automaton's
  tables (256 states, 127 symbols, 31 accept sets and 31 default entries),
  which the table compiler checks.
* The verdict latency of 19 cycles holds only while ``m_axis_tready`` is high
  and the verdict queue was empty at the last beat (interface specification,
  section 7.4).
* The block is larger than the specification's 50,000 cells. The first
  synthesis, at ``FILTER_COUNT`` = 64, gave about 104,700 (runs T2 and P2),
  and setting ``FILTER_COUNT`` to 32 removes only a small part of that.
