import os
import re
import sys
from collections import defaultdict

import odb

LIMIT_UM = 20.0
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

database, listing, config = sys.argv[1:4]
misses = []


def fail(message):
    misses.append(message)
    print(f"spare_cells: FAIL: {message}")


# PLANNED COUNT
# The sign-off goals subtract the spare count from the placed cells and
# divide it by them, so the database must hold exactly that count.
with open(config) as handle:
    text = handle.read()
counts = {int(value) for value in re.findall(r'value = "placed_cells - (\d+)"', text)}
counts |= {int(value) for value in re.findall(r'value = "(\d+) / placed_cells', text)}
if len(counts) != 1:
    sys.exit(f"spare_cells: FAIL: the goals of {config} give spare counts {sorted(counts)}, not one")
planned = counts.pop()

if not os.path.isfile(database):
    sys.exit(f"spare_cells: FAIL: no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


def microns(value):
    return block.dbuToMicrons(value)


# SPARE CELLS
groups = defaultdict(list)
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if not inst.getName().startswith("spare_"):
        if inst.isPlaced():
            cells.append(inst)
        continue
    group = "_".join(inst.getName().split("_")[:2])
    groups[group].append(inst)

spares = sum(len(members) for members in groups.values())
print(f"{len(groups)} groups, {spares} spare cells, {len(cells)} other placed cells")
if spares != planned:
    fail(f"{spares} spare cells in the database, {planned} in the goals of {config}")

# A cell with its output connected and no input tied is in use after a
# metal change, and is listed as such. Every other cell must be untouched.
boxes = {}
rows = []
used = 0
for group, members in sorted(groups.items()):
    ties = [inst for inst in members if inst.getMaster().getName().startswith("TIELO")]
    tie_net = ties[0].findITerm("L").getNet() if len(ties) == 1 else None
    kinds = {inst.getName()[len(group) + 1:] for inst in members}
    for kind in ("flop", "inv0", "inv1", "nand", "nor", "ao21", "xor", "ao22", "tie"):
        if kind not in kinds:
            fail(f"{group} has no {kind} cell")
    for inst in members:
        box = inst.getBBox()
        state = "spare"
        if inst not in ties:
            inputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "INPUT" and
                      iterm.getSigType() not in ("POWER", "GROUND")]
            outputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and
                       iterm.getSigType() not in ("POWER", "GROUND")]
            tied = [iterm for iterm in inputs if tie_net is not None and iterm.getNet() == tie_net]
            driving = [iterm for iterm in outputs if iterm.getNet() is not None]
            if driving and not tied:
                state = "used"
                used += 1
            else:
                for iterm in driving:
                    fail(f"{inst.getName()}/{iterm.getMTerm().getName()} drives net {iterm.getNet().getName()}")
                for iterm in inputs:
                    if iterm not in tied:
                        fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied to its group's tie-low cell")
        if state == "spare" or inst in ties:
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            if not inst.isDoNotTouch():
                fail(f"{inst.getName()} is not marked do-not-touch")
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply")
        rows.append((inst.getName(), inst.getMaster().getName(), microns(box.xMin()), microns(box.yMin()),
                     inst.getOrient(), group, state))
    if tie_net is None and any(row[6] == "spare" and row[5] == group for row in rows):
        fail(f"{group} has {len(ties)} tie-low cells or an unconnected one")
    boxes[group] = [microns(value) for value in (
        min(inst.getBBox().xMin() for inst in members), min(inst.getBBox().yMin() for inst in members),
        max(inst.getBBox().xMax() for inst in members), max(inst.getBBox().yMax() for inst in members))]
print(f"{used} spare cells in use")
if not groups:
    fail("no spare cells in the database")

# DISTANCE
# From each placed cell's centre to the nearest edge of a group's outline,
# Manhattan.
worst = (0.0, "", "")
for inst in cells:
    box = inst.getBBox()
    x = microns((box.xMin() + box.xMax()) // 2)
    y = microns((box.yMin() + box.yMax()) // 2)
    nearest = None
    for group, (left, bottom, right, top) in boxes.items():
        distance = max(0.0, left - x, x - right) + max(0.0, bottom - y, y - top)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, group)
    if nearest and nearest[0] > worst[0]:
        worst = (nearest[0], inst.getName(), nearest[1])
print(f"largest distance from a placed cell to its nearest group: {worst[0]:.2f} um "
      f"({worst[1]} to {worst[2]}), limit {LIMIT_UM:.0f} um")
if worst[0] > LIMIT_UM:
    fail(f"{worst[1]} lies {worst[0]:.2f} um from the nearest spare group")

# LIST
with open(listing, "w") as out:
    out.write(f"# qsmp spare cells, written by flow/scripts/spare_list.py (make -C flow spare_cells) "
              f"from {os.path.basename(database)}\n")
    out.write("# instance master x_um y_um orientation group state (x and y of the lower left corner)\n")
    for row in rows:
        out.write(f"{row[0]} {row[1]} {row[2]:.3f} {row[3]:.3f} {row[4]} {row[5]} {row[6]}\n")
print(f"list of {len(rows)} spare cells in {listing}")

if misses:
    sys.exit(f"spare_cells: FAIL ({len(misses)} misses)")
print("spare_cells: PASS")
