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

![Top level of run S2, placed cells without wires or supply grid](doc/xfp_layout.png)

The picture shows the finished top level of run S2 (432 x 108 um) without
wires or supply grid: the front end in the west, the stack SRAMs in two rows
with their logic between them, the flow context SRAM on the south edge, and
the partition `u_automaton` in the east. The labels give each interface's
pin side and pin count. `make pictures` draws it from the final database
(flow/scripts/picture.tcl).

## Targets and results

Nothing is signed off. The second `make signoff` (run S2) built both levels
from a clean clone to GDS and ran the sign-off command and the project's
checks at each level. Its make targets ran one after another in that clone:
the partition from commit 19b722c, the top from e32ea21, and the top's
sign-off, cut short once by the end of a session, again from 5484261 on the
same databases (the flow and sign-off inputs of these commits are equal for
each level). The partition's sign-off ended SIGNOFF OPEN (24 checks passed,
open: clock slew, signal slew, IR) and the top's SIGNOFF FAIL (23 passed,
open: setup, slew, clocks, IR, RTL comparison, levels; the record item
failed only on a pending row with nothing left to fail). Every figure below
is from S2 unless marked. The runs are recorded in
[runs/runs.rst](runs/runs.rst) and
[runs/s2_full_signoff.rst](runs/s2_full_signoff.rst), and the changes made
for the next run in
[runs/t6_clock_and_route_trials.rst](runs/t6_clock_and_route_trials.rst).
SRAM timing rests on typical-only views, so every figure that times an SRAM
is an estimate.

| Target | Specification | Measured (S2) | State |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | -3.8 ps (top), +0.9 ps (partition); flat -15.1 ps | open |
| Hold at FF, 8 ps uncertainty | >= 0 | +2.3 ps (top), +3.1 ps (partition) in sign-off; flat -59.5 ps at the partition's outputs | open |
| Modes func, pf_off, shift | SIGNOFF PASS | partition SIGNOFF OPEN, top SIGNOFF FAIL | open |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | met |
| Size | about 50,000 instances | 97,757 cells at synthesis (T3, P3: 84,434 top, 13,323 partition) | open: about twice the target |
| Starting utilization | 52% | 52.8% flat at placement (T3), 57.5% flat at the end | met |
| SLVT share | <= 25% | 0.8% (top), 0.6% (partition) | met |
| Static IR drop per rail at 1.25 x peak | <= 3% | VDD 2.37%, VDD_PF 2.43%, VSS 3.48% (both levels added) | open on VSS |
| Every instance in its domain's region and rail | all | all | met |
| Coverage, lines and branches | >= 90% | 99.7% and 99.6% (T5; the RTL is unchanged and the item passed in S2) | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 (the item passed at both levels in S2) | met |
| Scan shift through every chain | every chain shifts | SCAN PASS, 16 chains of the final netlists | met |
| Four-state, VDD_PF off, power-up and reload | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S2's netlists with the corrected flop models (the run's own check failed on a simulation race) | met |

## What is closed and what is open

The RTL is frozen at commit b807974 (doc/plan.rst, section 9.1). Later RTL
changes need a reason from a report, a review finding or a failing test.

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with eleven runs, the constraints of
every mode, the UPF, the flow of both levels from synthesis to GDS with the
repair on the routed wires, and a complete pass of `make signoff` (S2). The
scan shift, the region and rail check and the four-state simulation pass on
S2's final netlists.

Open, with figures in [signoff/pending](signoff/pending). The flow changes
made for each item after S2 (commit 6b0c302 and later) are not yet
confirmed by a full run:

- the top's setup, -3.8 ps on three ingress endpoints, repaired with no
  margin (now 10 ps)
- hold across the levels: the partition's fast view gives each
  clock-to-output arc its latest path, so the top saw hold met where flat
  timing finds -59.5 ps (the fast view now takes the earliest path)
- VSS drop, 2.45% at the top against its 2.1% share (M9 straps now at a
  fifth of the bump pitch, so that every bump feeds two), and the
  partition's 0.35% against 0.3%
- clock slew (partition 247 ps, top 106.7 ps, against 60 ps) and port
  register skew (top 74.2 ps against 62.5 ps), where 97 leaf buffers of the
  top sat at SRAM edges away from their flops (now moved back to them)
- four slow pins at the top (worst 0.363 ns at the partition's clock gate,
  now an ICGx4 chosen before the tree), and five slow nets in the partition
  (worst 0.475 ns), where the detailed router took a 15 um scan net round
  203 um of wire
- the RTL comparison: 341 classifier registers differ and 515 are
  undecided, while equivalence and the bench on the netlist pass
- the size, about twice the target

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the sign-off command's function checks at both
levels (lock, design, bench, mutants and, at the top, coverage), the flow of
both levels through placement, the project's floorplan check, and
`signoff run --early` on both placed levels. Other targets: `make signoff`
(both levels to GDS, the sign-off command at each level and the project's
own checks, several hours), `make place` (both levels through placement),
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
