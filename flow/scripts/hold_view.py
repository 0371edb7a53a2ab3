#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_view.py: clock-to-output arcs scaled to the earliest path
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def read_ratios(path):
    ratios = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected a port and two arrivals, got '{line.strip()}'")
            port, earliest, latest = fields[0], float(fields[1]), float(fields[2])
            if earliest <= 0 or latest <= 0 or earliest > latest:
                sys.exit(f"{path}:{number}: arrivals {earliest} and {latest} of {port} are not in order")
            ratios[port] = earliest / latest
    if not ratios:
        sys.exit(f"{path}: no ports")
    return ratios


def scale_values(text, ratio):
    def scale(match):
        numbers = [float(value) * ratio for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '")'
    return re.sub(r'values\("([^"]*)"\)', scale, text)


def main():
    parser = argparse.ArgumentParser(description="Scale a timing view's clock-to-output delays")
    parser.add_argument("view", help="Liberty view written by write_timing_model, rewritten in place")
    parser.add_argument("ratios", help="lines of: output port, earliest and latest register arrival")
    args = parser.parse_args()

    ratios = read_ratios(args.ratios)
    with open(args.view) as handle:
        text = handle.read()

    # Each output pin's rising_edge group keeps its transitions, and only its
    # cell_rise and cell_fall tables are scaled
    scaled = set()
    pieces = []
    position = 0
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{\n      direction : output;', text):
        name = pin.group(1)
        end = text.find("\n    }\n", pin.end())
        if end < 0:
            sys.exit(f"{args.view}: pin {name} has no end")
        body = text[pin.start():end]
        if name in ratios:
            def arc(match):
                group = match.group(0)
                if "timing_type : rising_edge;" not in group:
                    return group
                scaled.add(name)
                return re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{.*?\n        \})",
                              lambda table: scale_values(table.group(1), ratios[name]), group, flags=re.S)
            body = re.sub(r"\n      timing\(\) \{.*?\n      \}", arc, body, flags=re.S)
        pieces.append(text[position:pin.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])

    missing = sorted(set(ratios) - scaled)
    if missing:
        sys.exit(f"{args.view}: no rising_edge arc for {len(missing)} ports with arrivals: {', '.join(missing[:5])}")
    with open(args.view, "w") as handle:
        handle.write("".join(pieces))
    print(f"{args.view}: {len(scaled)} clock-to-output arcs scaled by "
          f"{min(ratios.values()):.2f} to {max(ratios.values()):.2f}")


if __name__ == "__main__":
    main()
