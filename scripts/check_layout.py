#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py: domain regions, rails, SLVT share, flat utilization
# ----------------------------------------------------------------------------
import argparse
import os
import shutil
import subprocess
import sys
from collections import Counter

try:
    import odb
except ImportError:
    odb = None

TOP         = "xfp"
PARTITION   = "xfp_automaton"
ODB_MAGIC   = b"EHTABDAN"
SHOWN       = 5

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLVT_LIMIT_PCT     = 25.0
SLVT_SUFFIX        = "_SL"
UTILIZATION_TARGET = 52.0

RAILS = {
    TOP:       {"POWER": "VDD",    "GROUND": "VSS"},
    PARTITION: {"POWER": "VDD_PF", "GROUND": "VSS"},
}


class Report:
    def __init__(self, listing):
        self.failed = 0
        self.listing = listing

    def item(self, passed, name, text, misses=()):
        # Each miss is an instance name and what is wrong with it
        if not passed:
            self.failed += 1
        names = [instance for instance, _ in misses]
        shown = f" ({', '.join(names[:SHOWN])}{' and more' if len(names) > SHOWN else ''})" if names else ""
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}{shown}")
        if self.listing:
            for instance, reason in misses:
                self.listing.write(f"{name} {instance} {reason}\n")

    def figure(self, name, text):
        print(f"INFO  {name}: {text}")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_block(path, level):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise InputError(f"{path} is not an OpenROAD database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != level:
        raise InputError(f"{path} holds {block.getName()}, not {level}")
    return block


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def area_um2(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale


def is_partition(inst):
    return inst.getMaster().getName() == PARTITION


def has_logic(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


# ----------------------------------------------------------------------------
# Region and rail
# ----------------------------------------------------------------------------
def rail_miss(inst, rails):
    # Why the instance is off its rails, or None
    found = set()
    wrong = []
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind not in rails:
            continue
        found.add(kind)
        net = iterm.getNet()
        if net is None or net.getName() != rails[kind]:
            wrong.append((iterm.getMTerm().getName(), net.getName() if net else None))
    if found != set(rails):
        return "missing supply pin"
    if wrong and all(net is None for _, net in wrong) and len(wrong) == len(rails):
        return "unconnected"
    return ", ".join(f"{pin} on {net or 'no net'}" for pin, net in wrong) or None


def rail_item(report, name, insts, rails):
    misses = [(inst.getName(), reason) for inst in insts for reason in [rail_miss(inst, rails)] if reason]
    reasons = Counter(reason for _, reason in misses)
    summary = ", ".join(f"{count} {reason}" for reason, count in reasons.most_common(3))
    report.item(not misses, name,
                f"{len(misses)} of {len(insts)} instances off {rails['POWER']} and {rails['GROUND']}"
                + (f": {summary}" if misses else ""),
                misses)


def check_top(report, stage, block, partition_block):
    name = f"{stage}/{TOP}"
    partitions = [inst for inst in block.getInsts() if is_partition(inst)]
    if len(partitions) != 1:
        raise InputError(f"{TOP} holds {len(partitions)} instances of {PARTITION}, not one")
    partition = partitions[0]
    outline = box_of(partition.getBBox())

    die = box_of(partition_block.getDieArea())
    master = partition.getMaster()
    same = (die[2] - die[0], die[3] - die[1]) == (master.getWidth(), master.getHeight())
    report.item(same and partition.isPlaced(), f"{name}/partition_outline",
                f"{partition.getName()} {'placed' if partition.isPlaced() else 'not placed'}, "
                f"master {master.getWidth()} x {master.getHeight()}, partition die {die[2] - die[0]} x {die[3] - die[1]} dbu")

    supply = rail_miss(partition, RAILS[PARTITION])
    report.item(supply is None, f"{name}/partition_supply",
                f"{partition.getName()} {supply or 'on VDD_PF and VSS'}")

    others = [inst for inst in block.getInsts() if not is_partition(inst)]
    region = [(inst.getName(), "unplaced" if not inst.isPlaced() else "inside")
              for inst in others if not inst.isPlaced() or overlap(box_of(inst.getBBox()), outline)]
    report.item(not region, f"{name}/region",
                f"{len(region)} of {len(others)} instances unplaced or inside the partition's outline", region)

    rail_item(report, f"{name}/rail", others, RAILS[TOP])


def check_partition(report, stage, block):
    name = f"{stage}/{PARTITION}"
    die = box_of(block.getDieArea())
    insts = list(block.getInsts())
    region = [(inst.getName(), "unplaced" if not inst.isPlaced() else "outside")
              for inst in insts if not inst.isPlaced() or not inside(box_of(inst.getBBox()), die)]
    report.item(not region, f"{name}/region",
                f"{len(region)} of {len(insts)} instances unplaced or outside the partition's die", region)

    rail_item(report, f"{name}/rail", insts, RAILS[PARTITION])


# ----------------------------------------------------------------------------
# SLVT share and flat utilization
# ----------------------------------------------------------------------------
def check_slvt(report, stage, block):
    # Taps, fill and decap carry no logic and are not counted
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and has_logic(inst.getMaster())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    if not cells:
        raise InputError(f"{block.getName()} holds no logic cells")
    share = 100.0 * slvt / len(cells)
    report.item(share <= SLVT_LIMIT_PCT, f"{stage}/{block.getName()}/slvt",
                f"{share:.1f}% ({slvt} of {len(cells)} cells, at most {SLVT_LIMIT_PCT:.0f}%)")


def occupied_um2(block):
    # Cells, taps and macros, with the partition left out and fill and decap
    # (CORE SPACER) too, because a final database is full of them
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_partition(inst) or master.getType() == "CORE_SPACER":
            continue
        total += area_um2(block, master)
    return total


def report_utilization(report, stage, top_block, partition_block):
    core = box_of(top_block.getCoreArea())
    scale = top_block.getDbUnitsPerMicron()
    core_um2 = (core[2] - core[0]) / scale * (core[3] - core[1]) / scale
    if core_um2 <= 0:
        raise InputError(f"{TOP} has an empty core area")
    top_um2 = occupied_um2(top_block)
    partition_um2 = occupied_um2(partition_block)
    flat = 100.0 * (top_um2 + partition_um2) / core_um2
    report.figure(f"{stage}/utilization",
                  f"{flat:.1f}% flat ({top_um2:.0f} um2 at the top and {partition_um2:.0f} um2 in the partition "
                  f"over a core of {core_um2:.0f} um2, target {UTILIZATION_TARGET:.0f}%)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check domain regions, rails, SLVT share and flat utilization.")
    parser.add_argument("--placed", nargs=2, metavar=("TOP", "PARTITION"), help="placed .odb of both levels")
    parser.add_argument("--final", nargs=2, metavar=("TOP", "PARTITION"), help="final .odb of both levels")
    parser.add_argument("--list", help="file that receives every miss, one a line")
    arguments = parser.parse_args()
    stages = [(stage, paths) for stage, paths in (("placed", arguments.placed), ("final", arguments.final)) if paths]
    if not stages:
        raise InputError("give --placed or --final, or both")

    listing = open(arguments.list, "w") if arguments.list else None
    report = Report(listing)
    for stage, (top_path, partition_path) in stages:
        top_block = read_block(top_path, TOP)
        partition_block = read_block(partition_path, PARTITION)
        print(f"{stage}: {top_path} {partition_path}")
        check_top(report, stage, top_block, partition_block)
        check_partition(report, stage, partition_block)
        check_slvt(report, stage, top_block)
        check_slvt(report, stage, partition_block)
        report_utilization(report, stage, top_block, partition_block)
    if listing:
        listing.close()

    if report.failed:
        print(f"LAYOUT FAIL: {report.failed} items failed")
        return 1
    print("LAYOUT PASS")
    return 0


if __name__ == "__main__":
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("LAYOUT FAIL: neither the odb module nor openroad is available")
            sys.exit(1)
        result = subprocess.run([openroad, "-python", "-no_init", "-exit", os.path.abspath(__file__)] + sys.argv[1:],
                                stdout=subprocess.PIPE, text=True)
        sys.stdout.write(result.stdout)
        # Only a printed verdict counts, so a session that stops early fails
        lines = result.stdout.strip().splitlines()
        if result.returncode == 0 and (not lines or lines[-1] != "LAYOUT PASS"):
            print("LAYOUT FAIL: openroad ended without a verdict")
            sys.exit(1)
        sys.exit(result.returncode)
    try:
        sys.exit(main())
    except InputError as error:
        print(f"LAYOUT FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"LAYOUT FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
