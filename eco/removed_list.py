#!/usr/bin/env python3
# Removed ties for sign-off
#
# Writes the ties that the area-recovery ECO removed or moved as the except list of the area-recovered database's
# frozen placement, named as sign-off prints them (hierarchy joined by dots, no escapes).

import sys

HEADER = """# Removed and moved ties of the area-recovery ECO
#
# Written by eco/removed_list.py from build/area/changes_area.tsv (make area_except). Do not edit.

[frozen]
reason = "the area-recovery ECO removes these tie cells after their loads move to a shared tie nearby, and moves a tie whose load no other tie reaches within 50 um next to that load"
except = [
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: removed_list.py CHANGES.tsv OUTPUT.toml")
    names = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"removed_list: {sys.argv[1]}:{number}: expected 5 fields, read {len(fields)}")
            reason, kind, name, before, _after = fields
            if kind not in ("removed", "moved"):
                continue
            if reason != "tie" or not before.startswith("sg13g2_tie"):
                sys.exit(f"removed_list: {name} ({before}) was {kind} for {reason}, not as a shared tie")
            if "\\/" in name or '"' in name:
                sys.exit(f"removed_list: {name} has a character that sign-off prints otherwise")
            names.append(name.replace("\\", "").replace("/", "."))
    if not names:
        sys.exit(f"removed_list: {sys.argv[1]} lists no removed or moved tie")
    with open(sys.argv[2], "w") as handle:
        handle.write(HEADER)
        for name in sorted(names):
            handle.write(f'  "{name}",\n')
        handle.write("]\n")
    print(f"removed_list: {len(names)} removed or moved ties written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
