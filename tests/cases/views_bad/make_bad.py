#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: faulty copies of the hand-off views for their checks
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "views"))
from derated_checks import read_checks, replace_checks  # noqa: E402

TOP       = "xfp"
PARTITION = "xfp_automaton"

# The faults, one for each check
MOVED_PIN     = "m_axis_tvalid"
MOVED_RECT    = "0 54 0.084 54.024"
LATE_PORT     = "m_axis_tvalid"
LATE_PS       = 20.0
MISSING_PIN   = "no_such_register/CLK"
LINES_INTO_NET = 3


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def moved_pin(views, output):
    # One south pin on M5 moves to the west edge on M4
    text = read(os.path.join(views, "lef", f"{TOP}.lef"))
    pattern = rf"(  PIN {re.escape(MOVED_PIN)}\n.*?LAYER )M5 ;\n(\s+RECT )[^;]*;"
    text, count = re.subn(pattern, rf"\1M4 ;\n\g<2>{MOVED_RECT} ;", text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"the LEF has no M5 pin {MOVED_PIN}")
    write(os.path.join(output, "moved_pin.lef"), text)
    return f"moved_pin.lef     {MOVED_PIN} on M4 at {MOVED_RECT}"


def late_output(views, output):
    # One port's clock-to-output arc of the slow model becomes 20 ps late
    text = read(os.path.join(views, "lib", f"{TOP}_func_slow.lib"))
    start = text.find(f'pin("{LATE_PORT}") {{')
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        sys.exit(f"the model has no pin {LATE_PORT}")

    def later(match):
        values = ",".join(f"{float(value) + LATE_PS:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    body, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', later,
                          text[start:end])
    if count == 0:
        sys.exit(f"{LATE_PORT} has no delay table")
    write(os.path.join(output, "late_output.lib"), text[:start] + body + text[end:])
    return f"late_output.lib   {count} delay tables of {LATE_PORT} {LATE_PS:.0f} ps late"


def underated_checks(views, output):
    # The slow model's setup and hold values as write_timing_model gives them
    name = f"{TOP}_func_slow"
    model = os.path.join(views, "lib", f"{name}.lib")
    checks = read_checks(os.path.join(views, "logs", f"{name}_checks.txt"))
    text = replace_checks(read(model), model, checks, "derated", "underated")
    write(os.path.join(output, "underated_checks.lib"), text)
    return f"underated_checks.lib {len(checks)} check values without derates"


def short_spef(views, output):
    # The partition's SPEF ends inside the net in its middle
    with open(os.path.join(views, "spef", f"{PARTITION}_SS.spef")) as handle:
        lines = handle.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(starts) < 2:
        sys.exit("the partition's SPEF holds fewer than two nets")
    end = starts[len(starts) // 2] + LINES_INTO_NET
    with open(os.path.join(output, "short.spef"), "w") as handle:
        handle.writelines(lines[:end])
    return f"short.spef        cut inside net {len(starts) // 2 + 1} of {len(starts)}"


def missing_pin(views, output):
    # The port budgets count from a register that does not exist
    text = read(os.path.join(views, "sdc", f"{PARTITION}_func_SS.sdc"))
    text, count = re.subn(r"-reference_pin \[get_pins \{[^}]+\}\]", f"-reference_pin [get_pins {{{MISSING_PIN}}}]",
                          text)
    if count == 0:
        sys.exit("the partition's constraints name no reference pin")
    write(os.path.join(output, "missing_pin.sdc"), text)
    return f"missing_pin.sdc   {count} budgets counted from {MISSING_PIN}"


def wrong_supply(views, output):
    # The partition's domain is given the always-on supply
    text = read(os.path.join(views, "upf", f"{TOP}.upf"))
    text, count = re.subn(r"(set_domain_supply_net PD_PF\s+-primary_power_net )VDD_PF", r"\1VDD", text)
    if count != 1:
        sys.exit("the power intent gives PD_PF no primary power VDD_PF")
    write(os.path.join(output, "wrong_supply.upf"), text)
    return "wrong_supply.upf  PD_PF on VDD"


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of the hand-off views")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for make in (moved_pin, late_output, underated_checks, short_spef, missing_pin, wrong_supply):
        print(make(args.views, args.output))


if __name__ == "__main__":
    main()
