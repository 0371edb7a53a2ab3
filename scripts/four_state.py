#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py: unknowns after reset and with VDD_PF off
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

from scan_shift import (PARTITION, PROJECT_DIR, TOP, CheckError, cell_models, check_models,
                        compile_and_simulate, level_database, macro_models, netlist_arguments,
                        read_netlist, reporter, require_file, require_tools, write_netlist)

CONTROLS      = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "pf_power_req")
OUTPUT_FIELDS = (("m_axis_tdata", 128), ("reg_rdata", 32), ("scan_out", 16))
PHASES        = ("idle", "off")
RESET_CYCLES  = 128
QUIET_CYCLES  = 320
LISTED_NAMES  = 5

# Core cycles after the resets' release by which every control output must be
# known: four register port cycles, for its two-stage reset synchronizer.
SETTLE_CYCLES = 32

# ----------------------------------------------------------------------------
# Expected reads and verdicts of each phase
# ----------------------------------------------------------------------------
# ID, STATUS with the domain off, a dictionary read that is refused because
# the domain is off, and STATUS with ACCESS_ERROR set
EXPECTED_READS = [
    ("0000", "58465001"),
    ("000c", "00000000"),
    ("1000", "00000000"),
    ("000c", "00000100"),
]

# Flow 0 carries this tag in its flow context. "<a><b/></a>" is well formed
# and "<a></b>" ends in ERROR_MISMATCH; neither is filtered.
VERDICT_TAG    = 0xA5C3
ERROR_MISMATCH = 1


def verdict_word(error):
    word = (VERDICT_TAG << 112) | (error << 104) | (int(error == 0) << 103)
    return f"{word:032x}"


EXPECTED_VERDICTS = [verdict_word(0), verdict_word(ERROR_MISMATCH)]


# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------
def partition_ports(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                width = abs(int(found.group(1)) - int(found.group(2))) + 1 if found.group(1) else 1
                ports.append((found.group(3), width))
            if line.startswith("endmodule"):
                break
    if not ports:
        raise CheckError(f"{netlist} declares no outputs")
    return ports


def partition_instance(netlist):
    with open(netlist) as handle:
        names = re.findall(rf"^\s*{PARTITION}\s+(\\\S+|\w+)\s*\(", handle.read(), re.M)
    if len(names) != 1:
        raise CheckError(f"{netlist} holds {len(names)} instances of {PARTITION}, not one")
    return names[0].lstrip("\\")


def write_probes(path, top_flops, instance, outputs, partition_flops):
    block = f"dut.\\{instance} "
    lines = ["// four_state_probes.svh: written by scripts/four_state.py", ""]
    lines.append(f"wire [{len(top_flops) - 1}:0] always_on_flops = {{")
    lines.append(",\n".join(f"  dut.\\{name} .QN" for name in top_flops))
    lines.append("};")
    width = sum(port_width for _, port_width in outputs)
    lines.append(f"wire [{width - 1}:0] partition_outputs = {{")
    lines.append(",\n".join(f"  {block}.{name}" for name, _ in outputs))
    lines.append("};")
    lines.append("")
    lines.append("task hold_partition_low;")
    lines += [f"  force {block}.{name} = '0;" for name, _ in outputs]
    lines.append("endtask")
    lines.append("")
    lines.append("task hold_partition_unknown;")
    lines += [f"  force {block}.{name} = 'x;" for name, _ in outputs]
    lines += [f"  force {block}.\\{name} .QN = 1'bx;" for name in partition_flops]
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def known(bit):
    return bit in "01"


def read_trace(path):
    require_file(path)
    samples = []
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                return samples, events
            if fields and fields[0] in ("reset",) + PHASES and len(fields) == 6:
                samples.append(fields)
            elif fields and fields[0] in ("read", "verdict", "timeout"):
                events.append(fields)
            else:
                raise CheckError(f"{path} has a malformed line: {line[:60]}")
    raise CheckError(f"{path} is incomplete")


def check_traffic(report, events):
    for phase in PHASES:
        reads = [tuple(event[2:]) for event in events if event[0] == "read" and event[1] == phase]
        report(reads == EXPECTED_READS,
               f"{phase:4} reads     " + ", ".join(f"{address} {data}" for address, data in reads))
        verdicts = [event[2] for event in events if event[0] == "verdict" and event[1] == phase]
        report(verdicts == EXPECTED_VERDICTS, f"{phase:4} verdicts  " + ", ".join(verdicts))
        timeouts = [" ".join(event[2:]) for event in events if event[0] == "timeout" and event[1] == phase]
        report(not timeouts, f"{phase:4} waits     {len(timeouts)} timed out"
               + (f" ({'; '.join(timeouts)})" if timeouts else ""))


def check_controls(report, samples):
    released = [sample for sample in samples if sample[0] != "reset"]
    for position, name in enumerate(CONTROLS):
        unknown = [index for index, sample in enumerate(released) if not known(sample[2][position])]
        known_from = unknown[-1] + 1 if unknown else 0
        report(known_from <= SETTLE_CYCLES,
               f"{name:14} known from {known_from} cycles after release to the end "
               f"(limit {SETTLE_CYCLES})")


def newly_unknown(samples, field):
    # Bits known at some sample from the settle point on and unknown at a
    # later one, with the first such cycle in each phase
    released = [sample for sample in samples if sample[0] != "reset"][SETTLE_CYCLES:]
    seen_known = set()
    lost = {"idle": {}, "off": {}}
    for phase, cycle, *fields in released:
        values = fields[field - 2]
        for index, bit in enumerate(values):
            if known(bit):
                seen_known.add(index)
            elif index in seen_known and index not in lost[phase]:
                lost[phase][index] = int(cycle)
    return lost, len(seen_known)


def describe(lost, names):
    listed = sorted(lost, key=lambda index: (lost[index], index))[:LISTED_NAMES]
    return "; ".join(f"{names[index]} at cycle {lost[index]}" for index in listed)


def output_names():
    names = []
    for port, width in OUTPUT_FIELDS:
        names += [f"{port}[{bit}]" for bit in reversed(range(width))]
    return names


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top netlist")
    netlist_arguments(parser, "four_state")
    args = parser.parse_args()

    failures = []
    report   = reporter(failures)

    try:
        require_tools("openroad", "iverilog", "vvp")
        if args.edit:
            require_file(args.edit)
        os.makedirs(args.work, exist_ok=True)

        # Netlists and probes
        netlists = []
        netlist_s = 0.0
        for level in (TOP, PARTITION):
            netlist = os.path.join(args.work, f"{level}.v")
            netlist_s += write_netlist(level_database(args.flow_build, level, args.stage),
                                       netlist, args.edit, args.timeout)
            netlists.append(netlist)
        models = cell_models(os.path.join(args.work, "cells")) + macro_models()
        check_models(netlists, models)

        top_flops = read_netlist(netlists[0]).get(TOP, {}).get("flops", [])
        partition_flops = read_netlist(netlists[1]).get(PARTITION, {}).get("flops", [])
        if not top_flops or not partition_flops:
            raise CheckError("a netlist holds no scan flops")
        outputs = partition_ports(netlists[1])
        instance = partition_instance(netlists[0])
        write_probes(os.path.join(args.work, "four_state_probes.svh"), top_flops, instance, outputs,
                     partition_flops)

        # Simulation
        trace = os.path.join(args.work, "trace.txt")
        if os.path.exists(trace):
            os.remove(trace)
        bench = os.path.join(PROJECT_DIR, "tb", "four_state_tb.sv")
        sources = [f"-I{args.work}", bench] + netlists + models
        compile_s, simulate_s = compile_and_simulate(
            "four_state", sources, "four_state_tb",
            {"RESET_CYCLES": RESET_CYCLES, "SETTLE_CYCLES": SETTLE_CYCLES, "QUIET_CYCLES": QUIET_CYCLES,
             "VERDICT_TAG": VERDICT_TAG},
            {"trace": trace}, args.work, args.timeout)
        samples, events = read_trace(trace)

        # Phases and the partition's state in each
        counts = {phase: sum(1 for sample in samples if sample[0] == phase) for phase in ("reset",) + PHASES}
        report(counts["reset"] == RESET_CYCLES and min(counts["idle"], counts["off"]) >= QUIET_CYCLES,
               f"phases         {counts['reset']} reset, {counts['idle']} idle and "
               f"{counts['off']} off cycles")
        idle_held = all(set(sample[4]) == {"0"} for sample in samples if sample[0] != "off")
        off_held = all(set(sample[4]) <= {"x", "z"} for sample in samples if sample[0] == "off")
        report(idle_held and off_held,
               f"partition      {len(samples[0][4])} outputs low until the off phase, then unknown "
               f"with its {len(partition_flops)} flops")
        request = CONTROLS.index("pf_power_req")
        request_low = all(sample[2][request] == "0" for sample in samples if sample[0] == "off")
        report(request_low, "pf_power_req   low through the off phase, so the clamps stay closed")

        # Control outputs after reset, register reads and verdicts
        check_controls(report, samples)
        check_traffic(report, events)

        # Nothing that was known becomes unknown
        for field, names, label in ((3, output_names(), "output bits"), (5, top_flops, "always-on flops")):
            lost, ever_known = newly_unknown(samples, field)
            for phase in PHASES:
                text = (f"{phase:4} phase     {len(lost[phase])} of {ever_known} known {label} became unknown"
                        + (f" ({describe(lost[phase], names)})" if lost[phase] else ""))
                report(not lost[phase], text)

        settled = samples[[sample[0] for sample in samples].index("off") - 1][5]
        print(f"note   {sum(known(bit) for bit in settled)} of {len(top_flops)} always-on flops "
              f"known at the end of the idle phase")
        print(f"time   netlists {netlist_s:.0f} s, compile {compile_s:.0f} s, "
              f"{len(samples)} cycles {simulate_s:.0f} s")
    except CheckError as error:
        report(False, f"could not run: {error}")
    print("FOUR-STATE FAIL" if failures else "FOUR-STATE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
