#!/usr/bin/env python3
"""Logic of the functional change on flat ASAP7 netlists.

compare  points (register next states, clock and enable pins, register file inputs, ports) whose function differs
cut      a netlist cut at its registers, clock gates and register files, for the formal check in Yosys
plan     the gates, connections and removals that bring the patched function onto the database netlist
"""

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys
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


# cut models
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
            if re.match(r"(FILLER|TAPCELL|DECAP)", base):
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
    return name.split(".")[0] if "." in name else name


# Yosys models of the cut netlists

def port_name(key):
    return re.sub(r"\W", "_", key) + "_" + hashlib.sha1(key.encode()).hexdigest()[:6]


def write_cut(model, path, module, points, leaves, prefix):
    """The model as a Verilog module of library cells between leaves and points. Leaves and points are
    the same lists for both sides, so that miter and equiv_make pair them by name."""
    names = {}

    def net_name(net):
        if net is None:
            return "1'bx"
        if net in ("1'b0", "1'b1"):
            return net
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    scan_enable = model.leaves.get("p:scan_en")
    lines = [f"module {module} ("]
    ports = [port_name(leaf) for leaf in leaves] + [port_name(point) for point in points]
    lines.append("  " + ",\n  ".join(ports) + ");")
    for leaf in leaves:
        lines.append(f"  input {port_name(leaf)};")
    for point in points:
        lines.append(f"  output {port_name(point)};")
    body = []
    declared = set()
    for leaf in leaves:
        net = model.leaves.get(leaf)
        if leaf.startswith("r:"):
            net = model.state_nets.get(leaf)
            if net:
                body.append(f"  assign {net_name(net)} = ~{port_name(leaf)};")
        elif net and not net.startswith("1'b") and leaf != "p:scan_en":
            body.append(f"  assign {net_name(net)} = {port_name(leaf)};")
    # functional mode: scan enable held low
    if scan_enable:
        body.append(f"  assign {net_name(scan_enable)} = 1'b0;")
    for name, (master, inputs, outputs) in model.gates.items():
        if master == "assign":
            body.append(f"  assign {net_name(outputs['Y'])} = {net_name(inputs['A'])};")
            continue
        connections = [f".{pin}({net_name(net)})" for pin, net in sorted(inputs.items()) + sorted(outputs.items())]
        body.append(f"  {master} {prefix}c{len(body)} ({', '.join(connections)});")
    for point in points:
        kind, *nets = model.points[point]
        nets = [net_name(net) for net in nets]
        if kind == "scan":
            data, enable, scan_in = nets
            body.append(f"  assign {port_name(point)} = {enable} ? {scan_in} : {data};")
        elif kind == "or":
            body.append(f"  assign {port_name(point)} = {nets[0]} | {nets[1]};")
        else:
            body.append(f"  assign {port_name(point)} = {nets[0]};")
    for net, name in names.items():
        if name not in declared:
            lines.append(f"  wire {name};")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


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
        self.new_nets = []
        self.driven = []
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
        return f"eco_change_{kind}_{self.counter}"

    def apply(self, net, option, table, covered):
        cost, _, candidate, inverted, (source, detail) = option
        database = self.database
        unit = self.cone_unit(net)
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
                self.moved.append((name, pin, net, result))
        self.old_drivers.append(database.driver[net][1])

    def move_point(self, point, old, new):
        kind, *nets = self.database.points[point]
        self.database.points[point] = (kind, *[new if item == old else item for item in nets])
        instance = point.split(":", 1)[1].split("/")[0]
        pin = {"d": "D", "c": "CLK", "e": "ENA", "o": None}.get(point[0])
        if point.startswith("m:"):
            pin = point.split("/", 1)[1]
        self.moved.append((instance, pin, old, new))

    def add_gate(self, master, connections, unit, near, pin="Y"):
        name = self.new_name("cell")
        output = self.new_name("net")
        self.new_nets.append(output)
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
            removed.append((name, master, inputs, outputs))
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


def command_cut(arguments):
    cells = load_cells()
    gold = CutModel(Netlist(arguments.gold), cells)
    gate = CutModel(Netlist(arguments.gate), cells)
    leaves = sorted(set(gold.leaves) | set(gate.leaves))
    points = sorted(set(gold.points) & set(gate.points))
    if arguments.points:
        with open(arguments.points) as stream:
            listed = {line.split("\t")[0] for line in stream if ":" in line.split("\t")[0]}
        points = [point for point in points if (point in listed) == (arguments.select == "listed")]
    extra = sorted(set(gate.points) - set(gold.points))
    missing = sorted(set(gold.points) - set(gate.points))
    write_cut(gold, arguments.gold_output, "gold", points, leaves, "g")
    write_cut(gate, arguments.gate_output, "gate", points, leaves, "i")
    with open(arguments.map, "w") as stream:
        stream.write("port\tkey\n")
        for key in leaves + points:
            stream.write(f"{port_name(key)}\t{key}\n")
    print(f"cut models: {len(leaves)} leaves, {len(points)} points compared, "
          f"{len(missing)} points only in gold, {len(extra)} only in gate")
    for point in extra:
        if not point_owner(point).startswith("spare_"):
            print(f"point {point} exists only in the gate netlist")
    if missing or any(not point_owner(point).startswith("spare_") for point in extra):
        sys.exit(1)


def command_plan(arguments):
    cells = load_cells()
    database = CutModel(Netlist(arguments.database), cells)
    patched = CutModel(Netlist(arguments.patched), cells)
    planner = Planner(database, patched, arguments.width, arguments.seed)
    changed = list(planner.changed)
    print(f"{len(changed)} points differ between the database and the patched netlist")
    planner.rectify()
    removed = planner.removed
    if planner.changed:
        raise SystemExit(f"the plan leaves {len(planner.changed)} points different, such as {planner.changed[:3]}")
    with open(arguments.output, "w") as stream:
        for net, candidate, inverted, covered in planner.rectified:
            stream.write(f"rectify\t{net}\t{candidate}\t{int(inverted)}\t{len(covered)}\n")
        for point in changed:
            stream.write(f"point\t{point}\n")
        for net in planner.new_nets:
            stream.write(f"net\t{net}\n")
        for name, (master, inputs, outputs, unit, near) in planner.new_gates.items():
            stream.write(f"cell\t{name}\t{master}\t{unit}\t{near}\n")
            for pin, net in list(inputs.items()) + list(outputs.items()):
                stream.write(f"pin\t{name}\t{pin}\t{net}\n")
        for instance, pin, old, new in planner.moved:
            stream.write(f"move\t{instance}\t{pin}\t{old}\t{new}\n")
        for name, master, inputs, outputs in removed:
            stream.write(f"remove\t{name}\t{master}\n")
    print(f"plan: {len(planner.rectified)} nets rectified, {len(planner.new_gates)} cells added, "
          f"{len(planner.moved)} pins moved, {len(removed)} cells removed")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("gold")
    compare.add_argument("gate")
    compare.add_argument("output")
    cut = commands.add_parser("cut")
    cut.add_argument("gold")
    cut.add_argument("gate")
    cut.add_argument("gold_output")
    cut.add_argument("gate_output")
    cut.add_argument("map")
    cut.add_argument("--points")
    cut.add_argument("--select", choices=("listed", "others"), default="others")
    plan = commands.add_parser("plan")
    plan.add_argument("database")
    plan.add_argument("patched")
    plan.add_argument("output")
    for command in (compare, plan):
        command.add_argument("--width", type=int, default=32768)
        command.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    {"compare": command_compare, "cut": command_cut, "plan": command_plan}[arguments.command](arguments)


if __name__ == "__main__":
    main()
