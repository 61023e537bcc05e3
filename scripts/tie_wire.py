# Tie-net wire length
#
# Run as openroad -python scripts/tie_wire.py DATABASE. The Python API is used because dbWire's length is a 64-bit
# count that the Tcl API returns only as a pointer.

import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/tie_wire.py DATABASE")
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"tie_wire: cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Sum the routed length of every tie net
nets = 0
length = 0
unrouted = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_tie"):
        continue
    for term in inst.getITerms():
        if not term.isOutputSignal():
            continue
        net = term.getNet()
        wire = net.getWire() if net else None
        if not wire:
            unrouted.append(inst.getName())
            continue
        nets += 1
        length += wire.getLength()
if unrouted:
    sys.exit(f"tie_wire: {len(unrouted)} tie nets have no route, such as {unrouted[0]}")
print(f"tie_wire: {sys.argv[1]}: {nets} tie nets, {length / units:.0f} um of routed wire")
