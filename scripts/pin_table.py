#!/usr/bin/env python3
# AFE and gate-driver pin table

import argparse
import difflib
import os
import re
import subprocess
import sys
import tempfile

DOC = "doc/integration.rst"
BEGIN = ".. pin table begin"
END = ".. pin table end"
PREFIXES = ("afe_", "gate_")
EDGES = {"notch_left": "Notch, left side", "notch_top": "Notch, top side", "left": "Left edge"}

# Print the die, the notch and every pin of a database
DUMP = """
read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $scale"
foreach box [lsort -unique [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]] {
  puts "notch $box"
}
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      puts "pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
"""


def fail(message):
    print(f"pin_table: {message}")
    sys.exit(1)


# Read the pins of a database, each placed on the edge that its box touches
def read_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP)
        script.flush()
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script.name],
            env=dict(os.environ, PIN_TABLE_DB=os.path.abspath(path)), capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"openroad could not read {path}:\n{result.stdout}{result.stderr}")
    die = None
    notches = []
    boxes = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["die"]:
            die = [int(word) for word in words[1:]]
        elif words[:1] == ["notch"]:
            notches.append([int(word) for word in words[1:]])
        elif words[:1] == ["pin"] and words[1].startswith(PREFIXES):
            if words[1] in boxes:
                fail(f"{path}: pin {words[1]} has more than one shape")
            boxes[words[1]] = (words[2], [int(word) for word in words[3:]])
    if die is None:
        fail(f"{path}: no die area in the output of openroad")
    if len(notches) != 1:
        fail(f"{path}: expected one notch blockage, found {len(notches)} boxes")
    die_x1, _, _, die_y2, scale = die
    notch_x1, _, _, notch_y2 = notches[0]
    pins = []
    for name, (layer, (x1, y1, x2, y2)) in boxes.items():
        if x1 == die_x1:
            edge = "left"
        elif x2 == notch_x1 and y2 <= notch_y2:
            edge = "notch_left"
        elif y1 == notch_y2 and x1 >= notch_x1:
            edge = "notch_top"
        elif y2 == die_y2:
            edge = "top"
        else:
            fail(f"{path}: pin {name} stands on no edge")
        pins.append((edge, name, layer, (x1 + x2) / 2 / scale, (y1 + y2) / 2 / scale))
    return order(pins), True


# Read the floorplan's pin order, which has no layers
def read_pin_order(path):
    pins = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 4:
                fail(f"{path}:{number}: expected edge, name, x and y: {line.rstrip()}")
            edge, name, x, y = words
            if name.startswith(PREFIXES):
                pins.append((edge, name, "", float(x), float(y)))
    return order(pins), False


# Number the pins along each edge, down a side and rightwards along a top
def order(pins):
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin[0] == edge]
        on_edge.sort(key=lambda pin: pin[3] if edge.endswith("top") else -pin[4])
        for number, (_, name, layer, x, y) in enumerate(on_edge, 1):
            rows.append((edge, number, name, layer, f"{x:.2f}", f"{y:.2f}"))
    stray = [pin[1] for pin in pins if pin[0] not in EDGES]
    if stray:
        fail(f"pins off the AFE and gate-driver edges: {', '.join(stray)}")
    if not rows:
        fail("no AFE or gate-driver pins found")
    return rows


def read(path):
    print(f"pin_table: reading {os.path.relpath(path)}")
    if path.endswith(".odb"):
        return read_database(path)
    return read_pin_order(path)


def table(rows, source):
    lines = [
        f"{BEGIN}, written by scripts/pin_table.py from {source}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Order",
        "     - Pin",
        "     - Layer",
        "     - x (um)",
        "     - y (um)",
    ]
    for edge, number, name, layer, x, y in rows:
        lines += [f"   * - {EDGES[edge]}", f"     - {number}", f"     - ``{name}``", f"     - {layer}",
                  f"     - {x}", f"     - {y}"]
    return lines + ["", END]


# Return the doc's text and the span of the table in it
def doc_table():
    with open(DOC) as file:
        text = file.read()
    match = re.search(rf"^{re.escape(BEGIN)}.*?^{re.escape(END)}$", text, re.M | re.S)
    if not match:
        fail(f"{DOC} has no pin table between '{BEGIN}' and '{END}'")
    return text, match


def rows_of_doc():
    _, match = doc_table()
    lines = match.group(0).splitlines()
    cells = [line.split("- ", 1)[1] for line in lines if re.match(r"^   [* ] - ", line)][6:]
    if len(cells) % 6:
        fail(f"{DOC}: the pin table has a short row")
    names = {label: edge for edge, label in EDGES.items()}
    rows = []
    for start in range(0, len(cells), 6):
        edge, number, name, layer, x, y = cells[start:start + 6]
        if edge not in names:
            fail(f"{DOC}: unknown edge '{edge}' in the pin table")
        rows.append((names[edge], int(number), name.strip("`"), layer, x, y))
    return rows


def compare(reference, reference_name, other, other_name, layers):
    reference_name, other_name = os.path.relpath(reference_name), os.path.relpath(other_name)
    if not layers:
        print("pin_table: layers not compared, since a pin order file has none")
        reference = [row[:3] + ("",) + row[4:] for row in reference]
        other = [row[:3] + ("",) + row[4:] for row in other]
    if reference == other:
        print(f"pin_table: {len(reference)} pins, {other_name} agrees with {reference_name}")
        return True
    def lines(rows):
        return [" ".join(str(cell) for cell in row) for row in rows]
    for line in difflib.unified_diff(lines(reference), lines(other), reference_name, other_name, lineterm="", n=0):
        print(f"pin_table: {line}")
    print(f"pin_table: FAILED, {other_name} differs from {reference_name}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Write or check the AFE and gate-driver pin table.")
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("source", help="a database (.odb) or the floorplan's pin order file")
    parser.add_argument("other", nargs="?", help="check: a second source to compare with, else the table in the notes")
    arguments = parser.parse_args()

    rows, layers = read(arguments.source)

    # Write the table into the notes
    if arguments.mode == "write":
        if arguments.other:
            parser.error("write takes one source")
        if not layers:
            fail("write the table from a database, since a pin order file has no layers")
        text, match = doc_table()
        text = text[:match.start()] + "\n".join(table(rows, arguments.source)) + text[match.end():]
        with open(DOC, "w") as file:
            file.write(text)
        print(f"pin_table: wrote {len(rows)} pins into {DOC}")
        return

    # Compare with a second source or with the notes
    if arguments.other:
        other, other_layers = read(arguments.other)
        same = compare(rows, arguments.source, other, arguments.other, layers and other_layers)
    else:
        same = compare(rows_of_doc(), DOC, rows, arguments.source, layers)
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
