#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import os
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION   = "xfp_automaton"
ODB_MAGIC   = b"EHTABDAN"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT         = 52.0
UTILIZATION_BAND_PCT    = 4.0
KEEPOUT_UM              = 1.0
STACKED_MACRO_HEIGHT_UM = 42.0
EDGE_TOLERANCE_UM       = 0.5

# Logic that sits under a macro may lie up to a quarter of its width on the
# far side of its centre and still count as faced.
FACING_SLACK = 0.25

TOP_LAYER = {"xfp": "M7", PARTITION: "M5"}

# Chains of each level by clock, as the flow settings give them, and all the
# chains from scan_in to scan_out, the partition's included at the top
OWN_CHAINS       = {"xfp": {"clk": 10, "reg_clk": 1}, PARTITION: {"clk": 5}}
CHAIN_COUNT      = {"xfp": 16, PARTITION: 5}
REGISTER_CHAIN   = 10
PARTITION_CHAINS = range(11, 16)

# The longest chain sets the shift time, so no chain on the core clock may
# exceed the mean of the core clock's chains, the partition's included at the
# top, by more than this
CHAIN_BALANCE_PCT = 5.0


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, text):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    def note(self, text):
        print(f"note: {text}")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_database(path, lefs):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        with open(path, "rb") as handle:
            if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
                raise InputError(f"{path} is not an OpenROAD database")
        odb.read_db(db, path)
    elif path.endswith(".def"):
        with open(path, errors="replace") as handle:
            words = handle.read().split()
        if "DESIGN" not in words or "END" not in words:
            raise InputError(f"{path} is not a DEF")
        if not lefs:
            raise InputError("a DEF needs the technology and cell LEFs (--lef)")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise InputError(f"{lef} does not exist")
            odb.read_lef(db, lef)
        if odb.read_def(db.getTech(), path) is None:
            raise InputError(f"{path} could not be read as DEF")
    else:
        raise InputError(f"{path} is neither .odb nor .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{path} holds no design")
    return db, chip.getBlock()


def flow_settings(config):
    if not os.path.isfile(config):
        raise InputError(f"{config} does not exist")
    names = ["MAX_ROUTING_LAYER", "XFP_SCAN_CHAINS", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]
    lines = [f"include {config}"]
    lines += [f"$(info {name}=$({name}))" for name in names]
    lines += ["settings: ; @:", ""]
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "settings"],
                            input="\n".join(lines), text=True, capture_output=True,
                            cwd=PROJECT_DIR, env=environment)
    if result.returncode != 0:
        raise InputError(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            settings[name] = value.strip()
    return settings


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, width, height):
    return microns(block, width) * microns(block, height)


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_partition(inst):
    return inst.getMaster().getName() == PARTITION


def cell_area(block):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = area_um2(block, master.getWidth(), master.getHeight())
        if master.isBlock():
            macros += size
        elif master.isCore() or master.isEndCap():
            cells += size
    return cells, macros


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def uncovered_length(span, covers):
    # Length of the interval span that the intervals in covers leave open
    start, end = span
    open_length = 0
    for low, high in sorted(covers):
        if low > start:
            open_length += min(low, end) - start
        start = max(start, high)
        if start >= end:
            return open_length
    return open_length + max(0, end - start)


def rows_left_open(block, region, keepouts):
    # Row length inside region that no hard blockage or halo covers
    open_length = 0
    for row in block.getRows():
        row_box = box_of(row.getBBox())
        if not overlap(row_box, region):
            continue
        span = (max(row_box[0], region[0]), min(row_box[2], region[2]))
        covers = [(k[0], k[2]) for k in keepouts if k[1] <= row_box[1] and k[3] >= row_box[3]]
        open_length += uncovered_length(span, covers)
    return open_length


def hard_keepouts(block):
    keepouts = []
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            keepouts.append(box_of(blockage.getBBox()))
    for inst in block.getInsts():
        if is_macro(inst) and inst.getHalo() is not None:
            margins = inst.getTransformedHalo()
            box = box_of(inst.getBBox())
            keepouts.append((box[0] - margins.xMin(), box[1] - margins.yMin(),
                             box[2] + margins.xMax(), box[3] + margins.yMax()))
    return keepouts


def pin_side(box, outline):
    # Edge of outline that a pin box lies on, or None
    tolerance = outline["tolerance"]
    sides = []
    if abs(box[0] - outline["box"][0]) <= tolerance:
        sides.append("west")
    if abs(box[2] - outline["box"][2]) <= tolerance:
        sides.append("east")
    if abs(box[1] - outline["box"][1]) <= tolerance:
        sides.append("south")
    if abs(box[3] - outline["box"][3]) <= tolerance:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def port_box(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            boxes.append(box_of(shape))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def is_signal(sig_type):
    return sig_type not in ("POWER", "GROUND")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def in_band(value):
    return abs(value - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT


def check_utilization(report, level, block, partition_block):
    core = box_of(block.getCoreArea())
    core_area = area_um2(block, core[2] - core[0], core[3] - core[1])
    cells, macros = cell_area(block)
    band = f"{UTILIZATION_PCT - UTILIZATION_BAND_PCT:.0f} to {UTILIZATION_PCT + UTILIZATION_BAND_PCT:.0f}%"
    if level == PARTITION:
        value = 100.0 * (cells + macros) / core_area
        report.item(in_band(value), "utilization/partition",
                    f"{value:.1f}% of {core_area:.0f} um2 ({band})")
        return

    partitions = [inst for inst in block.getInsts() if is_partition(inst)]
    partition_area = sum(area_um2(block, i.getMaster().getWidth(), i.getMaster().getHeight())
                         for i in partitions)
    own_macros = macros - partition_area
    partition_cells, partition_macros = cell_area(partition_block)
    flat = 100.0 * (cells + own_macros + len(partitions) * (partition_cells + partition_macros)) / core_area
    own = 100.0 * (cells + own_macros) / (core_area - partition_area)
    report.item(in_band(flat), "utilization/flat",
                f"{flat:.1f}% of {core_area:.0f} um2, partition counted by its content ({band})")
    report.item(in_band(own), "utilization/top",
                f"{own:.1f}% of {core_area - partition_area:.0f} um2 outside the partition ({band})")


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
def check_keepouts(report, block, settings):
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = settings.get(name, "")
        try:
            halo = float(value)
        except ValueError:
            report.item(False, f"keepout/{name}", f"flow setting '{value}' is not a number")
            continue
        report.item(halo >= KEEPOUT_UM, f"keepout/{name}", f"{halo} um (at least {KEEPOUT_UM})")

    margin = int(KEEPOUT_UM * block.getDbUnitsPerMicron())
    keepouts = hard_keepouts(block)
    macros = [inst for inst in block.getInsts() if is_macro(inst) and not is_partition(inst)]
    for inst in macros:
        box = box_of(inst.getBBox())
        open_length = rows_left_open(block, grow(box, margin), keepouts) \
            - rows_left_open(block, box, keepouts)
        report.item(open_length <= 0, f"keepout/halo/{inst.getName()}",
                    f"{microns(block, open_length):.2f} um of rows within {KEEPOUT_UM} um are open to cells")

    stacked = 0
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            lower, upper = sorted((first, second), key=lambda inst: inst.getBBox().yMin())
            a = box_of(lower.getBBox())
            b = box_of(upper.getBBox())
            if not (a[0] < b[2] and b[0] < a[2]):
                continue
            stacked += 1
            name = f"keepout/stack/{lower.getName()}+{upper.getName()}"
            heights = [microns(block, m.getMaster().getHeight()) for m in (lower, upper)]
            tall = all(abs(h - STACKED_MACRO_HEIGHT_UM) < 0.01 for h in heights)
            gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            open_length = rows_left_open(block, gap, keepouts) if gap[3] > gap[1] else 0
            report.item(tall and open_length <= 0, name,
                        f"heights {heights[0]:.2f} and {heights[1]:.2f} um, "
                        f"{microns(block, open_length):.2f} um of rows open in the gap")
    if not stacked:
        report.note("no two macros share an x range")


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
TOP_PIN_RULES = [
    ("ingress", ("s_axis_",), "north", (0.0, 1.0 / 3.0)),
    ("verdict", ("m_axis_",), "south", (2.0 / 3.0, 1.0)),
    ("register", ("reg_",), "west", None),
    ("test", ("scan_", "test_mode"), "west", None),
]


def check_pins(report, level, block):
    die = box_of(block.getDieArea())
    outline = {"box": die, "tolerance": int(EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron())}
    width = die[2] - die[0]
    ports = [b for b in block.getBTerms() if is_signal(b.getSigType())]
    unplaced = [b.getName() for b in ports if port_box(b) is None]
    report.item(not unplaced, "pins/placed", f"{len(unplaced)} of {len(ports)} signal ports have no pin shape"
                + (f" ({', '.join(unplaced[:5])})" if unplaced else ""))

    if level == PARTITION:
        wrong = [b.getName() for b in ports if port_box(b) and pin_side(port_box(b), outline) not in ("west", "south")]
        report.item(not wrong, "pins/partition", f"{len(wrong)} ports off the west and south edges"
                    + (f" ({', '.join(wrong[:5])})" if wrong else ""))
        return

    for group, prefixes, side, span in TOP_PIN_RULES:
        members = [b for b in ports if b.getName().startswith(prefixes) and port_box(b)]
        wrong = []
        for bterm in members:
            box = port_box(bterm)
            position = (centre(box)[0] - die[0]) / width
            if pin_side(box, outline) != side or (span and not span[0] <= position <= span[1]):
                wrong.append(bterm.getName())
        where = f"{side} edge" + (f", x from {span[0]:.2f} to {span[1]:.2f} of the width" if span else "")
        report.item(members and not wrong, f"pins/{group}",
                    f"{len(wrong)} of {len(members)} ports outside the {where}"
                    + (f" ({', '.join(wrong[:5])})" if wrong else ""))


# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def nearest_side(box, outline):
    distances = {
        "west": box[0] - outline[0],
        "east": outline[2] - box[2],
        "south": box[1] - outline[1],
        "north": outline[3] - box[3],
    }
    return min(distances, key=distances.get)


def macro_pin_side(inst):
    # Edge of the placed macro that its signal pins lie on, if only one
    box = box_of(inst.getBBox())
    transform = inst.getTransform()
    sides = set()
    for mterm in inst.getMaster().getMTerms():
        if not is_signal(mterm.getSigType()):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = [corner.x() for corner in corners]
                ys = [corner.y() for corner in corners]
                sides.add(nearest_side((min(xs), min(ys), max(xs), max(ys)), box))
    return sides.pop() if len(sides) == 1 else None


def logic_centre(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        mterm = iterm.getMTerm()
        if net is None or not is_signal(net.getSigType()) or mterm.getSigType() == "CLOCK" or mterm.getName() == "clk":
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getId() == inst.getId() or is_macro(cell) or not cell.isPlaced():
                continue
            points.append(centre(box_of(cell.getBBox())))
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def check_orientation(report, block):
    for inst in block.getInsts():
        if not is_macro(inst) or is_partition(inst):
            continue
        name = f"orientation/{inst.getName()}"
        side = macro_pin_side(inst)
        logic = logic_centre(inst)
        if side is None or logic is None:
            report.item(False, name, "pins on more than one edge, or no placed logic on its nets")
            continue
        box = box_of(inst.getBBox())
        middle = centre(box)
        normal = NORMALS[side]
        offset = (logic[0] - middle[0]) * normal[0] + (logic[1] - middle[1]) * normal[1]
        extent = abs(normal[0]) * (box[2] - box[0]) + abs(normal[1]) * (box[3] - box[1])
        report.item(offset > -FACING_SLACK * extent, name,
                    f"{inst.getOrient()}, pins on the {side} edge, logic centre "
                    f"{microns(block, offset):+.1f} um from the macro centre towards them")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) or "clamp_and" in inst.getName()


def output_iterms(inst):
    return [i for i in inst.getITerms() if i.isOutputSignal()]


def bus_bit(name, stem):
    if not name.startswith(stem + "["):
        return None
    return int(name[len(stem) + 1:-1])


def next_links(net):
    # Scan inputs, partition scan inputs and scan outputs that a net reaches
    # through repeaters and the partition clamps
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            bit = bus_bit(bterm.getName(), "scan_out")
            if bit is not None:
                found.append(("port", bit))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                continue
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst))
            elif is_partition(inst) and bus_bit(pin, "scan_in") is not None:
                found.append(("partition", (inst, bus_bit(pin, "scan_in"))))
            elif is_repeater(inst):
                pending.extend(o.getNet() for o in output_iterms(inst))
    return found


def clock_root(inst):
    # Clock port behind a flop's clock pin, through repeaters and clock gates
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        if source.getMaster().getName().startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif is_repeater(source):
            inputs = [i for i in source.getITerms() if i.isInputSignal()]
            net = inputs[0].getNet() if inputs else None
        else:
            return None
    return None


def trace_chain(block, bterm):
    # Flops, partitions and the scan output of the chain from one scan input
    chain = {"flops": [], "partitions": [], "end": None, "fault": None}
    net = bterm.getNet()
    seen = set()
    while True:
        links = next_links(net)
        if len(links) != 1:
            chain["fault"] = f"{len(links)} next elements after {len(chain['flops'])} flops"
            return chain
        kind, item = links[0]
        if kind == "port":
            chain["end"] = item
            return chain
        if kind == "partition":
            inst, bit = item
            chain["partitions"].append((inst.getName(), bit))
            outputs = [i for i in inst.getITerms() if i.getMTerm().getName() == f"scan_out[{bit}]"]
            net = outputs[0].getNet() if outputs else None
            continue
        if item.getId() in seen:
            chain["fault"] = "loop"
            return chain
        seen.add(item.getId())
        chain["flops"].append(item)
        outputs = output_iterms(item)
        net = outputs[0].getNet() if outputs else None


def check_balance(report, lengths):
    # lengths: flops of each core clock chain by index, None where untraced
    untraced = sorted(index for index, length in lengths.items() if length is None)
    if untraced or not lengths:
        report.item(False, "scan/balance", "core clock chains not all traced"
                    + (f" (chains {', '.join(str(index) for index in untraced)})" if untraced else ""))
        return
    mean = sum(lengths.values()) / len(lengths)
    longest = max(lengths, key=lambda index: lengths[index])
    excess = 100.0 * (lengths[longest] / mean - 1.0) if mean else float("inf")
    report.item(excess <= CHAIN_BALANCE_PCT, "scan/balance",
                f"longest core clock chain {longest} holds {lengths[longest]} flops, {excess:.1f}% over "
                f"the mean of {len(lengths)} chains ({mean:.1f}), limit {CHAIN_BALANCE_PCT:.0f}%; "
                f"{min(lengths.values())} to {lengths[longest]} flops")


def check_scan(report, level, block, settings, partition_block=None):
    words = settings.get("XFP_SCAN_CHAINS", "").split()
    try:
        configured = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    except (ValueError, IndexError):
        configured = None
    report.item(configured == OWN_CHAINS[level], "scan/settings",
                f"XFP_SCAN_CHAINS '{' '.join(words)}', expected "
                + ", ".join(f"{count} on {clock}" for clock, count in OWN_CHAINS[level].items()))

    inputs = sorted((b for b in block.getBTerms() if bus_bit(b.getName(), "scan_in") is not None),
                    key=lambda b: bus_bit(b.getName(), "scan_in"))
    partition_lengths = {}
    if partition_block is not None:
        for bterm in partition_block.getBTerms():
            bit = bus_bit(bterm.getName(), "scan_in")
            if bit is not None:
                inner = trace_chain(partition_block, bterm)
                partition_lengths[bit] = None if inner["fault"] else len(inner["flops"])

    stitched = 0
    core_lengths = {}
    for bterm in inputs:
        index = bus_bit(bterm.getName(), "scan_in")
        chain = trace_chain(block, bterm)
        name = f"scan/chain{index}"
        core_clock = not (level == "xfp" and index == REGISTER_CHAIN)
        if chain["fault"]:
            report.item(False, name, chain["fault"])
            if core_clock:
                core_lengths[index] = None
            continue
        stitched += 1
        if core_clock:
            inner = [partition_lengths.get(bit) for _, bit in chain["partitions"]]
            core_lengths[index] = None if None in inner else len(chain["flops"]) + sum(inner)
        clocks = {clock_root(flop) for flop in chain["flops"]}
        last = chain["flops"][-1].getName() if chain["flops"] else ""
        problems = []
        if chain["end"] != index:
            problems.append(f"ends at scan_out[{chain['end']}]")
        if chain["flops"] and chain["partitions"]:
            problems.append("crosses from VDD into VDD_PF")
        if level == "xfp" and (index in PARTITION_CHAINS) != bool(chain["partitions"]):
            problems.append(f"partition chains are {PARTITION_CHAINS[0]} to {PARTITION_CHAINS[-1]}")
        if len(clocks) > 1:
            problems.append(f"mixes clocks {sorted(str(c) for c in clocks)}")
        expected_clock = "reg_clk" if level == "xfp" and index == REGISTER_CHAIN else "clk"
        if chain["flops"] and clocks != {expected_clock}:
            problems.append(f"clocked by {sorted(str(c) for c in clocks)}, not {expected_clock}")
        if "stage_one" in last:
            problems.append("ends on a synchronizer's first stage")
        through = [f"{inst} chain {bit} of {partition_lengths.get(bit, 'unknown')} flops"
                   for inst, bit in chain["partitions"]]
        where = f"{len(chain['flops'])} flops" + (f", through {', '.join(through)}" if through else "")
        report.item(not problems, name, where + ("; " + "; ".join(problems) if problems else ""))
    report.item(stitched == CHAIN_COUNT[level], "scan/count",
                f"{stitched} chains from scan_in to scan_out (expected {CHAIN_COUNT[level]})")
    check_balance(report, core_lengths)


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def check_layers(report, level, db, block, settings):
    tech = db.getTech()
    target = TOP_LAYER[level]
    configured = settings.get("MAX_ROUTING_LAYER", "")
    report.item(configured == target, "layers/setting", f"MAX_ROUTING_LAYER {configured or 'unset'} (expected {target})")

    highest = layer_level(tech, target)
    above = []
    for bterm in block.getBTerms():
        if not is_signal(bterm.getSigType()):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > highest:
                    above.append(bterm.getName())
    report.item(not above, "layers/pins", f"{len(above)} signal pins above {target}"
                + (f" ({', '.join(sorted(set(above))[:5])})" if above else ""))

    if level == "xfp":
        partition_top = layer_level(tech, TOP_LAYER[PARTITION])
        for master in {inst.getMaster() for inst in block.getInsts() if is_partition(inst)}:
            high = [m.getName() for m in master.getMTerms() if is_signal(m.getSigType())
                    and any(s.getTechLayer().getRoutingLevel() > partition_top
                            for p in m.getMPins() for s in p.getGeometry())]
            report.item(not high, "layers/partition_pins",
                        f"{len(high)} partition signal pins above {TOP_LAYER[PARTITION]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed level of xfp to its floorplan and scan targets.")
    parser.add_argument("database", help="placed .odb, or .def with --lef")
    parser.add_argument("--level", choices=["xfp", PARTITION], help="default: the database's top block")
    parser.add_argument("--config", help="ORFS config.mk of the level (default: flow/LEVEL/config.mk)")
    parser.add_argument("--partition", help="placed partition .odb, for flat utilization at the top "
                        "(default: the partition's 3_place.odb under build/flow)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    arguments = parser.parse_args()

    report = Report()
    db, block = read_database(arguments.database, arguments.lef)
    level = arguments.level or block.getName()
    if level not in TOP_LAYER:
        raise InputError(f"{block.getName()} is not a level of xfp; give --level")
    config = arguments.config or os.path.join(PROJECT_DIR, "flow", level, "config.mk")
    settings = flow_settings(config)

    partition_block = None
    if level == "xfp":
        partition_path = arguments.partition or os.path.join(
            PROJECT_DIR, "build", "flow", PARTITION, "results", "asap7", PARTITION, "base", "3_place.odb")
        _, partition_block = read_database(partition_path, arguments.lef)

    print(f"{level}: {arguments.database}")
    check_utilization(report, level, block, partition_block)
    check_keepouts(report, block, settings)
    check_pins(report, level, block)
    check_orientation(report, block)
    check_scan(report, level, block, settings, partition_block)
    check_layers(report, level, db, block, settings)

    if report.failed:
        print(f"FLOORPLAN FAIL {level}: {report.failed} items failed")
        return 1
    print(f"FLOORPLAN PASS {level}")
    return 0


def finish(code):
    # openroad -python returns 0 from sys.exit, so leave through os._exit
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


if __name__ == "__main__":
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FLOORPLAN FAIL: neither the odb module nor openroad is available")
            sys.exit(1)
        result = subprocess.run([openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
        sys.exit(result.returncode)
    try:
        finish(main())
    except InputError as error:
        print(f"FLOORPLAN FAIL: {error}")
        finish(1)
    except Exception as error:
        print(f"FLOORPLAN FAIL: {type(error).__name__}: {error}")
        finish(1)
