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

![Top level of run S7, placed cells without wires or supply grid](doc/xfp_layout.png)

The picture shows the finished top level of run S7 (432 x 108 um) without
wires or supply grid: the front end in the west, the stack SRAMs in two rows
with their logic between them, the flow context SRAM on the south edge, and
the partition `u_automaton` in the east. The labels give each interface's
pin side and pin count. `make pictures` draws it from the final database
(flow/scripts/picture.tcl).

## Sign-off status

The latest figures come from run S8 and its two continuations
([runs/s8_closure_run.rst](runs/s8_closure_run.rst)), all with
`make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11` or its steps:

- S8 built 2bdcee4 in a clean clone with an empty build folder. The
  partition's timing views now give each input pin a `max_transition`, and
  with both netlists timed together no pin is over the slew limit (S7 had
  five partition pins at up to 0.476 ns). The partition passed its
  sign-off; the top missed one setup path by 15.2 ps, left by the last
  hold repair of its routed repair. S8 was stopped during its view checks.
- S8b ran `make signoff` again in the same build folder at 819a968, whose
  final-stage threshold swaps mend that path (+8.7 ps). Its swap session
  extracted the wires in the session that wrote the final database, which
  dropped the router's minimum-area patches, and the top's routing, DRC and
  LVS checks failed. It was stopped during its checks.
- S8c, at b829687, in the same build folder: the top's final stage again
  with the swaps reading the routed stage's parasitics, then the sign-off
  command at each level, and the flat timing check of both netlists. The
  other project checks, the drop per rail and the hand-off views were not
  run on S8c's databases.

| Level | Sign-off verdict (S8c) | Checks |
|---|---|---|
| `xfp_automaton` | SIGNOFF PASS | 27 passed |
| `xfp` | SIGNOFF FAIL on `levels` alone | 27 passed |

The top's run read `levels` at its start, while the partition's run,
started beside it, had not yet judged the partition's GDS; `signoff run
--only levels` after the partition's run passed. The top's IR check in
S8c found no current in the partition (VDD_PF 0%, VSS 1.44%), most likely
because the partition's run beside it was rewriting its power figures at
the time (not traced), so S8c's drop figures are not used; S8's are (VDD
1.262%, VSS 1.723%, VDD_PF 1.600%).

The design is not released. A release needs one `make signoff` from a
clean clone that passes at both levels with the project's checks and the
views, which S8, S8b and S8c together are not. SRAM timing rests on
typical-only views, so every figure that times an SRAM is an estimate.

## Targets and results

Both levels meet every timing, electrical, routing, DRC and LVS check of
the sign-off command on S8c's databases, and the top's `levels` check
passes when run after the partition's, but S8c is not one clean
invocation, and the drop per rail and the views were not run on it, so
the design is not signed off. Flat timing of S8c's netlists passes.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | +8.7 ps (top), +14.2 ps (partition) in sign-off; the top read -15.2 ps in S8 before the final-stage swap | S8c, b829687 | met in S8c |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | setup +8.7 ps at SS, hold +9.2 ps at SS and +5.0 ps at FF in every mode; no pin over the slew limit (S8 read -15.2 ps setup before the swap) | flat timing of S8c's netlists | met |
| Hold at FF, 8 ps uncertainty | >= 0 | +5.0 ps (top), +5.2 ps (partition) in sign-off | S8c, b829687 | met |
| Modes func, pf_off, shift | SIGNOFF PASS | every timing check passes in all modes at both levels; the top's verdict is FAIL on `levels` alone (see above) | S8c, b829687 | open until one clean run |
| Clock slew and port register skew | <= 60 ps, <= 62.5 ps | top 44.1 ps and 59.4 ps (S8), partition 57.6 ps and 53.3 ps (S7, whose partition databases S8 repeated bit for bit) | S8 and S7 sign-off | met |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | S8 sign-off bench | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench, 128bf6c | met |
| Size | about 50,000 instances (estimate) | 97,757 cells at synthesis with `FILTER_COUNT` = 32; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | T3, P3 (59a5169) | planned size |
| Starting utilization | 52% | 52.6% flat at the floorplan | S7 | met |
| SLVT share | <= 25% | 0.6% (top), 0.7% (partition) | S8 layout check | met |
| Signal slew | <= 0.32 ns | no pin over the limit in either level's sign-off, and none with both netlists timed together in any mode or corner | S8c sign-off and flat timing | met |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 1.575%, VDD_PF 2.304%, VSS 2.429% (both levels added) | S7; not run on S8 | met in S7 |
| IR drop share of each level | top 2.1%, partition 0.3% | top VDD 1.262%, VSS 1.723%, VDD_PF 1.600%; partition VDD_PF 0.243%, VSS 0.220% | S8 sign-off | met |
| Every instance in its domain's region and rail | all | all | S8 layout check | met |
| Coverage, lines and branches | >= 90% | top 99.7% and 99.6%, partition 100% and 100% | S8 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | S8 sign-off | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS on S8's netlists (16 chains) | S8 | met |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S8's netlists | S8 | met |
| Hand-off views read back | every view | S7: abstract, parasitics, power intent, writing and the partition's views pass; the top's models miss flat timing by more than 3 ps at 27 of 329 ports (setup) and 31 (hold), and with the scripts of 6dac02d on S7's databases at 5 (setup, `scan_in[15:11]`, up to 5.3 ps) and none (hold); not completed on S8 | S7 | open on models |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with eleven runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS in one `make signoff` invocation (S7,
3 h 16 min; S8 reached the top's sign-off in 2 h 42 min), the slew at the
partition's inputs (S8), setup, hold and slew across the levels in flat
timing (S8c), and the scan shift, region and rail check and
four-state simulation on S8's final netlists. CI: `.ci/run` passed (exit
status 0) in a clean clone of 2bdcee4 with an empty HOME in 26 minutes;
the later commits change the top's final stage (not run by CI) and
documents.

Open, with figures in [signoff/pending](signoff/pending) where a check
covers them:

- the drop per rail and the hand-off views on a build with the
  final-stage swaps (the views' models last measured on S7)
- `make signoff` runs the partition's sign-off beside the top's `gds`,
  and ORFS merges the partition's GDS again on each request of its
  `finish` target; a top sign-off can then meet a GDS that the partition's
  run did not judge (S8b)
- one `make signoff` from a clean clone of the current flow that passes at
  both levels with the project's checks, flat timing and the views, and
  then release 1.0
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
sign-off command at each level and the project's own checks; run S7 took
3 h 16 min; pin the thread counts, for example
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
