#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_model.py: clock-to-output arcs moved to the earliest path
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# An arc is moved by the difference of its own transition's earliest and
# latest arrival, so that it equals the earliest path at the load it was
# written for and keeps the load slope of its table. Scaling both
# transitions by one ratio, as hold_view.py does for the partition, left
# scan_out[3] 11.4 ps early at FF in run S2.
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}


def read_arrivals(path):
    shifts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected a port and four arrivals, got '{line.strip()}'")
            port, rise_early, rise_late, fall_early, fall_late = fields
            # A port with no earliest path, such as one with no hold check,
            # keeps its latest arcs
            if "-" in fields[1:]:
                shifts[port] = None
                continue
            shift = {}
            for edge, early, late in (("rise", rise_early, rise_late), ("fall", fall_early, fall_late)):
                early, late = float(early), float(late)
                if early > late:
                    sys.exit(f"{path}:{number}: the earliest {edge} of {port} is later than its latest")
                shift[edge] = early - late
            shifts[port] = shift
    if not any(shifts.values()):
        sys.exit(f"{path}: no port has a register path")
    return shifts


def move_table(match, shift):
    values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


def main():
    parser = argparse.ArgumentParser(description="Move a timing model's clock-to-output arcs to the earliest path")
    parser.add_argument("model", help="Liberty model written by write_timing_model, rewritten in place")
    parser.add_argument("arrivals", help="lines of: output port, earliest and latest rise, earliest and latest fall")
    args = parser.parse_args()

    shifts = read_arrivals(args.arrivals)
    with open(args.model) as handle:
        text = handle.read()

    moved = set()
    pieces = []
    position = 0
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{\n      direction : output;', text):
        name = pin.group(1)
        end = text.find("\n    }\n", pin.end())
        if end < 0:
            sys.exit(f"{args.model}: pin {name} has no end")
        body = text[pin.start():end]
        arcs = re.findall(r"timing_type : rising_edge;", body)
        if name not in shifts:
            sys.exit(f"{args.model}: {name} has no line of arrivals")
        if shifts[name]:
            if len(arcs) != 1:
                sys.exit(f"{args.model}: {name} has {len(arcs)} clock-to-output arcs, not one")
            for table, edge in TABLES.items():
                body, count = re.subn(rf'({table}\([^)]*\) \{{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                                      lambda match: move_table(match, shifts[name][edge]), body)
                if count != 1:
                    sys.exit(f"{args.model}: {name} has {count} {table} tables, not one")
            moved.add(name)
        pieces.append(text[position:pin.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])

    missing = sorted(port for port, shift in shifts.items() if shift and port not in moved)
    if missing:
        sys.exit(f"{args.model}: no clock-to-output arc for {len(missing)} ports with arrivals: {', '.join(missing[:5])}")
    with open(args.model, "w") as handle:
        handle.write("".join(pieces))
    values = [shift for port in moved for shift in shifts[port].values()]
    kept = [port for port, shift in shifts.items() if shift is None]
    print(f"{len(moved)} clock-to-output arcs moved by {min(values):.1f} to {max(values):.1f} ps, "
          f"{len(kept)} ports without an earliest path kept")


if __name__ == "__main__":
    main()
