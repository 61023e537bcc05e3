# Spare assignment and wiring of the metal-only change

import os
import re

import odb

import metal_map_netlist as netlists

FANOUT_LIMIT = 8
CLOCK_WIRE_FF_UM = 0.162
SIGNAL_WIRE_FF_UM = 0.194
LEAF_PS_PER_FF = {"fast": 11.0 / 21.0, "slow": 27.0 / 21.0}
SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Unplaced(Exception):
    pass


def apply(block, base, base_sim, new, new_sim, cells, targets, added, changed, new_pins, mappings, leaf_of_port,
          kind_of, spare_kinds, out, reach, rounds, words, held, database, progress, fail):
    dbu = block.getDbUnitsPerMicron()
    rows = []

    def center(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    def gap(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def net_points(net):
        points = [center(term.getInst()) for term in net.getITerms()
                  if not spare_tie_driver(term.getInst())]
        for term in net.getBTerms():
            found, x, y = term.getFirstPinLocation()
            if found:
                points.append((x / dbu, y / dbu))
        return points

    def mean(points):
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def load_count(net):
        return sum(1 for term in net.getITerms() if term.isInputSignal()) + \
            sum(1 for term in net.getBTerms() if term.getIoType() == "OUTPUT")

    def spare_tie_driver(inst):
        return SPARE.match(inst.getName()) is not None and inst.getMaster().getName() == "sg13g2_tielo"

    # Find the spares and the ties by name and master
    masters = dict(spare_kinds, flop="sg13g2_sdfrbpq_1", diode="sg13g2_antennanp")
    tie_nets = set()
    spares = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        kind = match.group(2)
        if kind == "tie":
            if inst.getMaster().getName() != "sg13g2_tielo":
                fail(f"{inst.getName()} is a {inst.getMaster().getName()}, not a tie")
            output = inst.findITerm("L_LO")
            if output.getNet() is not None:
                tie_nets.add(output.getNet().getName())
            continue
        if masters.get(kind) != inst.getMaster().getName():
            fail(f"{inst.getName()} is a {inst.getMaster().getName()}, not the master of kind {kind}")
        spares.setdefault(kind, []).append(inst)
    free = {}
    for kind, instances in spares.items():
        for inst in instances:
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if all(term.getNet() is not None and term.getNet().getName() in tie_nets for term in inputs) and \
                    all(term.getNet() is None for term in outputs):
                free.setdefault(kind, []).append(inst)
    groups = sorted({SPARE.match(inst.getName()).group(1) for instances in spares.values() for inst in instances})
    progress(f"spares: {len(groups)} groups, " + ", ".join(
        f"{len(free.get(kind, []))} of {len(spares.get(kind, []))} {kind} free" for kind in sorted(masters)))
    if not groups:
        fail("the base holds no spare cells")

    used = set()

    def take(kind, point, purpose, taken=used):
        candidates = [inst for inst in free.get(kind, []) if inst.getName() not in taken]
        if not candidates:
            raise Unplaced(f"no free spare {kind} is left for {purpose}")
        best = min(candidates, key=lambda inst: (gap(center(inst), point), inst.getName()))
        distance = gap(center(best), point)
        if distance > reach:
            raise Unplaced(f"the nearest free spare {kind} for {purpose} is {best.getName()}, {distance:.0f} um from "
                           f"({point[0]:.0f}, {point[1]:.0f}), beyond the reach of {reach:.0f} um")
        taken.add(best.getName())
        return best

    # Place each new flop beside its bus neighbours, or beside the drivers of its inputs
    def stem(key):
        return re.sub(r"\$_\w*$", "", re.sub(r"\[\d+\]", "", key))

    def prepare(mapping):
        mapped, port_bits, bit_port = mapping["mapped"], mapping["port_bits"], mapping["bit_port"]
        gate_of_bit = {}
        for name, cell_type, pins in mapped:
            for pin, bit in pins.items():
                if pin in cells[cell_type].outputs:
                    gate_of_bit[bit] = name
        mapped_pins = {name: (cell_type, pins) for name, cell_type, pins in mapped}
        output_bit = {key: port_bits[f"d{number}"] for number, key in enumerate(targets)}

        def input_leaves(bit, seen=None):
            seen = set() if seen is None else seen
            if bit in seen:
                return []
            seen.add(bit)
            if bit in bit_port:
                return [leaf_of_port[bit_port[bit]]]
            if bit not in gate_of_bit:
                fail(f"mapped bit {bit} has no driver")
            cell_type, pins = mapped_pins[gate_of_bit[bit]]
            found = []
            for pin in cells[cell_type].inputs:
                found += input_leaves(pins[pin], seen)
            return found

        return mapped, port_bits, bit_port, gate_of_bit, mapped_pins, output_bit, input_leaves

    mapped, port_bits, bit_port, gate_of_bit, mapped_pins, output_bit, input_leaves = prepare(mappings[0])
    flop_inst = {}
    places = {}
    for key in added:
        siblings = [block.findInst(escaped(name)) for other, name in sorted(base_sim.registers.items())
                    if stem(other) == stem(key)]
        points = [center(inst) for inst in siblings if inst is not None]
        reason = f"{len(points)} bus neighbours"
        if not points:
            for leaf in input_leaves(output_bit[key]):
                if leaf[0] == "base":
                    points += net_points(block.findNet(leaf[1][0]))
            reason = "the pins of its input nets"
        if not points:
            fail(f"no place is known for the new register {key}")
        places[key] = mean(points)
        try:
            inst = take("flop", places[key], key)
        except Unplaced as error:
            fail(str(error))
        flop_inst[key] = inst
        progress(f"flop {key}: {inst.getName()}, {gap(center(inst), places[key]):.0f} um from the mean of {reason}")

    # Place the gates by their neighbours, those next to the outputs first
    def place_gates(mapping):
        mapped, port_bits, bit_port, gate_of_bit, mapped_pins, output_bit, input_leaves = prepare(mapping)
        taken = set(used)
        distance = 0.0
        target_point = {}
        for key in targets:
            if key in flop_inst:
                target_point[key] = center(flop_inst[key])
            else:
                target_point[key] = center(block.findInst(escaped(base_sim.registers[key])))
        bit_loads = {}
        for name, cell_type, pins in mapped:
            for pin in cells[cell_type].inputs:
                bit_loads.setdefault(pins[pin], []).append(name)
        fixed = {}
        for name, cell_type, pins in mapped:
            points = []
            for pin in cells[cell_type].inputs:
                bit = pins[pin]
                if bit in bit_port:
                    leaf = leaf_of_port[bit_port[bit]]
                    if leaf[0] == "flop":
                        points.append(center(flop_inst[leaf[1]]))
                    else:
                        points.append(mean(net_points(block.findNet(leaf[1][0]))))
            for pin in cells[cell_type].outputs:
                for key, bit in output_bit.items():
                    if bit == pins[pin]:
                        points.append(target_point[key])
            fixed[name] = points
        position = {name: mean(fixed[name]) if fixed[name] else mean(list(target_point.values())) for name in mapped_pins}

        def neighbours(name):
            cell_type, pins = mapped_pins[name]
            found = []
            for pin in cells[cell_type].inputs:
                if pins[pin] in gate_of_bit:
                    found.append(gate_of_bit[pins[pin]])
            for pin in cells[cell_type].outputs:
                found += bit_loads.get(pins[pin], [])
            return found

        def settle(placed):
            for _ in range(30):
                for name in sorted(mapped_pins):
                    if name in placed:
                        continue
                    points = fixed[name] + [position[other] for other in neighbours(name)]
                    if points:
                        position[name] = mean(points)

        depth = {}

        def output_depth(name):
            if name not in depth:
                cell_type, pins = mapped_pins[name]
                loads = [load for pin in cells[cell_type].outputs for load in bit_loads.get(pins[pin], [])]
                depth[name] = 0 if not loads else 1 + min(output_depth(load) for load in loads)
            return depth[name]

        gate_inst = {}
        settle(set())
        for name in sorted(mapped_pins, key=lambda name: (output_depth(name), name)):
            kind = kind_of[mapped_pins[name][0]]
            inst = take(kind, position[name], f"patch gate {name}", taken)
            distance += gap(center(inst), position[name])
            gate_inst[name] = inst
            position[name] = center(inst)
            settle(set(gate_inst))

        return distance, gate_inst, bit_loads

    plans = []
    for order, mapping in enumerate(mappings):
        try:
            distance, gates, loads = place_gates(mapping)
        except Unplaced as error:
            progress(f"mapping {mapping['label']} does not fit: {error}")
            continue
        progress(f"mapping {mapping['label']} fits, {len(gates)} gates {distance:.0f} um from their places in all")
        plans.append((distance, len(gates), order, mapping, gates, loads))
    if not plans:
        fail("no mapping of the patch fits the free spares")
    distance, _, _, mapping, gate_inst, bit_loads = min(plans, key=lambda plan: plan[:3])
    mapped, port_bits, bit_port, gate_of_bit, mapped_pins, output_bit, input_leaves = prepare(mapping)
    used |= {inst.getName() for inst in gate_inst.values()}
    progress(f"gates: mapping {mapping['label']}, {len(gate_inst)} spares taken in "
             f"{len({SPARE.match(inst.getName()).group(1) for inst in gate_inst.values()})} groups")

    # Wire the change
    #
    # Spares, their ties and some tree nets are dont_touch, so each connection clears the flag of its instance and
    # nets for the edit and sets it again after.
    def connect(term, net, reason):
        inst = term.getInst()
        old = term.getNet()
        flags = [(inst, inst.isDoNotTouch())] + [(item, item.isDoNotTouch()) for item in (old, net) if item]
        for item, _ in flags:
            item.setDoNotTouch(False)
        if old is not None:
            term.disconnect()
        if net is not None:
            term.connect(net)
        for item, flag in flags:
            item.setDoNotTouch(flag)
        rows.append(("pin", inst.getName(), term.getMTerm().getName(), old.getName() if old else "-",
                     net.getName() if net else "-", reason))

    def create_net(name, reason):
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")
        net = odb.dbNet_create(block, name)
        rows.append(("net", name, "-", "-", "-", reason))
        return net

    # Name each new flop's output net as the patched netlist names the register's output
    flop_q = {}
    for key in added:
        flop_q[key] = create_net(escaped(new_pins[key]["Q"]), f"output of the new register {key}")
        connect(flop_inst[key].findITerm("Q"), flop_q[key], f"new register {key}")

    gate_net = {}
    for name in sorted(gate_inst):
        cell_type, pins = mapped_pins[name]
        for pin in cells[cell_type].outputs:
            net = create_net(f"metal_{gate_inst[name].getName()}_{pin}", f"output of patch gate {name}")
            connect(gate_inst[name].findITerm(pin), net, "patch gate output")
            gate_net[pins[pin]] = net

    def base_choice(nets, point):
        options = []
        for name in nets:
            net = block.findNet(name)
            if net is None:
                fail(f"base net {name} is missing")
            points = net_points(net)
            options.append((load_count(net) >= FANOUT_LIMIT, min(gap(point, other) for other in points), name, net))
        return min(options)[3]

    def bit_net(bit, point):
        if bit in gate_net:
            return gate_net[bit]
        if bit in bit_port:
            leaf = leaf_of_port[bit_port[bit]]
            if leaf[0] == "flop":
                return flop_q[leaf[1]]
            return base_choice(leaf[1], point)
        fail(f"mapped bit {bit} is neither an input nor a gate output")

    for name in sorted(gate_inst):
        cell_type, pins = mapped_pins[name]
        for pin in cells[cell_type].inputs:
            connect(gate_inst[name].findITerm(pin), bit_net(pins[pin], center(gate_inst[name])), f"patch gate {name}")
    for key in targets:
        inst = flop_inst.get(key) or block.findInst(escaped(base_sim.registers[key]))
        connect(inst.findITerm("D"), bit_net(output_bit[key], center(inst)), f"next state of {key}")

    # Trace a net up through buffers and inverters to its root
    def is_buffer(cell_name):
        cell = cells.get(cell_name)
        if cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = next(iter(cell.outputs.values()))
        return {"A": False, "!A": True, "!(A)": True}.get(function)

    def root(simulation, netlist, net):
        inverted = False
        while True:
            driver = simulation.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("port", driver[1]), inverted
            cell_name, pins = netlist.instances[driver[0]]
            flip = is_buffer(cell_name)
            if flip is None:
                key = simulation.keys.get(driver[0])
                return (("register", key) if key else ("inst", driver[0], driver[1])), inverted
            inverted ^= flip
            net = pins[cells[cell_name].inputs[0]]

    def tree_leaves(start, inverted, pin_name):
        found = []
        stack = [(start, False)]
        seen = set()
        while stack:
            net_name, polarity = stack.pop()
            if net_name in seen:
                continue
            seen.add(net_name)
            sinks = 0
            for load, pin in base_sim.loads.get(net_name, []):
                cell_name, pins = base.instances[load]
                flip = is_buffer(cell_name)
                if flip is not None:
                    output = pins.get(next(iter(cells[cell_name].outputs)))
                    if output:
                        stack.append((output, polarity ^ flip))
                elif pin == pin_name:
                    sinks += 1
            if sinks and polarity == inverted:
                found.append(net_name)
        return sorted(found)

    # Take the leaves of a clock or reset tree as the base nets with the function of the patched net
    #
    # The clock ports and the clock gates' outputs are sources of the simulation, so a buffered copy of a clock has
    # their fingerprint, and so does every buffered copy of a synchronized reset.
    def choose_leaf(key, pin_name, purpose, wire_ff_um):
        inst = flop_inst[key]
        point = center(inst)
        signature = new_sim.signature(new_pins[key][pin_name])
        options = []
        pin_ff = cells["sg13g2_sdfrbpq_1"].capacitance[pin_name] * 1000
        leaves = 0
        for name in sorted(base_sim.fingerprints):
            if name.startswith("$") or base_sim.signature(name) != signature:
                continue
            if not any(pin == pin_name and not SPARE.match(load) for load, pin in base_sim.loads.get(name, [])):
                continue
            leaves += 1
            net = block.findNet(name)
            loads = load_count(net)
            if loads >= FANOUT_LIMIT:
                continue
            distance = min(gap(point, other) for other in net_points(net))
            added_ff = pin_ff + wire_ff_um * distance
            options.append((added_ff, loads, name, net, distance))
        if not options:
            fail(f"none of the {leaves} {purpose} leaves of {key} has room under the fanout limit of {FANOUT_LIMIT}")
        options.sort(key=lambda option: option[:3])
        return leaves, options[0], len(options)

    choices = []
    for key in added:
        inst = flop_inst[key]
        leaves, (added_ff, loads, name, net, distance), count = choose_leaf(key, "CLK", "clock", CLOCK_WIRE_FF_UM)
        connect(inst.findITerm("CLK"), net, f"clock of {key}")
        shift = {corner: added_ff * rate for corner, rate in LEAF_PS_PER_FF.items()}
        choices.append((key, "clock", name, f"{count} of {leaves} leaves with room; {loads} sinks before; "
                        f"{distance:.0f} um away; about {added_ff:.1f} fF, "
                        f"{shift['fast']:.1f} ps fast and {shift['slow']:.1f} ps slow on the other sinks"))
        leaves, (added_ff, loads, name, net, distance), count = choose_leaf(key, "RESET_B", "reset", SIGNAL_WIRE_FF_UM)
        connect(inst.findITerm("RESET_B"), net, f"reset of {key}")
        choices.append((key, "reset", name, f"{count} of {leaves} leaves with room; {loads} loads before; "
                        f"{distance:.0f} um away"))
        progress(f"flop {key}: clock {choices[-2][2]}, reset {name}")

    # Hang each flop on a scan enable leaf with room
    scan_enable = base.inputs.get("scan_en")
    for key in added:
        inst = flop_inst[key]
        point = center(inst)
        options = []
        for name in tree_leaves(scan_enable, False, "SCE"):
            net = block.findNet(name)
            if load_count(net) < FANOUT_LIMIT:
                options.append((min(gap(point, other) for other in net_points(net)), name, net))
        if not options:
            fail(f"no scan enable leaf has room for {key}")
        distance, name, net = min(options)
        connect(inst.findITerm("SCE"), net, f"scan enable of {key}")
        choices.append((key, "scan enable", name, f"{distance:.0f} um away"))

    # Trace the base's chains from their scan inputs
    def scan_next(net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                flip = is_buffer(inst.getMaster().getName())
                if term.getMTerm().getName() == "SCD":
                    found.append(("flop", inst, term))
                elif flip is False and not spare_tie_driver(inst):
                    output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
                    if output.getNet() is not None:
                        stack.append(output.getNet())
            for term in current.getBTerms():
                if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
                    found.append(("port", term, None))
        return found

    chains = {}
    for term in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", term.getName())
        if not match:
            continue
        members = []
        net = term.getNet()
        while True:
            found = scan_next(net)
            if len(found) != 1:
                fail(f"chain {match.group(1)} forks or ends open after {len(members)} registers")
            if found[0][0] == "port":
                break
            members.append(found[0][1])
            net = found[0][1].findITerm("Q").getNet()
        chains[int(match.group(1))] = members
    progress(f"scan: {len(chains)} chains of " + ", ".join(str(len(chains[index])) for index in sorted(chains)))

    def clock_port(simulation, netlist, net):
        while True:
            found = root(simulation, netlist, net)
            if found is None:
                return None
            if found[0][0] == "port":
                return found[0][1]
            if found[0][0] != "inst":
                return None
            cell_name, pins = netlist.instances[found[0][1]]
            if "CLK" not in pins:
                return None
            net = pins["CLK"]

    chain_port = {}
    for index, members in chains.items():
        ports = {clock_port(base_sim, base, base.instances[netlists.plain(inst.getName())][1]["CLK"])
                 for inst in members}
        if len(ports) != 1:
            fail(f"chain {index} mixes the clocks {sorted(map(str, ports))}")
        chain_port[index] = ports.pop()

    # Insert each flop after the nearest chain member of its clock that no synchronizer stage follows
    #
    # A member whose output feeds its chain successor's data input is a stage of a synchronizer or shift register,
    # and is skipped, so that no new flop separates two stages in the chain.
    raw_resets = {base.inputs.get(port) for port in ("core_rst_n", "axil_rst_n")}
    for key in added:
        inst = flop_inst[key]
        port = clock_port(new_sim, new, new_pins[key]["CLK"])
        options = []
        for index, members in sorted(chains.items()):
            if chain_port[index] != port:
                continue
            for position, member in enumerate(members[:-1]):
                successor = members[position + 1]
                if member.findITerm("Q").getNet() is successor.findITerm("D").getNet():
                    continue
                if any(other.findITerm("RESET_B").getNet() is not None and
                       other.findITerm("RESET_B").getNet().getName() in raw_resets for other in (member, successor)):
                    continue
                options.append((gap(center(inst), center(member)), index, position, member, successor))
        if not options:
            fail(f"no chain of {port} takes {key}")
        distance, index, position, member, successor = min(options, key=lambda option: option[:3])
        scan_net = successor.findITerm("SCD").getNet()
        connect(inst.findITerm("SCD"), scan_net, f"scan input of {key}")
        connect(successor.findITerm("SCD"), flop_q[key], f"scan input after {key}")
        chains[index].insert(position + 1, inst)
        choices.append((key, "scan", f"chain {index}", f"after {member.getName()} ({distance:.0f} um), "
                        f"before {successor.getName()}"))
        progress(f"flop {key}: chain {index} after {member.getName()}")

    # List the ties that lost every load
    emptied = []
    for name in sorted(tie_nets):
        net = block.findNet(name)
        if load_count(net) == 0:
            emptied.append(net.getITerms()[0].getInst().getName())
    progress(f"{len(emptied)} ties lost every load")

    # Check the patched database on fresh patterns against the patched netlist
    aliases = {inst.getName(): key for key, inst in flop_inst.items()}
    patched = netlists.odb_netlist(block)
    patched_sim = netlists.Simulation(patched, cells, held, aliases)
    check_sim = netlists.Simulation(new, cells, held)
    for round_index in range(rounds):
        patched_sim.run(words, 1000 + round_index)
        check_sim.run(words, 1000 + round_index)
    for key in [key for key in patched_sim.registers if SPARE.match(key)]:
        del patched_sim.registers[key]
    missing = sorted(set(check_sim.registers) ^ set(patched_sim.registers))
    if missing:
        fail(f"registers differ between the patched netlist and database: {', '.join(missing[:5])}")
    wrong = sorted(key for key in check_sim.registers
                   if check_sim.signature("$next:" + key) != patched_sim.signature("$next:" + key))
    wrong += sorted(port for port, net in new.outputs.items() if not port.startswith("scan_out")
                    and check_sim.signature(net) != patched_sim.signature(patched.outputs.get(port)))
    if wrong:
        fail(f"the patched database differs from the patched netlist at {len(wrong)} points, such as "
             f"{', '.join(wrong[:5])}")
    progress(f"patched database matches the patched netlist at {len(check_sim.registers)} registers and every "
             f"output over {check_sim.patterns} fresh patterns")

    # Check that nothing else changed
    touched = {(row[1], row[2]) for row in rows if row[0] == "pin"}
    other = []
    for name, (cell_name, pins) in base.instances.items():
        if name not in patched.instances or patched.instances[name][0] != cell_name:
            other.append(name)
            continue
        for pin in set(pins) | set(patched.instances[name][1]):
            if pins.get(pin) != patched.instances[name][1].get(pin) and (escaped(name), pin) not in touched:
                other.append(f"{name}/{pin}")
    other += sorted(set(patched.instances) - set(base.instances))
    if other:
        fail(f"{len(other)} unexpected netlist changes, such as {', '.join(other[:5])}")
    progress("no other cell or connection changed")

    # Write the database, the chains and the reports
    function_of = {}
    for key, inst in flop_inst.items():
        function_of[inst.getName()] = f"register {key}"
    for name, inst in gate_inst.items():
        function_of[inst.getName()] = f"patch gate {name} of {', '.join(owners(name, mapped_pins, bit_loads, output_bit, cells))}"
    report = out / "reports" / "metal_patch.tsv"
    with open(report, "w") as handle:
        handle.write("change\tinstance\tkind\tgroup\tpin\tfrom\tto\tpurpose\n")
        for inst_name in sorted(function_of):
            match = SPARE.match(inst_name)
            inst = block.findInst(inst_name)
            nets = ",".join(term.getNet().getName() for term in inst.getITerms()
                            if term.isOutputSignal() and term.getNet() is not None)
            handle.write(f"spare\t{inst_name}\t{match.group(2)}\t{match.group(1)}\t-\t-\t{nets}\t"
                         f"{function_of[inst_name]}\n")
        for change, inst_name, pin, old, new_net, reason in rows:
            handle.write(f"{change}\t{inst_name}\t-\t-\t{pin}\t{old}\t{new_net}\t{reason}\n")
        for key, what, name, reason in choices:
            handle.write(f"choice\t{flop_inst[key].getName()}\tflop\t-\t{what}\t-\t{name}\t{key}: {reason}\n")
        handle.write("other\t-\t-\t-\t-\t-\t-\tnone\n")
    (out / "emptied_ties.txt").write_text("".join(f"{name}\n" for name in emptied))
    with open(out / "scan_chains.txt", "w") as handle:
        for index in sorted(chains):
            for inst in chains[index]:
                handle.write(f"{index} {inst.getName()}\n")
    temporary = out / "1_patch.odb.partial"
    odb.write_db(database, str(temporary))
    os.replace(temporary, out / "1_patch.odb")
    for key, what, name, reason in choices:
        print(f"metal_map: {key} {what}: {name} ({reason})")
    progress(f"wrote {out / '1_patch.odb'}, {report}, {out / 'emptied_ties.txt'} and {out / 'scan_chains.txt'}")


def owners(name, mapped_pins, bit_loads, output_bit, cells):
    found = set()
    stack = [name]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        cell_type, pins = mapped_pins[current]
        for pin in cells[cell_type].outputs:
            for key, bit in output_bit.items():
                if bit == pins[pin]:
                    found.add(key)
            stack += bit_loads.get(pins[pin], [])
    return sorted(found)
