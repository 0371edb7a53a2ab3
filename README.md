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

The design is not signed off. The last complete `make signoff` is run S5
([runs/s5_closure_run.rst](runs/s5_closure_run.rst)): both levels from a
clean clone of ec81ea1 to GDS in one invocation of 172 minutes, the sign-off
command at each level, the project's checks and the hand-off views. The
partition ended SIGNOFF FAIL on two slew pins alone (routing, DRC, LVS,
clocks, slack and IR passed) and the top SIGNOFF FAIL on port register skew
and clock slew behind one clock buffer, four slew pins and levels (24 checks
passed, among them rtl, routing, DRC, LVS, slack and IR). Fixes for each of
these have landed after ec81ea1 and passed trials (P20, T15) but no full
run yet. SRAM timing rests on typical-only views, so every figure that
times an SRAM is an estimate.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | +5.4 ps (top), +17.5 ps (partition) in sign-off | S5, ec81ea1 | met in sign-off |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | SS setup -26.4 ps (6 endpoints), SS hold -5.5 ps, FF hold -6.6 ps (106 endpoints) | flat timing of S5's netlists | open |
| Hold at FF, 8 ps uncertainty | >= 0 | +4.7 ps (top), +5.5 ps (partition) in sign-off | S5, ec81ea1 | met in sign-off, open flat |
| Modes func, pf_off, shift | SIGNOFF PASS | partition SIGNOFF FAIL, top SIGNOFF FAIL | S5, ec81ea1 | open |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | S5 sign-off bench | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench, 128bf6c | met |
| Size | about 50,000 instances (estimate) | 97,757 cells at synthesis with `FILTER_COUNT` = 32; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | T3, P3 (59a5169) | planned size |
| Starting utilization | 52% | 52.6% flat at the floorplan | S3 | met |
| SLVT share | <= 25% | 0.7% (top), 0.7% (partition) | S5 | met |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 1.57%, VDD_PF 2.30%, VSS 2.43% (both levels added) | S5 | met |
| IR drop share of each level | top 2.1%, partition 0.3% | top VSS 1.724%, VDD 1.258%, VDD_PF 1.600%; partition VDD_PF 0.243%, VSS 0.220% | S5 sign-off | met |
| Every instance in its domain's region and rail | all | all | S5 | met |
| Coverage, lines and branches | >= 90% | top 99.7% and 99.6%, partition 100% and 100% | S3 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | S5 sign-off | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS on S5's netlists (16 chains) | S5 | met |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S5's netlists | S5 | met |
| Hand-off views read back | every view | abstract, parasitics, power intent, writing pass; models miss flat timing by more than 3 ps at 17 of 329 ports (setup) and 34 (hold), worst at the partition's scan inputs | S5 | open on models |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with eleven runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS in one `make signoff` invocation (S5, 172
minutes), setup and hold of each level in sign-off, the RTL comparison at
the top, both levels' routing, DRC, LVS and IR drop in sign-off (S5), IR
per rail, and the scan shift, region and rail check, four-state simulation
and power-intent read-back on S5's final netlists. CI: `.ci/run` passed in
a clean clone of b0bdbc3 with an empty HOME in 19 minutes, beside a full
run; later commits change records, one repair-script rule and the README.

Open, with figures in [signoff/pending](signoff/pending):

- the partition's two slew pins behind an `OAI21x1`, which has no larger
  size; the repair rounds now give such a driver a faster flavor (a16fda3),
  and the partition's routing stage with it (trial P20) then passed every
  sign-off check it ran (routing, DRC, LVS, electrical, clocks, slack, IR);
  not yet confirmed by a full run
- the top's port register skew (76.0 ps against 62.5) and clock slew
  (86.2 ps on 11 pins against 60), both behind one branch clock buffer left
  in the stack's channel; the branch moves now count every load and run
  lowest first (64b9d0b), which on S5's placed top (trial T15) kept the port
  registers within -34.3 to +23.4 ps of their mean at the tree; not yet
  confirmed after routing
- the top's four slew pins behind a barred `HB1xp67` wire buffer, now
  replaced by a `BUFx2` in the repair rounds (795f3ba, not yet run)
- levels, which follows the partition
- flat timing across the levels (above) and the top's Liberty models at the
  partition's scan inputs: S5 used partition views with one value per
  check, at no input or clock transition and without the partition's
  derates. The views are now tables over both transitions with derated
  checks, within 0.7 ps of the partition's own timing on S3's database
  (`make view-slews`, part of the final checks); not yet through a full run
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
sign-off command at each level and the project's own checks; run S5 took
172 minutes; pin the thread counts, for example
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
