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

![Top level of run S9, placed cells without wires or supply grid](doc/xfp_layout.png)

The picture shows the finished top level of run S9 (432 x 108 um) without
wires or supply grid: the front end in the west, the stack SRAMs in two rows
with their logic between them, the flow context SRAM on the south edge, and
the partition `u_automaton` in the east. The labels give each interface's
pin side and pin count. `make pictures` draws it from the final database
(flow/scripts/picture.tcl).

## Sign-off status

Run S11 ([runs/s11_closure_run.rst](runs/s11_closure_run.rst)) is
`make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11` from a clean clone of 4936d26 with
an empty build folder, one invocation of 3 h 25 min.

| Level | Sign-off verdict (S11) | Checks |
|---|---|---|
| `xfp_automaton` | SIGNOFF PASS | 27 passed |
| `xfp` | SIGNOFF FAIL | 27 passed, `clocks` failed |

The project's scan shift, four-state, layout, flat timing, view slew and
drop per rail checks passed in the same invocation, and so did every
hand-off view, the top's timing models included. The top missed its clocks
check on two register clock pins (88.2 ps against 60 at TT) and on the
skew of 16 ingress port registers (68.5 ps against 62.5 at SS). Run S9
passed both on the same clock tree with other wires (44.1 and 59.4 ps).
Commit c2b8a60 buffers register clock pins over 50 ps in the routed repair
and swaps the clock buffers above late port registers in the final stage.
Trial S11b reran S11's top from its routing stage with it, in the same
build: SIGNOFF PASS at the top (28 passed, `levels` included), clock slew
44.7 ps, port register skew 54.5 ps, setup +10.2 ps and hold +3.3 ps, with
the scan, four-state, layout, flat timing, view slew and drop per rail
checks and every view passing. It is not a full run from a clean clone.

The design is not signed off and not released. Release 1.0 waits for one
`make signoff` from a clean clone of the current flow in which both
levels, the project's checks and the views pass. SRAM timing rests on
typical-only views, so every figure that times an SRAM is an estimate.

## Targets and results

Every figure is from run S11 at 4936d26 unless the table says otherwise.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | +11.2 ps (top, after the final-stage swap; -2.0 ps routed), +14.2 ps (partition) | S11, 4936d26 | met |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | setup +11.2 ps at SS, hold +20.0 ps at SS and +4.7 ps at FF; no pin over the slew limit | flat timing, S11 | met |
| Hold at FF, 8 ps uncertainty | >= 0 | +4.7 ps (top), +5.2 ps (partition) | S11, 4936d26 | met |
| Modes func, pf_off, shift | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL on clocks in every mode (S11), SIGNOFF PASS in S11b; S9 passed both levels | S11, S11b | open until a full run passes |
| Clock slew and port register skew | <= 60 ps, <= 62.5 ps | top 88.2 ps and 68.5 ps (S11), 44.7 ps and 54.5 ps (S11b, c2b8a60, rerun from routing); partition 57.6 ps and 53.3 ps | S11 and S11b sign-off | met in S11b, not yet in a full run |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | S11 sign-off bench | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench, 128bf6c | met |
| Size | about 50,000 instances (estimate) | 97,757 cells at synthesis with `FILTER_COUNT` = 32; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | T3, P3 (59a5169) | planned size |
| Starting utilization | 52% | 52.6% flat at the floorplan | S11 | met |
| SLVT share | <= 25% | 0.5% (top), 0.7% (partition) | S11 layout check | met |
| Signal slew | <= 0.32 ns | no pin over the limit in either level's sign-off, and none with both netlists timed together in any mode or corner | S11 sign-off and flat timing | met |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 1.578%, VDD_PF 2.304%, VSS 2.429% (both levels added) | S11 | met |
| IR drop share of each level | top 2.1%, partition 0.3% | top VDD 1.262%, VSS 1.723%, VDD_PF 1.600%; partition VDD_PF 0.243%, VSS 0.220% | S11 sign-off | met |
| Every instance in its domain's region and rail | all | all | S11 layout check | met |
| Coverage, lines and branches | >= 90% | top 99.7% and 99.6%, partition 100% and 100% | S11 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | S11 sign-off | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS, 16 chains, longest 2.1% over the mean | S11 | met |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S11's netlists | S11 | met |
| Hand-off views read back | every view | write, abstract, models (329 of 329 ports within 3 ps of flat timing, worst +2.12 ps), parasitics and power intent pass | S11 | met |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with twelve runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS and sign-off in one `make signoff`
invocation of about 3 h 25 min, and the hand-off views with their read-back
checks. Run S9 gave SIGNOFF PASS at both levels with every project check;
run S11 gave it at the partition with every project check and view.

Open:

- the top's clock slew and port register skew, missed in S11 and met in
  the partial rerun S11b with c2b8a60, not yet in a full run
- one `make signoff` from a clean clone of the current flow that passes at
  both levels with the project's checks and the views, then release 1.0

CI: `.ci/run` passed (exit status 0) in clean clones with an empty HOME
of 4c5aee2 (25 minutes), c02b8f4, d8a39ff and 418d284 (17 to 19 minutes),
and c2b8a60 (28 minutes, beside a routing run); the CI of 9023207 stopped in
the placed partition's views (mended in c02b8f4).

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
sign-off command at each level and the project's own checks; run S11 took
3 h 25 min; pin the thread counts, for example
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
