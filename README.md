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

![Top level of run S5, placed cells without wires or supply grid](doc/xfp_layout.png)

The picture shows the finished top level of run S5 (432 x 108 um) without
wires or supply grid: the front end in the west, the stack SRAMs in two rows
with their logic between them, the flow context SRAM on the south edge, and
the partition `u_automaton` in the east. The labels give each interface's
pin side and pin count. `make pictures` draws it from the final database
(flow/scripts/picture.tcl).

## Targets and results

The design is not signed off. The last complete `make signoff` is run S6
([runs/s6_closure_run.rst](runs/s6_closure_run.rst)): both levels from a
clean clone of 6d14877 to GDS in one invocation of 173 minutes, the sign-off
command at each level, the project's checks and the hand-off views. Every
sign-off check of the partition passed, and its run ended SIGNOFF FAIL only
on a pending row that no longer covered a miss. With the row removed, the
sign-off command run again on S6's partition gave SIGNOFF PASS (28 checks,
outside the make invocation). The top ended SIGNOFF FAIL with 23 checks passed: setup -1.8 ps at
one stream input, clock slew 66.4 ps on 4 pins, 5 slew pins, a VDD drop of
3.126% against its 2.1% share, and levels. Port register skew, flat hold,
scan, four-state and the partition views passed. SRAM timing rests on
typical-only views, so every figure that times an SRAM is an estimate.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | -1.8 ps at 1 endpoint (top), +14.2 ps (partition) in sign-off | S6, 6d14877 | open at the top |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | setup -1.8 ps at SS (the top's own miss at `beat_second[196]`), hold +19.8 ps at SS, +5.0 ps at FF | flat timing of S6's netlists, check of 20345ca run by hand | open on the top's setup miss |
| Hold at FF, 8 ps uncertainty | >= 0 | +5.0 ps (top), +5.2 ps (partition) in sign-off | S6, 6d14877 | met |
| Modes func, pf_off, shift | SIGNOFF PASS | partition SIGNOFF PASS (sign-off run again at 90bec3e on S6's databases), top SIGNOFF FAIL | S6 | met at the partition, open at the top |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | S5 sign-off bench | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench, 128bf6c | met |
| Size | about 50,000 instances (estimate) | 97,757 cells at synthesis with `FILTER_COUNT` = 32; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | T3, P3 (59a5169) | planned size |
| Starting utilization | 52% | 52.6% flat at the floorplan | S3 | met |
| SLVT share | <= 25% | 0.7% (top), 0.7% (partition) | S5 | met |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 3.907%, VDD_PF 2.304%, VSS 2.429% (both levels added) | S6 | open on VDD |
| IR drop share of each level | top 2.1%, partition 0.3% | top VDD 3.126%, VSS 1.723%, VDD_PF 1.600%; partition VDD_PF 0.243%, VSS 0.220% | S6 sign-off | open on the top's VDD |
| Every instance in its domain's region and rail | all | all | S5 | met |
| Coverage, lines and branches | >= 90% | top 99.7% and 99.6%, partition 100% and 100% | S3 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | S5 sign-off | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS on S6's netlists (16 chains) | S6 | met |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S6's netlists | S6 | met |
| Hand-off views read back | every view | abstract, parasitics, power intent, writing and the partition's table views pass; models miss flat timing by more than 3 ps at 23 of 329 ports (setup) and 35 (hold), worst at the partition's scan inputs | S6 | open on models |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with eleven runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS in one `make signoff` invocation (S6, 173
minutes), every sign-off check of the partition (S6), hold of both levels
and the top's port register skew, RTL comparison, routing, DRC and LVS in
sign-off (S6), hold across the levels in flat timing, and the scan shift, region and
rail check, four-state simulation and power-intent read-back on S6's final
netlists. CI: `.ci/run` ran to its end in a clean clone of 90bec3e with an
empty HOME in 21 minutes, beside the partition's sign-off, with no failing
step in its log (its exit status was not captured).

Open, with figures in [signoff/pending](signoff/pending):

- the top's setup miss of 1.8 ps at one stream input into the classifier
  (`s_axis_tdata[98]` to `beat_second[196]`), where the flow's final report
  read +12.3 ps
- the top's clock slew, 66.4 ps on 4 pins against 60
- the top's 5 slew pins (0.382 ns) behind a wire buffer on the register
  port's read data
- the top's VDD drop, 3.126% against the level's 2.1% share and 3.907% per
  rail against 3%, where S5 read 1.258% with the same grid; cause not found
- levels, which in S6 read the partition's first report (FAIL on its stale
  pending row alone); the partition's run again gave SIGNOFF PASS
- the top's Liberty models at the partition's scan inputs and the register
  port's read data; the models now carry derated checks (151a973), not yet
  run on a full run's databases
- release 1.0 waits for a closing run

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
sign-off command at each level and the project's own checks; run S6 took
173 minutes; pin the thread counts, for example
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
