#!/usr/bin/env python3
# Tie-cell groups
#
# Reads one line for each tie load (tie, master, tie pin x and y, net, load pin, load pin x and y, in database units)
# and writes one line for each tie that is kept, with the load pins that it holds. Loads of one master are grouped
# greedily: the tie that reaches the most loads still open within the distance bound takes the nearest of them, up to
# the fanout bound, until no tie reaches an open load.
#
# A load that no tie of its master reaches within the bound, or that the grouping leaves because every tie that
# reaches it is full, keeps its own tie, which takes no other load and is written to a second file with the load's
# place, so that the stage moves it next to the load.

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


def far_loads(ties, loads, reach):
    # Find the loads that no tie of the master reaches within the bound
    grid = defaultdict(list)
    for tie in sorted(ties):
        place = ties[tie][1]
        grid[(place[0] // reach, place[1] // reach)].append(place)
    far = {}
    for tie in sorted(ties):
        for pin, place in loads[tie]:
            cell_x, cell_y = place[0] // reach, place[1] // reach
            near = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1) for other in grid.get((cell_x + dx, cell_y + dy), ())
                    if distance(other, place) <= reach]
            if not near:
                far.setdefault(tie, []).append((pin, place))
    return far


def group_master(ties, loads, reach, fanout, far):
    # Bucket the load pins on a grid of the distance bound; a tie that holds a far load is kept for that load alone
    pins = [(pin, place) for tie in sorted(ties) for pin, place in loads[tie]
            if (pin, place) not in far.get(tie, [])]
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
    queue = [(*score(open_pins(tie)), tie) for tie in sorted(ties) if tie not in far]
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

    # A far load stays on its own tie, which the stage moves; list any other load that no tie took
    for tie in sorted(far):
        groups[tie] = [pin for pin, _place in far[tie]]
    held = {pin for members in groups.values() for pin in members}
    left = [(tie, pin, place) for tie in sorted(ties) for pin, place in loads[tie] if pin not in held]
    for tie, members in groups.items():
        if len(members) > fanout:
            sys.exit(f"tie_groups: {tie} holds {len(members)} loads, over the bound of {fanout}")
    return groups, left


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: tie_groups.py LOADS.tsv GROUPS.tsv MOVES.tsv REACH_DBU FANOUT")
    source, target, moves = sys.argv[1], sys.argv[2], sys.argv[3]
    reach, fanout = int(sys.argv[4]), int(sys.argv[5])
    ties, loads = read_loads(source)
    places = {pin: place for tie in loads for pin, place in loads[tie]}

    # Group each master on its own
    with open(target, "w") as handle, open(moves, "w") as move_handle:
        for master in sorted({master for master, _place in ties.values()}):
            chosen = {tie: value for tie, value in ties.items() if value[0] == master}
            # A load that the greedy grouping leaves, because every tie that reaches it is full, is taken as far too,
            # and the grouping runs again without its tie
            far = far_loads(chosen, loads, reach)
            unreached = sum(len(pins) for pins in far.values())
            for _attempt in range(len(chosen) + 1):
                groups, left = group_master(chosen, loads, reach, fanout, far)
                if not left:
                    break
                for tie, pin, place in left:
                    far.setdefault(tie, []).append((pin, place))
            else:
                sys.exit(f"tie_groups: {master}: loads still left after {len(chosen) + 1} groupings")
            for tie in sorted(far):
                for pin, place in far[tie]:
                    move_handle.write("\t".join([tie, master, pin, str(place[0]), str(place[1])]) + "\n")
            count = sum(len(members) for members in groups.values())
            largest = max(len(members) for members in groups.values())
            farthest = max((distance(chosen[tie][1], places[pin]) for tie in groups if tie not in far
                            for pin in groups[tie]), default=0)
            print(f"tie_groups: {master}: {len(chosen)} ties, {count} loads, {len(groups)} kept, "
                  f"{len(chosen) - len(groups)} removed, largest group {largest}, farthest load {farthest} dbu "
                  f"on a tie that stays, {sum(len(pins) for pins in far.values())} loads on {len(far)} ties to move "
                  f"({unreached} that no tie reaches, the others left by full ties)")
            for tie in sorted(groups):
                handle.write("\t".join([tie, master, *groups[tie]]) + "\n")


if __name__ == "__main__":
    main()
