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

Run S7 ([runs/s7_closure_run.rst](runs/s7_closure_run.rst)) built commit
61977b0 with `make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=4 NUM_CORES=11
SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11` in a clean clone with an empty build
folder, one invocation of 3 h 16 min.

| Level | Sign-off verdict | Checks |
|---|---|---|
| `xfp_automaton` | SIGNOFF PASS | 27 passed |
| `xfp` | SIGNOFF PASS | 28 passed, levels included |

The scan shift, four-state simulation, layout check, flat timing of both
levels, the partition's view check and the drop per rail passed in the same
invocation, and so did the hand-off views' writing and the read-back of
the abstract, parasitics and power intent. The invocation ended with exit
status 2 on the top's Liberty timing models, which missed flat timing by
more than 3 ps at 27 of 329 ports for setup and 31 for hold
(`views_models` in [signoff/pending](signoff/pending)). With the model
scripts of a later commit (6dac02d), run by hand on S7's databases, every
port meets hold and 324 of 329 meet setup; the five misses are the
partition's scan inputs `scan_in[15:11]`, 4.8 to 5.3 ps.

The design is not released. Timing both final netlists together with
their SPEF (the session of the flat timing check, with a slew report
added, run by hand on S7's output) shows 5 pins over the 0.32 ns slew
limit at SS inside the partition, up to 0.476 ns at `u_automaton/hold3570/A`.
They are the first cells on the partition's scan inputs `scan_in[4:0]`,
which the top drives from its `scan_in[15:11]` pins. Neither level's
sign-off sees them, because each times the other level through a view or
an assumed driver, and the project's flat timing check of 61977b0 read
setup and hold only. It reads slew since a4775ec, and fails on S7's
output. At the top each of these nets is one unbuffered wire from a buffer
near the west pins to the partition, 230 to 330 um east, and the
partition's timing views give its input pins no `max_transition`, so the
top's repair and sign-off hold them to no limit. Release 1.0 waits
for a run that fixes these nets. SRAM timing rests on typical-only views,
so every figure that times an SRAM is an estimate.

## Targets and results

Both levels pass the sign-off command in run S7 at 61977b0, and the
project's own checks pass except the top's timing models. The slew at the
partition's scan inputs, seen only with both netlists timed together, is
over the limit (above), so the design is not signed off.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | +10.4 ps (top), +14.2 ps (partition) in sign-off | S7, 61977b0 | met |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | setup +10.4 ps at SS, hold +19.5 ps at SS and +3.9 ps at FF | flat timing of S7's netlists | met (the same check now fails on slew, below) |
| Hold at FF, 8 ps uncertainty | >= 0 | +3.9 ps (top), +5.2 ps (partition) in sign-off | S7, 61977b0 | met |
| Modes func, pf_off, shift | SIGNOFF PASS | SIGNOFF PASS at both levels | S7, 61977b0 | met |
| Clock slew and port register skew | <= 60 ps, <= 62.5 ps | top 52.9 ps and 50.8 ps, partition 57.6 ps and 53.3 ps | S7 sign-off | met |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | S7 sign-off bench | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench, 128bf6c | met |
| Size | about 50,000 instances (estimate) | 97,757 cells at synthesis with `FILTER_COUNT` = 32; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | T3, P3 (59a5169) | planned size |
| Starting utilization | 52% | 52.6% flat at the floorplan | S7 | met |
| SLVT share | <= 25% | 0.6% (top), 0.7% (partition) | S7 layout check | met |
| Signal slew | <= 0.32 ns | top 0.3187 ns, partition 0.316 ns in sign-off; 0.476 ns at 5 partition pins on `scan_in[4:0]` with both netlists timed together | S7 | open across the levels |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 1.575%, VDD_PF 2.304%, VSS 2.429% (both levels added) | S7 | met |
| IR drop share of each level | top 2.1%, partition 0.3% | top VDD 1.260%, VSS 1.723%, VDD_PF 1.600%; partition VDD_PF 0.243%, VSS 0.220% | S7 sign-off | met |
| Every instance in its domain's region and rail | all | all | S7 layout check | met |
| Coverage, lines and branches | >= 90% | top 99.7% and 99.6%, partition 100% and 100% | S7 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | S7 sign-off | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS on S7's netlists (16 chains) | S7 | met |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S7's netlists | S7 | met |
| Hand-off views read back | every view | abstract, parasitics, power intent, writing and the partition's views pass; the top's models miss flat timing by more than 3 ps at 27 of 329 ports (setup) and 31 (hold) in S7; with the scripts of 6dac02d on S7's databases, 5 (setup, `scan_in[15:11]`, up to 5.3 ps) and none (hold) | S7 | open on models |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with eleven runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS in one `make signoff` invocation (S7,
3 h 16 min), every sign-off check of both levels (S7), setup and hold across
the levels in flat timing, and the scan shift, region and rail check, four-state
simulation, drop per rail and power-intent read-back on S7's final
netlists. CI: `.ci/run` passed (exit status 0) in a clean clone of 037d4c2
with an empty HOME in 24 minutes; the later commits change documents only.

Open, with figures in [signoff/pending](signoff/pending) where a check
covers them:

- slew at the partition's scan inputs `scan_in[4:0]` when both netlists
  are timed together: 5 pins over 0.32 ns, worst 0.476 ns at SS and
  0.391 ns at FF. The flat timing check reads slew since a4775ec and fails on
  S7's output (run by hand); S7's own flat timing read setup and hold only
- the top's Liberty timing models at the same scan inputs
  `scan_in[15:11]`, 4.8 to 5.3 ps optimistic for setup against flat timing
  (scripts of 6dac02d on S7's databases). The models are timed through the
  partition's own timing view, whose clock pin carries 1.1 fF more than the
  partition's clock net, and whose setup tables end at 320 ps of input
  transition, short of these inputs' transition in the models' sessions.
  Flat timing of both netlists, whose setup and hold pass, does not use
  that view.
- release 1.0, which waits for a run with both fixed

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
