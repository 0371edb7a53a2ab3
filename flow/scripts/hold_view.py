#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_view.py: hold view delays scaled to the earliest path
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def ratio_of(path, number, name, earliest, latest):
    if earliest <= 0 or latest <= 0 or earliest > latest:
        sys.exit(f"{path}:{number}: arrivals {earliest} and {latest} of {name} are not in order")
    return earliest / latest


def read_ratios(path):
    # Clock-to-output lines hold an output, its edge, the clock transition
    # and two arrivals, input-to-output lines an output, an input, the output
    # edge, the input transition and two arrivals
    ratios = {}
    through = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5 and fields[1] in ("rise", "fall"):
                port, edge, transition = fields[0], fields[1], float(fields[2])
                name = f"{port} {edge} at {fields[2]} ps on the clock"
                ratios.setdefault(port, {}).setdefault(edge, {})[transition] = \
                    ratio_of(path, number, name, float(fields[3]), float(fields[4]))
            elif len(fields) == 6 and fields[2] in ("rise", "fall"):
                output, port, edge, transition = fields[0], fields[1], fields[2], float(fields[3])
                name = f"{port} to {output} {edge} at {fields[3]} ps"
                through.setdefault((output, port), {}).setdefault(edge, {})[transition] = \
                    ratio_of(path, number, name, float(fields[4]), float(fields[5]))
            else:
                sys.exit(f"{path}:{number}: expected an output, an edge, a clock transition and two arrivals, "
                         f"or an output, an input, an edge, a transition and two arrivals, got '{line.strip()}'")
    if not ratios:
        sys.exit(f"{path}: no ports")
    return ratios, through


def scale_rows(table, ratios, name):
    # Each row of a table over the related pin's transition takes the ratio
    # of its transition
    index = re.search(r'index_1\("([^"]*)"\)', table)
    rows = re.search(r'values\(((?:\s*"[^"]*",?\s*\\?)+)\)', table)
    if not index or "index_2" not in table:
        return None
    transitions = [float(value) for value in index.group(1).split(",")]
    lines = re.findall(r'"([^"]*)"', rows.group(1))
    if len(lines) != len(transitions):
        sys.exit(f"{name} has {len(lines)} rows for {len(transitions)} transitions")
    missing = [transition for transition in transitions if transition not in ratios]
    if missing:
        sys.exit(f"{name} has no arrivals at {missing[0]:g} ps")
    scaled = [", ".join(f"{float(value) * ratios[transition]:.5f}" for value in line.split(","))
              for line, transition in zip(lines, transitions)]
    joined = ", \\\n                 ".join(f'"{line}"' for line in scaled)
    return table[:rows.start(1)] + joined + table[rows.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Scale a timing view's delays to the earliest paths")
    parser.add_argument("view", help="Liberty view written by write_timing_model, rewritten in place")
    parser.add_argument("ratios", help="lines of: output, edge, clock transition, earliest and latest register "
                                       "arrival; or output, input, output edge, input transition, earliest and "
                                       "latest arrival")
    args = parser.parse_args()

    ratios, through = read_ratios(args.ratios)
    with open(args.view) as handle:
        text = handle.read()

    # Each output pin's rising_edge and combinational groups keep their
    # transitions, and only their cell_rise and cell_fall tables are scaled
    scaled = set()
    scaled_through = set()
    pieces = []
    position = 0
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{\n      direction : output;', text):
        name = pin.group(1)
        end = text.find("\n    }\n", pin.end())
        if end < 0:
            sys.exit(f"{args.view}: pin {name} has no end")
        body = text[pin.start():end]
        def arc(match):
            group = match.group(0)
            related = re.search(r'related_pin : "([^"]+)";', group)
            def scaled_tables(edges, source, over):
                def one(table):
                    edge = "rise" if table.group(1).startswith("cell_rise") else "fall"
                    result = scale_rows(table.group(1), edges.get(edge, {}),
                                        f"{args.view}: {source} to {name} {edge}")
                    if result is None:
                        sys.exit(f"{args.view}: the arc from {source} to {name} has no table over {over}")
                    return result
                return re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{.*?\n        \})", one, group, flags=re.S)
            if "timing_type : rising_edge;" in group and name in ratios:
                scaled.add(name)
                return scaled_tables(ratios[name], "clk", "the clock transition")
            if "timing_type : combinational;" in group:
                key = (name, related.group(1))
                if key not in through:
                    sys.exit(f"{args.view}: no arrivals for the arc from {key[1]} to {name}")
                scaled_through.add(key)
                return scaled_tables(through[key], key[1], "the transition")
            return group
        body = re.sub(r"\n      timing\(\) \{.*?\n      \}", arc, body, flags=re.S)
        pieces.append(text[position:pin.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])

    missing = sorted(set(ratios) - scaled)
    if missing:
        sys.exit(f"{args.view}: no rising_edge arc for {len(missing)} ports with arrivals: {', '.join(missing[:5])}")
    missing = sorted(set(through) - scaled_through)
    if missing:
        sys.exit(f"{args.view}: no combinational arc for {len(missing)} paths with arrivals, "
                 f"first {missing[0][1]} to {missing[0][0]}")
    with open(args.view, "w") as handle:
        handle.write("".join(pieces))
    factors = [ratio for edges in ratios.values() for rows in edges.values() for ratio in rows.values()]
    print(f"{args.view}: {len(scaled)} clock-to-output arcs scaled by {min(factors):.2f} to {max(factors):.2f}")
    if through:
        factors = [ratio for edges in through.values() for rows in edges.values() for ratio in rows.values()]
        print(f"{args.view}: {len(scaled_through)} input-to-output arcs scaled by "
              f"{min(factors):.2f} to {max(factors):.2f}")


if __name__ == "__main__":
    main()
