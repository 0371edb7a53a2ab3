#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_view_slews.py: timing view tables against partition timing
# ----------------------------------------------------------------------------
import argparse
import bisect
import os
import re
import sys

# The views' tables are linear between their points, which left at most
# 0.6 ps in the checks and 1.3 ps in the delays against views written at 13
# transitions from 0 to 320 ps on the database of run S3
TOLERANCE_PS = 1.5
WORST_LISTED = 3
KINDS        = ("setup", "hold", "latest", "earliest", "clock_latest", "clock_earliest",
                "underated_setup", "underated_hold")

PIN      = re.compile(r'\n    pin\("([^"]+)"\) \{\n')
TIMING   = re.compile(r"\n      timing\(\) \{\n.*?\n      \}", re.S)
TABLE    = re.compile(r'(\w+)\((\w+)\) \{\n((?:\s*index_\d\("[^"]*"\);\n)*)\s*values\(((?:\s*"[^"]*",?\s*\\?)+)\);')
TEMPLATE = re.compile(r"lu_table_template\((\w+)\) \{\n((?:\s*variable_\d : \w+;\n)+)")


def numbers(text):
    return [float(value) for value in text.split(",")]


def between(line, axis, value):
    # Linear interpolation, extrapolating past either end
    if len(axis) == 1:
        return line[0]
    place = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    weight = (value - axis[place]) / (axis[place + 1] - axis[place])
    return line[place] + weight * (line[place + 1] - line[place])


def lookup(table, *values):
    axes, rows = table
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return between(rows[0], axes[0], values[0])
    column = [between(line, axes[1], values[1]) for line in rows]
    return between(column, axes[0], values[0])


def read_templates(text):
    # Template name -> its variables in index order
    templates = {"scalar": []}
    for name, variables in TEMPLATE.findall(text):
        templates[name] = re.findall(r"variable_\d : (\w+);", variables)
    return templates


def read_tables(body):
    tables = {}
    for name, template, indexes, values in TABLE.findall(body):
        axes = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', indexes)]
        rows = [numbers(line) for line in re.findall(r'"([^"]*)"', values)]
        tables[name] = (template, axes, rows)
    return tables


def function_of(path, where, table, templates, bind):
    # A lookup by the pin's and the clock's transition. bind maps each
    # template variable to a function of the two.
    template, axes, rows = table
    if template not in templates:
        sys.exit(f"{path}: {where} uses the undefined template {template}")
    variables = templates[template]
    if len(variables) != len(axes):
        sys.exit(f"{path}: {where} has {len(axes)} indexes on the {len(variables)} variables of {template}")
    unknown = [variable for variable in variables if variable not in bind]
    if unknown:
        sys.exit(f"{path}: {where} varies with {unknown[0]}")
    return lambda transition, clock: lookup((axes, rows), *[bind[variable](transition, clock)
                                                           for variable in variables])


def read_view(path, delay):
    # (check or delay, pin, related pin, edge) -> lookup by transition and
    # clock transition
    if not os.path.isfile(path):
        sys.exit(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(text)
    arcs = {}
    for pin in PIN.finditer(text):
        end = text.find("\n    }\n", pin.end())
        body = text[pin.end():end]
        capacitance = re.search(r"capacitance : ([-\d.]+);", body)
        for group in TIMING.finditer(body):
            kind = re.search(r"timing_type : (\w+);", group.group(0)).group(1)
            related = re.search(r'related_pin : "([^"]+)";', group.group(0))
            tables = read_tables(group.group(0))
            for edge in ("rise", "fall"):
                where = f"{kind} {edge} of {pin.group(1)}"
                if kind in ("setup_rising", "hold_rising") and f"{edge}_constraint" in tables:
                    bind = {"constrained_pin_transition": lambda transition, clock: transition,
                            "related_pin_transition": lambda transition, clock: clock}
                    arcs[(kind.split("_")[0], pin.group(1), related.group(1), edge)] = \
                        function_of(path, where, tables[f"{edge}_constraint"], templates, bind)
                elif kind in ("combinational", "rising_edge") and f"cell_{edge}" in tables:
                    load = float(capacitance.group(1))
                    if kind == "combinational":
                        key = (delay, related.group(1), pin.group(1), edge)
                        slew = lambda transition, clock: transition
                    else:
                        key = (f"clock_{delay}", related.group(1), pin.group(1), edge)
                        slew = lambda transition, clock: clock
                    bind = {"input_net_transition": slew,
                            "total_output_net_capacitance": lambda transition, clock, load=load: load}
                    arcs[key] = function_of(path, where, tables[f"cell_{edge}"], templates, bind)
    if not arcs:
        sys.exit(f"{path}: no setup, hold or combinational arcs")
    return arcs


def read_timing(path):
    # Lines of: check or delay, pin, related pin or output, edge, transition,
    # clock transition, value
    if not os.path.isfile(path):
        sys.exit(f"{path} does not exist")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7 or fields[0] not in KINDS:
                sys.exit(f"{path}:{number}: expected seven fields, got '{line.strip()}'")
            key = tuple(fields[:4])
            values.setdefault(key, []).append((float(fields[4]), float(fields[5]), float(fields[6])))
    if not values:
        sys.exit(f"{path}: no values")
    return values


def compare(view, timing, delay, tolerance):
    arcs = read_view(view, delay)
    problems = []
    kinds = ("setup", "hold", delay, f"clock_{delay}")
    timed = {key for key in timing if key[0] in kinds}
    missing = sorted(timed - set(arcs))
    if missing:
        problems.append(f"{len(missing)} timed arcs not in the view, first {' '.join(missing[0])}")
    untimed = sorted(set(arcs) - timed)
    if untimed:
        problems.append(f"{len(untimed)} view arcs not timed, first {' '.join(untimed[0])}")

    # View less timing: a negative difference is optimistic for the checks
    # and the latest delays, and a positive one for the earliest
    rows = {}
    for key in sorted(timed & set(arcs)):
        for transition, clock, value in timing[key]:
            difference = arcs[key](transition, clock) - value
            rows.setdefault(key[0], []).append((difference, transition, clock, key))

    def place(row):
        return f"{' '.join(row[3][1:])} at {row[1]:g} ps, clk {row[2]:g} ps"

    for kind in kinds:
        found = sorted(rows.get(kind, []))
        if not found:
            continue
        low, high = found[0], found[-1]
        clocks = sorted({row[2] for row in found})
        print(f"  {os.path.basename(view)} {kind:14} {len(found):4} values at {len(clocks)} clock transitions, "
              f"view less timing {low[0]:+.2f} ps ({place(low)}) to {high[0]:+.2f} ps ({place(high)})")
        outside = [row for row in found if abs(row[0]) > tolerance]
        if outside:
            worst = sorted(outside, key=lambda row: -abs(row[0]))[:WORST_LISTED]
            listed = ", ".join(f"{place(row)} {row[0]:+.2f}" for row in worst)
            problems.append(f"{len(outside)} {kind} values off by more than {tolerance:g} ps: {listed}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare timing views' tables with the partition's timing")
    parser.add_argument("timing", help="values written by view_slews.tcl at the views' corner")
    parser.add_argument("views", nargs="*", help="Liberty views of that corner whose delays take the latest paths")
    parser.add_argument("--hold-views", nargs="+", default=[],
                        help="views of that corner whose delays take the earliest paths")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    args = parser.parse_args()
    if not args.views and not args.hold_views:
        sys.exit("no views to compare")

    timing = read_timing(args.timing)
    failed = False
    for view, delay in [(view, "latest") for view in args.views] + \
                       [(view, "earliest") for view in args.hold_views]:
        problems = compare(view, timing, delay, args.tolerance)
        for problem in problems:
            print(f"FAIL   {view}: {problem}")
        if not problems:
            print(f"PASS   {view}")
        failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
