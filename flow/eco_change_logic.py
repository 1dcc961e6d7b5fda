#!/usr/bin/env python3
"""Logic of the functional change on flat ASAP7 netlists.

compare  points (register next states, clock and enable pins, register file inputs, ports) whose function differs
plan     the spare-cell gates, connections and removals that bring the patched function onto the database netlist
"""

import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
from collections import defaultdict, deque

platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


# liberty

def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced liberty block")


def read_liberty(path, cells):
    text = read_text(path)
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        width = re.search(r"\bbit_width\s*:\s*(\d+)", match.group(2))
        if width:
            widths[match.group(1)] = int(width.group(1))
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = block_end(text, match.end() - 1)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():block_end(body, pin.end() - 1)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            width = None
            if pin.group(1) == "bus":
                width = widths[re.search(r"\bbus_type\s*:\s*\"?(\w+)", pin_body).group(1)]
            pins[pin.group(2)] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1) if function else None,
                "width": width,
            }
        cells[match.group(1)] = pins


def footprint(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)


def load_cells():
    cells = {}
    lib_dir = os.path.join(platform_dir, "lib/NLDM")
    for pattern in ("asap7sc7p5t_*_LVT_SS_nldm_2*.lib*", "fakeregfile_128x64.lib", "fakeregfile_64x64.lib"):
        for path in sorted(glob.glob(os.path.join(lib_dir, pattern))):
            read_liberty(path, cells)
    return {footprint(name): pins for name, pins in cells.items()}


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "ALL", python)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"ALL"})
    return names, compile(python, expression, "eval")


# netlists

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]")


def plain(token):
    return token[1:] if token.startswith("\\") else token


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        text = read_text(path)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = token_pattern.findall(text)
        self.position = 0
        self.read()
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        token = self.take()
        if token != value:
            raise ValueError(f"{self.path}: expected {value}, found {token} at token {self.position}")

    def bits(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result.extend(self.bits())
                token = self.take()
                if token == "}":
                    return result
                if token != ",":
                    raise ValueError(f"{self.path}: bad concatenation at token {self.position}")
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = plain(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
            return [f"{name}[{index}]" for index in bit_range(high, low)]
        if name in self.vectors:
            return [f"{name}[{index}]" for index in bit_range(*self.vectors[name])]
        return [name]

    def read(self):
        while self.position < len(self.tokens):
            token = self.take()
            if token == "module":
                while self.take() != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire"):
                vector = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    vector = (high, low)
                while True:
                    name = plain(self.take())
                    if vector:
                        self.vectors[name] = vector
                    if token != "wire":
                        for bit in ([f"{name}[{index}]" for index in bit_range(*vector)] if vector else [name]):
                            self.ports[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.bits()
                self.expect("=")
                right = self.bits()
                self.expect(";")
                self.assigns.extend(zip(left, right))
            else:
                name = plain(self.take())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = plain(self.take())
                    self.expect("(")
                    pins[pin] = [] if self.peek() == ")" else self.bits()
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (token, pins)


# netlist models cut at their registers
# Leaves and points carry names that both netlists share: p:port, r:register (its state, the inverse of
# QN), g:clock gate output, m:register file pin; points o:port, d:register next state, c:clock pin,
# e:clock gate enable, m:register file input.

def is_register(base):
    return re.match(r"(DFFHQNx|SDFHx)\d$", base) is not None


class CutModel:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.gates = {}
        self.driver = {}
        self.leaves = {}
        self.points = {}
        self.state_nets = {}
        self.build()

    def add_driver(self, net, source):
        if net in self.driver:
            raise ValueError(f"{self.netlist.path}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def build(self):
        netlist = self.netlist
        cells = self.cells
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.leaves[f"p:{name}"] = name
                self.add_driver(name, ("leaf", f"p:{name}"))
            else:
                self.points[f"o:{name}"] = ("net", name)
        for left, right in netlist.assigns:
            self.gates[f"assign:{left}"] = ("assign", {"A": right}, {"Y": left})
            self.add_driver(left, ("gate", f"assign:{left}", "Y"))
        for name, (master, pins) in netlist.instances.items():
            base = footprint(master)
            single = {pin: connection[0] for pin, connection in pins.items() if len(connection) == 1}
            if re.match(r"(FILLER|TAPCELL|DECAP|ANTENNA|DIODE)", base):
                continue
            if is_register(base):
                self.leaves[f"r:{name}"] = None
                if "QN" in single:
                    self.add_driver(single["QN"], ("state", f"r:{name}"))
                    self.state_nets[f"r:{name}"] = single["QN"]
                if base.startswith("SDF"):
                    self.points[f"d:{name}"] = ("scan", single.get("D"), single.get("SE"), single.get("SI"))
                else:
                    self.points[f"d:{name}"] = ("net", single.get("D"))
                self.points[f"c:{name}"] = ("net", single.get("CLK"))
            elif re.match(r"ICGx\d", base):
                self.leaves[f"g:{name}"] = single.get("GCLK")
                if "GCLK" in single:
                    self.add_driver(single["GCLK"], ("leaf", f"g:{name}"))
                self.points[f"e:{name}"] = ("or", single.get("ENA"), single.get("SE"))
                self.points[f"c:{name}"] = ("net", single.get("CLK"))
            elif base.startswith("fakeregfile"):
                for pin, connection in pins.items():
                    bus = cells[base][pin]["width"] is not None
                    for index, net in enumerate(reversed(connection)):
                        key = f"m:{name}/{pin}[{index}]" if bus else f"m:{name}/{pin}"
                        if cells[base][pin]["direction"] == "output":
                            self.leaves[key] = net
                            if not net.startswith("1'b"):
                                self.add_driver(net, ("leaf", key))
                        else:
                            self.points[key] = ("net", net)
            elif base in cells:
                directions = {pin: cells[base][pin]["direction"] for pin in single}
                inputs = {pin: net for pin, net in single.items() if directions[pin] == "input"}
                outputs = {pin: net for pin, net in single.items() if directions[pin] == "output"}
                self.gates[name] = (master, inputs, outputs)
                for pin, net in outputs.items():
                    self.add_driver(net, ("gate", name, pin))
            else:
                raise ValueError(f"{netlist.path}: no model for {master} ({name})")

    def point_nets(self, point):
        return [net for net in self.points[point][1:] if net]

    def loads(self):
        loads = defaultdict(list)
        for name, (master, inputs, outputs) in self.gates.items():
            for pin, net in inputs.items():
                loads[net].append((name, pin))
        for point in self.points:
            for net in self.point_nets(point):
                loads[net].append((point, None))
        return loads

    def fanin(self, nets, stop=None):
        seen = set()
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or not net:
                continue
            seen.add(net)
            if stop and net in stop:
                continue
            source = self.driver.get(net)
            if source and source[0] == "gate":
                gates.add(source[1])
                stack.extend(self.gates[source[1]][1].values())
        return seen, gates

    def order(self):
        pending = {}
        users = defaultdict(list)
        for name, (master, inputs, outputs) in self.gates.items():
            count = 0
            for net in set(inputs.values()):
                source = self.driver.get(net)
                if source and source[0] == "gate":
                    users[source[1]].append(name)
                    count += 1
            pending[name] = count
        ready = deque(name for name, count in pending.items() if count == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            raise ValueError(f"{self.netlist.path}: combinational loop through {len(self.gates) - len(order)} gates")
        return order


# bit-parallel simulation, one bit a vector

def leaf_values(leaves, width, seed=1):
    """Random leaves whose density of ones differs from block to block of vectors, so that wide
    conditions and carry chains are also met."""
    generator = random.Random(seed)
    block = 1024
    values = {}
    for leaf in sorted(leaves):
        value = 0
        for index in range(width // block):
            word = generator.getrandbits(block)
            for _ in range(generator.choice((0, 0, 0, 1, 1, 2, 3))):
                word &= generator.getrandbits(block)
            if generator.random() < 0.5:
                word ^= (1 << block) - 1
            value |= word << (index * block)
        values[leaf] = value
    values["p:scan_en"] = 0
    return values


class Simulator:
    def __init__(self, model, width):
        self.model = model
        self.all = (1 << width) - 1
        self.code = {}
        self.values = {}
        self.gate_order = model.order()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.code:
            self.code[key] = compile_function(self.model.cells[footprint(master)][pin]["function"])
        return self.code[key]

    def evaluate(self, name, values):
        master, inputs, outputs = self.model.gates[name]
        if master == "assign":
            values[outputs["Y"]] = values.get(inputs["A"], 0)
            return
        for pin, net in outputs.items():
            names, code = self.function(master, pin)
            scope = {"ALL": self.all}
            for input_name in names:
                scope[input_name] = values.get(inputs.get(input_name), 0)
            values[net] = eval(code, {}, scope) & self.all

    def run(self, leaves):
        values = {"1'b0": 0, "1'b1": self.all}
        for net, source in self.model.driver.items():
            if source[0] == "leaf":
                values[net] = leaves.get(source[1], 0)
            elif source[0] == "state":
                values[net] = self.all ^ leaves.get(source[1], 0)
        for name in self.gate_order:
            self.evaluate(name, values)
        self.values = values
        return values

    def point_value(self, point, values=None):
        values = self.values if values is None else values
        kind, *nets = self.model.points[point]
        value = [values.get(net, 0) if net else 0 for net in nets]
        if kind == "scan":
            data, enable, scan_in = value
            return ((self.all ^ enable) & data) | (enable & scan_in)
        if kind == "or":
            return value[0] | value[1]
        return value[0]


def simulate_pair(gold, gate, width, seed=1):
    leaves = leaf_values(set(gold.leaves) | set(gate.leaves), width, seed)
    gold_simulator = Simulator(gold, width)
    gate_simulator = Simulator(gate, width)
    gold_simulator.run(leaves)
    gate_simulator.run(leaves)
    return gold_simulator, gate_simulator


def differing_points(gold_simulator, gate_simulator):
    gold = gold_simulator.model
    gate = gate_simulator.model
    result = []
    for point in sorted(set(gold.points) & set(gate.points)):
        if gold_simulator.point_value(point) != gate_simulator.point_value(point):
            result.append(point)
    return result


def point_owner(point):
    return point.split(":", 1)[1].split("/")[0]


def unit_of(name):
    """Instance path of the module that holds a register: its name up to the last u_ level."""
    levels = re.split(r"\.(?![^\[]*\])", name)[:-1]
    while levels and not levels[-1].startswith("u_"):
        levels.pop()
    return ".".join(levels) if levels else "top"


# the change plan

class Planner:
    """Finds database nets whose function, replaced by that of a patched net, gives every point the patched
    function, and builds that net from patched gates whose inputs already exist in the database."""

    def __init__(self, database, patched, width, seed):
        self.database = database
        self.patched = patched
        self.width = width
        self.seed = seed
        self.all = (1 << width) - 1
        self.new_gates = {}
        self.moved = []
        self.rectified = []
        self.old_drivers = []
        self.removed = []
        self.counter = 0
        self.simulate()

    def simulate(self):
        self.patched_simulator, self.database_simulator = simulate_pair(self.patched, self.database, self.width, self.seed)
        self.gold = {point: self.patched_simulator.point_value(point) for point in self.patched.points}
        self.changed = differing_points(self.patched_simulator, self.database_simulator)

    def point_of(self, point, values):
        return self.database_simulator.point_value(point, values)

    def fanout(self, net):
        loads = self.database_loads
        gates = set()
        nets = {net}
        stack = [net]
        points = set()
        while stack:
            current = stack.pop()
            for name, pin in loads.get(current, []):
                if pin is None:
                    points.add(name)
                    continue
                if name in gates:
                    continue
                gates.add(name)
                for output in self.database.gates[name][2].values():
                    if output not in nets:
                        nets.add(output)
                        stack.append(output)
        order = [name for name in self.database_simulator.gate_order if name in gates]
        return order, nets, points

    def required(self, net):
        """On and off sets at a net for all points behind it to take the patched function."""
        order, nets, points = self.fanout(net)
        base = self.database_simulator.values
        allowed = []
        for value in (0, self.all):
            values = ChainMap(base, {net: value})
            for name in order:
                self.database_simulator.evaluate(name, values)
            good = self.all
            for point in points:
                good &= ~(self.point_of(point, values) ^ self.gold[point])
            allowed.append(good & self.all)
        low, high = allowed
        return high & ~low, low & ~high, low | high, nets, points

    def available(self, exclude):
        table = {}
        for net, value in self.database_simulator.values.items():
            if net in exclude or net.startswith("1'b"):
                continue
            table.setdefault(value, (net, False))
            table.setdefault(value ^ self.all, (net, True))
        return table

    def build_cost(self, root, table):
        """Patched gates between root and nets that the database has. A net that exists only inverted costs an
        inverter."""
        values = self.patched_simulator.values
        gates = []
        inverters = set()
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            match = table.get(values.get(net))
            if net != root and match:
                if match[1]:
                    inverters.add(net)
                continue
            source = self.patched.driver.get(net)
            if not source or source[0] != "gate":
                return None
            gates.append(source[1])
            stack.extend(self.patched.gates[source[1]][1].values())
        return gates, inverters

    def candidates(self, points):
        _, gates = self.database.fanin([net for point in points for net in self.database.point_nets(point)])
        nets = set()
        for name in gates:
            if name.startswith("assign:"):
                continue
            nets.update(self.database.gates[name][2].values())
        return nets

    def rectify(self):
        self.database_loads = self.database.loads()
        remaining = set(self.changed)
        while remaining:
            best = None
            patched_cone, _ = self.patched.fanin([net for point in remaining for net in self.patched.point_nets(point)])
            for net in sorted(self.candidates(remaining)):
                on, off, feasible, behind, points = self.required(net)
                if feasible != self.all:
                    continue
                covered = points & remaining
                if not covered:
                    continue
                table = self.available(behind)
                options = []
                for candidate in sorted(patched_cone):
                    value = self.patched_simulator.values.get(candidate)
                    if value is None:
                        continue
                    for inverted in (False, True):
                        signature = value ^ (self.all if inverted else 0)
                        if signature & on != on or signature & off:
                            continue
                        match = table.get(signature)
                        if match and not match[1]:
                            options.append((0, 0, candidate, inverted, ("database", match[0])))
                            continue
                        cost = self.build_cost(candidate, table)
                        if cost is None:
                            continue
                        gates, inverters = cost
                        options.append((len(gates) + len(inverters) + inverted, len(gates), candidate, inverted, ("patched", cost)))
                if not options:
                    continue
                option = min(options, key=lambda item: (item[0], item[1], item[2]))
                score = (-len(covered), option[0], net)
                if best is None or score < best[0]:
                    best = (score, net, option, table, covered)
            if best is None:
                raise SystemExit(f"no single net rectifies {len(remaining)} points, such as {sorted(remaining)[:3]}")
            score, net, option, table, covered = best
            self.apply(net, option, table, covered)
            self.removed.extend(self.sweep())
            self.simulate()
            self.database_loads = self.database.loads()
            remaining = set(self.changed)

    def cone_unit(self, net):
        """First level of the names of the registers that feed a net, the most common one."""
        state = {state_net: leaf for leaf, state_net in self.database.state_nets.items()}
        nets, _ = self.database.fanin([net])
        counts = defaultdict(int)
        for item in nets:
            if item in state:
                counts[unit_of(state[item][2:])] += 1
        return max(sorted(counts), key=counts.get) if counts else "top"

    def new_name(self, kind):
        self.counter += 1
        return f"eco_{kind}_{self.counter}"

    def apply(self, net, option, table, covered):
        cost, _, candidate, inverted, (source, detail) = option
        database = self.database
        unit = self.cone_unit(net)
        self.unit = unit
        values = self.patched_simulator.values
        built = {}

        def realize(patched_net, root=False):
            """Database net that carries the function of a patched net."""
            if patched_net in built:
                return built[patched_net]
            match = table.get(values.get(patched_net))
            if not root and match:
                if not match[1]:
                    built[patched_net] = match[0]
                    return match[0]
                built[patched_net] = self.add_gate("INVx1_ASAP7_75t_R", {"A": match[0]}, unit, net)
                return built[patched_net]
            name = self.patched.driver[patched_net][1]
            master, inputs, outputs = self.patched.gates[name]
            connections = {pin: realize(input_net) for pin, input_net in inputs.items()}
            pin = next(pin for pin, output in outputs.items() if output == patched_net)
            built[patched_net] = self.add_gate(master, connections, unit, net, pin)
            return built[patched_net]

        if source == "database":
            result = detail
        else:
            result = realize(candidate, root=True)
        if inverted:
            result = self.add_gate("INVx1_ASAP7_75t_R", {"A": result}, unit, net)
        self.rectified.append((net, candidate, inverted, sorted(covered)))

        # the new function takes the loads of the net
        for name, pin in self.database_loads.get(net, []):
            if pin is None:
                self.move_point(name, net, result)
            else:
                master, inputs, outputs = database.gates[name]
                inputs[pin] = result
                self.moved.append((name, pin, net, result, unit))
        self.old_drivers.append(database.driver[net][1])

    def move_point(self, point, old, new):
        kind, *nets = self.database.points[point]
        self.database.points[point] = (kind, *[new if item == old else item for item in nets])
        instance = point.split(":", 1)[1].split("/")[0]
        pin = {"d": "D", "c": "CLK", "e": "ENA", "o": None}.get(point[0])
        if point.startswith("m:"):
            pin = point.split("/", 1)[1]
        self.moved.append((instance, pin, old, new, self.unit))

    def add_gate(self, master, connections, unit, near, pin="Y"):
        name = self.new_name("cell")
        output = self.new_name("net")
        outputs = {pin: output}
        self.database.gates[name] = (master, dict(connections), outputs)
        self.database.driver[output] = ("gate", name, pin)
        self.new_gates[name] = (master, dict(connections), outputs, unit, near)
        return output

    def sweep(self):
        """Gates of the old function left without loads, removed back to nets that still have loads."""
        database = self.database
        keep = re.compile(r"^(spare_|clkbuf|clkload|scan_|assign:)")
        loads = database.loads()
        removed = []
        pending = list(self.old_drivers)
        self.old_drivers = []
        while pending:
            name = pending.pop()
            if name not in database.gates or keep.match(name) or name in self.new_gates:
                continue
            master, inputs, outputs = database.gates[name]
            if any(loads.get(net) for net in outputs.values()):
                continue
            del database.gates[name]
            for net in outputs.values():
                database.driver.pop(net, None)
            for pin, net in inputs.items():
                loads[net] = [load for load in loads.get(net, []) if load[0] != name]
                source = database.driver.get(net)
                if source and source[0] == "gate":
                    pending.append(source[1])
            removed.append((name, master, self.unit))
        return removed


class ChainMap(dict):
    """Values of a resimulation over the values of the base run."""

    def __init__(self, base, changes):
        super().__init__(changes)
        self.base = base

    def get(self, key, default=None):
        if dict.__contains__(self, key):
            return dict.__getitem__(self, key)
        return self.base.get(key, default)


# the patch on spare-cell functions

spare_gates = {
    "$_NOT_": ("INVx2", {"A": "A"}),
    "$_BUF_": ("BUFx2", {"A": "A"}),
    "$_AND_": ("AND2x2", {"A": "A", "B": "B"}),
    "$_NAND_": ("NAND2x1", {"A": "A", "B": "B"}),
    "$_OR_": ("OR2x2", {"A": "A", "B": "B"}),
    "$_NOR_": ("NOR2x1", {"A": "A", "B": "B"}),
    "$_XOR_": ("XOR2x1", {"A": "A", "B": "B"}),
    "$_AOI4_": ("AOI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("OAI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}


def verilog_function(expression, names):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"[A-Za-z_]\w*", lambda match: names[match.group(0)], text)


def live_gates(database, new_gates):
    """New gates that still drive a load once the plan is complete."""
    live = set(new_gates)
    while True:
        loads = database.loads()
        dead = {name for name in live if not any(loads.get(net) for net in database.gates[name][2].values())}
        if not dead:
            return live
        for name in dead:
            del database.gates[name]
        live -= dead


def map_group(database, names, work, tag):
    """One rectification's gates, mapped by ABC onto the gate functions of the spare sets. Returns the
    mapped gates as (function, {pin: net}) and the nets that the patch's outputs become."""
    produced = {net: name for name in names for net in database.gates[name][2].values()}
    loads = database.loads()
    inputs = sorted({net for name in names for net in database.gates[name][1].values() if net not in produced})
    outputs = sorted(net for net in produced if any(load[0] not in names for load in loads.get(net, [])))
    identifier = {net: f"n{index}" for index, net in enumerate(inputs + sorted(produced))}
    lines = [f"module patch ({', '.join(identifier[net] for net in inputs + outputs)});"]
    lines += [f"  input {identifier[net]};" for net in inputs]
    lines += [f"  output {identifier[net]};" for net in outputs]
    lines += [f"  wire {identifier[net]};" for net in sorted(produced) if net not in outputs]
    for name in names:
        master, pins, results = database.gates[name]
        for pin, net in results.items():
            expression = database.cells[footprint(master)][pin]["function"]
            scope = {input_pin: identifier[input_net] for input_pin, input_net in pins.items()}
            lines.append(f"  assign {identifier[net]} = {verilog_function(expression, scope)};")
    lines.append("endmodule")
    source = os.path.join(work, f"patch_{tag}.v")
    mapped = os.path.join(work, f"patch_{tag}.json")
    with open(source, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    script = (f"read_verilog {source}; hierarchy -top patch; proc; opt; techmap; opt; "
              f"abc -g {','.join(sorted({gate[2:-1] for gate in spare_gates} - {'NOT', 'BUF'}))}; "
              f"opt_clean; write_json {mapped}")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"patch_{tag}.log"), "-p", script],
                   check=True, stdout=subprocess.DEVNULL)
    with open(mapped) as stream:
        module = json.load(stream)["modules"]["patch"]

    # bits back to nets: inputs are database nets, outputs keep their planned names
    bits = {}
    by_name = {value: net for net, value in identifier.items()}
    for port, description in module["ports"].items():
        if description["direction"] == "input":
            bits[description["bits"][0]] = by_name[port]
    aliases = {}
    for port, description in module["ports"].items():
        if description["direction"] != "output":
            continue
        bit = description["bits"][0]
        if bit in ("0", "1", "x"):
            raise SystemExit(f"the patch drives {by_name[port]} with a constant")
        if bit in bits:
            aliases[by_name[port]] = bits[bit]
        else:
            bits[bit] = by_name[port]
    gates = []
    for cell in module["cells"].values():
        function, pins = spare_gates[cell["type"]]
        connections = {}
        for pin, connection in cell["connections"].items():
            bit = connection[0]
            if bit not in bits:
                bits[bit] = None
            connections[pins.get(pin, pin)] = bit
        gates.append((function, connections))
    return gates, bits, aliases


# commands

def command_compare(arguments):
    cells = load_cells()
    gold = CutModel(Netlist(arguments.gold), cells)
    gate = CutModel(Netlist(arguments.gate), cells)
    gold_simulator, gate_simulator = simulate_pair(gold, gate, arguments.width, arguments.seed)
    differing = differing_points(gold_simulator, gate_simulator)
    with open(arguments.output, "w") as stream:
        stream.write("point\tkind\tinstance\tunit\tsimulated\n")
        for point in sorted(set(gold.points) | set(gate.points)):
            if point not in gate.points:
                verdict = "only in gold"
            elif point not in gold.points:
                verdict = "only in gate"
            elif point in differing:
                verdict = "differs"
            else:
                continue
            owner = point_owner(point)
            stream.write(f"{point}\t{point[0]}\t{owner}\t{unit_of(owner)}\t{verdict}\n")
    print(f"{len(differing)} points differ in simulation of {arguments.width} vectors, "
          f"{len(set(gold.points) - set(gate.points))} only in {arguments.gold}, "
          f"{len(set(gate.points) - set(gold.points))} only in {arguments.gate}")


def command_plan(arguments):
    cells = load_cells()
    database = CutModel(Netlist(arguments.database), cells)
    patched = CutModel(Netlist(arguments.patched), cells)
    planner = Planner(database, patched, arguments.width, arguments.seed)
    changed = list(planner.changed)
    print(f"{len(changed)} points differ between the database and the patched netlist")
    planner.rectify()
    if planner.changed:
        raise SystemExit(f"the plan leaves {len(planner.changed)} points different, such as {planner.changed[:3]}")
    live = live_gates(database, planner.new_gates)
    os.makedirs(arguments.work, exist_ok=True)

    # each rectification's gates on spare functions
    groups = defaultdict(list)
    for name, (master, inputs, outputs, unit, near) in planner.new_gates.items():
        if name in live:
            groups[(near, unit)].append(name)
    cells_out = []
    aliases = {}
    counter = planner.counter
    for index, ((near, unit), names) in enumerate(groups.items()):
        gates, bits, group_aliases = map_group(database, names, arguments.work, index)
        aliases.update(group_aliases)
        for bit in bits:
            if bits[bit] is None:
                counter += 1
                bits[bit] = f"eco_net_{counter}"
        for function, connections in gates:
            counter += 1
            cells_out.append((f"eco_cell_{counter}", function, unit, {pin: bits[bit] for pin, bit in connections.items()}))
    for name in live:
        del database.gates[name]
    cells_out = [(name, function, unit, {pin: aliases.get(net, net) for pin, net in connections.items()})
                 for name, function, unit, connections in cells_out]

    # the final connection of each moved pin
    moves = {}
    for instance, pin, old, new, unit in planner.moved:
        key = (instance, pin)
        first = moves.get(key, (old, None, unit))[0]
        moves[key] = (first, aliases.get(new, new), unit)
    removed = [entry for entry in planner.removed if entry[0] not in planner.new_gates]
    gone = {entry[0] for entry in removed} | set(planner.new_gates)
    moves = {key: value for key, value in moves.items() if key[0] not in gone and value[0] != value[1]}

    # the mapped plan, simulated once more against the patched netlist
    for name, function, unit, connections in cells_out:
        master = f"{function}_ASAP7_75t_L"
        inputs = {pin: net for pin, net in connections.items() if cells[function][pin]["direction"] == "input"}
        outputs = {pin: net for pin, net in connections.items() if pin not in inputs}
        database.gates[name] = (master, inputs, outputs)
    for net in list(database.driver):
        if database.driver[net][0] == "gate" and database.driver[net][1] not in database.gates:
            del database.driver[net]
    for name, (master, inputs, outputs) in database.gates.items():
        for pin, net in outputs.items():
            database.driver[net] = ("gate", name, pin)
    for name, (master, inputs, outputs) in database.gates.items():
        for pin, net in inputs.items():
            inputs[pin] = aliases.get(net, net)
    for point, (kind, *nets) in database.points.items():
        database.points[point] = (kind, *[aliases.get(net, net) for net in nets])
    planner.simulate()
    if planner.changed:
        raise SystemExit(f"the mapped plan leaves {len(planner.changed)} points different, such as {planner.changed[:3]}")

    with open(arguments.output, "w") as stream:
        stream.write("kind\tname\tdetail\n")
        for net, candidate, inverted, covered in planner.rectified:
            stream.write(f"rectify\t{net}\t{candidate}\t{int(inverted)}\t{len(covered)}\n")
        for point in changed:
            stream.write(f"point\t{point}\n")
        for name, function, unit, connections in cells_out:
            stream.write(f"cell\t{name}\t{function}\t{unit}\n")
            for pin, net in connections.items():
                stream.write(f"pin\t{name}\t{pin}\t{net}\n")
        for (instance, pin), (old, new, unit) in moves.items():
            stream.write(f"move\t{instance}\t{pin or ''}\t{old}\t{new}\t{unit}\n")
        for name, master, unit in removed:
            stream.write(f"remove\t{name}\t{master}\t{unit}\n")
    print(f"plan: {len(planner.rectified)} nets rectified, {len(cells_out)} gates on spare functions "
          f"(from {len(live)} patched gates), {len(moves)} pins moved, {len(removed)} cells removed")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("gold")
    compare.add_argument("gate")
    compare.add_argument("output")
    plan = commands.add_parser("plan")
    plan.add_argument("database")
    plan.add_argument("patched")
    plan.add_argument("output")
    plan.add_argument("--work", default=".")
    for command in (compare, plan):
        command.add_argument("--width", type=int, default=32768)
        command.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    {"compare": command_compare, "plan": command_plan}[arguments.command](arguments)


if __name__ == "__main__":
    main()
