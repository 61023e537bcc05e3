"""Spare group packing"""

import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_wires as wires  # noqa: E402

start_odb, start_def, groups_file, out_file, spread_um = sys.argv[1:6]
layers = sys.argv[6].split(",")
order = [entry.split(":") for entry in sys.argv[7].split(",")]
spread_um = float(spread_um)

database = odb.dbDatabase.create()
odb.read_db(database, start_odb)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()

# Mark the sites that cells take, by row
rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    site = row.getSite().getWidth()
    rows.append({"y": y, "x": x, "site": site, "height": row.getSite().getHeight(), "orient": row.getOrient(),
                 "used": numpy.zeros(row.getSiteCount(), dtype=bool)})
rows.sort(key=lambda row: (row["y"], row["x"]))
row_ys = numpy.array([row["y"] for row in rows])


def mark(row, x1, x2):
    first = max(0, (x1 - row["x"]) // row["site"])
    last = min(len(row["used"]), -((row["x"] - x2) // row["site"]))
    if first < last:
        row["used"][first:last] = True


def rows_over(y1, y2):
    low = numpy.searchsorted(row_ys, y1 - rows[0]["height"], side="right")
    high = numpy.searchsorted(row_ys, y2, side="left")
    return [row for row in rows[low:high] if row["y"] < y2 and row["y"] + row["height"] > y1]


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.isBlock() or inst.getPlacementStatus() == "NONE":
        continue
    box = inst.getBBox()
    for row in rows_over(box.yMin(), box.yMax()):
        mark(row, box.xMin(), box.xMax())
cell_sites = sum(int(row["used"].sum()) for row in rows)

# Mark the sites under routed shapes on the named layers, widened by each layer's spacing
#
# A spare whose pins lie under another net's Metal1, Via1 or Metal2 makes the router move that net, and a moved net
# changes the timing of the paths through it.
margins = {name: tech.findLayer(name).getSpacing() for name in layers}
statements = wires.routes(start_def, "spare_")
for name, words in statements.items():
    net = block.findNet(name)
    if net is None or net.isSpecial():
        continue
    for layer, x1, y1, x2, y2 in wires.shapes(words, tech, block, net.getNonDefaultRule()):
        if layer in margins:
            margin = margins[layer]
            for row in rows_over(y1 - margin, y2 + margin):
                mark(row, x1 - margin, x2 + margin)
total_sites = sum(len(row["used"]) for row in rows)
free_sites = total_sites - sum(int(row["used"].sum()) for row in rows)
print(f"spare_place: {total_sites} sites, {cell_sites} under cells, {free_sites} free of cells and of routed "
      f"{', '.join(layers)}")


def place_near(x, y, width, trial):
    """The free place nearest a point for a cell of this width, on the trial's copy of the sites"""
    best = None
    for reach_x, reach_y in ((40, 30), (80, 45), (160, 60)):
        for index, row in enumerate(rows):
            if abs(row["y"] - y) > reach_y * units:
                continue
            sites = width // row["site"]
            used = trial.get(index, row["used"])
            low = max(0, int((x - reach_x * units - row["x"]) // row["site"]))
            high = min(len(used), int((x + reach_x * units - row["x"]) // row["site"]) + 1)
            if high - low < sites:
                continue
            window = ~used[low:high]
            runs = numpy.convolve(window.astype(int), numpy.ones(sites, dtype=int), "valid") == sites
            starts = numpy.nonzero(runs)[0] + low
            if len(starts) == 0:
                continue
            centres = row["x"] + starts * row["site"] + width / 2
            gaps = numpy.abs(centres - x) + abs(row["y"] - y)
            pick = int(numpy.argmin(gaps))
            if best is None or gaps[pick] < best[0]:
                best = (gaps[pick], index, int(starts[pick]))
        if best is not None:
            return best
    return None


def pack(x, y):
    """Pack one group nearest first, returning its places and its largest distance from the point"""
    trial = {}
    places = []
    spread = 0.0
    for kind, master_name, number in order:
        master = database.findMaster(master_name)
        found = place_near(x, y, master.getWidth(), trial)
        if found is None:
            return None, float("inf")
        gap, index, start = found
        row = rows[index]
        used = trial.setdefault(index, row["used"].copy())
        used[start:start + master.getWidth() // row["site"]] = True
        places.append((kind, master_name, number, row["x"] + start * row["site"], row["y"], row["orient"], index,
                       start, master.getWidth() // row["site"]))
        spread = max(spread, gap / units)
    return places, spread


# Place each group at its planned centre, or on a ring of trial points up to 100 um away where it packs tightest
rings = [(0, 0, 0)] + [(offset, step_x, step_y) for offset in (10, 20, 35, 50, 70, 100)
                       for step_x, step_y in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1))]
lines = [line.rstrip("\n").split("\t") for line in open(groups_file) if line.strip()]
with open(out_file, "w") as places_out, open(groups_file + ".placed", "w") as groups_out:
    for fields in lines:
        group, planned_x, planned_y = fields[0], float(fields[1]), float(fields[2])
        best = (None, float("inf"), 0, 0)
        for offset, step_x, step_y in rings:
            x = round((planned_x + offset * step_x) * units)
            y = round((planned_y + offset * step_y) * units)
            places, spread = pack(x, y)
            if spread < best[1]:
                best = (places, spread, x, y)
            if best[1] <= spread_um:
                break
        places, spread, x, y = best
        if places is None:
            sys.exit(f"spare_place: no free room for group {group}")
        for kind, master_name, number, place_x, place_y, orient, index, start, sites in places:
            rows[index]["used"][start:start + sites] = True
            places_out.write(f"{group}\t{kind}\t{number}\t{master_name}\t{place_x}\t{place_y}\t{orient}\n")
        shift = (abs(x - planned_x * units) + abs(y - planned_y * units)) / units
        groups_out.write("\t".join(fields + [f"{x / units:.2f}", f"{y / units:.2f}", f"{shift:.1f}",
                                             f"{spread:.1f}"]) + "\n")
        print(f"spare_place: {group} at {x / units:.1f} {y / units:.1f}, {shift:.0f} um from its plan, "
              f"cells within {spread:.1f} um")
os.replace(groups_file + ".placed", groups_file)
print(f"spare_place: wrote {out_file}")
