#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: timing view with the transition tables taken out
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def first_row(match):
    # A 2-D delay table keeps its row at the first transition, over load
    name, template, second, rows = match.groups()
    row = re.search(r'"([^"]*)"', rows).group(1)
    return (f"{name}({template}) {{\n"
            f'          index_1("{second}");\n'
            f'          values("{row}");')


def main():
    parser = argparse.ArgumentParser(description="Write a view whose checks and delays ignore the transitions")
    parser.add_argument("view", help="view with tables over the input and clock transitions")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()

    # Each check keeps its value at the first input and clock transition,
    # as one scalar
    text, checks = re.subn(r'((?:rise|fall)_constraint)\(check_transition\) \{\n\s*index_1\("[^"]*"\);\n'
                           r'\s*index_2\("[^"]*"\);\n(\s*)values\("([^",]*),[^)]*\);',
                           r'\1(scalar) {\n\2values("\3");', text)
    text, delays = re.subn(r'(\w+)\((\w+)_(?:input|clock)_transition\) \{\n\s*index_1\("[^"]*"\);\n'
                           r'\s*index_2\("([^"]*)"\);\n\s*values\(((?:\s*"[^"]*",?\s*\\?)+)\);',
                           first_row, text)
    if checks == 0 or delays == 0:
        sys.exit(f"{args.view}: {checks} check and {delays} delay tables over the transitions")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: {checks} checks and {delays} delay tables at the first transition alone")


if __name__ == "__main__":
    main()
