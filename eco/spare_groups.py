#!/usr/bin/env python3
"""Spare group places"""

import sys

import numpy

cells_file, groups_file, count, control = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4].split(",")
control_weight = float(sys.argv[5])
reach_um = float(sys.argv[6])

# Read the placed logic cells
names, modules, points = [], [], []
with open(cells_file) as handle:
    for line in handle:
        name, module, x, y = line.rstrip("\n").split("\t")
        names.append(name)
        modules.append(module)
        points.append((float(x), float(y)))
points = numpy.array(points)
weights = numpy.array([control_weight if module in control else 1.0 for module in modules])
print(f"spare_groups: {len(points)} logic cells, {int((weights > 1).sum())} of them in control logic "
      f"({', '.join(control)}) at weight {control_weight:g}")

# Seed the centres by weighted k-means++ with a fixed seed
random = numpy.random.RandomState(1)
centres = [points[random.choice(len(points), p=weights / weights.sum())]]
for _ in range(1, count):
    gap = numpy.min([numpy.abs(points - centre).sum(axis=1) for centre in centres], axis=0)
    chance = weights * gap**2
    centres.append(points[random.choice(len(points), p=chance / chance.sum())])
centres = numpy.array(centres)

# Move the centres to their cells' weighted mean until no cell changes group
owner = None
for step in range(200):
    gaps = numpy.stack([numpy.abs(points - centre).sum(axis=1) for centre in centres])
    new_owner = gaps.argmin(axis=0)
    if owner is not None and (new_owner == owner).all():
        break
    owner = new_owner
    for group in range(count):
        members = owner == group
        centres[group] = (points[members] * weights[members, None]).sum(axis=0) / weights[members].sum()
print(f"spare_groups: k-means settled after {step} steps")

# Put each centre on the logic cell nearest it, so that no centre falls on a macro or the notch
for group in range(count):
    nearest = numpy.abs(points - centres[group]).sum(axis=1).argmin()
    centres[group] = points[nearest]

# Add groups until every logic cell lies within the reach of a centre
#
# The density groups leave the edges of the logic thin, so each added group goes on the cell within reach of the
# farthest cell that covers most of the cells still out of reach. Candidates are sampled, about 300 a step.
centres = list(centres)
gap = numpy.min([numpy.abs(points - centre).sum(axis=1) for centre in centres], axis=0)
while gap.max() > reach_um:
    farthest = points[gap.argmax()]
    outside = points[gap > reach_um]
    candidates = numpy.where(numpy.abs(points - farthest).sum(axis=1) <= reach_um)[0]
    candidates = candidates[::max(1, len(candidates) // 300)]
    covered = [(numpy.abs(outside - points[index]).sum(axis=1) <= reach_um).sum() for index in candidates]
    chosen = points[candidates[int(numpy.argmax(covered))]]
    centres.append(chosen)
    gap = numpy.minimum(gap, numpy.abs(points - chosen).sum(axis=1))
print(f"spare_groups: {len(centres) - count} groups added for a reach of {reach_um:g} um")
count = len(centres)
centres = numpy.array(centres)

# Write the groups in order of place, bottom row first
gaps = numpy.stack([numpy.abs(points - centre).sum(axis=1) for centre in centres])
owner = gaps.argmin(axis=0)
reach = gaps.min(axis=0)
order = sorted(range(count), key=lambda group: (round(centres[group][1] / 100), centres[group][0]))
with open(groups_file, "w") as handle:
    for index, group in enumerate(order):
        members = owner == group
        share = {module: 0 for module in control}
        for module in numpy.array(modules)[members]:
            if module in share:
                share[module] += 1
        handle.write(f"g{index:02d}\t{centres[group][0]:.2f}\t{centres[group][1]:.2f}\t{int(members.sum())}\t"
                     f"{reach[members].max():.1f}\t{sum(share.values())}\n")
print(f"spare_groups: {count} groups written to {groups_file}, largest distance from a logic cell to its "
      f"group's centre {reach.max():.1f} um (x plus y), median {numpy.median(reach):.1f} um")
