#!/usr/bin/env python3
# Changed instances of the ECO
#
# Compares an ECO's final DEF with the DEF that it started from and gives every added, removed, resized and moved
# instance the reason that the ECO stages recorded for it. Fill is left out. An instance that changed with no recorded
# reason fails the report.

import argparse
import collections
import re
import sys

REASONS = ["ban", "setup", "hold", "electrical", "antenna", "tie", "clock_tree", "spare"]


def statements(path, section):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        print(f"changes: FAILED: {path} has no {section} section")
        sys.exit(1)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def components(path):
    cells = {}
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            print(f"changes: FAILED: unparsed component in {path}: {statement[:120]}")
            sys.exit(1)
        name, master, x, y, orient = match.groups()
        if master.startswith("sg13g2_fill_"):
            continue
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return cells


def database_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
    print(f"changes: FAILED: {path} has no UNITS DISTANCE MICRONS line")
    sys.exit(1)


def routes(path):
    nets = {}
    for statement in statements(path, "NETS"):
        name = statement.split()[1].replace("\\", "")
        routed = statement.find("+ ROUTED")
        nets[name] = statement[routed:] if routed >= 0 else ""
    return nets


def recorded(paths):
    reasons = collections.defaultdict(list)
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or fields[0] not in REASONS:
                    print(f"changes: FAILED: unparsed line in {path}: {line.strip()}")
                    sys.exit(1)
                reason, kind, name = fields[:3]
                reasons[(name.replace("\\", ""), kind)].append(reason)
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen_def")
    parser.add_argument("eco_def")
    parser.add_argument("report")
    parser.add_argument("records", nargs="+")
    arguments = parser.parse_args()

    units = database_units(arguments.eco_def)
    frozen = components(arguments.frozen_def)
    eco = components(arguments.eco_def)
    reasons = recorded(arguments.records)
    print(f"changes: {len(frozen)} instances at the start and {len(eco)} after the ECO, fill left out")

    # Compare instance by instance
    changes = []
    for name, cell in eco.items():
        if name not in frozen:
            changes.append((name, "added", "-", cell[0]))
            continue
        old = frozen[name]
        if old[0] != cell[0]:
            changes.append((name, "resized", old[0], cell[0]))
        if old[1:] != cell[1:]:
            changes.append((name, "moved", old[0], cell[0], abs(cell[1] - old[1]) + abs(cell[2] - old[2])))
    for name, cell in frozen.items():
        if name not in eco:
            changes.append((name, "removed", cell[0], "-"))

    # Give each change the reasons recorded for it, the first one leading
    rows = []
    unrecorded = []
    summary = collections.Counter()
    moves = collections.defaultdict(list)
    for name, kind, before, after, *distance in sorted(changes):
        found = reasons.get((name, kind), [])
        if kind == "resized" and before != "-" and not found:
            found = reasons.get((name, "added"), [])
        if not found:
            unrecorded.append(f"{kind} {name}")
            found = ["unrecorded"]
        ordered = list(dict.fromkeys(found))
        moved = f"{distance[0] / units:.2f}" if distance else ""
        rows.append((name, kind, ordered[0], "+".join(ordered), before, after, moved))
        summary[(kind, ordered[0])] += 1
        if distance:
            moves[ordered[0]].append(distance[0] / units)

    # Count the nets whose routes changed
    frozen_nets = routes(arguments.frozen_def)
    eco_nets = routes(arguments.eco_def)
    rerouted = sum(1 for name, route in eco_nets.items() if frozen_nets.get(name) != route)
    dropped = sum(1 for name in frozen_nets if name not in eco_nets)

    with open(arguments.report, "w") as handle:
        handle.write("# Written by eco/changes.py: instance, change, reason, every reason recorded, master before, "
                     "master after, distance moved in um (x plus y)\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"changes: {len(rows)} changes written to {arguments.report}")

    kinds = ["added", "removed", "resized", "moved"]
    print("changes: by kind and reason")
    print("  " + "".join(f"{reason:>12}" for reason in REASONS + ["total"]) + "  kind")
    for kind in kinds:
        counts = [summary[(kind, reason)] for reason in REASONS]
        print("  " + "".join(f"{count:>12}" for count in counts + [sum(counts)]) + f"  {kind}")
    for reason, distances in sorted(moves.items()):
        distances.sort()
        print(f"changes: {len(distances)} {reason} cells moved, median {distances[len(distances) // 2]:.2f} um, "
              f"largest {distances[-1]:.2f} um")
    print(f"changes: {rerouted} nets routed anew or changed, {dropped} nets of the start removed")
    if unrecorded:
        print(f"changes: FAILED: {len(unrecorded)} changes without a recorded reason, such as {unrecorded[:5]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
