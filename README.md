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

![Placed top level, run T3](doc/xfp_placed.png)

The picture is the placed top level of run T3 (front end in the west, stack
banks in two columns, flow context, and the partition in the east).

## Targets and results

The figures come from the runs named in the table, recorded in
[runs/runs.rst](runs/runs.rst). Runs T3 and P3 placed commit 59a5169
(`FILTER_COUNT` = 32), and the bench, coverage and mutant figures come from
`signoff run signoff/xfp.toml --only lock,design,bench,mutants,coverage` on
the same commit. Nothing is signed off yet: the flow is complete through
placement, and the partition's clock tree and routing stages are a first pass
(run B1, hooks of commit 790c696).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 800 MHz, WNS >= 0 | -41.5 ps placed (top), +100.6 ps (partition) | T3, P3 | open: no clock tree or routing yet |
| Placed timing before routing | within 5% (-62 ps) | -41.5 ps (top), +100.6 ps (partition) | T3, P3 | met |
| Hold at FF, 8 ps uncertainty | >= 0 | -10.2 ps before the clock tree, unrepaired | T3 | open |
| Throughput | 16 bytes and 1 event per cycle | 16.0 and 1.0 | bench workload | met (RTL) |
| Verdict latency | <= 19 cycles | 10 (workload), 19 (dense worst case) | bench | met (RTL) |
| Size | about 50,000 instances | 97,757 cells at synthesis (84,434 top, 13,323 partition) | T3, P3 | open: about twice the target |
| Starting utilization | 52% | 52.8% flat | T3 | met |
| SLVT share | <= 25% | 0.0% | T3, P3 | met (placement) |
| Static IR drop per rail at 1.25 x peak | <= 3% | not run | | open |
| Modes func, pf_off, shift signed off | SIGNOFF PASS | not run | | open |
| Coverage, lines and branches | >= 90% | 99.7% and 99.6% | function run | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function run | met |
| Scan shift through every chain | every chain shifts | SCAN PASS, 4 + 16 chains, placed netlists | P3, T3 | met before routing |
| Four-state, VDD_PF off | no always-on flop or output unknown | FOUR-STATE PASS, placed netlist; power-up and reload not covered | T3 | open |

## What is closed and what is open

Closed: the specification and the review table, the reference model and
filter compiler with their tests, the full RTL at size, the self-checking
bench with eleven generated cases (all passing), the constraints of every
mode, the UPF, and the flow through placement of both levels with the
floorplan check.

Open, in [signoff/pending](signoff/pending): the clock tree, routing, GDS and
the full sign-off of both levels (the partition's first pass, run B1, stopped
in detailed routing with 211 violations and -147 ps setup, -149 ps hold after
global routing); the scan shift and four-state simulations
on the final netlists (both pass on the placed ones), flat timing and IR drop
per rail; the size, which is about twice the specification's 50,000
instances, with the front end as the bulk of it.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the sign-off command's function checks at both
levels (lock, design, bench, mutants and, at the top, coverage), the flow of
both levels through placement, the project's floorplan check, and
`signoff run --early` on both placed levels. Other targets: `make place`
(both levels through placement), `make cases` (regenerate the bench cases
from the model), `make test-model`.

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
