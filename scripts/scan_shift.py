#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan shift simulation through every chain
# ----------------------------------------------------------------------------
import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

from check_floorplan import CHAIN_BALANCE_PCT

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME   = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
TOP         = "xfp"
PARTITION   = "xfp_automaton"
LEVELS      = (PARTITION, TOP)

THRESHOLD_SUFFIXES = ("R", "L", "SL")
REQUIRED_MODELS    = ("SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "ICGx1")
SCAN_FLOP          = re.compile(r"^\s+(SDFH\w+)\s+(\\\S+|\w+)\s*\(")
INSTANCE           = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
NOT_MASTERS        = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
TIMEOUT_S          = 1200
CORE_CLOCK         = "clk"

# ----------------------------------------------------------------------------
# Shift pattern
# ----------------------------------------------------------------------------
ALTERNATING_BITS = 32
WALKING_GAP      = 16
CHAIN_ID_BITS    = 8
TAIL_CYCLES      = 8
POLARITY         = ("same", "inverted")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
def require_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError(f"tool not found: {', '.join(missing)}")


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    return path


def level_database(flow_build, level, stage):
    return os.path.join(flow_build, level, "results", "asap7", level, "base", f"{stage}.odb")


def level_chains(flow_build, level):
    return os.path.join(flow_build, level, "reports", "asap7", level, "base", "scan_chains.json")


def run(command, log, timeout, environment=None):
    tool = os.path.basename(command[0])
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{tool} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{tool} stopped with status {result.returncode} (log {log})")
    return time.time() - start


def write_netlist(database, netlist, edit, timeout):
    require_file(database)
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ)
    environment["XFP_DATABASE"] = os.path.abspath(database)
    environment["XFP_NETLIST"] = os.path.abspath(netlist)
    environment["XFP_NETLIST_EDIT"] = os.path.abspath(edit) if edit else ""
    script = os.path.join(PROJECT_DIR, "scripts", "write_netlist.tcl")
    elapsed = run(["openroad", "-no_init", "-no_splash", "-exit", script],
                  netlist + ".log", timeout, environment)
    if not os.path.isfile(netlist):
        raise CheckError(f"openroad wrote no netlist from {database} (log {netlist}.log)")
    return elapsed


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Only the Function section of each PDK model is kept, for every threshold
# voltage. Icarus checks no timing, and the timing gates and delayed nets of
# the full models made the shift five times slower.
def cell_models(work_dir):
    sources = sorted(glob.glob(os.path.join(STDCELL_DIR, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(STDCELL_DIR, "empty.v"))
    for source in sources:
        require_file(source)
    text = "".join(open(source).read() + "\n" for source in sources)
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    absent = [name for name in REQUIRED_MODELS if f"{name}_ASAP7_75t_R" not in defined]
    if absent:
        raise CheckError(f"no model of {', '.join(absent)} in {STDCELL_DIR}")

    lines = []
    skipping = False
    for line in text.splitlines(keepends=True):
        if line.strip() == "// Timing":
            skipping = True
        elif skipping and line.strip() == "endmodule":
            skipping = False
        if not skipping:
            lines.append(re.sub(r"\bdelayed_", "", line))
    function_only = "".join(lines)

    os.makedirs(work_dir, exist_ok=True)
    paths = []
    for suffix in THRESHOLD_SUFFIXES:
        path = os.path.join(work_dir, f"asap7_{suffix}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", function_only))
        paths.append(path)
    return paths


def macro_models():
    paths = sorted(glob.glob(os.path.join(PROJECT_DIR, "macros", "*.v")))
    if not paths:
        raise CheckError("no macro models in macros/")
    return paths


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_netlist(path):
    modules = {}
    module = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^module\s+(\w+)", line)
            if found:
                module = modules.setdefault(found.group(1), {"masters": collections.Counter(), "flops": []})
                continue
            if module is None:
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in NOT_MASTERS:
                module["masters"][instance.group(1)] += 1
            flop = SCAN_FLOP.match(line)
            if flop:
                module["flops"].append(flop.group(2).lstrip("\\"))
    return modules


def check_models(netlists, model_paths):
    known = defined_modules(model_paths + netlists)
    used = set()
    for netlist in netlists:
        for module in read_netlist(netlist).values():
            used.update(module["masters"])
    missing = sorted(used - known)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:8])}")


def compile_and_simulate(name, sources, top_module, parameters, plusargs, work_dir, timeout):
    executable = os.path.join(work_dir, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-s", top_module, "-o", executable]
    command += [f"-P{top_module}.{key}={value}" for key, value in parameters.items()]
    command += sources
    compile_s = run(command, os.path.join(work_dir, f"{name}_compile.log"), timeout)
    command = ["vvp", "-n", executable] + [f"+{key}={value}" for key, value in plusargs.items()]
    simulate_s = run(command, os.path.join(work_dir, f"{name}_simulate.log"), timeout)
    return compile_s, simulate_s


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def read_chains(path):
    require_file(path)
    try:
        with open(path) as handle:
            report = json.load(handle)
        return {chain["index"]: chain for chain in report["chains"]}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} is not a chain report: {error}")


def expected_chains(flow_build, level):
    # Index, clock, length and a label for each chain from scan_in to scan_out
    own = read_chains(level_chains(flow_build, level))
    block = read_chains(level_chains(flow_build, PARTITION)) if level == TOP else {}
    chains = []
    for index in sorted(own):
        chain = own[index]
        if "block" in chain:
            inner = block.get(chain["block_chain"])
            if inner is None:
                raise CheckError(f"{level} chain {index} names {chain['block']} chain "
                                 f"{chain['block_chain']}, which the partition's report lacks")
            through = f"through {chain['block']} chain {chain['block_chain']}"
            chains.append((index, inner["clock"], inner["length"], through))
        else:
            chains.append((index, chain["clock"], chain["length"], ""))
    if [chain[0] for chain in chains] != list(range(len(chains))):
        raise CheckError(f"{level} chain numbers are not 0 to {len(chains) - 1}")
    return chains, own


# Alternating bits, a walking one, then the chain's own number
def chain_pattern(index):
    return ("01" * (ALTERNATING_BITS // 2) + "0" * WALKING_GAP + "1" + "0" * WALKING_GAP
            + format(index, f"0{CHAIN_ID_BITS}b") + "0" * WALKING_GAP)


def write_stimulus(path, chain_count, cycles):
    streams = [chain_pattern(index).ljust(cycles, "0") for index in range(chain_count)]
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[index][cycle] for index in reversed(range(chain_count))) + "\n")
    return streams


def read_trace(path, chain_count, cycles):
    require_file(path)
    with open(path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles + 3 or lines[0] != "power_request" or lines[-1] != "end":
        raise CheckError(f"{path} is incomplete")
    outputs = ["".join(line[chain_count - 1 - index] for line in lines[2:-1]) for index in range(chain_count)]
    return lines[1], outputs


def shift_distances(stream, output, pattern_length):
    # Every shift and polarity under which scan_out repeats the stream
    inverted = stream.translate(str.maketrans("01", "10"))
    cycles = len(output)
    found = []
    for distance in range(1, cycles - pattern_length + 1):
        window = output[distance:]
        for polarity, source in ((0, stream), (1, inverted)):
            if window == source[:cycles - distance]:
                found.append((distance, polarity))
    return found


# The longest chain on the core clock sets the shift time. The mean comes
# from the chain report, whose flops the netlist check has matched, and the
# shift runs long enough to see any chain that the limit allows, so a core
# clock chain seen at no single distance is too long or broken.
def balance_limit(chains):
    lengths = [length for _, clock, length, _ in chains if clock == CORE_CLOCK]
    if not lengths:
        return 0.0, 0
    mean = sum(lengths) / len(lengths)
    return mean, int(mean * (1.0 + CHAIN_BALANCE_PCT / 100.0))


def report_balance(report, level, chains, shifted):
    mean, allowed = balance_limit(chains)
    unseen = sorted(index for index, length in shifted.items() if length is None)
    if unseen or not shifted:
        report(False, f"{level} balance  {CORE_CLOCK} chains {unseen or 'none'} seen at no single distance up to "
               f"{allowed}, the limit of {CHAIN_BALANCE_PCT:.0f}% over the mean of {mean:.1f}")
        return
    mean = sum(shifted.values()) / len(shifted)
    longest = max(shifted, key=lambda index: shifted[index])
    excess = 100.0 * (shifted[longest] / mean - 1.0)
    report(excess <= CHAIN_BALANCE_PCT,
           f"{level} balance  longest {CORE_CLOCK} chain {longest} shifts {shifted[longest]}, {excess:.1f}% over "
           f"the mean of {len(shifted)} chains ({mean:.1f}), limit {CHAIN_BALANCE_PCT:.0f}%")


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def shift_level(args, level, report):
    work_dir = os.path.join(args.work, level)
    os.makedirs(work_dir, exist_ok=True)
    chains, own = expected_chains(args.flow_build, level)

    netlists = []
    netlist_s = 0.0
    for source_level in ((TOP, PARTITION) if level == TOP else (PARTITION,)):
        netlist = os.path.join(work_dir, f"{source_level}.v")
        netlist_s += write_netlist(level_database(args.flow_build, source_level, args.stage),
                                   netlist, args.edit, args.timeout)
        netlists.append(netlist)

    # Every scan flop of the level sits in exactly one chain
    flops = read_netlist(netlists[0]).get(level, {}).get("flops", [])
    listed = [name.replace("\\", "") for chain in own.values() for name in chain.get("flops", [])]
    unlisted = set(flops) - set(listed)
    absent = set(listed) - set(flops)
    repeated = len(listed) - len(set(listed))
    report(not unlisted and not absent and not repeated and flops,
           f"{level} flops  {len(flops)} in the netlist, {len(listed)} in the chain report, "
           f"{len(unlisted)} unlisted, {len(absent)} absent, {repeated} repeated")

    models = cell_models(os.path.join(args.work, "cells")) + macro_models()
    check_models(netlists, models)

    longest = max(max(chain[2] for chain in chains), balance_limit(chains)[1])
    pattern_length = len(chain_pattern(0))
    cycles = longest + pattern_length + TAIL_CYCLES
    stimulus = os.path.join(work_dir, "stimulus.txt")
    trace = os.path.join(work_dir, "trace.txt")
    streams = write_stimulus(stimulus, len(chains), cycles)
    if os.path.exists(trace):
        os.remove(trace)
    sources = [os.path.join(PROJECT_DIR, "tb", "scan_shift_tb.sv")] + netlists + models
    compile_s, simulate_s = compile_and_simulate(
        "scan_shift", sources, "scan_shift_tb",
        {"TOP_LEVEL": int(level == TOP), "CYCLES": cycles},
        {"stimulus": stimulus, "trace": trace}, work_dir, args.timeout)

    power_request, outputs = read_trace(trace, len(chains), cycles)
    if level == TOP:
        report(power_request == "1", f"{level} pf_power_req  {power_request} in test mode")
    shifted = {}
    for (index, clock, length, through), stream, output in zip(chains, streams, outputs):
        found = shift_distances(stream, output, pattern_length)
        seen = ", ".join(f"{distance} {POLARITY[polarity]}" for distance, polarity in found)
        text = (f"{level} chain {index:2}  {clock:7}  length {length:5} {POLARITY[length % 2]:8}"
                f"  seen {seen or 'none':14}  {through}")
        report(found == [(length, length % 2)], text.rstrip())
        if clock == CORE_CLOCK:
            shifted[index] = found[0][0] if len(found) == 1 else None
    report_balance(report, level, chains, shifted)
    print(f"time   {level}: netlists {netlist_s:.0f} s, compile {compile_s:.0f} s, "
          f"{cycles} shift cycles {simulate_s:.0f} s")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def netlist_arguments(parser, work_name):
    parser.add_argument("--flow-build", default=os.path.join(PROJECT_DIR, "build", "flow"))
    parser.add_argument("--stage", default="3_place", help="database stem, for example 6_final")
    parser.add_argument("--edit", help="Tcl script applied to each database before its netlist is written")
    parser.add_argument("--work", default=os.path.join(PROJECT_DIR, "build", "checks", work_name))
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds for each tool run")


def reporter(failures):
    def report(passed, text):
        if not passed:
            failures.append(text)
        print(f"{'PASS' if passed else 'FAIL'}   {text}", flush=True)
    return report


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed or final netlists")
    netlist_arguments(parser, "scan")
    parser.add_argument("--level", choices=LEVELS + ("all",), default="all")
    args = parser.parse_args()

    failures = []
    report   = reporter(failures)

    try:
        require_tools("openroad", "iverilog", "vvp")
        if args.edit:
            require_file(args.edit)
        for level in (LEVELS if args.level == "all" else (args.level,)):
            shift_level(args, level, report)
    except CheckError as error:
        report(False, f"could not run: {error}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
