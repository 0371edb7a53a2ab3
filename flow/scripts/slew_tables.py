#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slew_tables.py: timing view tables over input and clock transitions
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PIN    = re.compile(r'\n    pin\("([^"]+)"\) \{\n')
TIMING = re.compile(r"\n      timing\(\) \{\n.*?\n      \}", re.S)
SCALAR = re.compile(r'(rise|fall)_constraint\(scalar\) \{\n\s*values\("([^"]*)"\);\n\s*\}')
TABLE  = re.compile(r'(cell_rise|rise_transition|cell_fall|fall_transition)\((\w+)\) \{\n'
                    r'\s*index_1\("([^"]*)"\);\n\s*values\("([^"]*)"\);\n\s*\}')
CHECKS = ("setup_rising", "hold_rising")
DIRECTION   = re.compile(r"      direction : (\w+);\n")
CAPACITANCE = re.compile(r"(?:      \w+ : [^;{}\n]*;\n)*?      capacitance : ([^;\n]*);\n")

# Rounding of write_timing_model's values against the timed ones
ROUNDING_PS       = 0.01
ROUNDING_FF       = 0.0002
CAPACITANCE_SHARE = 0.001

# A clock-to-output arc follows the inputs' transition only where a gate
# merges its slews, which moved one by 0.05 ps at SS on run S3's database
INPUT_DRIFT_PS = 0.2

TEMPLATE       = "input_transition"
CLOCK_TEMPLATE = "clock_transition"
CHECK_TEMPLATE = "check_transition"


def numbers(text):
    return [float(value) for value in text.split(",")]


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


def read_view(path):
    with open(path) as handle:
        return handle.read()


def timing_groups(text, path):
    # (pin, related pin, timing type) -> (start, end) of the timing group
    groups = {}
    for pin in PIN.finditer(text):
        end = text.find("\n    }\n", pin.end())
        if end < 0:
            sys.exit(f"{path}: pin {pin.group(1)} has no end")
        for group in TIMING.finditer(text, pin.end() - 1, end + 1):
            body = group.group(0)
            related = re.search(r'related_pin : "([^"]+)";', body)
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind:
                sys.exit(f"{path}: a timing group of pin {pin.group(1)} has no type")
            key = (pin.group(1), related.group(1) if related else "", kind.group(1))
            if key in groups:
                sys.exit(f"{path}: two {key[2]} groups from {key[1]} on pin {key[0]}")
            groups[key] = (group.start(), group.end())
    if not groups:
        sys.exit(f"{path}: no timing groups")
    return groups


def load_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{\n\s*variable_1 : (\w+);\n"
                             r'\s*index_1\("([^"]*)"\);\n\s*\}', text):
        if match.group(2) == "total_output_net_capacitance":
            templates[match.group(1)] = numbers(match.group(3))
    return templates


def read_checks(path, transitions, clocks):
    # (check, pin, edge) -> value at each (transition, clock transition)
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("setup", "hold") or fields[2] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: expected check, pin, edge, transition, clock transition and "
                         f"value, got '{line.strip()}'")
            checks.setdefault(tuple(fields[:3]), {})[(float(fields[3]), float(fields[4]))] = float(fields[5])
    grid = sorted((transition, clock) for transition in transitions for clock in clocks)
    for key, values in checks.items():
        if sorted(values) != grid:
            missing = sorted(set(grid) - set(values))
            sys.exit(f"{path}: {' '.join(key)} is not timed at every pair of transitions, "
                     f"first missing {missing[0] if missing else 'none'}")
    return checks


def scalar_columns(key, bodies, path):
    # One written value per edge for each view
    columns = {}
    for body in bodies:
        found = dict(SCALAR.findall(body))
        if not found:
            sys.exit(f"{path}: {key[2]} of {key[0]} has no scalar constraint")
        if columns and set(found) != set(columns):
            sys.exit(f"{path}: {key[2]} of {key[0]} has other edges in another view")
        for edge, value in found.items():
            columns.setdefault(edge, []).append(float(value))
    return columns


def merged_checks(key, bodies, clock_bodies, transitions, clocks, path, timed, added):
    # Rows over the pin's transition, columns over the clock's
    columns = scalar_columns(key, bodies, path)
    clock_columns = scalar_columns(key, clock_bodies, path)
    if set(clock_columns) != set(columns):
        sys.exit(f"{path}: {key[2]} of {key[0]} has other edges at another clock transition")

    # The timed values replace the written ones, which lack the derates and
    # so can only be smaller
    check = key[2].split("_")[0]
    tables = {}
    for edge in columns:
        values = timed.pop((check, key[0], edge), None)
        if values is None:
            sys.exit(f"{path}: {check} {edge} of {key[0]} was not timed")
        written = [((transition, 0.0), value) for transition, value in zip(transitions, columns[edge])]
        written += [((0.0, clock), value) for clock, value in zip(clocks, clock_columns[edge])]
        for point, old in written:
            new = values[point]
            if new < old - ROUNDING_PS:
                sys.exit(f"{path}: {check} {edge} of {key[0]} at {point[0]:g} ps and {point[1]:g} ps on "
                         f"the clock is {new:.3f} ps timed, below the {old:.3f} ps written")
            if point[1] == 0.0:
                added.setdefault(check, []).append(new - old)
        tables[edge] = [[values[(transition, clock)] for clock in clocks] for transition in transitions]

    body = bodies[0]
    for edge, rows in tables.items():
        table = table_text(f"{edge}_constraint({CHECK_TEMPLATE})", row(transitions), row(clocks), rows)
        body, count = re.subn(rf'{edge}_constraint\(scalar\) \{{\n\s*values\("[^"]*"\);\n\s*\}}',
                              lambda match: table, body)
        if count != 1:
            sys.exit(f"{path}: {key[2]} of {key[0]} has {count} {edge} constraints")
    return body


def table_text(head, index_1, index_2, rows):
    lines = ", \\\n                 ".join(f'"{row(values)}"' for values in rows)
    return (f"{head} {{\n"
            f'          index_1("{index_1}");\n'
            f'          index_2("{index_2}");\n'
            f"          values({lines});\n"
            f"        }}")


def merged_delays(key, bodies, points, suffix, templates, path):
    # Rows over the transition at the related pin, columns over the output load
    rows = {}
    for body in bodies:
        found = TABLE.findall(body)
        if len(found) != 4:
            sys.exit(f"{path}: {key[2]} arc {key[1]} to {key[0]} has {len(found)} load tables, not 4")
        for name, template, index, values in found:
            if template not in templates or numbers(index) != templates[template]:
                sys.exit(f"{path}: {name} of {key[1]} to {key[0]} is not on a load template")
            rows.setdefault((name, template, index), []).append(numbers(values))
    if len(rows) != 4:
        sys.exit(f"{path}: {key[2]} arc {key[1]} to {key[0]} changes its loads with the transition")
    body = bodies[0]
    for (name, template, index), table_rows in rows.items():
        table = table_text(f"{name}({template}_{suffix})", row(points), index, table_rows)
        body, count = re.subn(rf'{name}\({template}\) \{{\n\s*index_1\("[^"]*"\);\n\s*values\("[^"]*"\);\n\s*\}}',
                              lambda match: table, body)
        if count != 1:
            sys.exit(f"{path}: {key[2]} arc {key[1]} to {key[0]} has {count} {name} tables")
    return body, rows


def read_pin_values(path, parse, expected, what):
    # Input pin -> value from parse(fields), None for a pin given 'none'
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                pin, value = fields[0], None if fields[1:] == ["none"] else parse(fields)
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: expected an input pin and {expected} or 'none', "
                         f"got '{line.strip()}'")
            if pin in values:
                sys.exit(f"{path}:{number}: {pin} given twice")
            values[pin] = value
    if not values:
        sys.exit(f"{path}: no {what}")
    return values


def limit_in_ps(fields):
    limit = float(fields[1])
    if len(fields) != 2 or not 0 < limit <= 1000:
        raise ValueError
    return limit


def range_in_ff(fields):
    low, high = float(fields[1]), float(fields[2])
    if len(fields) != 3 or not 0 <= low <= high:
        raise ValueError
    return low, high


def with_limits(text, limits, ranges, path):
    # A max_transition and the capacitance range after the capacitance of
    # every input pin, whose written value must match the range's high end
    pieces = []
    position = 0
    left = dict(limits)
    left_ranges = dict(ranges)
    limited = 0
    ranged = 0
    for pin in PIN.finditer(text):
        end = text.find("\n    }\n", pin.end())
        direction = DIRECTION.match(text, pin.end())
        if end < 0 or not direction:
            sys.exit(f"{path}: pin {pin.group(1)} has no direction at its head")
        if direction.group(1) != "input":
            continue
        head = CAPACITANCE.match(text, direction.end())
        if not head:
            sys.exit(f"{path}: input pin {pin.group(1)} has no capacitance at its head")
        if pin.group(1) not in left:
            sys.exit(f"{path}: input pin {pin.group(1)} has no limit")
        if pin.group(1) not in left_ranges:
            sys.exit(f"{path}: input pin {pin.group(1)} has no capacitance range")
        limit = left.pop(pin.group(1))
        pin_range = left_ranges.pop(pin.group(1))
        added = ""
        if limit is not None:
            limited += 1
            added += f"      max_transition : {limit:.1f};\n"
        # The placed views' estimated wires come out up to 0.01% apart, so
        # the range keeps its width below the written value
        if pin_range is not None:
            low, high = pin_range
            written = float(head.group(1))
            if abs(written - high) > max(ROUNDING_FF, CAPACITANCE_SHARE * high):
                sys.exit(f"{path}: input pin {pin.group(1)} has {head.group(1)} fF, its net {high:.4f} fF "
                         f"at the high end")
            ranged += 1
            for edge in ("rise", "fall"):
                added += f"      {edge}_capacitance_range ({written - (high - low):.4f}, {written:.4f});\n"
        pieces.append(text[position:head.end()])
        pieces.append(added)
        position = head.end()
    if left:
        sys.exit(f"{path}: {len(left)} limits name no input pin of the view, first {sorted(left)[0]}")
    if left_ranges:
        sys.exit(f"{path}: {len(left_ranges)} capacitance ranges name no input pin of the view, "
                 f"first {sorted(left_ranges)[0]}")
    pieces.append(text[position:])
    return "".join(pieces), limited, ranged


def new_templates(transitions, clocks, templates):
    text = (f"  lu_table_template({CHECK_TEMPLATE}) {{\n"
            f"    variable_1 : constrained_pin_transition;\n"
            f"    variable_2 : related_pin_transition;\n"
            f'    index_1("{row(transitions)}");\n'
            f'    index_2("{row(clocks)}");\n'
            f"  }}\n")
    for suffix, points in ((TEMPLATE, transitions), (CLOCK_TEMPLATE, clocks)):
        for name, loads in templates.items():
            text += (f"  lu_table_template({name}_{suffix}) {{\n"
                     f"    variable_1 : input_net_transition;\n"
                     f"    variable_2 : total_output_net_capacitance;\n"
                     f'    index_1("{row(points)}");\n'
                     f'    index_2("{row(loads)}");\n'
                     f"  }}\n")
    return text


def sweep(items, what):
    points = []
    for item in items:
        transition, _, path = item.partition("=")
        try:
            points.append((float(transition), path))
        except ValueError:
            sys.exit(f"'{item}' is not TRANSITION=VIEW")
    points.sort()
    values = [transition for transition, _ in points]
    if len(points) < 2 or len(set(values)) != len(values) or values[0] != 0:
        sys.exit(f"{what}: at least two views at distinct transitions from 0 ps are needed")
    return points


def main():
    parser = argparse.ArgumentParser(description="Merge timing views written at several input and clock transitions")
    parser.add_argument("output", help="merged view")
    parser.add_argument("views", nargs="+", metavar="TRANSITION=VIEW",
                        help="input transition in ps and the view written with it, 0 ps on the clock")
    parser.add_argument("--clock-views", nargs="+", required=True, metavar="TRANSITION=VIEW",
                        help="clock transition in ps and the view written with it, 0 ps on the inputs")
    parser.add_argument("--checks", required=True,
                        help="setup and hold values timed with derates: check, pin, edge, transition, "
                             "clock transition, value")
    parser.add_argument("--limits", required=True,
                        help="max_transition of each input pin: pin and limit in ps, or 'none'")
    parser.add_argument("--capacitance", required=True,
                        help="capacitance range of each input pin: pin, low and high in fF, or 'none'")
    args = parser.parse_args()

    points = sweep(args.views, "input transitions")
    clock_points = sweep(args.clock_views, "clock transitions")
    transitions = [transition for transition, _ in points]
    clocks = [transition for transition, _ in clock_points]

    # Every view has the same arcs, and the first one gives all but the merged
    texts = [read_view(path) for _, path in points]
    groups = [timing_groups(text, path) for text, (_, path) in zip(texts, points)]
    clock_texts = [read_view(path) for _, path in clock_points]
    clock_groups = [timing_groups(text, path) for text, (_, path) in zip(clock_texts, clock_points)]
    for other, (_, path) in zip(groups[1:] + clock_groups, points[1:] + clock_points):
        if set(other) != set(groups[0]):
            difference = sorted(set(other) ^ set(groups[0]))
            sys.exit(f"{path}: arcs differ from {points[0][1]}, first {difference[0]}")
    base = texts[0]
    templates = load_templates(base)
    timed = read_checks(args.checks, transitions, clocks)
    added = {}
    moved = {}

    replaced = {"setup_rising": 0, "hold_rising": 0, "combinational": 0, "rising_edge": 0}
    pieces = []
    position = 0
    for key, (start, end) in sorted(groups[0].items(), key=lambda item: item[1][0]):
        kind = key[2]
        if kind not in replaced:
            continue
        bodies = [text[slice(*group[key])] for text, group in zip(texts, groups)]
        clock_bodies = [text[slice(*group[key])] for text, group in zip(clock_texts, clock_groups)]
        if kind in CHECKS:
            body = merged_checks(key, bodies, clock_bodies, transitions, clocks, points[0][1], timed, added)
        elif kind == "combinational":
            body, _ = merged_delays(key, bodies, transitions, TEMPLATE, templates, points[0][1])
        else:
            # The input views all see 0 ps on the clock
            body, rows = merged_delays(key, clock_bodies, clocks, CLOCK_TEMPLATE, templates, points[0][1])
            _, input_rows = merged_delays(key, bodies, transitions, TEMPLATE, templates, points[0][1])
            for (name, _, _), table_rows in input_rows.items():
                drift = max(abs(value - first) for values in table_rows for value, first in zip(values, table_rows[0]))
                if drift > INPUT_DRIFT_PS:
                    sys.exit(f"{points[0][1]}: {name} of clk to {key[0]} moves by {drift:.3f} ps with the "
                             f"input transition")
            for (name, _, _), table_rows in rows.items():
                if name.startswith("cell_"):
                    for clock, values in zip(clocks, table_rows):
                        moved.setdefault(clock, []).extend(
                            value - first for value, first in zip(values, table_rows[0]))
        pieces.append(base[position:start])
        pieces.append(body)
        position = end
        replaced[kind] += 1
    pieces.append(base[position:])
    text = "".join(pieces)
    if timed:
        left = sorted(timed)
        sys.exit(f"{args.checks}: {len(left)} timed checks have no arc in the views, first {' '.join(left[0])}")

    # The new templates follow the written ones
    anchor = text.find("  type (")
    cell = text.find("  cell (")
    if anchor < 0 or (0 <= cell < anchor):
        anchor = cell
    if anchor < 0:
        sys.exit(f"{points[0][1]}: no cell group")
    text = text[:anchor] + new_templates(transitions, clocks, templates) + text[anchor:]
    limits = read_pin_values(args.limits, limit_in_ps, "a limit in ps", "limits")
    ranges = read_pin_values(args.capacitance, range_in_ff, "its low and high capacitance in fF", "capacitance")
    text, limited, ranged = with_limits(text, limits, ranges, args.limits)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: {replaced['setup_rising']} setup and {replaced['hold_rising']} hold arcs over "
          f"{len(transitions)} input and {len(clocks)} clock transitions, {replaced['combinational']} "
          f"combinational arcs over the input transition and {replaced['rising_edge']} clock-to-output "
          f"arcs over the clock transition")
    print(f"{args.output}: max_transition on {limited} input pins, capacitance ranges on {ranged}")
    for check, differences in sorted(added.items(), reverse=True):
        print(f"{args.output}: derates add {min(differences):.2f} to {max(differences):.2f} ps "
              f"to the {check} values")
    for clock, differences in sorted(moved.items())[1:]:
        print(f"{args.output}: clock-to-output delays move by {min(differences):+.2f} to "
              f"{max(differences):+.2f} ps at {clock:g} ps on the clock")


if __name__ == "__main__":
    main()
