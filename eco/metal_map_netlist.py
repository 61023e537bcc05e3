# Netlists and random simulation for the metal-only change

import hashlib
import json
import re
import subprocess

import numpy

MASK = numpy.uint64(0xFFFFFFFFFFFFFFFF)


def plain(name):
    return name.replace("\\", "")


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.capacitance = {}
        self.max_capacitance = {}
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.stateful = False


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = Cell(match.group(1))
        body = group_body(text, match.end())
        for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin_match.end())
            head = strip_groups(pin_body)
            direction = attribute(head, "direction")
            name = pin_match.group(1)
            if direction == "input":
                cell.inputs.append(name)
                cell.capacitance[name] = float(attribute(head, "capacitance") or 0)
            elif direction == "output":
                cell.outputs[name] = attribute(head, "function")
                if attribute(head, "max_capacitance"):
                    cell.max_capacitance[name] = float(attribute(head, "max_capacitance"))
        ff = re.search(r"\n\s*ff\s*\([^)]*\)\s*\{", body)
        if ff:
            ff_body = group_body(body, ff.end())
            cell.next_state = attribute(ff_body, "next_state")
            cell.clocked_on = attribute(ff_body, "clocked_on")
            cell.clear = attribute(ff_body, "clear")
        if ff or re.search(r"\n\s*(latch|statetable)\s*\(", body):
            cell.stateful = True
        cells[cell.name] = cell
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[start:position - 1]


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


# Boolean functions of Liberty, compiled to Python

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'&*|+^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()})"
        else:
            token = take()
            if token == "(":
                value = parse_or()
                take()
            elif token == "0":
                value = "zero"
            elif token == "1":
                value = "one"
            else:
                value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    expression = parse_or()
    names = sorted(set(re.findall(r"pins\['(\w+)'\]", expression)))
    return eval(f"lambda pins, zero, one: {expression}"), names


# Netlists
#
# A net is a name. Each instance has a cell name and its pin connections, one net a pin.

class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = {}
        self.outputs = {}
        self.constants = {}
        self.names = {}

    def add(self, name, cell, pins):
        self.instances[name] = (cell, pins)


def odb_netlist(block):
    netlist = Netlist()
    for term in block.getBTerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if term.getIoType() == "INPUT":
            netlist.inputs[plain(term.getName())] = net.getName()
        else:
            netlist.outputs[plain(term.getName())] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        pins = {}
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[term.getMTerm().getName()] = net.getName()
        netlist.add(plain(inst.getName()), master.getName(), pins)
    return netlist


def synth_netlist(verilog, libraries, top, work):
    script = "".join(f"read_liberty -lib {path}; " for path in libraries)
    script += f"read_verilog {verilog}; hierarchy -top {top}; write_json {work}/synth.json"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    design = json.load(open(f"{work}/synth.json"))["modules"]
    netlist = Netlist()
    counter = [0]

    def fresh():
        counter[0] += 1
        return f"$n{counter[0]}"

    def bit_names(module, prefix):
        names = {}
        for name, info in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and bit not in names:
                    names[bit] = prefix + (name if len(info["bits"]) == 1 else f"{name}[{index}]")
        return names

    def expand(module_name, prefix, bound):
        module = design[module_name]
        names = bit_names(module, prefix)
        nets = dict(bound)

        def net(bit):
            if bit in ("0", "1", "x", "z"):
                return f"$const{'1' if bit == '1' else '0'}"
            if bit not in nets:
                nets[bit] = names.get(bit) or fresh()
            return nets[bit]

        for cell_name, cell in sorted(module["cells"].items()):
            cell_type = cell["type"]
            if cell_type in design and "blackbox" not in design[cell_type].get("attributes", {}):
                child = design[cell_type]
                child_bound = {}
                for port, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][port]["bits"], bits):
                        if isinstance(child_bit, int):
                            child_bound.setdefault(child_bit, net(bit))
                expand(cell_type, prefix + plain(cell_name) + "/", child_bound)
                continue
            pins = {}
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pins[port if len(bits) == 1 else f"{port}[{index}]"] = net(bit)
            netlist.add(prefix + plain(cell_name), cell_type, pins)
        return net

    top_module = design[top]
    top_net = expand(top, "", {})
    for name, port in top_module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            (netlist.inputs if port["direction"] == "input" else netlist.outputs)[bit_name] = top_net(bit)
    return netlist


# Registers go by their instance name, or by their output net where synthesis left the instance unnamed
#
# A register that synthesis stored inverted has an unnamed output net too, and goes by the named net of the inverter
# or buffer that it drives.

ANONYMOUS = re.compile(r"(^|/)(_\d+_|net\d+)$")


def register_key(name, pins, netlist, cells, loads):
    if not ANONYMOUS.search(name) or "Q" not in pins:
        return name
    net = plain(pins["Q"])
    if not ANONYMOUS.search(net):
        return "net:" + net
    for load, pin in sorted(loads.get(pins["Q"], [])):
        cell_name, load_pins = netlist.instances[load]
        cell = cells.get(cell_name)
        if cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            continue
        output = next(iter(cell.outputs))
        target = plain(load_pins.get(output, ""))
        if target and not ANONYMOUS.search(target):
            return ("net:" if "!" not in cell.outputs[output] and "'" not in cell.outputs[output] else "inverse:") + target
    return name


# Random simulation
#
# Every source (input port, register output, macro output, output without a function) takes the same random words
# in both netlists, drawn from a hash of its name and the round. The bits of one bus share a bias that changes from
# word to word, so that the wide decodes of an address see their rare values often enough. Each net keeps a 64-bit
# fingerprint per round, a weighted sum of its words, and the fingerprint of the complement follows from it.

BIASES = numpy.array([1, 1, 2, -2, 3, -3, 4, -4, 5, -5])


def generator_of(text):
    digest = hashlib.sha256(text.encode()).digest()
    return numpy.random.Generator(numpy.random.PCG64(int.from_bytes(digest[:16], "little")))


def source_words(name, words, round_seed):
    stem = re.sub(r"\$_\w*", "", re.sub(r"\[\d+\]", "", name))
    bias = generator_of(f"{round_seed}:bias:{stem}").choice(BIASES, size=words)
    draws = generator_of(f"{round_seed}:{name}").integers(0, 2**64, size=(5, words), dtype=numpy.uint64)
    value = draws[0].copy()
    for row in range(1, 5):
        value = numpy.where(bias > row, value & draws[row], value)
        value = numpy.where(bias < -row, value | draws[row], value)
    return value


def weights(words, round_seed):
    generator = numpy.random.Generator(numpy.random.PCG64(round_seed + 7919))
    return generator.integers(0, 2**64, size=words, dtype=numpy.uint64) | numpy.uint64(1)


class Simulation:
    def __init__(self, netlist, cells, held=None, aliases=None):
        self.netlist = netlist
        self.cells = cells
        self.held = held or {}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.sources = {}
        self.functions = {}
        for port, net in netlist.inputs.items():
            self.driver[net] = ("port", port)
            if port not in self.held:
                self.sources[net] = "port:" + port
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if cell is None or pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
        self.keys = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is not None and cell.next_state:
                self.keys[name] = (aliases or {}).get(name) or register_key(name, pins, netlist, cells, self.loads)
                self.registers[self.keys[name]] = name
        pending = []
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                for pin, net in pins.items():
                    if (name, pin) not in self.loads.get(net, []):
                        self.driver[net] = (name, pin)
                        self.sources[net] = f"macro:{name}/{pin}"
                continue
            for pin, function in cell.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.driver[net] = (name, pin)
                if cell.stateful or function is None:
                    self.sources[net] = f"reg:{self.keys.get(name, name)}/{pin}"
                else:
                    pending.append((name, pin, net))
        self.order = self.levelize(pending)
        self.fingerprints = {}
        self.ones = {}
        self.rounds = 0

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell_name].outputs[pin])
        return self.functions[key]

    def levelize(self, pending):
        known = set(self.sources)
        remaining = {}
        waiting = {}
        for name, pin, net in pending:
            cell_name, pins = self.netlist.instances[name]
            _, inputs = self.function(cell_name, pin)
            needed = {pins.get(input_pin, "$const0") for input_pin in inputs}
            needed = {net_name for net_name in needed if net_name in self.driver and net_name not in known
                      and self.driver[net_name][0] != "port"}
            remaining[(name, pin)] = len(needed)
            for net_name in needed:
                waiting.setdefault(net_name, []).append((name, pin))
        ready = sorted((key for key, count in remaining.items() if count == 0), reverse=True)
        order = []
        while ready:
            key = ready.pop()
            order.append(key)
            net = self.netlist.instances[key[0]][1][key[1]]
            for follower in waiting.get(net, []):
                remaining[follower] -= 1
                if remaining[follower] == 0:
                    ready.append(follower)
        if len(order) != len(pending):
            looped = sorted(key[0] for key, count in remaining.items() if count > 0)
            raise RuntimeError(f"combinational loop through {len(looped)} gates, such as {looped[0]}")
        return order

    def run(self, words, round_seed, keep=False):
        zero = numpy.zeros(words, dtype=numpy.uint64)
        one = numpy.full(words, MASK, dtype=numpy.uint64)
        values = {"$const0": zero, "$const1": one}
        for port, level in self.held.items():
            if port in self.netlist.inputs:
                values[self.netlist.inputs[port]] = one if level else zero
        for net, name in self.sources.items():
            values[net] = source_words(name, words, round_seed)
        for name, pin in self.order:
            cell_name, pins = self.netlist.instances[name]
            function, inputs = self.function(cell_name, pin)
            arguments = {input_pin: values.get(pins.get(input_pin, "$const0"), zero) for input_pin in inputs}
            values[pins[pin]] = function(arguments, zero, one)
        for key, name in self.registers.items():
            values["$next:" + key] = self.next_state(name, values, zero, one)
        scale = weights(words, round_seed)
        with numpy.errstate(over="ignore"):
            for net, value in values.items():
                self.fingerprints.setdefault(net, []).append(int((value * scale).sum(dtype=numpy.uint64)))
                self.ones[net] = self.ones.get(net, 0) + int(numpy.bitwise_count(value).sum())
        self.rounds += 1
        self.scales = getattr(self, "scales", []) + [int((one * scale).sum(dtype=numpy.uint64))]
        self.patterns = self.rounds * words * 64
        return values if keep else None

    def next_state(self, name, values, zero, one):
        cell_name, pins = self.netlist.instances[name]
        function, inputs = compile_function(self.cells[cell_name].next_state)
        return function({pin: values.get(pins.get(pin, "$const0"), zero) for pin in inputs}, zero, one)

    def signature(self, net, inverted=False):
        prints = self.fingerprints.get(net)
        if prints is None:
            return None
        if inverted:
            return tuple((total - value) % 2**64 for total, value in zip(self.scales, prints))
        return tuple(prints)

    def constant(self, net):
        ones = self.ones.get(net, 0)
        return ones == 0 or ones == self.patterns
