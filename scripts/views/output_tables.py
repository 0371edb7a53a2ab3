#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# output_tables.py: clock-to-output tables from timed port loads
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Table, edge and the timed column it is filled from
TABLES = {
    "cell_rise":       ("rise", 0),
    "rise_transition": ("rise", 1),
    "cell_fall":       ("fall", 0),
    "fall_transition": ("fall", 1),
}
CHECK_LOAD_FF = 5.0


def read_times(path):
    # port -> edge -> load -> (arrival, slew), and the ports timed on the latest path
    times = {}
    latest = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ("rise", "fall") or fields[3] not in ("min", "max"):
                sys.exit(f"{path}:{number}: expected port, edge, load, side, arrival and slew, got '{line.strip()}'")
            port, edge, load, side, arrival, slew = fields
            loads = times.setdefault(port, {}).setdefault(edge, {})
            if float(load) in loads:
                sys.exit(f"{path}:{number}: {port} {edge} is timed twice at {load} fF")
            loads[float(load)] = (float(arrival), float(slew))
            if side == "max":
                latest.add(port)
    if not times:
        sys.exit(f"{path} holds no output")
    loads = None
    for port, edges in times.items():
        for edge in ("rise", "fall"):
            if edge not in edges:
                sys.exit(f"{path}: {port} has no {edge} times")
            timed = sorted(edges[edge])
            if loads is None:
                loads = timed
            if timed != loads:
                sys.exit(f"{path}: {port} {edge} is timed at other loads than the first port")
    if loads[0] != 0.0 or CHECK_LOAD_FF not in loads:
        sys.exit(f"{path}: the loads must begin at 0 fF and hold {CHECK_LOAD_FF:g} fF")
    return times, loads, latest


def interpolate(index, values, point):
    # Linear, and extrapolated beyond the ends, as a timer reads the table
    last = 1
    while last < len(index) - 1 and index[last] < point:
        last += 1
    low, high = index[last - 1], index[last]
    return values[last - 1] + (values[last] - values[last - 1]) * (point - low) / (high - low)


def main():
    parser = argparse.ArgumentParser(description="Write a timing model's clock-to-output tables from timed loads")
    parser.add_argument("model", help="Liberty model written by write_timing_model, rewritten in place")
    parser.add_argument("times", help="lines of: output port, edge, external load in fF, min or max, arrival "
                                      "and slew in ps")
    args = parser.parse_args()

    times, loads, latest = read_times(args.times)
    with open(args.model) as handle:
        text = handle.read()

    written = set()
    moved = []
    pieces = []
    position = 0
    pins = r'\n    pin\("([^"]+)"\) \{\n      direction : output;\n      capacitance : ([0-9.eE+-]+);'
    for pin in re.finditer(pins, text):
        name, capacitance = pin.group(1), float(pin.group(2))
        end = text.find("\n    }\n", pin.end())
        if end < 0:
            sys.exit(f"{args.model}: pin {name} has no end")
        body = text[pin.start():end]
        arcs = re.findall(r"timing_type : (\w+);", body)
        if not arcs:
            continue
        if arcs != ["rising_edge"]:
            sys.exit(f"{args.model}: {name} has the arcs {', '.join(arcs)}, not one clock-to-output arc")
        if name not in times:
            sys.exit(f"{args.model}: {name} has a clock-to-output arc and was not timed")
        index = [capacitance + load for load in loads]

        def fill(match):
            edge, column = TABLES[match.group(1)]
            old_index = [float(value) for value in match.group(3).split(",")]
            old_values = [float(value) for value in match.group(4).split(",")]
            timed = [times[name][edge][load][column] for load in loads]
            if column == 0:
                moved.append(timed[loads.index(CHECK_LOAD_FF)]
                             - interpolate(old_index, old_values, capacitance + CHECK_LOAD_FF))
            return (f'{match.group(1)}({match.group(2)}) {{\n'
                    f'          index_1("{", ".join(f"{value:.5f}" for value in index)}");\n'
                    f'          values("{",".join(f"{value:.5f}" for value in timed)}");\n'
                    f'        }}')

        body, count = re.subn(r'(cell_rise|rise_transition|cell_fall|fall_transition)\((\w+)\) \{\s*'
                              r'index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}', fill, body)
        if count != len(TABLES):
            sys.exit(f"{args.model}: {name} has {count} delay and transition tables, not {len(TABLES)}")
        written.add(name)
        pieces.append(text[position:pin.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])

    missing = sorted(set(times) - written)
    if missing:
        sys.exit(f"{args.model}: {len(missing)} timed outputs have no clock-to-output arc, first {missing[0]}")
    with open(args.model, "w") as handle:
        handle.write("".join(pieces))
    print(f"{len(written)} clock-to-output arcs timed at {len(loads)} loads of {loads[0]:g} to {loads[-1]:g} fF "
          f"({len(latest & written)} on the latest path), at {CHECK_LOAD_FF:g} fF {min(moved):+.1f} to "
          f"{max(moved):+.1f} ps from write_timing_model")


if __name__ == "__main__":
    main()
