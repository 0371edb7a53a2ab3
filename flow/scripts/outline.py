# ----------------------------------------------------------------------------
# outline.py: die outlines of both levels from the synthesized areas
# ----------------------------------------------------------------------------
import argparse
import math
import os
import re

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
UTILIZATION      = 0.52
ASPECT           = 4.0
AUTOMATON_SOUTH  = 6.48
CORE_MARGIN      = 1.08
MACRO_HEIGHT     = 42.0
STACK_GAP_MIN    = 4.32

# Heights are kept on 2.16 um, a multiple of the row height (0.27) and of the
# M4 pitch (0.048). The partition's west edge is kept on 1.728 um, a multiple
# of the site width and of the M3, M5 and M7 pitches, so that its pins sit on
# the top level's tracks.
HEIGHT_GRID      = 2.16
WEST_GRID        = 1.728

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS       = ("xfp", "xfp_automaton")


def lef_sizes():
    sizes = {}
    lef_dir = os.path.join(PLATFORM_DIR, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def cell_counts(stat_file):
    """Flat count of each library cell in a yosys stat report."""
    with open(stat_file) as report:
        text = report.read()
    hierarchy = text.rfind("=== design hierarchy ===")
    if hierarchy >= 0:
        text = text[hierarchy:]
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$", text, re.MULTILINE):
        count, cell = int(match.group(1)), match.group(2)
        if cell.endswith(("_L", "_R", "_SL")) and "ASAP7" in cell or cell.startswith("fakeram"):
            counts[cell] = count
    return counts


def level_areas(stat_file, sizes):
    cells = 0.0
    macros = 0.0
    for cell, count in cell_counts(stat_file).items():
        # Each flop becomes the scan flop of the same drive after synthesis.
        scan = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", cell)
        width, height = sizes[scan]
        if cell.startswith("fakeram"):
            macros += count * width * height
        else:
            cells += count * width * height
    return cells, macros


def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes()
    areas = {}
    for level in LEVELS:
        stat = os.path.join(args.flow_build, level, "reports", "asap7", level, "base", "synth_stat.txt")
        areas[level] = level_areas(stat, sizes)
    total = sum(cells + macros for cells, macros in areas.values())

    # Flat core at the starting utilization, solved for a 4:1 die, and never
    # lower than two stacked SRAM rows with their blockage between them.
    margins = 2 * CORE_MARGIN
    b = -(ASPECT * margins + margins)
    c = margins * margins - total / UTILIZATION
    height = (-b + math.sqrt(b * b - 4 * ASPECT * c)) / (2 * ASPECT)
    lowest = math.ceil((2 * MACRO_HEIGHT + STACK_GAP_MIN + margins) / HEIGHT_GRID) * HEIGHT_GRID
    height = max(snap(height, HEIGHT_GRID), lowest)
    width = ASPECT * height

    # The partition spans the east end from just above the south edge to the
    # north edge of the core, and is as wide as its own layout at the
    # starting utilization needs.
    cells_pf, macros_pf = areas["xfp_automaton"]
    automaton_height = height - AUTOMATON_SOUTH - CORE_MARGIN
    automaton_core = (cells_pf + macros_pf) / UTILIZATION
    automaton_width = automaton_core / (automaton_height - margins) + margins
    automaton_x = snap(width - CORE_MARGIN - automaton_width, WEST_GRID)
    automaton_width = width - CORE_MARGIN - automaton_x

    # Report the basis
    cells_top, macros_top = areas["xfp"]
    print(f"cells top {cells_top:.1f} um2, partition {cells_pf:.1f} um2 (scan flops at SDFH area)")
    print(f"macros top {macros_top:.1f} um2, partition {macros_pf:.1f} um2")
    core = (width - margins) * (height - margins)
    automaton_core = (automaton_width - margins) * (automaton_height - margins)
    print(f"die {width:.3f} x {height:.3f} um, flat utilization {100 * total / core:.1f}%")
    print(f"partition at x {automaton_x:.3f} ({automaton_x / width:.3f} of the width), "
          f"{automaton_width:.3f} x {automaton_height:.3f} um, "
          f"utilization {100 * (cells_pf + macros_pf) / automaton_core:.1f}%")

    text = "# outline.mk: written by flow/scripts/outline.py\n"
    for level, (level_width, level_height) in (
        ("xfp", (width, height)),
        ("xfp_automaton", (automaton_width, automaton_height)),
    ):
        text += f"XFP_DIE_{level} = 0 0 {level_width:.3f} {level_height:.3f}\n"
        text += (f"XFP_CORE_{level} = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
                 f"{level_width - CORE_MARGIN:.3f} {level_height - CORE_MARGIN:.3f}\n")
    text += f"export XFP_AUTOMATON_ORIGIN = {automaton_x:.3f} {AUTOMATON_SOUTH:.3f}\n"
    old = None
    if os.path.exists(args.output):
        with open(args.output) as current:
            old = current.read()
    if text != old:
        with open(args.output, "w") as output:
            output.write(text)
        print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
