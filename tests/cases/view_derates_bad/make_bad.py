#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: timing view whose checks lack the partition's derates
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PIN    = re.compile(r'\n    pin\("([^"]+)"\) \{\n')
TIMING = re.compile(r"\n      timing\(\) \{\n.*?\n      \}", re.S)
TABLE  = re.compile(r'(rise|fall)_constraint\(check_transition\) \{\n\s*index_1\("[^"]*"\);\n'
                    r'\s*index_2\("[^"]*"\);\n(\s*)values\([^)]*\);')


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


def read_underated(path):
    # (check, pin, edge) -> {(transition, clock transition): value} from
    # view_slews.tcl
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 7 and fields[0] in ("underated_setup", "underated_hold"):
                key = (fields[0].split("_")[1], fields[1], fields[3])
                values.setdefault(key, {})[(float(fields[4]), float(fields[5]))] = float(fields[6])
    if not values:
        sys.exit(f"{path}: no underated checks")
    return values


def main():
    parser = argparse.ArgumentParser(description="Write a view whose setup and hold tables are timed without derates")
    parser.add_argument("view", help="view with derated check tables over the input and clock transitions")
    parser.add_argument("timing", help="values written by view_slews.tcl at the view's corner")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    underated = read_underated(args.timing)

    # Each check table takes the underated values at the timed pairs of
    # transitions
    pieces = []
    position = 0
    replaced = 0
    for pin in PIN.finditer(text):
        end = text.find("\n    }\n", pin.end())
        for group in TIMING.finditer(text, pin.end() - 1, end + 1):
            kind = re.search(r"timing_type : (\w+);", group.group(0)).group(1)
            if kind not in ("setup_rising", "hold_rising"):
                continue

            def table(match):
                key = (kind.split("_")[0], pin.group(1), match.group(1))
                if key not in underated:
                    sys.exit(f"{args.timing}: no underated {' '.join(key)}")
                points = underated[key]
                transitions = sorted({point[0] for point in points})
                clocks = sorted({point[1] for point in points})
                if len(points) != len(transitions) * len(clocks):
                    sys.exit(f"{args.timing}: underated {' '.join(key)} is not timed on a grid")
                lines = ", \\\n                 ".join(
                    f'"{row(points[(transition, clock)] for clock in clocks)}"' for transition in transitions)
                return (f"{match.group(1)}_constraint(check_transition) {{\n"
                        f'{match.group(2)}index_1("{row(transitions)}");\n'
                        f'{match.group(2)}index_2("{row(clocks)}");\n'
                        f'{match.group(2)}values({lines});')

            body, count = TABLE.subn(table, group.group(0))
            pieces.append(text[position:group.start()])
            pieces.append(body)
            position = group.end()
            replaced += count
    pieces.append(text[position:])
    if replaced == 0:
        sys.exit(f"{args.view}: no check tables over the input and clock transitions")
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"{args.output}: {replaced} check tables timed without derates")


if __name__ == "__main__":
    main()
