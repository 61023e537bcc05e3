# Clock network report

import argparse
import collections
import glob
import math
import os
import re
import sys
import time
from types import SimpleNamespace

import odb

PORTS = ("core_clk", "axil_clk")
GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
PINS = {"buffer": "buffer pins", "inverter": "buffer pins", "gate": "gate pins", "register": "register pins",
        "SRAM": "SRAM pins", "other": "other pins"}
PARTS = ("wire", "buffer pins", "gate pins", "register pins", "SRAM pins", "other pins")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Origins by the last part of the name, first match wins
ORIGINS = (
    ("leaf", "clkbuf_leaf_"),
    ("regs", "clkbuf_regs"),
    ("split", "clkbuf_split"),
    ("detour", "clkbuf_detour"),
    ("branch balance", "clkbuf_balance_"),
    ("sink level", "clkbuf_level_"),
    ("tree", "clkbuf_"),
    ("balancing delay", "delaybuf_"),
    ("dummy load", "clkload"),
    ("macro", "macro_clkbuf_"),
    ("macro", "macro_clk_delay_"),
    ("axil_delay", "axil_delay_"),
)

started = time.time()
report = []


def fail(message):
    sys.exit(f"clock_report: FAIL, {message}")


def progress(message):
    print(f"clock_report: {message} ({time.time() - started:.1f} s)", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: cannot parse {text!r} as a number")
    return value


def plain(name):
    return name.replace("\\", "")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Read arguments
parser = argparse.ArgumentParser(prog="openroad -python -no_init -no_splash -exit scripts/clock_report.py")
parser.add_argument("database")
parser.add_argument("power_tsv")
parser.add_argument("spef")
parser.add_argument("out_dir")
parser.add_argument("--leaf", default="sg13g2_buf_4", help="leaf master of the least tree")
parser.add_argument("--trunk", default="sg13g2_buf_8", help="trunk master of the least tree")
parser.add_argument("--fanout", type=int, default=8, help="fanout limit of the least tree")
parser.add_argument("--liberty", action="append", help="Liberty file, replaces the kit and SRAM defaults")
args = parser.parse_args()
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if args.liberty:
    liberty_files = args.liberty
else:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    liberty_files = [os.path.join(root, "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    liberty_files += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"],
                                                   "ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib")))
for path in (args.database, args.power_tsv, args.spef, *liberty_files):
    if not os.path.isfile(path):
        fail(f"{path} is no file")

# Read the database
progress(f"reading {args.database}")
database = odb.dbDatabase.create()
if odb.read_db(database, args.database) is None:
    fail(f"cannot read {args.database}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def kind_of(master, pin):
    if master.startswith("sg13g2_buf_") and pin == "A":
        return "buffer"
    if master.startswith("sg13g2_inv_") and pin == "A":
        return "inverter"
    if master in GATES and pin == "CLK":
        return "gate"
    if re.fullmatch(r"sg13g2_.*df.*", master) and pin == "CLK":
        return "register"
    if master.startswith("RM_IHPSG13_") and pin.endswith("_CLK"):
        return "SRAM"
    return "other"


def origin_of(name):
    # Cut at the last unescaped slash, as the tree builder's names hold escaped ones (clkbuf_0_u_leakage\/pixel_clk)
    leaf = re.sub(r"^.*[^\\]/", "", name)
    for origin, prefix in ORIGINS:
        if leaf.startswith(prefix):
            return origin
    return "other"


# Walk the clock network from the ports
progress("walking the clock network")
nets = {}
stages = {}
queue = collections.deque()
for port in PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"{args.database} has no net on port {port}")
    queue.append((bterm.getNet(), port, None))
while queue:
    net, clock, driver = queue.popleft()
    if net.getName() in nets:
        fail(f"clock net {net.getName()} is reached twice")
    record = SimpleNamespace(name=net.getName(), odb=net, clock=clock, driver=driver, loads=[],
                             level=driver.level if driver else 0)
    nets[record.name] = record
    if driver is None:
        domain = clock
    else:
        domain = driver.name if driver.kind == "gate" else driver.domain
    for term in net.getITerms():
        inst = term.getInst()
        if driver and inst.getName() == driver.name and term.getIoType() == "OUTPUT":
            continue
        if term.getIoType() == "OUTPUT":
            fail(f"clock net {record.name} has a second driver, {inst.getName()}")
        master = inst.getMaster().getName()
        load = SimpleNamespace(inst=inst.getName(), master=master, pin=term.getMTerm().getName(), net=record,
                               domain=domain)
        load.kind = kind_of(master, load.pin)
        record.loads.append(load)
        if load.kind not in ("buffer", "inverter", "gate"):
            continue
        outputs = [t for t in inst.getITerms()
                   if t.getIoType() == "OUTPUT" and t.getSigType() not in ("POWER", "GROUND")]
        if len(outputs) != 1:
            fail(f"{load.inst} ({master}) has {len(outputs)} outputs")
        stage = SimpleNamespace(name=load.inst, master=master, kind=load.kind, clock=clock, level=record.level + 1,
                                output=None, domain=domain, dummy=False,
                                origin="clock gate" if load.kind == "gate" else origin_of(load.inst),
                                area=inst.getMaster().getWidth() * inst.getMaster().getHeight() / units ** 2,
                                buffers_above=(driver.buffers_above if driver else 0) + (load.kind != "gate"),
                                gates_above=(driver.gates_above if driver else 0) + (load.kind == "gate"))
        stages[stage.name] = stage
        if outputs[0].getNet() is not None:
            queue.append((outputs[0].getNet(), clock, stage))
    for bterm in net.getBTerms():
        if bterm.getName() != clock:
            record.loads.append(SimpleNamespace(inst=bterm.getName(), master="port", pin=bterm.getName(), net=record,
                                                domain=domain, kind="other"))
for record in nets.values():
    if record.driver:
        record.driver.output = record

# Check polarity and mark the dummy loads
for stage in stages.values():
    loads = stage.output.loads if stage.output else []
    if stage.kind == "inverter" and loads:
        fail(f"inverter {stage.name} ({stage.master}) drives {len(loads)} clock loads; the tree must not invert")
    stage.dummy = stage.kind != "gate" and not loads
loads = [load for record in nets.values() for load in record.loads]
sinks = [load for load in loads if load.kind in ("register", "SRAM", "other")]
progress(f"{len(nets)} clock nets, {len(stages)} buffers, inverters and gates, {len(sinks)} sinks")

# Read the power table
progress(f"reading {args.power_tsv}")
power = {}
with open(args.power_tsv) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != POWER_HEADER:
        fail(f"{args.power_tsv}:1: header is {header}, expected {POWER_HEADER}")
    for line_number, line in enumerate(table, 2):
        where = f"{args.power_tsv}:{line_number}"
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or not line.endswith("\n"):
            fail(f"{where}: cannot parse {line.rstrip()!r}, expected 6 fields and a line end")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            fail(f"{where}: total_w {total:g} is not the sum of its parts")
        if fields[0] in power:
            fail(f"{where}: instance {fields[0]} appears twice")
        power[fields[0]] = SimpleNamespace(cell=fields[1], internal=internal, switching=switching, leakage=leakage,
                                           total=total)


def power_of(name, master):
    row = power.get(plain(name))
    if row is None:
        fail(f"{plain(name)} ({master}) is missing from {args.power_tsv}")
    if row.cell != master:
        fail(f"{plain(name)} is {master} in the database but {row.cell} in {args.power_tsv}")
    return row


for stage in stages.values():
    stage.power = power_of(stage.name, stage.master)
registers = {load.inst: load for load in sinks if load.kind == "register"}
register_internal = sum(power_of(name, load.master).internal for name, load in registers.items())

# Tokenize and parse a Liberty file into nested groups
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n'
                           r'|("[^"]*"|(?:[^\s(){}:;,"\\[]|\[[^\]\s]*\])+|[(){}:;,])|(.)', re.S)
PUNCTUATION = {"", "(", ")", "{", "}", ":", ";", ","}


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(2):
            fail(f"{path}:{line_of(text, match.start())}: cannot parse {match.group(2)!r}")
        if match.group(1):
            tokens.append((match.group(1), match.start()))
    tokens.append(("", len(text)))

    def error(index, what):
        fail(f"{path}:{line_of(text, tokens[index][1])}: {what}")

    def body(index, closing):
        node = SimpleNamespace(attributes={}, groups=[])
        while tokens[index][0] != closing:
            name = tokens[index][0]
            if name in PUNCTUATION:
                error(index, f"expected a name, found {name or 'the end of the file'!r}")
            # Take a line end for the ';' of a simple attribute, as the SRAM libraries leave some out
            if tokens[index + 1][0] == ":":
                value, position = tokens[index + 2]
                ended = tokens[index + 3][0] == ";"
                if not ended and "\n" not in text[position + len(value):tokens[index + 3][1]]:
                    error(index, f"attribute {name} does not end with ';' or a line end")
                node.attributes[name] = value.strip('"')
                index += 4 if ended else 3
                continue
            if tokens[index + 1][0] != "(":
                error(index, f"expected ':' or '(' after {name}")
            values = []
            index += 2
            while tokens[index][0] != ")":
                if tokens[index][0] in PUNCTUATION - {","}:
                    error(index, f"unclosed arguments of {name}")
                if tokens[index][0] != ",":
                    values.append(tokens[index][0].strip('"'))
                index += 1
            if tokens[index + 1][0] == "{":
                child, index = body(index + 2, "}")
                node.groups.append((name, values, child))
            elif tokens[index + 1][0] == ";":
                node.attributes[name] = values
                index += 2
            else:
                error(index, f"{name} (...) is followed by neither '{{' nor ';'")
        return node, index + 1

    top, _ = body(0, "")
    libraries = [group for group in top.groups if group[0] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: holds {len(libraries)} library groups")
    return libraries[0][2]


def groups(node, *names):
    return [(values, child) for name, values, child in node.groups if name in names]


def pins_of(node):
    found = []
    for values, child in groups(node, "pin", "bus", "bundle"):
        found += [(values, child)] + pins_of(child)
    return found


# Read the cells of the Liberty files
progress(f"reading {len(liberty_files)} Liberty files")
cells = {}
for path in liberty_files:
    library = read_liberty(path)
    unit = library.attributes.get("capacitive_load_unit")
    if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in ("ff", "pf"):
        fail(f"{path}: no capacitive_load_unit in ff or pf")
    to_ff = number(unit[0], path) * (1000 if unit[1].lower() == "pf" else 1)
    leakage_unit = re.fullmatch(r"(\d*\.?\d+)\s*([pnum]?)W", library.attributes.get("leakage_power_unit", ""))
    if not leakage_unit:
        fail(f"{path}: no leakage_power_unit")
    to_w = float(leakage_unit.group(1)) * {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1}[leakage_unit.group(2)]
    for values, cell in groups(library, "cell"):
        if values[0] in cells:
            fail(f"{path}: cell {values[0]} is also in {cells[values[0]].path}")
        entry = SimpleNamespace(path=path, pins={}, energy=None,
                                leakage=number(cell.attributes.get("cell_leakage_power", "0"), path) * to_w)
        energies = []
        for names, pin in pins_of(cell):
            # Take the larger of rise and fall capacitance, as the timer's load does; plain capacitance is lower
            # by up to 2% and leaves the switching per fF of equal nets uneven
            if pin.attributes.get("direction") == "input" and "capacitance" in pin.attributes:
                for name in names:
                    edges = [pin.attributes.get(edge, pin.attributes["capacitance"])
                             for edge in ("rise_capacitance", "fall_capacitance")]
                    entry.pins[name] = max(number(c, f"{path}: {values[0]}/{name}") for c in edges) * to_ff
            if names != ["X"]:
                continue
            for _, arc in groups(pin, "internal_power"):
                if arc.attributes.get("related_pin") != "A":
                    continue
                # Average the first row (fastest input slew) over loads and edges
                for _, table in groups(arc, "rise_power", "fall_power"):
                    row = table.attributes.get("values", [""])[0].split(",")
                    energies += [number(value, f"{path}: {values[0]} internal power") * to_ff for value in row]
        if energies:
            entry.energy = sum(energies) / len(energies)
        cells[values[0]] = entry


def pin_capacitance(master, pin):
    if master == "port":
        return 0.0
    if master not in cells or pin not in cells[master].pins:
        fail(f"no input capacitance of {master}/{pin} in the Liberty files")
    return cells[master].pins[pin]


for load in loads:
    load.capacitance = pin_capacitance(load.master, load.pin)

# Read the net totals of the SPEF
# Every line is checked and each net's capacitances are summed against its *D_NET total, so that a cut or
# damaged file fails here instead of giving small numbers.
progress(f"reading {args.spef}")
spef_names = {}
spef_totals = {}
spef_pin_cap = None
c_unit = None
section = "header"
with open(args.spef) as spef:
    for line_number, line in enumerate(spef, 1):
        where = f"{args.spef}:{line_number}"
        fields = line.split()
        if not fields or fields[0].startswith("//"):
            continue
        keyword = fields[0]
        if keyword == "*D_NET":
            if section not in ("map", "ports", "nets") or len(fields) != 3 or c_unit is None:
                fail(f"{where}: cannot parse {line.strip()!r}")
            name = plain(spef_names.get(fields[1], fields[1]))
            if name in spef_totals:
                spef_totals[name] = None
            else:
                spef_totals[name] = number(fields[2], where) * c_unit
            net_total, net_sum, section = number(fields[2], where), 0.0, "net"
        elif keyword in ("*CONN", "*CAP", "*RES") and section in ("net", "*CONN", "*CAP", "*RES"):
            section = keyword
        elif keyword == "*END" and section in ("*CONN", "*CAP", "*RES"):
            if abs(net_sum - net_total) > 1e-4 * net_total + 1e-9:
                fail(f"{where}: the capacitances sum to {net_sum:g}, the *D_NET line says {net_total:g}")
            section = "nets"
        elif keyword == "*NAME_MAP" and section == "header":
            section = "map"
        elif keyword == "*PORTS" and section in ("header", "map"):
            section = "ports"
        elif section == "map" and re.fullmatch(r"\*\d+", keyword) and len(fields) == 2:
            spef_names[keyword] = fields[1]
        elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
            pass
        elif section == "*CONN" and keyword in ("*I", "*P") and len(fields) >= 3:
            pass
        elif section == "*CAP" and len(fields) in (3, 4):
            net_sum += number(fields[-1], where)
        elif section == "*RES" and len(fields) == 4:
            number(fields[-1], where)
        elif section in ("header", "map", "ports") and re.fullmatch(r"\*[A-Z_]+", keyword):
            if keyword == "*C_UNIT":
                units_ff = {"FF": 1, "PF": 1e3, "NF": 1e6}
                if len(fields) != 3 or fields[2].upper() not in units_ff:
                    fail(f"{where}: cannot parse {line.strip()!r}")
                c_unit = number(fields[1], where) * units_ff[fields[2].upper()]
            elif keyword == "*DESIGN_FLOW" and re.search(r"PIN_CAP\s+(\w+)", line):
                spef_pin_cap = re.search(r"PIN_CAP\s+(\w+)", line).group(1)
        else:
            fail(f"{where}: cannot parse {line.strip()!r}")
    if section != "nets":
        fail(f"{args.spef} ends inside {section}, so it is cut short")
if c_unit is None or spef_pin_cap is None:
    fail(f"{args.spef} states no *C_UNIT or no PIN_CAP in *DESIGN_FLOW")

# Split each net's capacitance into wire and pins
# With PIN_CAP NONE, as OpenROAD writes, the *D_NET total is the wire alone, coupling included, and the timer
# adds the Liberty pin capacitances to it.
for record in nets.values():
    total = spef_totals.get(plain(record.name), "missing")
    if total == "missing":
        fail(f"clock net {plain(record.name)} is missing from {args.spef}")
    if total is None:
        fail(f"clock net {plain(record.name)} matches two nets of {args.spef}")
    record.parts = dict.fromkeys(PARTS, 0.0)
    for load in record.loads:
        record.parts[PINS[load.kind]] += load.capacitance
    pins = sum(record.parts.values())
    record.parts["wire"] = total if spef_pin_cap == "NONE" else total - pins
    if record.parts["wire"] < -1e-6:
        fail(f"clock net {record.name}: the SPEF total {total:.3f} fF is less than its pins' {pins:.3f} fF")
    record.capacitance = sum(record.parts.values())

# Split each driver's switching power by capacitance
for record in nets.values():
    switching = record.driver.power.switching if record.driver else 0.0
    record.switching = {part: switching * c / record.capacitance if record.capacitance else 0.0
                        for part, c in record.parts.items()}
driven = [record for record in nets.values() if record.driver]
watts_per_ff = sum(r.driver.power.switching for r in driven) / sum(r.capacitance for r in driven)


# Print a table and write it as TSV
def table(title, name, header, rows, formats):
    with open(os.path.join(args.out_dir, name), "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(f"{v:.9g}" if isinstance(v, float) else str(v) for v in row) + "\n")
    texts = [header] + [["" if v == "" else format(v, f) for v, f in zip(row, formats)] for row in rows]
    widths = [max(len(row[i]) for row in texts) for i in range(len(header))]
    if title:
        report.append(title)
    for row in texts:
        padded = [t.ljust(w) if f == "s" else t.rjust(w) for t, w, f in zip(row, widths, formats)]
        report.append("  " + "  ".join(padded).rstrip())
    report.append("")


def by_clock(items):
    return {clock: [item for item in items if item.clock == clock] for clock in PORTS}


# Summarize the network
os.makedirs(args.out_dir, exist_ok=True)
progress("building the report")
report += [f"Clock network of {args.database}", f"  power {args.power_tsv}", f"  parasitics {args.spef}", ""]
rows = []
for clock in PORTS:
    clock_loads = [load for load in loads if load.net.clock == clock]
    clock_stages = [stage for stage in stages.values() if stage.clock == clock]
    count = collections.Counter(load.kind for load in clock_loads)
    rows.append([clock, len([n for n in nets.values() if n.clock == clock]),
                 len([s for s in clock_stages if s.kind != "gate"]), len([s for s in clock_stages if s.dummy]),
                 count["gate"], count["register"], count["SRAM"], count["other"]])
table("Clock network", "0_network.tsv",
      ["clock", "nets", "buffers", "dummy_loads", "gates", "registers", "sram_pins", "other_inputs"], rows,
      ["s", "d", "d", "d", "d", "d", "d", "d"])
others = [load for load in sinks if load.kind == "other"]
for load in others:
    report.append(f"  other input: {plain(load.inst)}/{load.pin} ({load.master}) on {plain(load.net.name)}")
if others:
    report.append("")

# 1. Buffers by master and origin
rows = []
for clock, items in by_clock([s for s in stages.values() if s.kind != "gate"]).items():
    by_master = collections.defaultdict(list)
    for stage in items:
        by_master[(stage.master, stage.origin)].append(stage)
    for (master, origin), members in sorted(by_master.items()):
        rows.append([clock, master, origin, len(members), sum(s.area for s in members)])
    rows.append([clock, "all", "all", len(items), sum(s.area for s in items)])
table("1. Buffers and inverters by master and origin, cell area in um2", "1_buffers.tsv",
      ["clock", "master", "origin", "count", "area_um2"], rows, ["s", "s", "s", "d", ".1f"])
gates = [stage for stage in stages.values() if stage.kind == "gate"]
report.insert(-1, f"  clock gates: {len(gates)}, {sum(s.area for s in gates):.1f} um2")
other_names = [plain(s.name) for s in stages.values() if s.origin == "other"]
if other_names:
    report.insert(-1, f"  origin other: {', '.join(other_names[:5])}{', ...' if len(other_names) > 5 else ''}")

# 2. Buffers by level
rows = []
for clock, items in by_clock(stages.values()).items():
    for level in sorted({s.level for s in items}):
        members = [s for s in items if s.level == level]
        masters = collections.Counter(s.master for s in members)
        rows.append([clock, level, len([s for s in members if s.kind != "gate"]), len([s for s in members if s.dummy]),
                     len([s for s in members if s.kind == "gate"]),
                     ", ".join(f"{m} {n}" for m, n in sorted(masters.items()))])
table("2. Buffers by level (the port's first stage is level 1; gates are stages)", "2_levels.tsv",
      ["clock", "level", "buffers", "dummy_loads", "gates", "masters"], rows, ["s", "d", "d", "d", "d", "s"])
for clock in PORTS:
    chains = [(load.net.driver.buffers_above if load.net.driver else 0,
               load.net.driver.gates_above if load.net.driver else 0, load.inst)
              for load in registers.values() if load.net.clock == clock]
    deepest = max(chains)
    report.insert(-1, f"  {clock}: deepest {deepest[0]} buffers from the port to a register "
                      f"({deepest[1]} gates on the way, register {plain(deepest[2])})")

# 3. Power split
internal = {kind: sum(s.power.internal for s in stages.values() if (s.kind == "gate") == (kind == "gate"))
            for kind in ("buffer", "gate")}
dummy_internal = sum(s.power.internal for s in stages.values() if s.dummy)
switching = {part: sum(r.switching[part] for r in nets.values()) for part in PARTS}
leakage = sum(s.power.leakage for s in stages.values())
network = internal["buffer"] + internal["gate"] + sum(switching.values()) + leakage
measured = sum(s.power.total for s in stages.values())

# Check the split against total_w
if abs(network - measured) > 1e-6 * measured:
    fail(f"the split sums to {network * 1e3:.6f} mW but the clock network's total_w to {measured * 1e3:.6f} mW")
rows = [["buffer and inverter internal", internal["buffer"] * 1e3, ""],
        ["dummy-load internal, in the line above", dummy_internal * 1e3, ""],
        ["clock-gate internal", internal["gate"] * 1e3, ""]]
rows += [[f"switching, {part}", switching[part] * 1e3, sum(r.parts[part] for r in driven) / 1e3] for part in PARTS]
rows += [["leakage of buffers, inverters and gates", leakage * 1e3, ""],
         ["clock network", network * 1e3, sum(r.capacitance for r in driven) / 1e3],
         [f"sum of total_w of the {len(stages)} clock-network instances", measured * 1e3, ""],
         [f"register internal (the {len(registers)} registers, not clock network)", register_internal * 1e3, ""]]
table("3. Power at the workload, typical corner, mW; capacitance of the instance-driven clock nets in pF",
      "3_power.tsv", ["part", "mw", "capacitance_pf"], rows, ["s", ".3f", ".3f"])
port_nets = [record for record in nets.values() if not record.driver]
report.insert(-1, "  port nets " + ", ".join(f"{r.name} {r.capacitance:.1f} fF" for r in port_nets)
              + ": driven from outside, in no instance's power")
report.insert(-1, f"  switching per fF over the driven clock nets: {watts_per_ff * 1e6:.5f} uW/fF")
for clock in PORTS:
    ratios = [r.driver.power.switching / r.capacitance * 1e6 for r in driven
              if r.clock == clock and r.driver.gates_above == 0 and r.driver.kind != "gate"]
    report.insert(-1, f"  {clock} ungated nets: {min(ratios):.5f} to {max(ratios):.5f} uW/fF over {len(ratios)} nets")
rows = []
for level in sorted({s.level for s in stages.values()}):
    members = [s for s in stages.values() if s.level == level]
    parts = [sum(r.switching[part] for r in driven if r.driver.level == level) * 1e3 for part in PARTS]
    inner = sum(s.power.internal for s in members) * 1e3
    leak = sum(s.power.leakage for s in members) * 1e3
    rows.append([level, inner, leak, *parts, inner + leak + sum(parts)])
table("   by level of the driver, mW", "3_power_by_level.tsv",
      ["level", "internal", "leakage", *[p.replace(" ", "_") for p in PARTS], "total"], rows,
      ["d", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f"])


# 4. Clock gates
def behind(stage):
    count = collections.Counter()
    for load in stage.output.loads if stage.output else []:
        count[load.kind] += 1
        if load.kind in ("buffer", "inverter"):
            count["dummy"] += stages[load.inst].dummy
            count["mw"] += stages[load.inst].power.total * 1e3
            count += behind(stages[load.inst])
    return count


rows = []
for gate in gates:
    count = behind(gate)
    rows.append([plain(gate.name), gate.master, gate.clock, gate.level, count["register"],
                 count["buffer"] + count["inverter"], count["dummy"], count["SRAM"], count["gate"] + count["other"],
                 gate.power.total * 1e3 + count["mw"]])
table("4. Clock gates (level as in section 2; power of the gate and its buffers, switching included)",
      "4_gates.tsv", ["gate", "master", "clock", "level", "registers", "buffers", "dummy_loads", "sram_pins",
                      "other_sinks", "mw"], rows, ["s", "s", "s", "d", "d", "d", "d", "d", "d", ".3f"])

# 5. Clock wire by layer
progress("decoding the clock wires")
Decoder = odb.dbWireDecoder
lengths = collections.Counter()
vias = collections.Counter()
shape_length = 0
for record in nets.values():
    wire = record.odb.getWire()
    if wire is None:
        if record.loads:
            fail(f"clock net {record.name} has {len(record.loads)} loads and no route")
        continue
    shape_length += wire.getLength()
    decoder = Decoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            previous = None
        elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            # Stop on paths that start at a junction, as their first point is not decoded and would be lost
            fail(f"clock net {record.name} has a junction or virtual path, which this report does not decode")
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                lengths[decoder.getLayer().getName()] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            vias[f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"] += 1
layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getName() in lengths]
rows = [[layer, lengths[layer] / units, ""] for layer in layers]
rows += [[name, "", count] for name, count in sorted(vias.items())]
rows += [["all", sum(lengths.values()) / units, sum(vias.values())]]
table(f"5. Clock wire by layer, um of centre line, and vias, over the {len(nets)} clock nets", "5_layers.tsv",
      ["layer", "um", "vias"], rows, ["s", ".0f", "d"])
report.insert(-1, f"  dbWire.getLength over the same nets: {shape_length / units:.0f} um "
                  "(it sums the shapes, with their end extensions and patches)")


# 6. Least tree
def least_tree(count):
    levels = [math.ceil(count / args.fanout)] if count else []
    while levels and levels[-1] > 1:
        levels.append(math.ceil(levels[-1] / args.fanout))
    return levels


domains = collections.defaultdict(int)
for load in sinks + [load for load in loads if load.kind == "gate"]:
    domains[load.domain] += 1
trees = {domain: least_tree(count) for domain, count in domains.items()}
clock_of = {domain: domain if domain in PORTS else stages[domain].clock for domain in domains}
depth = max(len(tree) for tree in trees.values())
rows = []
for rank in range(depth):
    per_clock = [sum(t[rank] for d, t in trees.items() if clock_of[d] == clock and rank < len(t)) for clock in PORTS]
    rows.append(["leaves" if rank == 0 else f"leaves+{rank}", *per_clock, sum(per_clock)])
per_clock = [sum(sum(t) for d, t in trees.items() if clock_of[d] == clock) for clock in PORTS]
rows.append(["total", *per_clock, sum(per_clock)])
present = [len([s for s in stages.values() if s.clock == clock and s.kind != "gate"]) for clock in PORTS]
rows.append(["present", *present, sum(present)])
table(f"6. Least tree at fanout {args.fanout}: {len(domains)} domains, each a root with its ungated sinks, gate "
      "and SRAM pins, or a gate with its sinks", "6_least_tree.tsv", ["stage", *PORTS, "all"], rows,
      ["s", "d", "d", "d"])
with open(os.path.join(args.out_dir, "6_least_tree_domains.tsv"), "w") as out:
    out.write("domain\tclock\tsinks\tbuffers_from_leaves\n")
    for domain, tree in trees.items():
        out.write(f"{plain(domain)}\t{clock_of[domain]}\t{domains[domain]}\t{','.join(map(str, tree))}\n")

# Estimate the power of the least tree
#
# The internal power of each new buffer is scaled from the measured mean of the tree's most common buffer master.
masters = collections.Counter(s.master for s in stages.values() if s.kind != "gate" and not s.dummy)
if not masters:
    fail("the clock network holds no buffer to scale the estimate from")
reference_master = masters.most_common(1)[0][0]
for master in (args.leaf, args.trunk, reference_master):
    if master not in cells or cells[master].energy is None or "A" not in cells[master].pins:
        fail(f"no A to X internal power or A capacitance of {master} in the Liberty files")
big = [s for s in stages.values() if s.master == reference_master and not s.dummy]
big_internal = sum(s.power.internal for s in big) / len(big)
leaves = sum(t[0] for t in trees.values())
trunks = sum(sum(t[1:]) for t in trees.values())
# Leave out the input pin of each clock's top buffer, as the port net's switching is in no instance's power
top_leaves = sum(1 for d, t in trees.items() if d in PORTS and len(t) == 1)
top_trunks = sum(1 for d, t in trees.items() if d in PORTS and len(t) > 1)
leaf, trunk, reference = cells[args.leaf], cells[args.trunk], cells[reference_master]
leaf_internal = big_internal * leaf.energy / reference.energy
trunk_internal = big_internal * trunk.energy / reference.energy
estimate = [
    ["buffer internal", (leaves * leaf_internal + trunks * trunk_internal) * 1e3,
     f"{leaves} x {leaf_internal * 1e6:.3f} + {trunks} x {trunk_internal * 1e6:.3f} uW"],
    ["switching, buffer pins", ((leaves - top_leaves) * leaf.pins["A"] + (trunks - top_trunks) * trunk.pins["A"])
     * watts_per_ff * 1e3, f"({leaves - top_leaves} x {leaf.pins['A']:.2f} + {trunks - top_trunks} x "
     f"{trunk.pins['A']:.2f} fF) x {watts_per_ff * 1e6:.5f} uW/fF"],
    ["buffer leakage", (leaves * leaf.leakage + trunks * trunk.leakage) * 1e3, "Liberty cell_leakage_power"],
    ["clock-gate internal and leakage", (internal["gate"] + sum(g.power.leakage for g in gates)) * 1e3, "measured"],
    ["switching, wire", switching["wire"] * 1e3, "measured, kept"],
]
estimate += [[f"switching, {part}", switching[part] * 1e3, "measured, kept"]
             for part in ("gate pins", "register pins", "SRAM pins", "other pins")]
least = sum(row[1] for row in estimate)
estimate += [["least tree", least, f"against {network * 1e3:.3f} mW now, {(least / network / 1e3 - 1) * 100:+.1f}%"]]
table(f"   estimate at the same activity, leaf {args.leaf}, trunk {args.trunk}, mW", "6_least_tree_power.tsv",
      ["part", "mw", "inputs"], estimate, ["s", ".3f", "s"])
report[-1:-1] = [
    f"  internal energy, mean of the first rows of rise_power and fall_power, A to X: {reference_master} "
    f"{reference.energy:.2f} fJ, {args.leaf} {leaf.energy:.2f} fJ, {args.trunk} {trunk.energy:.2f} fJ",
    f"  measured mean internal power of the {len(big)} {reference_master} tree buffers (dummy loads left out): "
    f"{big_internal * 1e6:.3f} uW, scaled by the energy ratio",
    f"  assumed: the least tree keeps the present clock wire ({switching['wire'] * 1e3:.3f} mW); a shorter tree "
    "would save part of it",
    "  not modelled: insertion delay and skew; the present balancing delay, detour and macro buffers have no "
    "counterpart here",
]

# Write the text report
with open(os.path.join(args.out_dir, "clock_report.txt"), "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(report))
progress(f"wrote {args.out_dir}")
