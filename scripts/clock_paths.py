#!/usr/bin/env python3
"""Clock paths of the rebuilt tree on the placement estimate against extraction.

Reads the tables that scripts/clock_paths.tcl writes for one or more databases (labels) and prints:
  paths LABEL SPEF [COUNT]   register skew on both, the latest COUNT core_clk register clock pins and every macro clock
                             pin at slow, each path stage by stage (cell and wire delay, routed length and layers), and
                             the resistance and capacitance per um that extraction gives the routed clock nets by layer
  rounds DIR LABEL...        what changed from one database to the next on the paths of the latest pins of the second
All times are at the slow corner, in ns. A table that is missing or malformed stops the report with status 1.
"""

import collections
import csv
import os
import re
import sys

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def fail(message):
    print(f"clock_paths: FAIL, {message}")
    sys.exit(1)


def read_tables(folder, label):
    nets, pins = {}, {}
    for kind in ("nets", "pins"):
        path = os.path.join(folder, f"{kind}_{label}.tsv")
        if not os.path.isfile(path):
            fail(f"no table {path}")
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        if not rows:
            fail(f"{path} is empty")
        for row in rows:
            if None in row.values():
                fail(f"{path}: short row {row}")
            if kind == "nets":
                row["load_pins"] = row["load_pins"].split(",") if row["load_pins"] else []
                nets[row["net"]] = row
            else:
                pins[row["pin"]] = row
    return nets, pins


class Tree:
    def __init__(self, folder, label):
        self.label = label
        self.nets, self.pins = read_tables(folder, label)
        self.net_of_load = {}
        self.net_of_driver = {}
        for net in self.nets.values():
            self.net_of_driver[net["driver"]] = net["net"]
            for pin in net["load_pins"]:
                self.net_of_load[pin] = net["net"]
        # A stage's input pin, by the instance that drives a clock net
        self.inputs = {}
        for pin, net in self.net_of_load.items():
            inst, name = pin.rsplit("/", 1)
            if name in ("A", "CLK"):
                self.inputs.setdefault(inst, []).append(pin)
        drivers = {net["driver"].rsplit("/", 1)[0] for net in self.nets.values()}
        self.sinks = [pin for pin in self.net_of_load if pin.rsplit("/", 1)[0] not in drivers
                      and not pin.startswith("ANTENNA")]

    def time(self, pin, kind):
        row = self.pins.get(pin)
        if row is None:
            fail(f"{self.label}: no times for {pin}")
        value = row[f"{kind}_ns"]
        return float(value) if value else None

    def path(self, sink):
        """Stages from the clock port to a sink: (net, driver pin, driver input pin)."""
        stages = []
        pin = sink
        while True:
            net = self.nets[self.net_of_load[pin]]
            driver = net["driver"]
            if driver.startswith("port:"):
                stages.append((net, driver, None))
                break
            inst = driver.rsplit("/", 1)[0]
            inputs = [p for p in self.inputs.get(inst, []) if p in self.net_of_load]
            if len(inputs) != 1:
                fail(f"{self.label}: {driver} has {len(inputs)} clock inputs")
            stages.append((net, driver, inputs[0]))
            pin = inputs[0]
            if len(stages) > 60:
                fail(f"{self.label}: no clock port behind {sink}")
        return list(reversed(stages))

    def root(self, sink):
        return self.path(sink)[0][1].split(":", 1)[1]

    def is_macro(self, pin):
        return pin.endswith("/A_CLK") or pin.endswith("/B_CLK")

    def registers(self, clock):
        return [pin for pin in self.sinks if not self.is_macro(pin) and self.root(pin) == clock]


def layers_of(net):
    used = [(layer, float(net[f"{layer}_um"])) for layer in LAYERS if float(net[f"{layer}_um"]) > 0]
    return " ".join(f"{layer[5:] if layer.startswith('Metal') else layer}:{length:.0f}" for layer, length in used)


def length_of(net):
    return sum(float(net[f"{layer}_um"]) for layer in LAYERS)


def stage_rows(tree, sink):
    """Each stage: arrival at its driver's output and at the next pin, on estimate and extraction."""
    rows = []
    stages = tree.path(sink)
    for index, (net, driver, input_pin) in enumerate(stages):
        load = stages[index + 1][2] if index + 1 < len(stages) else sink
        row = {"net": net["net"], "driver": driver, "master": net["master"], "loads": net["loads"],
               "length": length_of(net), "layers": layers_of(net)}
        for kind in ("estimate", "extraction"):
            start = tree.time(input_pin, kind) if input_pin else 0.0
            out = tree.time(driver, kind) if input_pin else 0.0
            end = tree.time(load, kind)
            row[kind] = (None if out is None or start is None else out - start,
                         None if end is None or out is None else end - out, end)
        rows.append(row)
    return rows


def skew(tree, kind, clock="core_clk"):
    times = [tree.time(pin, kind) for pin in tree.registers(clock)]
    if any(t is None for t in times):
        return None
    return min(times), max(times), sum(times) / len(times), len(times)


def plain(name):
    return name.replace("\\", "")


def read_spef(path, names):
    """Total capacitance (pF) and resistance (ohm) of the named nets, by their names without escapes."""
    names = {plain(name) for name in names}
    if not os.path.isfile(path):
        fail(f"no SPEF {path}")
    index = {}
    totals = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and line[1].isdigit():
                    key, name = line.split(None, 1)
                    index[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                name = index.get(key, key)
                current = name if name in names else None
                if current:
                    totals[current] = [float(cap), 0.0]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
            elif section == "res" and line.strip():
                parts = line.split()
                totals[current][1] += float(parts[3])
    missing = [name for name in names if name not in totals]
    if missing:
        fail(f"{path}: {len(missing)} clock nets missing, first {missing[0]}")
    return totals


def solve(rows, values):
    """Least squares by the normal equations, by Gaussian elimination."""
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] + [sum(r[i] * v for r, v in zip(rows, values))]
              for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        if abs(matrix[pivot][col]) < 1e-12:
            return None
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        for r in range(size):
            if r != col:
                factor = matrix[r][col] / matrix[col][col]
                matrix[r] = [a - factor * b for a, b in zip(matrix[r], matrix[col])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def fmt(value, spec=".3f"):
    return "" if value is None else format(value, spec)


def report_paths(folder, label, spef, count):
    tree = Tree(folder, label)
    print(f"# Clock paths of {label} at the slow corner, placement estimate against extraction\n")
    for clock in ("core_clk", "axil_clk"):
        for kind in ("estimate", "extraction"):
            figures = skew(tree, kind, clock)
            if figures is None:
                print(f"{clock} {kind}: no times")
                continue
            low, high, mean, number = figures
            print(f"{clock} {kind}: {number} registers, arrival {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns, "
                  f"skew {high - low:.3f} ns")
    registers = tree.registers("core_clk")
    latest = sorted(registers, key=lambda p: (-tree.time(p, "extraction"), p))[:count]
    macros = sorted(pin for pin in tree.sinks if tree.is_macro(pin))
    mean = {kind: skew(tree, kind)[2] for kind in ("estimate", "extraction")}
    earliest = sorted(registers, key=lambda p: (tree.time(p, "extraction"), p))[:1]
    for title, pins in ((f"The latest {count} core_clk register clock pins", latest),
                        ("The earliest core_clk register clock pin", earliest), ("Every macro clock pin", macros)):
        print(f"\n## {title}\n")
        for pin in pins:
            est, ext = tree.time(pin, "estimate"), tree.time(pin, "extraction")
            lead = ""
            if tree.is_macro(pin):
                lead = f", lead {mean['estimate'] - est:.3f} on the estimate, {mean['extraction'] - ext:.3f} on extraction"
            print(f"{pin}: {est:.3f} ns on the estimate, {ext:.3f} on extraction (+{ext - est:.3f}){lead}")
            print("  stage | driver | master | loads | cell est/ext | wire est/ext | arrival est/ext | routed um | layers (um)")
            for number, row in enumerate(stage_rows(tree, pin)):
                e, x = row["estimate"], row["extraction"]
                print(f"  {number:2d} | {row['driver']} | {row['master']} | {row['loads']} | {fmt(e[0])}/{fmt(x[0])} | "
                      f"{fmt(e[1])}/{fmt(x[1])} | {fmt(e[2])}/{fmt(x[2])} | {row['length']:.0f} | {row['layers']}")
    # Where the extra arrival of the latest pins comes from
    print("\n## Extraction minus estimate on the latest pins' paths, summed over their stages\n")
    cell = wire = 0.0
    for pin in latest:
        for row in stage_rows(tree, pin):
            e, x = row["estimate"], row["extraction"]
            cell += (x[0] or 0) - (e[0] or 0)
            wire += (x[1] or 0) - (e[1] or 0)
    print(f"cell delay +{cell / len(latest):.3f} ns a path, wire delay +{wire / len(latest):.3f} ns a path "
          f"(mean of {len(latest)})")
    # Resistance and capacitance per um by layer on the routed clock nets
    if spef:
        names = {name for name, net in tree.nets.items() if net["routed"] == "1" and length_of(net) > 0}
        totals = read_spef(spef, names)
        rows, caps, ress = [], [], []
        for name in sorted(names):
            net = tree.nets[name]
            rows.append([float(net[f"{layer}_um"]) for layer in LAYERS[:4]] + [float(net["vias"])])
            caps.append(totals[plain(name)][0] * 1000.0)
            ress.append(totals[plain(name)][1])
        print(f"\n## Extraction per um of routed clock net by layer ({len(rows)} nets, least squares; SPEF {os.path.basename(spef)})\n")
        cap = solve(rows, caps)
        res = solve(rows, ress)
        if cap is None or res is None:
            fail("the layer lengths of the clock nets do not determine a fit")
        print("layer | C fF/um | R ohm/um")
        for index, layer in enumerate(LAYERS[:4]):
            print(f"{layer} | {cap[index]:.4f} | {res[index]:.3f}")
        print(f"via | {cap[4]:.4f} fF each | {res[4]:.3f} ohm each")
        total_length = sum(sum(r[:4]) for r in rows)
        print(f"all clock nets | {sum(caps) / total_length:.4f} | {sum(ress) / total_length:.3f} (totals over "
              f"{total_length:.0f} um)")
        by_layer = collections.Counter()
        for r in rows:
            for index, layer in enumerate(LAYERS[:4]):
                by_layer[layer] += r[index]
        print("routed clock wire by layer: " + ", ".join(f"{layer} {length:.0f} um ({length / total_length:.0%})"
                                                       for layer, length in by_layer.items()))


def report_rounds(folder, labels, count=10):
    trees = [Tree(folder, label) for label in labels]
    for before, after in zip(trees, trees[1:]):
        print(f"\n# From {before.label} to {after.label}, extraction at the slow corner\n")
        for kind in ("estimate", "extraction"):
            b, a = skew(before, kind), skew(after, kind)
            if b and a:
                print(f"core_clk skew on the {kind}: {b[1] - b[0]:.3f} -> {a[1] - a[0]:.3f} ns, "
                      f"mean {b[2]:.3f} -> {a[2]:.3f} ns, latest {b[1]:.3f} -> {a[1]:.3f} ns")
        registers = after.registers("core_clk")
        latest = sorted(registers, key=lambda p: (-after.time(p, "extraction"), p))[:count]
        causes = collections.Counter()
        for pin in latest:
            if pin not in before.pins or before.time(pin, "extraction") is None:
                print(f"{pin}: not in {before.label}")
                continue
            delta = after.time(pin, "extraction") - before.time(pin, "extraction")
            print(f"{pin}: {before.time(pin, 'extraction'):.3f} -> {after.time(pin, 'extraction'):.3f} ns ({delta:+.3f})")
            before_nets = [row["net"] for row in stage_rows(before, pin)]
            for row in stage_rows(after, pin):
                name = row["net"]
                old = before.nets.get(name)
                changes = []
                if old is None or name not in before_nets:
                    changes.append("new on this path")
                else:
                    if old["driver"] != after.nets[name]["driver"] or old["master"] != row["master"]:
                        changes.append(f"driver {old['master']} -> {row['master']}")
                    if (old["x_um"], old["y_um"]) != (after.nets[name]["x_um"], after.nets[name]["y_um"]):
                        changes.append("driver moved")
                    added = sorted(set(after.nets[name]["load_pins"]) - set(old["load_pins"]))
                    removed = sorted(set(old["load_pins"]) - set(after.nets[name]["load_pins"]))
                    if added or removed:
                        changes.append(f"loads +{len(added)} ({','.join(added[:3])}) -{len(removed)}")
                    if layers_of(old) != row["layers"]:
                        changes.append(f"rerouted {length_of(old):.0f} um [{layers_of(old)}] -> "
                                       f"{row['length']:.0f} um [{row['layers']}]")
                if changes:
                    x = row["extraction"]
                    old_rows = {r["net"]: r for r in stage_rows(before, pin)} if name in before_nets else {}
                    old_x = old_rows.get(name, {}).get("extraction")
                    step = ""
                    if old_x:
                        step = (f", cell {fmt(old_x[0])} -> {fmt(x[0])}, wire {fmt(old_x[1])} -> {fmt(x[1])}")
                    print(f"  {name} ({row['driver']}): {'; '.join(changes)}{step}")
                    for change in changes:
                        causes[change.split(" ")[0]] += 1
        print("changed stages on these paths: " + ", ".join(f"{k} {v}" for k, v in sorted(causes.items())))


def main():
    if len(sys.argv) < 4:
        fail(__doc__)
    if sys.argv[1] == "paths":
        folder, label = os.path.split(sys.argv[2])
        report_paths(folder or ".", label, sys.argv[3] if sys.argv[3] != "-" else None,
                     int(sys.argv[4]) if len(sys.argv) > 4 else 10)
    elif sys.argv[1] == "rounds":
        report_rounds(sys.argv[2], sys.argv[3:])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main()
