#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_per_rail.py: static drop of each rail across both levels
# ----------------------------------------------------------------------------
# This script adds up the drops that sign-off measured at each level and
# scales them to the peak load. It recomputes no drop of its own.
import argparse
import json
import re
import sys

TOP       = "xfp"
PARTITION = "xfp_automaton"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Sign-off measures at the workload's power, and a static drop scales with
# current, so the figures are multiplied out to 1.25 times that power.
LOAD_SCALE     = 1.25
RAIL_LIMIT_PCT = 3.0

# Levels whose drops add up on each rail. VSS is shared, so the partition's
# ground drop comes on top of the top level's.
RAILS = {
    "VDD":    [TOP],
    "VDD_PF": [TOP, PARTITION],
    "VSS":    [TOP, PARTITION],
}

DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


class InputError(Exception):
    pass


def read_drops(path, level):
    # Drop of every analysed net at one level, in percent of its supply
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read: {error}")
    if not isinstance(report, dict) or report.get("top") != level:
        raise InputError(f"{path} is not a sign-off report of {level}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise InputError(f"{path} has no ir check")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            drops[net] = f"{item.get('status')}: {item.get('text', '')}"
            continue
        drops[net] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the levels' static drops on each rail at peak load.")
    parser.add_argument("top", help="report.json of the top level's sign-off run")
    parser.add_argument("partition", help="report.json of the partition's sign-off run")
    arguments = parser.parse_args()

    drops = {TOP: read_drops(arguments.top, TOP), PARTITION: read_drops(arguments.partition, PARTITION)}

    failed = 0
    for rail, levels in RAILS.items():
        parts = []
        missing = []
        for level in levels:
            value = drops[level].get(rail)
            if isinstance(value, float):
                parts.append(value)
            else:
                missing.append(f"{level} {value or 'has no drop/' + rail + ' item'}")
        if missing:
            failed += 1
            print(f"FAIL  {rail}: {'; '.join(missing)}")
            continue
        total = LOAD_SCALE * sum(parts)
        passed = total <= RAIL_LIMIT_PCT
        failed += not passed
        terms = " + ".join(f"{value:.3f}% ({level})" for value, level in zip(parts, levels))
        print(f"{'PASS' if passed else 'FAIL'}  {rail}: {LOAD_SCALE} x ({terms}) = {total:.3f}% "
              f"(at most {RAIL_LIMIT_PCT:.0f}%)")

    if failed:
        print(f"IR FAIL: {failed} of {len(RAILS)} rails failed")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"IR FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"IR FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
