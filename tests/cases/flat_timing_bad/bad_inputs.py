#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_inputs.py: broken partition inputs for scripts/flat_timing.py
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import sys

CORNERS   = ("SS", "FF")
MODES     = ("func", "pf_off", "shift")
PARTITION = "xfp_automaton"

# Lines kept after the start of the middle net, so that the file ends inside
# a net's connections
LINES_INTO_NET = 3


def fresh_folder(path):
    if os.path.lexists(path):
        shutil.rmtree(path)
    os.makedirs(os.path.join(path, "layout"))
    os.makedirs(os.path.join(path, "parasitics"))


def link(source, target):
    if not os.path.isfile(source):
        sys.exit(f"{source} does not exist")
    os.symlink(os.path.abspath(source), target)


def cut_spef(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(starts) < 2:
        sys.exit(f"{source} holds fewer than two nets")
    end = starts[len(starts) // 2] + LINES_INTO_NET
    with open(target, "w") as handle:
        handle.writelines(lines[:end])
    return len(starts), end


def rename_partition(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(rf"^module\s+{PARTITION}\b", f"module {PARTITION}_renamed", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source} defines {PARTITION} {count} times, not once")
    with open(target, "w") as handle:
        handle.write(text)


def drop_references(source, target, clock):
    # Every port delay of the clock loses its reference register
    pattern = re.compile(r"(-clock \[get_clocks \{" + re.escape(clock) + r"\}\].*?) -reference_pin \[get_pins \{[^}]+\}\]")
    with open(source) as handle:
        text = handle.read()
    text, count = pattern.subn(r"\1", text)
    if count == 0:
        sys.exit(f"{source} gives no port of {clock} a reference register")
    with open(target, "w") as handle:
        handle.write(text)
    return count


def main():
    parser = argparse.ArgumentParser(description="Write the flat timing failure cases from a partition's sign-off output")
    parser.add_argument("--partition", required=True, metavar="OUT", help="sign-off output folder of xfp_automaton")
    parser.add_argument("--top", required=True, metavar="OUT", help="sign-off output folder of xfp")
    parser.add_argument("--output", required=True, help="folder for the cases short_spef, no_partition and no_reference")
    args = parser.parse_args()

    netlist = os.path.join(args.partition, "layout", "final.v")
    spefs = {corner: os.path.join(args.partition, "parasitics", f"{corner}.spef") for corner in CORNERS}

    # Both SPEF files end in the middle of their net section
    short = os.path.join(args.output, "short_spef")
    fresh_folder(short)
    link(netlist, os.path.join(short, "layout", "final.v"))
    for corner, spef in spefs.items():
        if not os.path.isfile(spef):
            sys.exit(f"{spef} does not exist")
        nets, kept = cut_spef(spef, os.path.join(short, "parasitics", f"{corner}.spef"))
        print(f"short_spef    {corner}.spef cut after line {kept}, inside net {nets // 2 + 1} of {nets}")

    # The netlist no longer defines the partition's module
    missing = os.path.join(args.output, "no_partition")
    fresh_folder(missing)
    rename_partition(netlist, os.path.join(missing, "layout", "final.v"))
    for corner, spef in spefs.items():
        link(spef, os.path.join(missing, "parasitics", f"{corner}.spef"))
    print(f"no_partition  module {PARTITION} renamed to {PARTITION}_renamed")

    # The top's effective constraints name no reference register for clk
    unreferenced = os.path.join(args.output, "no_reference")
    fresh_folder(unreferenced)
    link(os.path.join(args.top, "layout", "final.v"), os.path.join(unreferenced, "layout", "final.v"))
    for corner in CORNERS:
        link(os.path.join(args.top, "parasitics", f"{corner}.spef"),
             os.path.join(unreferenced, "parasitics", f"{corner}.spef"))
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(unreferenced, "timing", mode, corner)
            os.makedirs(folder)
            count = drop_references(os.path.join(args.top, "timing", mode, corner, "effective.sdc"),
                                    os.path.join(folder, "effective.sdc"), "clk")
    print(f"no_reference  effective.sdc of every mode and corner without reference registers for clk "
          f"({count} port delays in the last)")


if __name__ == "__main__":
    main()
