# dhulikhel-xfp

dhulikhel-xfp is the XML well-formedness and path-filter parser of an XML/SOAP
security gateway, in ASAP7 at 800 MHz. It takes 64 interleaved message flows
on a 128-bit AXI4-Stream at one tag event per cycle, checks each message for
well-formedness with a 32-level tag stack of keyed name hashes, evaluates up
to `FILTER_COUNT` path filters with a table-driven automaton, and sends one
128-bit verdict per message. The automaton and its dictionary and transition
SRAMs form the hardened partition `xfp_automaton` on the switched supply
VDD_PF; everything else is the top level `xfp` on VDD. The specification is
[doc/interface.rst](doc/interface.rst) and the plan
[doc/plan.rst](doc/plan.rst).

![Top level of run S14, placed cells without wires or supply grid](doc/xfp_layout.png)

The picture shows the finished top level of run S14 (432 x 108 um) without
wires or supply grid: the front end in the west, the stack SRAMs in two rows
with their logic between them, the flow context SRAM on the south edge, and
the partition `u_automaton` in the east. The labels give each interface's
pin side and pin count. `make pictures` draws it from the final database
(flow/scripts/picture.tcl).

## Sign-off status

Run S16 ([runs/s16_signoff_run.rst](runs/s16_signoff_run.rst)) is
`make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11` from a clean clone of da2964d with
an empty build folder, in one invocation of 2 h 47 min. Both levels passed
the sign-off command. da2964d has the design of run S14 (497f4e3,
[runs/s14_signoff_run.rst](runs/s14_signoff_run.rst)). Its bench adds a
`STATUS` read during the power control's `RESET` state, first signed off
in run S15 (2c849db), and bounds on `pf_power_req` from the power
sequence's waits
([runs/m2_power_sequence_waits.rst](runs/m2_power_sequence_waits.rst)).
Every flow report of both levels came out byte for byte as in S15, and
apart from run times every figure that the S14 record and the table below
give came out the same in S15 and S16.

| Level | Sign-off verdict | Checks |
|---|---|---|
| `xfp_automaton` | SIGNOFF PASS (S16, as in S14 and S15) | 27 passed |
| `xfp` | SIGNOFF PASS (S16, as in S14 and S15) | 28 passed |

In the same invocation the project's scan shift, four-state, layout, flat
timing, view slew and drop-per-rail checks passed, and so did every
hand-off view's read-back check; their figures are in the table below.
SRAM timing rests on typical-only views, so every figure that times an
SRAM is an estimate.

## Release 1.0

Release 1.0 is the design of commit 497f4e3 as run S14 built and signed
it off. Later commits change documents, run records and the bench, and no
RTL, constraint or flow file; runs S15 and S16 signed off 2c849db and
da2964d again (sign-off status above). `make
signoff` rebuilds the hand-off views from a clean checkout into
`build/views`; [doc/integration.rst](doc/integration.rst) lists them and
their checks in section 6 and gives the power-down sequence in section
4.3.

## Targets and results

Every figure is from run S14 (497f4e3) unless the table says otherwise;
runs S15 (2c849db) and S16 (da2964d) gave again each figure that names S14.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | +10.7 ps (top), +14.2 ps (partition) | S14 | met |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | setup +10.7 ps at SS, hold +20.4 ps at SS and +4.7 ps at FF; in shift setup +826.8 ps with `scan_en` timed into both netlists; no pin over the slew limit | flat timing, S14 | met |
| Hold at FF, 8 ps uncertainty | >= 0 | +4.7 ps (top), +5.2 ps (partition) | S14 | met |
| Modes func, pf_off, shift | SIGNOFF PASS | SIGNOFF PASS at both levels in one invocation | S14 | met |
| Clock slew and port register skew | <= 60 ps, <= 62.5 ps | top 45.9 ps and 58.3 ps; partition 57.6 ps and 53.3 ps | S14 sign-off | met |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | S14 sign-off bench | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense and corner_cases worst case) | bench, 696535d | met |
| Size | about 50,000 instances (estimate) | 83,844 cells at the top's synthesis with `FILTER_COUNT` = 32 and 13,320 in the partition's; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | S14 | planned size |
| Starting utilization | 52% | 52.6% flat at the floorplan | S11 | met |
| SLVT share | <= 25% | 0.8% (top, 730 of 91,825 cells), 0.7% (partition) | S14 layout check | met |
| Signal slew | <= 0.32 ns | no pin over the limit in either level's sign-off; none with both netlists timed together in any mode or corner | S14 sign-off and flat timing | met |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 1.560%, VDD_PF 2.271%, VSS 2.401% (both levels added) | S14 | met |
| IR drop share of each level | top 2.1%, partition 0.3% | top VDD 1.248%, VSS 1.703%, VDD_PF 1.580%; partition VDD_PF 0.237% | S14 sign-off | met |
| Every instance in its domain's region and rail | all | all (57.8% flat at the end) | S14 layout check | met |
| Coverage, lines and branches | >= 90% | top 99.7% and 99.6%, partition 100% and 100% | S14 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | S14 sign-off | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS, 16 chains, longest 2.1% over the mean | S14 | met |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S14's netlists | S14 | met |
| Hand-off views read back | every view | write, abstract, models (329 of 329 ports within 3 ps of flat timing, worst +2.28 ps), parasitics and power intent pass | S14 | met |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with twelve runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS, and the hand-off views with their
read-back checks. The register port carries each access out once across a
core reset, the ingress keeps every verdict within 19 cycles, and `scan_en`
is timed in shift. Run S14 built both levels from a clean clone and passed
sign-off at both, with every project check and view, in one `make signoff`
invocation, and runs S15 and S16 did so again at 2c849db and da2964d.

Open:

- interface 5.4: a malformed last beat with three `>` bytes, a `<` in each
  gap and a `<` with a further byte after the third can hold
  `s_axis_tready` low for one cycle; no count from a beat's bytes alone
  avoids it (plan 4.4)
- the routed repair still ends on a round that no extraction reads; the
  final ECO's threshold-voltage swaps catch what that round leaves (one
  slew swap and three clock cell swaps in S14)
- port register skew has 4.2 ps to spare (58.3 ps against 62.5 ps at SS);
  the final ECO's own 55 ps target is not reached
- the bench holds the power sequence's waits only to what the ports show
  (tests/cases/README.rst, section 4): with the fault put into a copy of
  the RTL, a `RESET` of 8 cycles, a `DRAIN` of 11 cycles (and so any
  longer one) and a `DRAIN` that leaves without waiting for the partition
  to empty each pass every run ([runs/m2_power_sequence_waits.rst](runs/m2_power_sequence_waits.rst))

CI: `.ci/run` passed (exit status 0) in a clean clone with an empty HOME
of 497f4e3 (19 minutes), of 79c4f9a (23 minutes, beside the S14 run), of
bf24726 (19 minutes), of 2c849db (26 minutes, beside the S15 run), of
58e33cd (17 minutes), of 4c5ef6f (16 minutes) and of 24ac0d1 (16
minutes). The commits after 58e33cd change documents and run records, and
in 24ac0d1 the bench in form alone (one function for both kinds of power
write, with the same checks).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It is one make with eight job slots at pinned thread counts
(`CI_SETTINGS` in the Makefile): the model's tests, the sign-off command's
function checks at both levels (lock, design, bench, mutants and, at the
top, coverage), the flow of both levels through placement (both syntheses
at once, the top placed against the placed partition's views), the
project's floorplan and scan-balance check, and `signoff run --early` on
both placed levels, the partition's beside the top's placement. It fails
when any of them fails. Other targets: `make signoff`
(both levels to GDS, the top placed while the partition is routed, the
sign-off command at each level and the project's own checks; run S14 took
3 h 27 min; pin the thread counts, for example
`make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`), `make place` (both levels through placement),
`make views` (the hand-off views from the final databases, each read back
by another tool, also run by `make signoff`),
`make cases` (regenerate the bench cases from the model), `make pictures`,
`make test-model`.

`build/` is a link to a folder under `/var/cache` on the development
machines and an ordinary folder elsewhere; make creates everything in it from
the committed files.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, and Python 3.11 with pytest. `.ci/run` installs pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xfp_pkg.sv` holds `FILTER_COUNT` |
| `macros/` | behavioural models of the three fakeram macros |
| `model/` | Python reference model and filter compiler |
| `tb/`, `tests/` | testbench, case generator and generated cases, model tests |
| `constraints/`, `upf/` | SDC by mode and level, power intent |
| `flow/`, `scripts/` | ORFS configuration and hooks, placed-design check |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table and records |
