#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: timing view written at 0 ps on the clock
# ----------------------------------------------------------------------------
import argparse
import re
import sys

CHECK = re.compile(r'((?:rise|fall)_constraint)\(check_transition\) \{\n(\s*)index_1\("([^"]*)"\);\n'
                   r'\s*index_2\("([^"]*)"\);\n\s*values\(([^)]*)\);')
CLOCKED = re.compile(r'(\w+)\((\w+)_clock_transition\) \{\n(\s*)index_1\("([^"]*)"\);\n'
                     r'\s*index_2\("([^"]*)"\);\n\s*values\(([^)]*)\);')


def first_column(match):
    # Each row over the input transition keeps its value at 0 ps on the clock
    name, indent, transitions, clocks, rows = match.groups()
    if float(clocks.split(",")[0]) != 0:
        sys.exit(f"a check table starts at {clocks.split(',')[0]} ps on the clock")
    column = [line.split(",")[0].strip() for line in re.findall(r'"([^"]*)"', rows)]
    return (f"{name}(input_transition) {{\n"
            f'{indent}index_1("{transitions}");\n'
            f'{indent}values("{", ".join(column)}");')


def first_row(match):
    # A clock-to-output table keeps its row at 0 ps on the clock, over load
    name, template, indent, clocks, loads, rows = match.groups()
    if float(clocks.split(",")[0]) != 0:
        sys.exit(f"a clock-to-output table starts at {clocks.split(',')[0]} ps on the clock")
    row = re.search(r'"([^"]*)"', rows).group(1)
    return (f"{name}({template}) {{\n"
            f'{indent}index_1("{loads}");\n'
            f'{indent}values("{row}");')


def main():
    parser = argparse.ArgumentParser(description="Write a view whose checks and clock-to-output delays "
                                                 "ignore the clock transition")
    parser.add_argument("view", help="view with tables over the input and clock transitions")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()

    text, checks = CHECK.subn(first_column, text)
    text, delays = CLOCKED.subn(first_row, text)
    if checks == 0 or delays == 0:
        sys.exit(f"{args.view}: {checks} check and {delays} clock-to-output tables over the clock transition")

    # Template of the checks over the input transition alone
    template = re.search(r'  lu_table_template\(check_transition\) \{\n.*?index_1\("([^"]*)"\);\n.*?  \}\n',
                         text, re.S)
    if not template:
        sys.exit(f"{args.view}: no template check_transition")
    text = (text[:template.end()] +
            "  lu_table_template(input_transition) {\n"
            "    variable_1 : constrained_pin_transition;\n"
            f'    index_1("{template.group(1)}");\n'
            "  }\n" + text[template.end():])
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: {checks} checks and {delays} clock-to-output tables at 0 ps on the clock alone")


if __name__ == "__main__":
    main()
