#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: small databases of both levels with planted layout faults
# ----------------------------------------------------------------------------
# Run as: openroad -python -no_init -exit make_bad.py OUTPUT_DIR
# scripts/check_layout.py must then fail on OUTPUT_DIR/xfp.odb and
# OUTPUT_DIR/xfp_automaton.odb with the items that this script prints.
import os
import re
import sys
import tempfile

import odb

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF     = "asap7_tech_1x_201209.lef"
CELL_LEFS    = {
    "BUFx2_ASAP7_75t_R":   "asap7sc7p5t_28_R_1x_220121a.lef",
    "TAPCELL_ASAP7_75t_R": "asap7sc7p5t_28_R_1x_220121a.lef",
    "BUFx2_ASAP7_75t_SL":  "asap7sc7p5t_28_SL_1x_220121a.lef",
}

# ----------------------------------------------------------------------------
# Sizes in um
# ----------------------------------------------------------------------------
TOP_WIDTH        = 60.0
HEIGHT           = 10.8
MARGIN           = 1.08
PARTITION_WIDTH  = 20.0
PARTITION_X      = TOP_WIDTH - MARGIN - PARTITION_WIDTH

PARTITION_LEF = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO xfp_automaton
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {PARTITION_WIDTH} BY {HEIGHT - 2 * MARGIN} ;
  PIN event_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.1 ;
    END
  END event_valid
  PIN VDD_PF
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1 1 2 {HEIGHT - 2 * MARGIN - 1} ;
    END
  END VDD_PF
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 4 1 5 {HEIGHT - 2 * MARGIN - 1} ;
    END
  END VSS
END xfp_automaton
END LIBRARY
"""


def cell_lef(folder):
    # Header of the platform's cell LEF and the few masters the cases use
    parts = []
    for master, name in CELL_LEFS.items():
        with open(os.path.join(PLATFORM_LEF, name)) as handle:
            text = handle.read()
        if not parts:
            parts.append(text[text.index("VERSION"):text.index("MACRO")])
        found = re.search(rf"^MACRO {master}\n.*?^END {master}\n", text, re.S | re.M)
        parts.append(found.group(0))
    path = os.path.join(folder, "cells.lef")
    with open(path, "w") as handle:
        handle.write("".join(parts) + "END LIBRARY\n")
    return path


def new_database(folder):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM_LEF, TECH_LEF))
    odb.read_lef(db, cell_lef(folder))
    path = os.path.join(folder, "partition.lef")
    with open(path, "w") as handle:
        handle.write(PARTITION_LEF)
    odb.read_lef(db, path)
    return db


def dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def new_block(db, name, width, height):
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, name)
    block.setDieArea(odb.Rect(0, 0, dbu(block, width), dbu(block, height)))
    nets = {}
    for net_name, kind in (("VDD", "POWER"), ("VDD_PF", "POWER"), ("VSS", "GROUND")):
        net = odb.dbNet.create(block, net_name)
        net.setSigType(kind)
        net.setSpecial()
        nets[net_name] = net
    return block, nets


def set_core(block, width, height):
    block.setCoreArea(odb.Rect(dbu(block, MARGIN), dbu(block, MARGIN),
                               dbu(block, width - MARGIN), dbu(block, height - MARGIN)))


def find_master(db, name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master is not None:
            return master
    raise RuntimeError(f"no master {name}")


def place(db, block, nets, name, master, x, y, power="VDD"):
    inst = odb.dbInst.create(block, find_master(db, master), name)
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind == "POWER":
            iterm.connect(nets[power])
        elif kind == "GROUND":
            iterm.connect(nets["VSS"])
    return inst


def make_top(folder, output):
    db = new_database(folder)
    block, nets = new_block(db, "xfp", TOP_WIDTH, HEIGHT)
    set_core(block, TOP_WIDTH, HEIGHT)
    place(db, block, nets, "u_automaton", "xfp_automaton", PARTITION_X, MARGIN, power="VDD_PF")
    for index in range(6):
        place(db, block, nets, f"u_front/buffer{index}", "BUFx2_ASAP7_75t_R", 2.0 + 3 * index, 2.16)
    place(db, block, nets, "tap0", "TAPCELL_ASAP7_75t_R", MARGIN, MARGIN)

    # Cell moved into the partition's outline
    place(db, block, nets, "u_verdict/moved", "BUFx2_ASAP7_75t_R", PARTITION_X + 4.0, 4.32)

    # Cell on the switched rail
    place(db, block, nets, "u_stack/on_switched", "BUFx2_ASAP7_75t_R", 22.0, 2.16, power="VDD_PF")
    odb.write_db(db, output)
    return ["xfp/region", "xfp/rail"]


def make_partition(folder, output):
    db = new_database(folder)
    block, nets = new_block(db, "xfp_automaton", PARTITION_WIDTH, HEIGHT - 2 * MARGIN)
    for index in range(4):
        place(db, block, nets, f"buffer{index}", "BUFx2_ASAP7_75t_R", 2.0 + 3 * index, 2.16, power="VDD_PF")
    place(db, block, nets, "tap0", "TAPCELL_ASAP7_75t_R", 0.54, 0.54, power="VDD_PF")

    # Two SLVT cells of seven is over a quarter
    for index in range(2):
        place(db, block, nets, f"fast{index}", "BUFx2_ASAP7_75t_SL", 2.0 + 3 * index, 4.32, power="VDD_PF")

    # Cell on the always-on rail
    place(db, block, nets, "on_always_on", "BUFx2_ASAP7_75t_R", 10.0, 4.32, power="VDD")
    odb.write_db(db, output)
    return ["xfp_automaton/rail", "xfp_automaton/slvt"]


def main(folder):
    os.makedirs(folder, exist_ok=True)
    with tempfile.TemporaryDirectory() as scratch:
        planted = make_top(scratch, os.path.join(folder, "xfp.odb"))
        planted += make_partition(scratch, os.path.join(folder, "xfp_automaton.odb"))
    for item in planted:
        print(f"planted {item}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: openroad -python -no_init -exit make_bad.py OUTPUT_DIR")
        code = 1
    else:
        main(sys.argv[1])
        code = 0
    sys.stdout.flush()
    os._exit(code)
