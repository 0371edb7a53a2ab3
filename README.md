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

![Top level of run S3, placed cells without wires or supply grid](doc/xfp_layout.png)

The picture shows the finished top level of run S3 (432 x 108 um) without
wires or supply grid: the front end in the west, the stack SRAMs in two rows
with their logic between them, the flow context SRAM on the south edge, and
the partition `u_automaton` in the east. The labels give each interface's
pin side and pin count. `make pictures` draws it from the final database
(flow/scripts/picture.tcl).

## Targets and results

The design is not signed off. The last complete `make signoff` is run S3
([runs/s3_closure_run.rst](runs/s3_closure_run.rst)): both levels from a
clean clone of 25451d1 to GDS, the sign-off command at each level, the
project's checks and the hand-off views. Its partition stopped in the
routing stage after 42 minutes (RSZ-0074 in a repair round), and the run was
started again in the same clone at bd4fab5, which changes only the repair
script; every earlier stage was up to date by content, so the figures are
those of bd4fab5. The second start took 2 h 43 min, about 3 h 25 min in all.
The partition ended SIGNOFF FAIL (routing, DRC and LVS from wires that the
repair's last extraction stripped, slew, clock slew) and the top SIGNOFF
FAIL (slew, port register skew and clock slew, VSS drop, levels; its rtl and
slack checks passed and failed only on their stale pending rows). SRAM
timing rests on typical-only views, so every figure that times an SRAM is an
estimate.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | +3.5 ps (top), +13.9 ps (partition) in sign-off | S3, bd4fab5 | met in sign-off |
| Setup and hold across the levels, SS and FF, every mode | >= 0 | SS setup -14.9 ps (3 endpoints), SS hold -4.1 ps, FF hold -6.3 ps (52 endpoints) | flat timing of S3's netlists | open |
| Hold at FF, 8 ps uncertainty | >= 0 | +4.6 ps (top), +5.0 ps (partition) in sign-off | S3, bd4fab5 | met in sign-off, open flat |
| Modes func, pf_off, shift | SIGNOFF PASS | partition SIGNOFF FAIL, top SIGNOFF FAIL | S3, bd4fab5 | open |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 (bench workload) | S3 sign-off bench | met |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench, 128bf6c | met |
| Size | about 50,000 instances (estimate) | 97,757 cells at synthesis with `FILTER_COUNT` = 32; the planned size is the synthesized one, by unit in doc/plan.rst section 2 | T3, P3 (59a5169) | planned size |
| Starting utilization | 52% | 52.6% flat at the floorplan; at the end 67.5% (top alone) and 58.3% (partition) | S3 | met |
| SLVT share | <= 25% | 0.6% (top), 0.7% (partition) | S3 | met |
| Static IR drop per rail at 1.25 x the workload | <= 3% | VDD 2.46%, VDD_PF 2.28%, VSS 2.93% (both levels added) | S3 | met |
| IR drop share of each level | top 2.1%, partition 0.3% | top VSS 2.123%, VDD 1.969%, VDD_PF 1.593%; partition VDD_PF 0.233%, VSS 0.220% | S3 sign-off | open on the top's VSS |
| Every instance in its domain's region and rail | all | all | S3 | met |
| Coverage, lines and branches | >= 90% | top 99.7% and 99.6%, partition 100% and 100% | S3 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | S3 sign-off | met |
| Scan chains | every chain shifts; longest core-clock chain within 5% of the mean | SCAN PASS on S3's netlists (16 chains), longest 1,195 flops, 2.1% over the mean | S3 | met |
| Four-state, VDD_PF off, power sequence, each reset alone | no always-on flop or output unknown, verdicts match | FOUR-STATE PASS on S3's netlists | S3, bad case fixed after bd4fab5 | met |
| Hand-off views read back | every view | abstract, parasitics, power intent, writing pass; models miss flat timing by more than 3 ps at 17 of 329 ports (setup) and 32 (hold) | S3 | open on models |

## What is closed and what is open

Closed: the specification and review table, the reference model and filter
compiler, the RTL at size, the bench with eleven runs (each reset alone in
mid-traffic included), the constraints of every mode, the UPF, the flow of
both levels from synthesis to GDS in one `make signoff` (S3, 3 h 25 min of
wall time in two starts), setup and hold of each level in sign-off, the RTL
comparison at the top (every register, clock, reset and output proved or
simulated equal), the partition's IR drop, IR per rail, and the scan shift,
region and rail check, four-state simulation and power-intent read-back on
S3's final netlists. CI: `.ci/run` passed in a clean clone of 6b5c887 with
an empty HOME in 1,076 s (17.9 minutes), beside a 6-thread trial.

Open, with figures in [signoff/pending](signoff/pending):

- the partition's routing and DRC: its final layout holds 12,792 markers of
  the router's own checker and 7,960 DRC markers that the router never
  counted. Its repair rounds ended on an extraction, and extraction drops
  the router's minimum-area patches (trial P14); the top's rounds ended on a
  detailed route and passed. The router now runs once more in that case
  (ca8dd85). On S3's partition (trial P16) routing, DRC, LVS, slack and
  electrical then passed, and clock slew on 3 pins was the one item left;
  not yet confirmed by a full run
- signal slew: 3 partition pins and 23 top pins (register port read data,
  0.420 ns); the repair rounds now size up the drivers that the extraction
  still shows over the limit (0 pins in trials P10 and P12)
- clocks: the top's port register skew 73.9 ps against 62.5 ps at the
  verdict queue, clock slew 95.3 ps (partition, 3 pins) and 63.2 ps (top,
  4 pins) against 60 ps; with one SRAM on each partition leaf (trial P17)
  the partition's fell to 64.2 ps on 3 pins, the one item it still missed. The stream's input registers are clocked about
  130 ps after the mean, which leaves hold repair stuck at -94.8 ps after
  the tree (RSZ-0064); four attempts on the tree (T6, T8, T9, T10) have not
  fixed that
- the top's VSS drop, 2.123% against its 2.1% share
- flat timing across the levels (above)
- the top's Liberty models at the partition's scan inputs, whose view keeps
  one check value per pin at no input slew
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
sign-off command at each level and the project's own checks; run S3 took
about 3 h 25 min; pin the thread counts, for example
`make signoff AUTOMATON_CORES=6 TOP_EARLY_CORES=8 NUM_CORES=11 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=11`), `make place` (both levels through placement),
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
