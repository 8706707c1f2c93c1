# Applies the threshold-voltage swaps that eco_route_hold.tcl chose to the
# routed database as it was read, so that no extraction data and no
# rewritten wire reach the written database. Each line of the list is an
# instance and the master that replaces its own; the two share a footprint
# and pins, so no wire changes.
import sys

import odb

source, swaps, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
count = 0
with open(swaps) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"eco_route_swap: unparsed line: {line.rstrip()}")
        name, master_name = fields
        # The timer gives the name as written in the netlist; the database
        # keeps the brackets of a flattened name escaped.
        inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        master = db.findMaster(master_name)
        if inst is None or master is None:
            raise SystemExit(f"eco_route_swap: no instance {name} or master {master_name}")
        old = inst.getMaster()
        if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
            raise SystemExit(f"eco_route_swap: {old.getName()} and {master_name} differ in size")
        if not inst.swapMaster(master):
            raise SystemExit(f"eco_route_swap: {name} could not take {master_name}")
        count += 1
odb.write_db(db, target)
print(f"eco_route_swap: {count} swaps from {swaps} applied, {target} written")
