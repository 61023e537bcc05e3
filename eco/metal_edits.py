"""Connection changes of the netlist patch"""

import os
import sys

import odb

base_path, patch_path, edits_path = sys.argv[1:4]


def connections(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    pins = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            pins[(inst.getName(), term.getMTerm().getName())] = net.getName() if net else None
    cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
             for inst in block.getInsts()}
    return pins, cells


# Read both netlists
print(f"metal_edits: reading {base_path} and {patch_path}")
base_pins, base_cells = connections(base_path)
patch_pins, patch_cells = connections(patch_path)

# Stop on any change of cells, since the change may only rewire
if base_cells != patch_cells:
    added = sorted(set(patch_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(patch_cells))
    changed = sorted(name for name in set(base_cells) & set(patch_cells) if base_cells[name] != patch_cells[name])
    sys.exit(f"metal_edits: FAIL, the patch changes cells: {len(added)} added, {len(removed)} removed, "
             f"{len(changed)} resized or moved (first: {(added + removed + changed)[:5]})")

# Write each pin whose net changed
edits = []
for key in sorted(set(base_pins) | set(patch_pins)):
    before, after = base_pins.get(key), patch_pins.get(key)
    if before != after:
        edits.append((key[0], key[1], before or "-", after or "-"))
with open(edits_path, "w") as handle:
    for edit in edits:
        handle.write("\t".join(edit) + "\n")
nets = {edit[3] for edit in edits if edit[3] != "-"} | {edit[2] for edit in edits if edit[2] != "-"}
print(f"metal_edits: {len(edits)} pins change net, on {len(nets)} nets, written to {edits_path}")
if not edits:
    sys.exit("metal_edits: FAIL, the patch changes no connection")
