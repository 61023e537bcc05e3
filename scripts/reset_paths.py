#!/usr/bin/env python3
# Control reset paths into core_clk

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

# Declared synchronizer first stages, by flattened register name
ALLOWED = {
    "u_sequencer.control_sync": "first stage of the sequencer's two-stage core_clk synchronizer of the control reset",
}

RESET_PORT = "axil_rst_n"
CORE_CLOCK = "core_clk"
CONTROL_CLOCK = "axil_clk"
FUNCTIONAL_TIES = ("test_mode", "scan_en")
CLOCK_GATE = "sg13g2_slgcp_1"

COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
    "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
}

# Register pins by cell family: clock, asynchronous pins, clocked pins
REGISTERS = [
    (re.compile(r"^\$_DFFE?_[NP]+_$"), "C", {}, {"D": "data", "E": "enable"}),
    (re.compile(r"^\$_DFFE?_[NP]{2}[01][NP]?_$"), "C", {"R": "asynchronous reset"}, {"D": "data", "E": "enable"}),
    (re.compile(r"^\$_SDFF(C?E)?_[NP]{2}[01][NP]?_$"), "C", {},
     {"D": "data", "E": "enable", "R": "synchronous reset"}),
    (re.compile(r"^\$_ALDFFE?_[NP]+_$"), "C", {"L": "asynchronous load", "AD": "asynchronous load"},
     {"D": "data", "E": "enable"}),
    (re.compile(r"^\$_DFFSRE?_[NP]+_$"), "C", {"S": "asynchronous set", "R": "asynchronous reset"},
     {"D": "data", "E": "enable"}),
]
LATCH = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_[NP01]+_$")


def fail(message):
    print(f"reset_paths: FAIL, {message}")
    sys.exit(1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"reset_paths: FAIL, {kind.__name__}: {value}")


sys.excepthook = crash
sys.stdout.reconfigure(line_buffering=True)


def bit_label(name, info, index):
    if len(info["bits"]) == 1:
        return name
    offset = info.get("offset", 0)
    position = len(info["bits"]) - 1 - index if info.get("upto") else index
    return f"{name}[{position + offset}]"


def liberty_clock_pins(path):
    pins = collections.defaultdict(set)
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*clock\s*:\s*\"?true\"?", line):
                pins[cell].add(pin)
    return pins


# Read the options
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description="List core_clk registers that sample the control reset's assertion.")
parser.add_argument("output", nargs="?", default="build/checks/reset_paths")
parser.add_argument("--allow", nargs="*", metavar="REGISTER",
                    help="replace the built-in list of allowed synchronizer first stages (none when empty)")
options = parser.parse_args()
allowed = ALLOWED if options.allow is None else {name: "given on the command line" for name in options.allow}
output = os.path.abspath(options.output)
rtl_dir = os.path.abspath(os.environ.get("RTL_DIR", os.path.join(project, "rtl")))
started = time.time()
os.makedirs(output, exist_ok=True)
for name in ("endpoints.tsv", "netlist.json", "registers.txt", "yosys.log"):
    if os.path.exists(os.path.join(output, name)):
        os.remove(os.path.join(output, name))

# Find the tools, the sources and the kit's libraries
if shutil.which("yosys") is None:
    fail("yosys not found")
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
with open(os.path.join(project, "design.json")) as stream:
    design = json.load(stream)
top = design["top"]
sources = [os.path.join(rtl_dir, name[len("rtl/"):]) if name.startswith("rtl/") else os.path.join(project, name)
           for name in design["files"]]
includes = [os.path.join(project, name) for name in design.get("inc", [])]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in design["macros"]]
for path in sources + libraries:
    if not os.path.isfile(path):
        fail(f"{path} not found")
print(f"reset_paths: {len(sources)} sources from {rtl_dir}")

# Write the Yosys script
lines = [f"read_liberty -lib {path}" for path in libraries]
lines += [
    "read_slang --top " + top + "".join(f" -I {path}" for path in includes) + " " + " ".join(sources),
    f"hierarchy -check -top {top}",
    "proc",
    "flatten",
]

# List the registers while their cells still carry the signal names, because opt and techmap rename them
lines += [f"tee -q -o {output}/registers.txt select -list t:$*ff* t:$*latch*"]

# Tie the test controls in place of ports, so that opt folds the reset synchronizer's test bypass
ties = " ".join(f"{top}/w:{port}" for port in FUNCTIONAL_TIES)
lines += [f"delete -port {ties}", f"cd {top}"]
lines += [f"connect -set {port} 1'b0" for port in FUNCTIONAL_TIES]
lines += [
    "cd ..",
    "opt",
    "memory",
    "opt",
    "techmap",
    "opt",
    "check -assert",
    f"write_json {output}/netlist.json",
]
script = os.path.join(output, "reset_paths.ys")
with open(script, "w") as stream:
    stream.write("\n".join(lines) + "\n")

# Flatten and map to generic cells in functional mode
log = os.path.join(output, "yosys.log")
print(f"reset_paths: running Yosys with {' and '.join(FUNCTIONAL_TIES)} tied low (log {log})")
result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                        text=True)
if result.returncode != 0 or not os.path.isfile(os.path.join(output, "netlist.json")):
    with open(log) as stream:
        for line in [line for line in stream if "error" in line.lower()][:10]:
            print("  " + line.rstrip())
    fail(f"Yosys stopped with status {result.returncode} (see {log})")
print(f"reset_paths: netlist written in {time.time() - started:.0f} s")

# Read the netlist
try:
    with open(os.path.join(output, "netlist.json")) as stream:
        modules = json.load(stream)["modules"]
except (ValueError, KeyError) as error:
    fail(f"netlist.json could not be read ({error})")
if top not in modules:
    fail(f"no module {top} in the netlist")
for name, module in modules.items():
    if name != top and not module.get("attributes", {}).get("blackbox"):
        fail(f"module {name} is left in the netlist after flattening")
module = modules[top]
macros = set(design["macros"])
clock_pins = {}
for path in libraries[1:]:
    clock_pins.update(liberty_clock_pins(path))
for macro in macros:
    if not clock_pins.get(macro):
        fail(f"no clock pin of {macro} found in its Liberty file")

# Name each bit, preferring the register that drives it and then the deepest scope
with open(os.path.join(output, "registers.txt")) as stream:
    registers = {re.sub(r"\[[\d:]+\]$", "", line.strip().split("/", 1)[-1].replace("$driver$", "", 1))
                 for line in stream if line.strip()}
names = collections.defaultdict(list)
for name, info in module["netnames"].items():
    if info.get("hide_name"):
        continue
    for index, bit in enumerate(info["bits"]):
        if isinstance(bit, int):
            names[bit].append(bit_label(name, info, index))

ports = {}
for name, port in module["ports"].items():
    for bit in port["bits"]:
        if isinstance(bit, int) and port["direction"] == "input":
            ports[bit] = name
for port in (RESET_PORT, CORE_CLOCK, CONTROL_CLOCK):
    if module["ports"].get(port, {}).get("direction") != "input":
        fail(f"no input port {port} on {top}")

drivers = {}
sinks = collections.defaultdict(list)
cells = module["cells"]
for cell_name, cell in cells.items():
    kind = cell["type"]
    directions = cell.get("port_directions")
    if directions is None or set(directions) != set(cell["connections"]):
        fail(f"cell {cell_name} ({kind}) has no port directions")
    if not (kind in COMBINATIONAL or kind in macros or kind == CLOCK_GATE or LATCH.match(kind)
            or any(pattern.match(kind) for pattern, _, _, _ in REGISTERS)):
        fail(f"cell {cell_name} of type {kind} is not understood by this check")
    for port, bits in cell["connections"].items():
        for bit in bits:
            if bit in ("0", "1", "x", "z"):
                continue
            if not isinstance(bit, int):
                fail(f"cell {cell_name} port {port} has connection {bit!r}")
            if directions[port] == "output":
                if bit in drivers or bit in ports:
                    fail(f"bit {bit} of cell {cell_name} port {port} has more than one driver")
                drivers[bit] = (cell_name, port)
            elif directions[port] == "input":
                sinks[bit].append((cell_name, port))
            else:
                fail(f"cell {cell_name} port {port} is {directions[port]}")


def display(bit):
    candidates = names.get(bit)
    if not candidates:
        return None
    return min(candidates, key=lambda name: (re.sub(r"\[\d+\]$", "", name) not in registers, -name.count("."),
                                             len(name), name))


def register_pins(kind):
    for pattern, clock, asynchronous, clocked in REGISTERS:
        if pattern.match(kind):
            return clock, asynchronous, clocked
    return None


print(f"reset_paths: {len(cells)} cells, {len(drivers)} driven bits")

# Follow the assertion forward from the port
tainted = {}
queue = collections.deque()
for bit in module["ports"][RESET_PORT]["bits"]:
    tainted[bit] = None
    queue.append(bit)

endpoints = []
while queue:
    bit = queue.popleft()
    for cell_name, port in sinks.get(bit, []):
        cell = cells[cell_name]
        kind = cell["type"]
        reached = []
        # Treat a latch as transparent from every input, the pessimistic view
        if kind in COMBINATIONAL or LATCH.match(kind):
            reached = [(out, "through") for out_port, out_bits in cell["connections"].items()
                       if cell["port_directions"][out_port] == "output" for out in out_bits]
        # The gate's latch takes GATE only while CLK is low, so only CLK reaches GCLK
        elif kind == CLOCK_GATE:
            if port == "CLK":
                endpoints.append((cell_name, port, "clock", bit))
                reached = [(out, "through") for out in cell["connections"]["GCLK"]]
            else:
                endpoints.append((cell_name, port, "clock-gate enable", bit))
        elif kind in macros:
            # An SRAM is a synchronous macro, so its outputs change only at its clock edges and an input
            # reached here is an endpoint like a register's data pin
            role = "clock" if port in clock_pins[kind] else "macro input"
            endpoints.append((cell_name, port, role, bit))
        else:
            clock, asynchronous, clocked = register_pins(kind)
            if port in asynchronous:
                reached = [(out, asynchronous[port]) for out in cell["connections"]["Q"]]
            elif port == clock:
                endpoints.append((cell_name, port, "clock", bit))
            elif port in clocked:
                endpoints.append((cell_name, port, clocked[port], bit))
            else:
                fail(f"pin {port} of {cell_name} ({kind}) is not understood by this check")
        for out, how in reached:
            if isinstance(out, int) and out not in tainted:
                tainted[out] = (cell_name, bit, how)
                queue.append(out)
print(f"reset_paths: the assertion reaches {len(tainted)} bits and {len(endpoints)} endpoint pins")


def path_to(bit):
    steps = []
    while tainted[bit] is not None:
        cell_name, previous, how = tainted[bit]
        label = display(bit)
        if how != "through":
            label = f"{label or cell_name} (from {how})"
        if label and (not steps or steps[-1] != label):
            steps.append(label)
        bit = previous
    steps.append(ports[bit])
    return list(reversed(steps))


# Trace each endpoint's clock back to the ports
clock_roots = {}


def clock_sources(start):
    found, gates, seen, stack = set(), set(), set(), [start]
    while stack:
        bit = stack.pop()
        if bit in ("0", "1", "x", "z"):
            found.add("constant")
            continue
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ports:
            found.add(ports[bit])
            continue
        if bit not in drivers:
            found.add("undriven")
            continue
        cell_name, _ = drivers[bit]
        cell = cells[cell_name]
        kind = cell["type"]
        if kind == CLOCK_GATE:
            gates.add(cell_name)
            stack.extend(cell["connections"]["CLK"])
        elif kind in COMBINATIONAL:
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack.extend(bits)
        elif register_pins(kind):
            gates.add(cell_name)
            stack.extend(cell["connections"][register_pins(kind)[0]])
        else:
            found.add(f"{kind} output")
    return found, gates


def endpoint_clock(cell_name):
    if cell_name not in clock_roots:
        cell = cells[cell_name]
        kind = cell["type"]
        if kind == CLOCK_GATE:
            pins = ["CLK"]
        elif kind in macros:
            pins = sorted(clock_pins[kind])
        else:
            pins = [register_pins(kind)[0]]
        found, gates = set(), set()
        for pin in pins:
            for bit in cell["connections"][pin]:
                roots, through = clock_sources(bit)
                found |= roots
                gates |= through
        if kind in macros:
            found.discard("constant")
        clock_roots[cell_name] = (found, gates)
    return clock_roots[cell_name]


# Group endpoint pins by register, clock gate or macro
groups = collections.OrderedDict()
for cell_name, port, role, bit in sorted(endpoints, key=lambda item: len(path_to(item[3]))):
    cell = cells[cell_name]
    aliases = set()
    if register_pins(cell["type"]):
        q_bits = [q for q in cell["connections"]["Q"] if isinstance(q, int)]
        label = display(q_bits[0]) if q_bits else None
        aliases = {re.sub(r"\[\d+\]$", "", name) for q in q_bits for name in names.get(q, [])}
        group = re.sub(r"\[\d+\]$", "", label) if label else cell_name
        bit_name = label or cell_name
    else:
        group = cell_name
        bit_name = f"{cell_name}/{port}"
    entry = groups.setdefault(group, {"roles": set(), "bits": set(), "cells": set(), "aliases": set(), "path": None,
                                      "rows": []})
    entry["roles"].add(role)
    entry["bits"].add(bit_name)
    entry["cells"].add(cell_name)
    entry["aliases"] |= aliases | {group}
    path = path_to(bit) + [f"{bit_name} ({role} pin {port})"]
    entry["path"] = entry["path"] or path
    entry["rows"].append((bit_name, cell_name, port, role, path))

# Judge each group by its clock
offenders = []
used = set()
for group, entry in groups.items():
    roots, gates = set(), set()
    for cell_name in entry["cells"]:
        found, through = endpoint_clock(cell_name)
        roots |= found
        gates |= through
    entry["clock"] = ",".join(sorted(roots)) + ("" if not gates else " via " + ",".join(sorted(gates)))
    matches = sorted(name for name in allowed if name in entry["aliases"])
    if "clock" in entry["roles"]:
        entry["verdict"] = "offender, the assertion reaches a clock pin"
    elif roots == {CONTROL_CLOCK}:
        entry["verdict"] = f"allowed, samples at {CONTROL_CLOCK}"
    elif CORE_CLOCK in roots and matches and roots <= {CORE_CLOCK, CONTROL_CLOCK}:
        entry["verdict"] = "allowed, " + allowed[matches[0]]
        used.update(matches)
    elif CORE_CLOCK in roots:
        entry["verdict"] = f"offender, samples at {CORE_CLOCK}"
    else:
        entry["verdict"] = "offender, clock not traced to a clock port"
    if entry["verdict"].startswith("offender"):
        offenders.append(group)

# Write the listing
with open(os.path.join(output, "endpoints.tsv"), "w") as stream:
    stream.write("endpoint\tbit\tcell\tpin\trole\tclock\tverdict\tpath\n")
    for group, entry in groups.items():
        for bit_name, cell_name, port, role, path in sorted(entry["rows"]):
            stream.write(f"{group}\t{bit_name}\t{cell_name}\t{port}\t{role}\t{entry['clock']}\t{entry['verdict']}\t"
                         f"{' -> '.join(path)}\n")
print(f"reset_paths: {len(groups)} endpoints listed in {output}/endpoints.tsv")

# Report
for group, entry in groups.items():
    if group in offenders:
        continue
    print(f"  {group}: {entry['verdict']}")
for group in offenders:
    entry = groups[group]
    roles = ", ".join(sorted(entry["roles"]))
    print(f"  OFFENDER {group} ({len(entry['bits'])} bits, {roles}; clock {entry['clock']})")
    print(f"    path: {' -> '.join(entry['path'])}")
unused = sorted(set(allowed) - used)
for name in unused:
    print(f"  ALLOWED ENTRY UNUSED {name}: no {CORE_CLOCK} endpoint of that name")
print(f"reset_paths: done in {time.time() - started:.0f} s")
if offenders or unused:
    problems = []
    if offenders:
        problems.append(f"{len(offenders)} of {len(groups)} endpoints not allowed")
    if unused:
        problems.append(f"{len(unused)} allowed entries match nothing")
    print(f"reset_paths: FAIL ({', '.join(problems)})")
    sys.exit(1)
print(f"reset_paths: PASS ({len(groups)} endpoints, all allowed)")
