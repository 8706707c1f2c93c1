import os
import re
import sys

import odb

database, boxes = sys.argv[1:3]

if not os.path.isfile(database):
    sys.exit(f"layout_boxes: no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


def box(rect):
    values = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    return " ".join(f"{block.dbuToMicrons(v):.3f}" for v in values)


# Cells take the unit of the first level of their instance name. Cells at the
# top level are the register bus OR gates of qsmp.sv (yosys names such as
# _1234_) or were added in layout (clock tree, repair, hold and scan buffers).
def unit(name):
    name = name.replace("\\", "")
    if "/" not in name:
        return "top" if re.fullmatch(r"_\d+_", name) else "added"
    first = name.split("/")[0]
    lane = re.fullmatch(r"lanes\[(\d+)\]\.u_lane", first)
    return f"lane{lane.group(1)}" if lane else first


with open(boxes, "w") as out:
    out.write(f"die {box(block.getDieArea())}\n")
    out.write(f"core {box(block.getCoreArea())}\n")

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            out.write(f"macro {master.getName()} {box(inst.getBBox())}\n")
        elif inst.getName().startswith("spare_"):
            group = "_".join(inst.getName().split("_")[:2])
            out.write(f"spare {group} {box(inst.getBBox())}\n")
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            out.write(f"cell {unit(inst.getName())} {box(inst.getBBox())}\n")

    # Supply pins are the M8 and M9 mesh, which the picture leaves out.
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                out.write(f"pin {bterm.getName()} {layer} {box(shape)}\n")
