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

The design is not signed off. The last complete `make signoff` is run S2:
both levels from a clean clone to GDS, the sign-off command and the
project's checks at each level. Its make targets ran one after another in
that clone, the partition from commit 19b722c, the top from e32ea21, and the
top's sign-off again from 5484261 on the same databases after a session
ended (the flow and sign-off inputs of these commits are equal for each
level). The partition ended SIGNOFF OPEN (24 checks passed, open: clock
slew, signal slew, IR) and the top SIGNOFF FAIL (23 passed, open: setup,
slew, clocks, IR, RTL comparison, levels). The flow, the RTL (scan ports
and one classifier register, doc/plan.rst 9.1) and the checks have changed
since, and no full run has been made with them. Records:
[runs/runs.rst](runs/runs.rst),
[runs/s2_full_signoff.rst](runs/s2_full_signoff.rst) and the trials after
it, [runs/t6_clock_and_route_trials.rst](runs/t6_clock_and_route_trials.rst),
[runs/t8_run_time_and_boundary.rst](runs/t8_run_time_and_boundary.rst) and
[runs/p9_partition_row_edge.rst](runs/p9_partition_row_edge.rst). SRAM
timing rests on typical-only views, so every figure that times an SRAM is
an estimate.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | -3.8 ps (top), +0.9 ps (partition) in sign-off | S2, e32ea21 / 19b722c | open |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | SS setup -15.1 ps, SS hold -27.4 ps, FF hold -59.5 ps | flat timing of S2's netlists, script at 973f457 | open |
| Hold at FF, 8 ps uncertainty | >= 0 | +2.3 ps (top), +3.1 ps (partition) in sign-off | S2 | met in sign-off, open flat |
| Modes func, pf_off, shift | SIGNOFF PASS | partition SIGNOFF OPEN, top SIGNOFF FAIL | S2 | open |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | bench, 128bf6c | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench, 128bf6c | met |
| Size | about 50,000 instances (estimate) | 97,757 cells at synthesis with `FILTER_COUNT` = 32; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | T3, P3 (59a5169) | planned size |
| Starting utilization | 52% | 52.8% flat at placement, 57.5% flat at the end | T3; S2 | met |
| SLVT share | <= 25% | 0.8% (top), 0.6% (partition) | S2 | met |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 2.37%, VDD_PF 2.43%, VSS 3.48% (both levels added) | S2 | open on VSS |
| Every instance in its domain's region and rail | all | all | S2 | met |
| Coverage, lines and branches | >= 90% | 99.7% and 99.6% (1,216 of 1,220 lines, 556 of 558 branches) | CI at c9ce051 | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | CI at c9ce051 | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS on S2's netlists (16 chains); with five partition chains the longest holds 1,195 flops, 2.1% over the mean, at placement | S2; placement at acc257b | met at placement |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S2's netlists | S2, check at 128bf6c | met |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with eleven runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS with the repair on the routed wires, a
complete pass of `make signoff` (S2), and the scan shift, region and rail
check and four-state simulation on S2's final netlists.

Open, with figures in [signoff/pending](signoff/pending). The changes made
for each since S2 are confirmed by trials only, not by a full run:

- run time: S2 took about seven hours. The top is now placed beside the
  partition's routing, and the repair on the routed wires reroutes only
  changed nets while the others keep the global routes they were drawn in;
  in trial T8 its first round rerouted 1,021 nets in 33 minutes on a loaded
  machine and left setup at +11.2 ps (T7, without the kept routes: -80.8
  ps); after its second round T8's routed top reads setup +11.2 ps and hold
  +5.0 ps with router DRC 0. The target of five hours is not yet shown
- hold and setup across the levels (flat timing above): the partition's
  views gave every clock-to-output arc its latest register path. The fast
  view and a new copy of the slow view now give the top's hold the
  earliest path
- the top's setup, -3.8 ps on three ingress endpoints (margin now 10 ps)
- clock slew (partition 247 ps, top 106.7 ps, against 60 ps) and port
  register skew (top 74.2 ps against 62.5 ps): the tree's leaf and branch
  buffers stood at SRAM edges away from their loads; the ingress register's
  leaf took 115 ps at FF, and each input bit a dozen hold buffers
- signal slew: five partition pins on detoured scan nets and four top pins;
  the partition's band under its SRAM row now keeps half density, which
  took global route overflow from 390 to 0 (trial P9)
- IR: VSS 2.45% at the top against its 2.1% share, the partition's 0.35%
  against 0.3%, VSS per rail 3.48%
- the RTL comparison at the top: synthesis built a classifier array as a
  widened memory, so register names meant other bits; the array is packed
  since 107fae7, and the check passes on a synthesized netlist, not yet on a
  final one
- CI: `.ci/run` passed in a clean clone of c9ce051 with an empty HOME in
  2,157 s (36 minutes) on a machine loaded to about twice its cores, against
  an aim of 30 minutes; earlier runs took 49 to 52 minutes
- the hand-off views (`make views`, doc/integration.rst section 6): on S2
  the LEF, SPEF and SDC read back clean, while the top's models miss flat
  timing by more than 3 ps at 35 to 41 ports (worst 92.2 ps on the
  partition's scan chains), and 34 partition outputs reached a hold buffer
  on VDD before their clamp (those nets are kept free of buffers since
  c9ce051, not yet run)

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
sign-off command at each level and the project's own checks; run S2 took
about seven hours; pin the thread counts, for example
`make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=8 NUM_CORES=12 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=12`), `make place` (both levels through placement),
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
