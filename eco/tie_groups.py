#!/usr/bin/env python3
# Tie-cell groups
#
# Reads one line for each tie load (tie, master, tie pin x and y, net, load pin, load pin x and y, in database units)
# and writes one line for each tie that is kept, with the load pins that it holds. Loads of one master are grouped
# greedily: the tie that reaches the most loads still open within the distance bound takes the nearest of them, up to
# the fanout bound, until no tie reaches an open load.

import heapq
import sys
from collections import defaultdict


def read_loads(path):
    ties = {}
    loads = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"tie_groups: {path}:{number}: expected 8 fields, read {len(fields)}")
            tie, master, x, y, _net, pin, pin_x, pin_y = fields
            place = (int(x), int(y))
            if ties.setdefault(tie, (master, place)) != (master, place):
                sys.exit(f"tie_groups: {path}:{number}: tie {tie} is listed with two masters or places")
            loads[tie].append((pin, (int(pin_x), int(pin_y))))
    return ties, loads


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def group_master(ties, loads, reach, fanout):
    # Bucket the load pins on a grid of the distance bound
    pins = [(pin, place) for tie in sorted(ties) for pin, place in loads[tie]]
    grid = defaultdict(list)
    for index, (_pin, place) in enumerate(pins):
        grid[(place[0] // reach, place[1] // reach)].append(index)
    assigned = set()

    def open_pins(tie):
        place = ties[tie][1]
        cell_x, cell_y = place[0] // reach, place[1] // reach
        near = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in grid.get((cell_x + dx, cell_y + dy), ()):
                    gap = distance(place, pins[index][1])
                    if index not in assigned and gap <= reach:
                        near.append((gap, index))
        near.sort()
        return near[:fanout]

    def score(near):
        return (-len(near), sum(gap for gap, _index in near))

    # Take the ties that reach the most open loads first
    queue = [(*score(open_pins(tie)), tie) for tie in sorted(ties)]
    heapq.heapify(queue)
    groups = {}
    while queue:
        count, total, tie = heapq.heappop(queue)
        near = open_pins(tie)
        if not near:
            continue
        if score(near) != (count, total):
            heapq.heappush(queue, (*score(near), tie))
            continue
        groups[tie] = [pins[index][0] for _gap, index in near]
        assigned.update(index for _gap, index in near)

    # Leave a load that no tie reaches within the bound on its own tie
    held = {pin for members in groups.values() for pin in members}
    left = 0
    for tie in sorted(ties):
        for pin, _place in loads[tie]:
            if pin not in held:
                groups.setdefault(tie, []).append(pin)
                left += 1
    for tie, members in groups.items():
        if len(members) > fanout:
            sys.exit(f"tie_groups: {tie} holds {len(members)} loads, over the bound of {fanout}")
    return groups, left


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: tie_groups.py LOADS.tsv GROUPS.tsv REACH_DBU FANOUT")
    source, target, reach, fanout = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    ties, loads = read_loads(source)
    places = {pin: place for tie in loads for pin, place in loads[tie]}

    # Group each master on its own
    with open(target, "w") as handle:
        for master in sorted({master for master, _place in ties.values()}):
            chosen = {tie: value for tie, value in ties.items() if value[0] == master}
            groups, left = group_master(chosen, loads, reach, fanout)
            count = sum(len(members) for members in groups.values())
            largest = max(len(members) for members in groups.values())
            farthest = max(distance(chosen[tie][1], places[pin]) for tie in groups for pin in groups[tie])
            print(f"tie_groups: {master}: {len(chosen)} ties, {count} loads, {len(groups)} kept, "
                  f"{len(chosen) - len(groups)} removed, largest group {largest}, farthest load {farthest} dbu, "
                  f"{left} loads left on their own tie beyond the bound")
            for tie in sorted(groups):
                handle.write("\t".join([tie, master, *groups[tie]]) + "\n")


if __name__ == "__main__":
    main()
