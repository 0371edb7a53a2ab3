=============================
dhulikhel-xfp design review
=============================

The plan was reviewed before design work, from the requirements and the plan
alone, by reviewers who each hunted one kind of failure and reported only
faults they could show with a concrete case. A second set of cases (C1 to C5)
was later worked through the plan in the same way, and C6 and C7 came from
the model's tests and from the first placement. Every fault below is fixed
as stated.

Each row below gives the failing case, its severity, the fix that the plan now
carries and the test or run that covers it. Bench runs are named by their
``+test`` argument to ``tb/xfp_tb.sv``, and all twelve pass at
``FILTER_COUNT`` = 32. P2, T2, P5 and T5 are runs of the run table in
``runs/``. The netlist checks ran on the final netlists of T5 and P5, the top
built against that partition's views (``runs/s1_t5_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A last beat ``<a/><b/><c/></r>`` behind a beat with two tag closes left
       its verdict after 20 cycles, and two dense beats ahead made it 28,
       against a limit of 19.
     - high
     - The ingress accepts a beat only while at most S = 4 events wait, and
       the fixed path is F = 10 cycles, so the worst case is F + S + 5 = 19
       (plan, section 4.4).
     - ``+test=dense``, asserting 19 cycles on every verdict (worst seen 19),
       and the latency figure of ``+test=workload`` (10)
   * - R2
     - With the message end in a slot of its own, a message of N beats took
       N + 1 slots, so 20-beat messages ran at 16 x 20 / 21 = 15.2 bytes per
       cycle.
     - high
     - The message end is a flag on the last event of the final beat, and
       takes a slot only when that beat holds no tag close.
     - ``+test=workload``, at least 16.0 bytes and 1.0 events per cycle with
       messages of 8 to 32 beats
   * - R3
     - In ``<ab id="12345678`` followed by ``"/><cd/>12345678``, one name ends
       in the second beat but two tags close there, so counting names lost an
       event.
     - high
     - An event is a tag close. A finished name waits in the flow's state
       until its tag closes.
     - ``+test=pacing``, with attributes and empty-element tags that straddle
       beats and long names
   * - R4
     - Eight filters accepting on the same step need eight match bits, which
       a 64-bit transition entry holding state, symbol and next state cannot
       carry.
     - high
     - The entry names one accepted filter directly, and a 5-bit accept set
       selects one of 31 masks of ``FILTER_COUNT`` bits in partition
       flip-flops for steps that accept several. The table compiler rejects
       filter sets that need more.
     - ``+test=filters`` with ten filters accepting on one step, and
       ``test_overflow_rejected`` in ``tests/model/test_filters.py``
   * - R5
     - For ``//Signature`` under ``<Envelope><Body><Invoice><Header>``, the
       lookup of ``Header`` misses and its default lies in another set, which
       needs a second read of a single-ported bank.
     - medium
     - Each state carries a default index, and the default table resolves a
       miss without a second read (see C4).
     - ``+test=filters``, with descendant steps and names absent from the
       dictionary
   * - R6
     - ``</d>`` followed in the next cycle by ``<e>`` on the same flow wrote a
       stale parent state into the new entry, so ``/a/b/f`` later missed.
     - medium
     - The popped entry is forwarded into the write data of the next
       same-flow push (the sibling loop).
     - ``+test=filters``, with a sibling after a pop on one flow at four
       levels. The loop crosses the boundary of the levels, which flat timing
       of both final netlists covers (``scripts/flat_timing.py``, setup and
       hold at SS and FF in every mode). On run S14 it is met: setup
       +10.7 ps, hold +20.4 ps at SS and +4.7 ps at FF, no pin over the
       slew limit (``runs/s14_signoff_run.rst``; S3 had -14.9, -4.1 and
       -6.3 ps)
   * - R7
     - Writing a new key while flow 3 had ``<Envelope>`` open under the old
       one made ``</Envelope>`` hash under the new key, and a well-formed
       message was reported mismatched.
     - high
     - Two key schedules. Each flow latches ``KEY_SELECT`` at its message
       start, and ``OLD_KEY_BUSY`` shows when the other key is free.
     - ``+test=keys``, with key flips in mid-traffic and messages held open
   * - R8
     - A power-down followed at once by a power-up saw the stale high
       ``pf_power_ack``, opened the clamps and started the clock while VDD_PF
       was still falling.
     - high
     - Four-phase handshake. The control leaves OFF only once the
       acknowledge is low.
     - ``+test=power`` with a slow power controller, and the four-state
       simulation of the final netlists (T5, P5: pass)
   * - R9
     - A core reset in mid-message left flow 9 at depth 5 behind a closed
       per-entry clock gate, so its next ``<a/>`` was reported unclosed, and
       in four-state simulation the flow files stayed unknown.
     - high
     - A reset forces every per-entry clock gate of its domain open, and
       per-flow state is also initialized at each message start.
     - ``+test=resets``, each reset alone in mid-traffic with an access in
       the first cycle after it, and the four-state simulation of the final
       netlists (T5, P5: pass)
   * - R10
     - With the partition clock gate held off by case analysis in ``pf_off``,
       the partition's clock pin saw no edge and was unclocked, which fails
       the check that every endpoint is constrained.
     - high
     - ``pf_off`` holds only the clamp enable, and the clock gate stays free.
     - ``signoff`` timing in ``pf_off`` at the top level: every endpoint
       constrained, setup and hold met (T5)
   * - R11
     - In shift the clamp enable came from a scanned flip-flop, so a 1
       passing through it forced the partition chains' outputs to 0.
     - medium
     - ``test_mode`` forces the clamp enable to 0 and the partition clock
       gate open. The partition's scan outputs pass the clamps like every
       other output.
     - Scan shift simulation through every chain, and the four-state
       simulation with VDD_PF off, both passing on the final netlists (T5, P5)
   * - R12
     - A 32-bit write into the 256-bit flow context, which has no write mask,
       was a read-modify-write that delayed a message end's read by two
       cycles and its verdict to 21.
     - high
     - Register writes are assembled in a 256-bit holding register and
       written in one cycle. The message end's read starts at edge 5 into
       a short queue that absorbs the delay.
     - ``+test=dense`` with ``FLOW_WRITE`` racing dense message ends, and
       ``+test=backpressure``
   * - R13
     - A dictionary write while VDD_PF was off was never acknowledged, and
       the single outstanding access blocked the power-up command behind it.
     - medium
     - Partition table accesses are refused at once with
       ``STATUS.ACCESS_ERROR`` while the domain is not ON.
     - ``+test=power``, with table accesses in each power state
   * - R14
     - Cells were sized at an average of 0.135 um2, which ignores the scan
       flip-flops' 0.3645 um2, and the partition's 5,120 per-flow flip-flops
       alone took most of its cell area. Sign-off's top-level utilization also
       counts the partition as one macro and reads low.
     - high
     - Utilization is measured flat by the project's own check, each level
       is laid out near 52% on its own, cells are estimated at scan flop
       area, and the outline comes from the first synthesis.
     - The utilization check of ``scripts/check_floorplan.py``, passed on
       runs P2 and T2 (52.2% flat in T2), and ``scripts/check_layout.py``
       on the final databases (57.8% flat at the end of T5 with P5)
   * - R15
     - The stack band carries about 1.9 W/mm2 of SRAM power alone. Fed at one
       point per bump it dropped about 4.1%, over the whole 2.4%, and fed from
       pads about 2.0%, over the top level's share as first split.
     - high
     - Bumps are modelled as pads with feed points on the M9 straps, the
       split is 2.1% for the top and 0.3% for the partition, and the stack
       band is checked on the planned grid before placement. With pairs only
       under the bumps, the drop came from spreading current sideways, so M8
       and M9 carry strap pairs at 10 and 8 um (plan, section 7.4).
     - ``signoff`` IR at both levels and ``scripts/ir_per_rail.py``, last
       run on run S14 (``runs/s14_signoff_run.rst``). Per rail it
       is met: VDD 1.560%, VDD_PF 2.271% and VSS 2.401% at 1.25 times the
       workload. Each level meets its share: the top VDD 1.248%, VSS 1.703%
       and VDD_PF 1.580%, the partition VDD_PF 0.237% and VSS 0.217%
   * - C1
     - Pacing on raw ``>`` bytes stalled legal input. Beats that each held
       one tag close and one ``>`` inside an attribute value were accepted
       only every other cycle, at 8 bytes per cycle.
     - high
     - Pacing counts the tag closes that the lexer finds, and every ``>``
       byte only for the two beats it has not resolved, against a backlog of
       S = 4 (plan, section 4.4). As a residual, a beat with three or more
       ``>`` bytes that close no tag can hold ``s_axis_tready`` low for up to
       two cycles, and a last beat with a byte error after its last close
       takes an extra slot (interface specification, section 5.4).
     - ``+test=pacing`` with ``>`` in text, attribute values, comments and
       processing instructions at full rate, and ``+test=workload``
   * - C2
     - Shifting the chains moved the request flip-flop's contents onto
       ``pf_power_req``, so the power controller saw requests rise and fall
       during test, outside the handshake, and could remove VDD_PF under the
       partition's chains.
     - high
     - ``test_mode`` forces ``pf_power_req`` high after its flip-flop.
       Shifting starts once ``pf_power_ack`` is high, and test mode is left
       through a core reset.
     - ``+test=test_mode`` for test-mode entry and exit, and the scan shift
       simulation through all 16 chains of the final netlists (T5, P5)
   * - C3
     - A core reset in UP_WAIT cleared the request while the acknowledge was
       still low, which breaks the four-phase rule, and the acknowledge that
       followed found the block in OFF.
     - high
     - The request flip-flop is reset only by ``por_n``. After a core reset
       the control completes the handshake in RECOVER and ends with the
       domain off.
     - ``+test=power`` with a core reset while the request waits, and
       ``+test=resets``
   * - C4
     - After a transition miss the default target carried no default of its
       own, so a second miss fell to the dead state. ``//Body//Signature``
       then failed to match ``<Envelope><Body><Header><Security><Signature>``.
     - high
     - A 32-entry default table gives each default step its target state,
       the target's default index and an accept set. States carry an 8-bit
       number and a 5-bit default index.
     - ``+test=filters``, with chained descendant and wildcard steps over
       names absent from the dictionary
   * - C5
     - The beat ``><a><b><c><d><e>`` after a beat that ended inside a start
       tag holds six tag closes, one more than the latency assumed, and
       ``<>`` had no rule, so a beat of ``<>`` pairs could make eight events.
     - high
     - Latency and pacing are derived for six events per beat. ``<>`` is a
       syntax error and makes no event.
     - ``+test=dense`` with six closes in a last beat, and
       ``+test=malformed`` with ``<>``
   * - C6
     - Sixty-four filters ``/Envelope/Body/Op0`` to ``Op63`` each accept on a
       different element, so each step needs its own mask, and the 31 accept
       sets could not hold them.
     - high
     - Transition and default entries name one accepted filter directly
       (``ACCEPT_ONE``, ``ACCEPT_FILTER``), and accept sets serve only steps
       that accept two filters or more.
     - the compiler test of 64 and 96 single-element filters in
       ``tests/model/test_filters.py``, and ``+test=filters``
   * - C7
     - The register port sampled ``reg_addr`` and ``reg_req`` straight from
       its pins into the core clock, so the 5 ns port budget fell inside the
       1.25 ns crossing bound and placement missed by 3.9 ns.
     - high
     - The request and its fields are registered on ``reg_clk`` as the
       request rises, and the core samples the held copies.
     - placement runs T1 and T2 (``runs/t1_register_port.rst``), and every
       bench run

Two smaller points were fixed without a row. A start tag at depth 32 is not
pushed, because the bank mapping has no spare row, and the lexer is held to 16
states so that evaluating every start state stays within the classifier's
cells.
