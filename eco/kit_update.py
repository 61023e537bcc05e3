#!/usr/bin/env python3
# Kit update
#
# Writes the foundry's late release into a copy of the installed kit: the banned cells are marked dont_use in the
# standard-cell Liberty views and added to the flow's don't-use list, and wire capacitance per unit length on Metal2
# to Metal5 is raised by 12% in the flow's layer RC and in the extraction rules. The installed kit is only read.

import argparse
import os
import re
import sys

BANNED = [
    "sg13g2_buf_1",
    "sg13g2_inv_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_a22oi_1",
]
CAP_LAYERS = [2, 3, 4, 5]
CAP_FACTOR = 1.12
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    print(f"kit_update: FAILED: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"kit_update: wrote {path}")


# Mark each banned cell dont_use in one Liberty file
def ban_cells(text, name):
    for cell in BANNED:
        match = re.search(r'^(\s*)cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{[ \t]*\n', text, re.M)
        if not match:
            fail(f"{name}: cell {cell} not found")
        end = text.find("\n" + match.group(1) + "}", match.end())
        body = text[match.end():end]
        old = re.search(r"^\s*dont_use\s*:\s*(\w+)\s*;", body, re.M)
        before = old.group(1) if old else "(absent)"
        if old:
            body = body[:old.start(1)] + "true" + body[old.end(1):]
        else:
            body = f"{match.group(1)}  dont_use : true;\n" + body
        text = text[:match.end()] + body + text[end:]
        print(f"kit_update: {name}: {cell} dont_use {before} -> true")
    return text


# Raise the capacitance of Metal2 to Metal5 in the flow's layer RC
def scale_layer_rc(text, name):
    for layer in CAP_LAYERS:
        pattern = re.compile(r"(set_layer_rc -layer Metal%d\b.*-capacitance )([0-9.eE+-]+)" % layer)
        match = pattern.search(text)
        if not match:
            fail(f"{name}: no capacitance for Metal{layer}")
        before = float(match.group(2))
        after = before * CAP_FACTOR
        text = text[:match.start(2)] + f"{after:.6E}" + text[match.end(2):]
        print(f"kit_update: {name}: Metal{layer} capacitance {before:.6E} -> {after:.6E} pF/um")

    # Scale the wire estimates too, since the signal and clock routes use only Metal2 to Metal5
    for use in ["signal", "clock"]:
        pattern = re.compile(r"(set_wire_rc -%s\b.*-capacitance )([0-9.eE+-]+)" % use)
        match = pattern.search(text)
        if not match:
            fail(f"{name}: no {use} wire capacitance")
        before = float(match.group(2))
        after = before * CAP_FACTOR
        text = text[:match.start(2)] + f"{after:.6E}" + text[match.end(2):]
        print(f"kit_update: {name}: {use} wire capacitance {before:.6E} -> {after:.6E} pF/um")
    return text


# Raise the coupling and ground capacitance of every Metal2 to Metal5 table in the extraction rules
#
# A table row holds the spacing, the coupling and the fringe capacitance, and the resistance; RESOVER tables hold
# only resistance and are left as they are.
def scale_rules(text, name):
    lines = text.split("\n")
    scaled = {layer: 0 for layer in CAP_LAYERS}
    table = None
    for index, line in enumerate(lines):
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            layer, kind = int(header.group(1)), header.group(2)
            table = line.strip() if layer in CAP_LAYERS and kind != "RESOVER" else None
            continue
        if line.startswith("END DIST"):
            table = None
            continue
        fields = line.split()
        if table is None or not fields or not re.match(r"^[0-9.]", fields[0]):
            continue
        if len(fields) != 4:
            fail(f"{name}: unexpected row in {table}: {line}")
        before = [float(field) for field in fields[1:3]]
        if before == [0.0, 0.0]:
            continue
        after = [value * CAP_FACTOR for value in before]
        lines[index] = f"{fields[0]} {after[0]:g} {after[1]:g} {fields[3]}"
        scaled[int(table.split()[1])] += 1
        print(f"kit_update: {name}: {table} at {fields[0]}: coupling {before[0]:g} -> {after[0]:g}, "
              f"fringe {before[1]:g} -> {after[1]:g}")
    for layer, count in scaled.items():
        if count == 0:
            fail(f"{name}: no capacitance row for Metal{layer}")
        print(f"kit_update: {name}: Metal{layer}: {count} rows scaled by {CAP_FACTOR}")
    return "\n".join(lines)


# Add the banned cells to the platform's don't-use list
def ban_in_config(text, name):
    match = re.search(r"^export DONT_USE_CELLS \+= \\\n((?:.*\\\n)*.*\n)", text, re.M)
    if not match:
        fail(f"{name}: DONT_USE_CELLS not found")
    before = match.group(1).replace("\\", " ").split()
    after = before + [cell for cell in BANNED if cell not in before]
    block = "export DONT_USE_CELLS += \\\n" + " \\\n".join(after) + "\n"
    print(f"kit_update: {name}: DONT_USE_CELLS {' '.join(before)} -> {' '.join(after)}")
    return text[:match.start()] + block + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "librelane", "openrcx",
                         "IHP_rcx_patterns.rules")
    os.makedirs(os.path.join(arguments.out_dir, "lib"), exist_ok=True)

    # Liberty views
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        text = ban_cells(read(os.path.join(platform, "lib", name)), name)
        write(os.path.join(arguments.out_dir, "lib", name), text)

    # Flow's don't-use list, layer RC and extraction rules
    write(os.path.join(arguments.out_dir, "config.mk"), ban_in_config(read(os.path.join(platform, "config.mk")), "config.mk"))
    write(os.path.join(arguments.out_dir, "dont_use.txt"), "\n".join(BANNED) + "\n")
    write(os.path.join(arguments.out_dir, "setRC.tcl"), scale_layer_rc(read(os.path.join(platform, "setRC.tcl")), "setRC.tcl"))
    write(os.path.join(arguments.out_dir, "IHP_rcx_patterns.rules"),
          scale_rules(read(rules), "IHP_rcx_patterns.rules"))
    print(f"kit_update: kit copy written to {arguments.out_dir}")


if __name__ == "__main__":
    main()
