#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derated_checks.py: a timing model's checks from derated timing
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "flow", "scripts"))
from slew_tables import ROUNDING_PS, SCALAR, timing_groups  # noqa: E402

CHECKS  = {"setup_rising": "setup", "hold_rising": "hold"}
COLUMNS = ("underated", "derated")


def read_checks(path):
    # (check, pin, edge, clock) -> value of each column
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if (len(fields) != 6 or fields[0] not in CHECKS.values() or fields[2] not in ("rise", "fall")
                    or fields[4] not in COLUMNS):
                sys.exit(f"{path}:{number}: expected check, pin, edge, clock, underated or derated and value, "
                         f"got '{line.strip()}'")
            values = checks.setdefault(tuple(fields[:4]), {})
            if fields[4] in values:
                sys.exit(f"{path}:{number}: {' '.join(fields[:5])} is timed twice")
            values[fields[4]] = float(fields[5])
    for key, values in checks.items():
        if set(values) != set(COLUMNS):
            sys.exit(f"{path}: {' '.join(key)} is not timed both underated and derated")
        if values["derated"] < values["underated"] - ROUNDING_PS:
            sys.exit(f"{path}: the derates take {values['underated'] - values['derated']:.3f} ps from "
                     f"{' '.join(key)}")
    if not checks:
        sys.exit(f"{path} holds no check")
    return checks


def replace_checks(text, path, checks, written, wanted):
    """The model text with every check value of column wanted, once each
    value stands within rounding of column written."""
    left = dict(checks)
    pieces = []
    position = 0
    for (pin, related, kind), (start, end) in sorted(timing_groups(text, path).items(), key=lambda item: item[1]):
        if kind not in CHECKS:
            continue
        body = text[start:end]

        def value(match):
            key = (CHECKS[kind], pin, match.group(1), related)
            if key not in left:
                sys.exit(f"{path}: {' '.join(key)} was not timed")
            timed = left.pop(key)
            old = float(match.group(2))
            if abs(timed[written] - old) > ROUNDING_PS:
                sys.exit(f"{path}: {' '.join(key)} is {old:.3f} ps, {written} timing gives {timed[written]:.3f} ps")
            return match.group(0).replace(f'values("{match.group(2)}")', f'values("{timed[wanted]:.5f}")')

        body, count = SCALAR.subn(value, body)
        if count == 0:
            sys.exit(f"{path}: {kind} of {pin} to {related} has no scalar constraint")
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    if left:
        first = sorted(left)[0]
        sys.exit(f"{path}: {len(left)} timed checks have no arc in the model, first {' '.join(first)}")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Replace a timing model's setup and hold values by timed ones")
    parser.add_argument("model", help="Liberty model written by write_timing_model")
    parser.add_argument("checks", help="lines of: check, pin, edge, clock, underated or derated, value in ps")
    parser.add_argument("--written", choices=COLUMNS, default="underated", help="timing the model's values match")
    parser.add_argument("--wanted", choices=COLUMNS, default="derated", help="timing the values are replaced by")
    parser.add_argument("--output", help="model to write, the input model if not given")
    args = parser.parse_args()

    checks = read_checks(args.checks)
    with open(args.model) as handle:
        text = handle.read()
    text = replace_checks(text, args.model, checks, args.written, args.wanted)
    with open(args.output or args.model, "w") as handle:
        handle.write(text)

    added = {}
    for (check, _, _, _), values in checks.items():
        added.setdefault(check, []).append(values["derated"] - values["underated"])
    print(", ".join(f"{len(values)} {check} values {args.wanted}, derates add {min(values):.1f} to "
                    f"{max(values):.1f} ps" for check, values in sorted(added.items(), reverse=True)))


if __name__ == "__main__":
    main()
