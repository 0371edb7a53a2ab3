#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: placed database with planted floorplan faults
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit make_bad.py GOOD.odb BAD.odb
# scripts/check_floorplan.py must then fail on BAD.odb with the items that
# this script prints.
import os
import sys

import odb


def first_macro(block):
    macros = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fakeram")]
    return sorted(macros, key=lambda inst: inst.getName())[0]


def move_pin(block, bterm, layer, box):
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, *box)
    bpin.setPlacementStatus("PLACED")


def pin_layer(bterm):
    return bterm.getBPins()[0].getBoxes()[0].getTechLayer()


def main(good, bad):
    db = odb.dbDatabase.create()
    odb.read_db(db, good)
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()
    step = block.getDbUnitsPerMicron()
    planted = []

    # Macro turned away from its logic and moved into the rows beside it
    macro = first_macro(block)
    x, y = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("MY" if macro.getOrient() == "R0" else "R0")
    macro.setLocation(x + 3 * step, y)
    macro.setPlacementStatus("FIRM")
    planted.append(f"orientation/{macro.getName()}")
    planted.append(f"keepout/halo/{macro.getName()}")

    # Ingress or partition pin moved to the east edge
    ports = sorted((b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")),
                   key=lambda b: b.getName())
    moved = next(b for b in ports if b.getName().startswith(("s_axis_", "event_")))
    layer = pin_layer(moved)
    middle = (die.yMin() + die.yMax()) // 2
    move_pin(block, moved, layer, (die.xMax() - 48, middle, die.xMax(), middle + 48))
    planted.append("pins/ingress" if moved.getName().startswith("s_axis_") else "pins/partition")

    # Register or table pin raised one layer above the level's signal layers
    raised = next(b for b in ports if b.getName().startswith(("reg_addr", "table_address")))
    box = raised.getBPins()[0].getBoxes()[0]
    upper = tech.findLayer("M8" if block.getName() == "xfp" else "M6")
    move_pin(block, raised, upper, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    planted.append("layers/pins")

    # One scan flop cut from its chain
    flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")),
                   key=lambda inst: inst.getName())
    for inst in flops:
        scan_input = inst.findITerm("SI")
        if scan_input is not None and scan_input.getNet() is not None:
            scan_input.disconnect()
            planted.append("scan/count")
            break

    odb.write_db(db, bad)
    for item in planted:
        print(f"planted {item}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit make_bad.py GOOD.odb BAD.odb")
        code = 1
    else:
        main(sys.argv[1], sys.argv[2])
        code = 0
    sys.stdout.flush()
    os._exit(code)
