# Metal-only netlist patch

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_map_netlist as netlists  # noqa: E402
import metal_map_place as places  # noqa: E402

started = time.time()


def progress(message):
    print(f"metal_map: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"metal_map: FAIL, {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--base", default="build/spare/1_place.odb")
parser.add_argument("--out", default="build/metal")
parser.add_argument("--synth", default="build/metal/flow/synth.v")
parser.add_argument("--design", default="build/metal/design.json")
parser.add_argument("--no-synth", action="store_true", help="take the patched netlist as it is")
parser.add_argument("--rounds", type=int, default=16)
parser.add_argument("--words", type=int, default=512)
# The register file sits between three groups only, so its gates reach about 260 um, past the groups' own 220 um
parser.add_argument("--reach", type=float, default=320.0, help="farthest spare from its target, x plus y in um")
parser.add_argument("--parasitics", help="the base's extraction, with {corner} for slow or fast "
                    "(default: 9_repair_{corner}.spef beside the base)")
parser.add_argument("--threads", type=int, default=1, help="threads of each timing session")
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
work = out / "work"
work.mkdir(parents=True, exist_ok=True)
(out / "reports").mkdir(exist_ok=True)

# Remove the outputs of an earlier run, so that a failed run leaves none behind
for name in ("1_patch.odb", "reports/metal_patch.tsv", "emptied_ties.txt", "scan_chains.txt"):
    (out / name).unlink(missing_ok=True)

# Time the base in the background while the netlists are compared
#
# Three sessions run, fast and slow in functional mode and fast in shift mode, one corner and mode each.
pattern = arguments.parasitics or str(pathlib.Path(arguments.base).parent / "9_repair_{corner}.spef")
parasitics = {corner: pathlib.Path(pattern.format(corner=corner)) for corner in ("fast", "slow")}
for corner, path in parasitics.items():
    if not path.is_file():
        fail(f"no {corner} extraction of the base at {path}")
base_timing = places.start_sessions(
    [(corner, mode, arguments.base, parasitics[corner], False, places.BASE_BODY, {})
     for corner, mode in (("fast", "func"), ("slow", "func"), ("fast", "shift"))], work, "base", progress,
    arguments.threads)
kit_lib = pathlib.Path("build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
sram_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
sram_names = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
sram_libs = [sram_dir / f"{name}_slow_1p08V_125C.lib" for name in sram_names]
banned = set(pathlib.Path("build/kit/dont_use.txt").read_text().split())
held = {"scan_en": 0, "test_mode": 0}

# Synthesize the patched sources as the frozen flow does
synth = pathlib.Path(arguments.synth)
if not arguments.no_synth:
    files = json.loads(pathlib.Path(arguments.design).read_text())["files"]
    progress(f"synthesizing {len(files)} patched sources into {synth}")
    result = subprocess.run(["make", "--no-print-directory", "synth", f"BUILD={synth.parent}",
                             "RTL_FILES=" + " ".join(files)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"synthesis failed\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    print(result.stdout.strip().splitlines()[-1])
if not synth.is_file():
    fail(f"{synth} is missing")
sources = set(re.findall(r'src = "([^":]*)', synth.read_text()))
patched_dir = str(pathlib.Path(arguments.design).parent / "src" / "rtl")
if not sources or not all(patched_dir in source for source in sources if source.endswith(".sv")):
    fail(f"{synth} was not synthesized from {patched_dir}")
progress(f"{synth} comes from the patched sources in {patched_dir}")

# Keep the reference netlist where the metal configuration reads it
reference = out / "synth.v"
if reference.resolve() != synth.resolve():
    shutil.copyfile(synth, reference)

# Read the cells, the patched netlist and the base
cells = netlists.read_liberty(kit_lib)
new = netlists.synth_netlist(synth, [kit_lib] + sram_libs, "fpr_engine", work)
progress(f"patched netlist: {len(new.instances)} cells")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.base) is None:
    fail(f"cannot read {arguments.base}")
block = database.getChip().getBlock()
base = netlists.odb_netlist(block)
progress(f"base {arguments.base}: {len(base.instances)} cells")

# Simulate both netlists with the same random sources
spare_name = re.compile(r"^spare_g\d+_")
new_sim = netlists.Simulation(new, cells, held)
base_sim = netlists.Simulation(base, cells, held)
kept_rounds = min(6, arguments.rounds)
new_kept = []
base_kept = []
for round_index in range(arguments.rounds):
    keep = round_index >= arguments.rounds - kept_rounds
    new_values = new_sim.run(arguments.words, round_index, keep)
    base_values = base_sim.run(arguments.words, round_index, keep)
    if keep:
        new_kept.append(new_values)
        base_kept.append(base_values)
progress(f"simulated {new_sim.patterns} random patterns in {arguments.rounds} rounds")

# Compare the registers by name and by next state, the base's spare flops aside
for key in [key for key in base_sim.registers if spare_name.match(key)]:
    del base_sim.registers[key]
added = sorted(set(new_sim.registers) - set(base_sim.registers))
removed = sorted(set(base_sim.registers) - set(new_sim.registers))
if removed:
    fail(f"{len(removed)} base registers are missing from the patched netlist, such as {removed[0]}")
changed = sorted(key for key in new_sim.registers if key in base_sim.registers
                 and new_sim.signature("$next:" + key) != base_sim.signature("$next:" + key))
outputs = sorted(port for port, net in new.outputs.items() if not port.startswith("scan_out")
                 and new_sim.signature(net) != base_sim.signature(base.outputs.get(port)))
if outputs:
    fail(f"output ports changed outside any register: {', '.join(outputs)}")
for key in added:
    progress(f"new register {key}")
for key in changed:
    progress(f"changed register {key}")
if not added and not changed:
    fail("the patched netlist has no new or changed register")

# Index the base nets by fingerprint
#
# A net that is constant or nearly so over the patterns is never matched, since its fingerprint says little. Such a
# net is expanded into its own fan-in instead.


def informative(simulation, net):
    ones = simulation.ones.get(net, 0)
    return 64 <= ones <= simulation.patterns - 64


index = {}
for net in sorted(base_sim.fingerprints):
    driver = base_sim.driver.get(net)
    if net.startswith("$") or driver is None or spare_name.match(driver[0]) or not informative(base_sim, net):
        continue
    index.setdefault(base_sim.signature(net), []).append(net)

# Cut each target's cone at the nets that match a base net
targets = added + changed
new_pins = {key: new.instances[new_sim.registers[key]][1] for key in targets}
leaves = {}
gates = set()


def visit(net):
    if net in leaves or net.startswith("$const"):
        return
    driver = new_sim.driver.get(net)
    if driver is None:
        fail(f"patched net {net} has no driver")
    source = new_sim.sources.get(net, "")
    if driver[0] == "port" and driver[1] in base.inputs:
        leaves[net] = ("base", [base.inputs[driver[1]]], False)
        return
    if source.startswith("reg:") and source[4:].rsplit("/", 1)[0] in added:
        leaves[net] = ("flop", source[4:].rsplit("/", 1)[0])
        return
    if informative(new_sim, net):
        for inverted in (False, True):
            found = index.get(new_sim.signature(net, inverted))
            if found:
                leaves[net] = ("base", found, inverted)
                return
    if driver[0] == "port" or net in new_sim.sources:
        fail(f"patched net {net} ({source}) matches no base net")
    if driver[0] in gates:
        return
    gates.add(driver[0])
    cell_name, pins = new.instances[driver[0]]
    for pin in cells[cell_name].inputs:
        visit(pins.get(pin, "$const0"))


for key in targets:
    visit(new_pins[key]["D"])
cut_gates = {}
for key in targets:
    cone = set()
    stack = [new_pins[key]["D"]]
    while stack:
        net = stack.pop()
        if net in leaves or net.startswith("$const"):
            continue
        name = new_sim.driver[net][0]
        if name in cone:
            continue
        cone.add(name)
        cell_name, pins = new.instances[name]
        stack.extend(pins.get(pin, "$const0") for pin in cells[cell_name].inputs)
    cut_gates[key] = cone

# Rectify each changed register at its base D net where that is smaller than its cut cone
#
# The patched synthesis often restructures a whole multiplexer tree around a new input, so that few of its inner nets
# exist in the base. The new next state is then written as the base D net combined (or, and, xor) with a term over a
# few base nets and new flop outputs. The term's support is chosen greedily on the last round's patterns, and its
# truth table takes the patterns' combinations, with the unseen ones as don't cares. The verification of the patched
# database on fresh patterns and sign-off's equivalence check are what prove it.
def bits(kept, net, rounds):
    return numpy.concatenate([numpy.unpackbits(kept[index][net].view(numpy.uint8), bitorder="little").astype(bool)
                              for index in rounds])


search_rounds = range(kept_rounds - 1)
held_out = [kept_rounds - 1]


def candidate_nets(key):
    found = {}
    base_name = base_sim.registers.get(key)
    stack = [(base.instances[base_name][1]["D"], 0)] if base_name else []
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net in seen or depth > 12 or len(seen) > 4000:
            continue
        seen.add(net)
        if net in base_kept[0] and informative(base_sim, net) and not net.startswith("$"):
            found.setdefault(base_sim.signature(net), []).append(net)
        driver = base_sim.driver.get(net)
        if driver and driver[0] != "port" and net not in base_sim.sources:
            cell_name, pins = base.instances[driver[0]]
            stack.extend((pins.get(pin, "$const0"), depth + 1) for pin in cells[cell_name].inputs)
    for net, leaf in leaves.items():
        if leaf[0] == "base":
            found.setdefault(base_sim.signature(leaf[1][0]), list(leaf[1]))
    candidates = []
    for signature, nets in sorted(found.items(), key=lambda item: sorted(item[1])[0]):
        nets = sorted(nets)
        candidates.append((("base", nets, False), bits(base_kept, nets[0], search_rounds),
                           bits(base_kept, nets[0], held_out)))
    for flop in added:
        net = new_pins[flop]["Q"]
        candidates.append((("flop", flop), bits(new_kept, net, search_rounds), bits(new_kept, net, held_out)))
    return candidates


def conflicts(code, on, off, width):
    on_count = numpy.bincount(code[on], minlength=2**width)
    off_count = numpy.bincount(code[off], minlength=2**width)
    return int((on_count.astype(numpy.float64) * off_count).sum())


def support_search(on, off, candidates, limit=8):
    code = numpy.zeros(len(on), dtype=numpy.int64)
    chosen = []
    for width in range(1, limit + 1):
        best = None
        for number, (label, values, _) in enumerate(candidates):
            if number in chosen:
                continue
            trial = code * 2 + values
            count = conflicts(trial, on, off, width)
            if best is None or count < best[0]:
                best = (count, number, trial)
        if best is None:
            return None
        chosen.append(best[1])
        code = best[2]
        if best[0] == 0:
            break
    else:
        return None
    for number in list(chosen):
        rest = [other for other in chosen if other != number]
        trial = numpy.zeros(len(on), dtype=numpy.int64)
        for other in rest:
            trial = trial * 2 + candidates[other][1]
        if conflicts(trial, on, off, len(rest)) == 0:
            chosen = rest
    return chosen


def minimize(ones, cares, width):
    terms = {(value, 0) for value in range(2**width) if value in ones or value not in cares}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for value, mask in terms:
            for bit in range(width):
                if mask >> bit & 1 or value >> bit & 1:
                    continue
                partner = (value | 1 << bit, mask)
                if partner in terms:
                    merged.add((value, mask | 1 << bit))
                    used.add((value, mask))
                    used.add(partner)
        primes |= terms - used
        terms = merged
    cover = []
    remaining = set(ones)
    while remaining:
        best = max(sorted(primes), key=lambda prime: (
            sum(1 for value in remaining if value & ~prime[1] == prime[0]), bin(prime[1]).count("1")))
        cover.append(best)
        remaining = {value for value in remaining if value & ~best[1] != best[0]}
    return cover


rectified = {}
for key in changed:
    base_d = base.instances[base_sim.registers[key]][1]["D"]
    old = bits(base_kept, base_d, search_rounds)
    target = bits(new_kept, new_pins[key]["D"], search_rounds)
    difference = old ^ target
    if not (difference & old).any():
        form, on, off = "or", difference, ~target
    elif not (difference & ~old).any():
        form, on, off = "and", target, difference
    else:
        form, on, off = "xor", difference, ~difference
    candidates = candidate_nets(key)
    chosen = support_search(on, off, candidates)
    if chosen is None:
        progress(f"{key}: no small term found at its base D net, the cut cone stays")
        continue
    chosen.sort(key=lambda number: str(candidates[number][0]))
    code = numpy.zeros(len(on), dtype=numpy.int64)
    for number in chosen:
        code = code * 2 + candidates[number][1]
    ones = set(numpy.unique(code[on]).tolist())
    cares = ones | set(numpy.unique(code[off]).tolist())
    cover = minimize(ones, cares, len(chosen))
    literals = sum(len(chosen) - bin(mask).count("1") for _, mask in cover) + 1

    # Check the term on the round left out of the search
    code = numpy.zeros(len(held_out) * arguments.words * 64, dtype=numpy.int64)
    for number in chosen:
        code = code * 2 + candidates[number][2]
    term = numpy.zeros(len(code), dtype=bool)
    for value, mask in cover:
        term |= (code & ~mask) == value
    old = bits(base_kept, base_d, held_out)
    predicted = {"or": old | term, "and": old & term, "xor": old ^ term}[form]
    misses = int((predicted != bits(new_kept, new_pins[key]["D"], held_out)).sum())
    if misses:
        progress(f"{key}: the {form} term over {len(chosen)} signals misses {misses} patterns of the round left out, "
                 "the cut cone stays")
        continue
    progress(f"{key}: {form} term over {len(chosen)} signals, {len(cover)} products, {literals} literals, "
             f"against {len(cut_gates[key])} gates of the cut cone")
    if literals < len(cut_gates[key]):
        rectified[key] = (form, base_d, [candidates[number][0] for number in chosen], cover)
leaf_count = sum(1 for leaf in leaves.values() if leaf[0] == "base")
shared = sum(1 for leaf in leaves.values() if leaf[0] == "base" and len(leaf[1]) > 1)
progress(f"patch logic: {len(gates)} patched gates between {leaf_count} base nets and "
         f"{len(leaves) - leaf_count} new flop outputs, {shared} base nets with equivalent copies")

# Write the patch logic as a module of its own
names = {}
input_leaf = {}
lines = []
ports = []


def signal(net):
    if net not in names:
        names[net] = f"n{len(names)}"
    return names[net]


def leaf_input(leaf):
    label = repr(leaf[:1] + (tuple(leaf[1]),) if leaf[0] == "base" else leaf)
    for port, known in input_leaf.items():
        if known[0] == label:
            return port
    port = f"i{len(input_leaf)}"
    input_leaf[port] = (label, leaf)
    ports.append(f"input {port}")
    return port


def constant_or_signal(net):
    return "1'b0" if net == "$const0" else "1'b1" if net == "$const1" else signal(net)


gates = set()
for key in targets:
    if key not in rectified:
        gates |= cut_gates[key]
used_leaves = set()
for name in gates:
    cell_name, pins = new.instances[name]
    used_leaves |= {pins.get(pin) for pin in cells[cell_name].inputs if pins.get(pin) in leaves}
used_leaves |= {new_pins[key]["D"] for key in targets if key not in rectified and new_pins[key]["D"] in leaves}
for net in sorted(used_leaves):
    leaf = leaves[net]
    inversion = "~" if leaf[0] == "base" and leaf[2] else ""
    lines.append(f"  assign {signal(net)} = {inversion}{leaf_input(leaf[:2] + (False,) if leaf[0] == 'base' else leaf)};")
for name in sorted(gates):
    cell_name, pins = new.instances[name]
    for pin, function in cells[cell_name].outputs.items():
        if pin not in pins:
            continue
        expression = function
        for input_pin in sorted(cells[cell_name].inputs, key=len, reverse=True):
            expression = re.sub(rf"\b{input_pin}\b", constant_or_signal(pins.get(input_pin, "$const0")), expression)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  assign {signal(pins[pin])} = {expression};")
for number, key in enumerate(targets):
    ports.append(f"output d{number}")
    if key not in rectified:
        lines.append(f"  assign d{number} = {constant_or_signal(new_pins[key]['D'])};")
        continue
    form, base_d, support, cover = rectified[key]
    base_port = leaf_input(("base", [base_d], False))
    inputs = [leaf_input(label) for label in support]
    complements = []
    for label in support:
        found = index.get(base_sim.signature(label[1][0], True)) if label[0] == "base" else None
        complements.append(leaf_input(("base", sorted(found), False)) if found else None)
    products = []
    for value, mask in cover:
        literals = []
        for position, port in enumerate(inputs):
            bit = len(inputs) - 1 - position
            if not mask >> bit & 1:
                if value >> bit & 1:
                    literals.append(port)
                else:
                    literals.append(complements[position] or f"~{port}")
        products.append("(" + (" & ".join(literals) or "1'b1") + ")")
    term = " | ".join(products) or "1'b0"
    operator = {"or": "|", "and": "&", "xor": "^"}[form]
    lines.append(f"  assign d{number} = {base_port} {operator} ({term});")
patch_file = work / "patch_logic.v"
patch_file.write_text("module patch_logic (\n  " + ",\n  ".join(ports) + "\n);\n" +
                      "".join(f"  wire {name};\n" for name in sorted(set(names.values()))) +
                      "\n".join(lines) + "\nendmodule\n")
progress(f"patch logic: {len(gates)} gates of cut cones, {len(rectified)} registers rectified at their base D net, "
         f"{len(input_leaf)} inputs")

# Map the patch logic onto the spare kinds, once for each mix of kinds
#
# The groups hold one mux2, a21oi and o21ai against two of the other kinds, so mixes without the scarce kinds are
# mapped too. The placement takes the mix that fits the free spares with the least distance.
spare_kinds = {"nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_2", "mux2": "sg13g2_mux2_1",
               "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "buf": "sg13g2_buf_2"}
kind_of = {master: kind for kind, master in spare_kinds.items()}
if banned & set(spare_kinds.values()):
    fail(f"a spare kind is banned: {', '.join(sorted(banned & set(spare_kinds.values())))}")
mixes = [
    ("every kind", set(spare_kinds)),
    ("no o21ai", set(spare_kinds) - {"o21ai"}),
    ("no a21oi", set(spare_kinds) - {"a21oi"}),
    ("no a21oi or o21ai", set(spare_kinds) - {"a21oi", "o21ai"}),
    ("nand2, nor2 and inv", {"nand2", "nor2", "inv", "buf"}),
]


def map_patch(label, kinds):
    unused = sorted(name for name in cells if kind_of.get(name) not in kinds)
    tag = re.sub(r"\W+", "_", label)
    mapped_file = work / f"patch_mapped_{tag}.json"
    script = (f"read_verilog {patch_file}; synth -flatten -top patch_logic; "
              f"abc -liberty {kit_lib} " + " ".join(f"-dont_use {name}" for name in unused) + "; "
              f"opt_clean -purge; write_json {mapped_file}; write_verilog -noattr {work / f'patch_mapped_{tag}.v'}")
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"patch_map_{tag}.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"Yosys could not map the patch logic (see {work / f'patch_map_{tag}.log'})\n{result.stderr[-2000:]}")
    module = json.loads(mapped_file.read_text())["modules"]["patch_logic"]
    port_bits = {name: info["bits"][0] for name, info in module["ports"].items()}
    if any(not isinstance(bit, int) for bit in port_bits.values()):
        fail(f"a patch output is constant in the {label} mapping")
    bit_port = {bit: name for name, bit in port_bits.items() if module["ports"][name]["direction"] == "input"}
    gates = []
    for name, cell in sorted(module["cells"].items()):
        if kind_of.get(cell["type"]) not in kinds:
            fail(f"the {label} mapping holds {cell['type']}, which is no spare kind of it")
        pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
        if any(not isinstance(bit, int) for bit in pins.values()):
            fail(f"the {label} mapping ties a pin of {name} to a constant")
        gates.append((f"g{len(gates)}", cell["type"], pins))
    counts = {}
    for _, cell_type, _ in gates:
        counts[kind_of[cell_type]] = counts.get(kind_of[cell_type], 0) + 1
    progress(f"mapped patch, {label}: " +
             (", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "no gates"))
    return {"label": label, "mapped": gates, "port_bits": port_bits, "bit_port": bit_port, "counts": counts}


mappings = [map_patch(label, kinds) for label, kinds in mixes]

# Hand the rest to the placement and wiring step
leaf_of_port = {port: leaf for port, (_, leaf) in input_leaf.items()}
places.apply(
    block=block, base=base, base_sim=base_sim, new=new, new_sim=new_sim, cells=cells, targets=targets,
    added=added, changed=changed, new_pins=new_pins, mappings=mappings, leaf_of_port=leaf_of_port,
    kind_of=kind_of, spare_kinds=spare_kinds, out=out, reach=arguments.reach, rounds=arguments.rounds,
    words=arguments.words, held=held, database=database, progress=progress, fail=fail,
    timing={"base": base_timing, "parasitics": parasitics, "work": work, "threads": arguments.threads})
