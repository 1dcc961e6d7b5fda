#!/usr/bin/env python3
"""Judges a view set's LEF, Liberty and port slacks against the block, one line per check."""

import argparse
import fnmatch
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


class Judge:
    def __init__(self):
        self.failures = 0

    def line(self, passed, text):
        print(("pass " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def some(names, count=4):
    names = list(names)
    text = ", ".join(names[:count])
    if len(names) > count:
        text += f" and {len(names) - count} more"
    return text


# database ports

def read_pins(path):
    die = None
    pins = {}
    with open(path) as file:
        for number, text in enumerate(file, 1):
            fields = text.rstrip("\n").split("\t")
            if fields[0] == "die" and len(fields) == 6:
                die = [int(value) for value in fields[1:]]
            elif fields[0] == "pin" and len(fields) == 9:
                name, direction, use, layer = fields[1:5]
                pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
                pin["shapes"].append((layer, *[int(value) for value in fields[5:]]))
            else:
                raise Unreadable(f"{path}:{number}: unparsed line")
    if die is None:
        raise Unreadable(f"{path}: no die line")
    return die, pins


# LEF

def lef_statements(path):
    # block openers and END lines have no semicolon and end at the line break
    with open(path) as file:
        tokens = []
        start = None
        for number, text in enumerate(file, 1):
            text = text.split("#", 1)[0]
            for token in text.replace(";", " ; ").split():
                if start is None:
                    start = number
                if token == ";":
                    yield start, tokens
                    tokens, start = [], None
                else:
                    tokens.append(token)
            if tokens and tokens[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS"):
                yield start, tokens
                tokens, start = [], None
        if tokens:
            raise Unreadable(f"{path}:{start}: statement without its end")


def read_lef(path, cell):
    macro = None
    context = []
    pin = None
    layer = None
    for number, tokens in lef_statements(path):
        keyword = tokens[0]
        where = context[-1] if context else "library"
        if keyword == "END":
            if len(tokens) == 2 and tokens[1] == "LIBRARY" and not context:
                break
            if not context:
                raise Unreadable(f"{path}:{number}: END outside any block")
            context.pop()
            if where == "pin":
                pin = None
            continue
        if where == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                context.append("units")
                continue
            if keyword == "MACRO" and len(tokens) == 2:
                context.append("macro")
                if tokens[1] == cell:
                    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                continue
        elif where == "units":
            if keyword == "DATABASE" and len(tokens) == 3 and tokens[1] == "MICRONS":
                continue
        elif where == "macro":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ"):
                continue
            if keyword == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
                if macro is not None:
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                continue
            if keyword == "ORIGIN" and len(tokens) == 3:
                if macro is not None:
                    macro["origin"] = (float(tokens[1]), float(tokens[2]))
                continue
            if keyword == "PIN" and len(tokens) == 2:
                context.append("pin")
                if macro is not None:
                    pin = macro["pins"].setdefault(tokens[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                continue
            if keyword == "OBS" and len(tokens) == 1:
                context.append("obs")
                continue
        elif where == "pin":
            if keyword == "DIRECTION" and len(tokens) >= 2:
                if pin is not None:
                    pin["direction"] = tokens[1]
                continue
            if keyword == "USE" and len(tokens) == 2:
                if pin is not None:
                    pin["use"] = tokens[1]
                continue
            if keyword in ("SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                           "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA", "ANTENNAPARTIALMETALSIDEAREA"):
                continue
            if keyword == "PORT" and len(tokens) == 1:
                context.append("port")
                layer = None
                continue
        elif where in ("port", "obs"):
            if keyword == "LAYER" and len(tokens) >= 2:
                layer = tokens[1]
                continue
            if keyword == "RECT":
                values = tokens[3:] if len(tokens) > 1 and tokens[1] == "MASK" else tokens[1:]
                if len(values) == 4 and layer is not None:
                    if where == "port" and pin is not None:
                        pin["shapes"].append((layer, *[float(value) for value in values]))
                    continue
            if keyword == "WIDTH" and where == "port":
                continue
            if where == "obs" and keyword in ("WIDTH", "DESIGNRULEWIDTH", "SPACING"):
                continue
        raise Unreadable(f"{path}:{number}: unparsed statement '{' '.join(tokens[:6])}' in {where}")
    if context:
        raise Unreadable(f"{path}: ends inside {context[-1]}")
    if macro is None:
        raise Unreadable(f"{path}: no MACRO {cell}")
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {cell} has no SIZE")
    return macro


def edge_and_place(box, width, height):
    x0, y0, x1, y1 = box
    gaps = {"W": x0, "E": width - x1, "S": y0, "N": height - y1}
    edge = min(gaps, key=gaps.get)
    place = (x0 + x1) / 2 if edge in ("S", "N") else (y0 + y1) / 2
    return edge, gaps[edge], place


def bounding_box(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))


def command_lef(arguments, judge):
    die, db_pins = read_pins(arguments.pins)
    dbu = die[4]
    macro = read_lef(arguments.lef, arguments.cell)

    # size
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    width, height = macro["size"]
    half_grid = 0.5 / dbu
    judge.line(abs(width - die_width) < half_grid and abs(height - die_height) < half_grid,
               f"lef size: SIZE {width:g} BY {height:g} um, die {die_width:g} x {die_height:g} um")

    # names
    lef_pins = macro["pins"]
    missing = sorted(set(db_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(db_pins))
    text = f"lef pin names: {len(lef_pins)} pins in the LEF, {len(db_pins)} ports in the database"
    if missing:
        text += f", missing from the LEF: {some(missing)}"
    if extra:
        text += f", not in the database: {some(extra)}"
    judge.line(not missing and not extra, text)

    # supply pins
    common = sorted(set(db_pins) & set(lef_pins))
    supplies = [name for name in common if db_pins[name]["use"] in SUPPLY_USES]
    signals = [name for name in common if db_pins[name]["use"] not in SUPPLY_USES]
    wrong = [name for name in supplies
             if lef_pins[name]["use"] != db_pins[name]["use"]
             or {s[0] for s in lef_pins[name]["shapes"]} != {s[0] for s in db_pins[name]["shapes"]}]
    judge.line(not wrong, f"lef supply pins: {len(supplies)} ({', '.join(supplies)}), use and layers equal"
               + (f" except {some(wrong)}" if wrong else ""))

    # layers and directions
    wrong = []
    for name in signals:
        lef_pin, db_pin = lef_pins[name], db_pins[name]
        lef_layers = sorted({s[0] for s in lef_pin["shapes"]})
        db_layers = sorted({s[0] for s in db_pin["shapes"]})
        if lef_layers != db_layers:
            wrong.append(f"{name} on {'/'.join(lef_layers) or 'no layer'} against {'/'.join(db_layers)}")
        elif lef_pin["direction"] != db_pin["direction"]:
            wrong.append(f"{name} {lef_pin['direction']} against {db_pin['direction']}")
    text = f"lef pin layers and directions: {len(signals) - len(wrong)} of {len(signals)} signal pins equal"
    judge.line(not wrong, text + (f", not {some(wrong, 3)}" if wrong else ""))

    # edges
    origin_x, origin_y = macro["origin"]
    lef_places, db_places = {}, {}
    wrong = []
    off_edge = []
    for name in signals:
        if not lef_pins[name]["shapes"]:
            wrong.append(f"{name} without shapes in the LEF")
            continue
        x0, y0, x1, y1 = bounding_box(lef_pins[name]["shapes"])
        lef_edge, lef_gap, lef_place = edge_and_place(
            (x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y), width, height)
        x0, y0, x1, y1 = bounding_box(db_pins[name]["shapes"])
        db_edge, _, db_place = edge_and_place(
            ((x0 - die[0]) / dbu, (y0 - die[1]) / dbu, (x1 - die[0]) / dbu, (y1 - die[1]) / dbu), die_width, die_height)
        if lef_gap > half_grid:
            off_edge.append(f"{name} {lef_gap:g} um inside the {lef_edge} edge")
        if lef_edge != db_edge:
            wrong.append(f"{name} on {lef_edge} against {db_edge}")
        lef_places.setdefault(lef_edge, []).append((lef_place, name))
        db_places.setdefault(db_edge, []).append((db_place, name))
    counts = ", ".join(f"{edge} {len(db_places.get(edge, []))}" for edge in "NESW")
    text = f"lef pin edges: {len(signals) - len(wrong)} of {len(signals)} signal pins on the database's edge ({counts})"
    if wrong:
        text += f", not {some(wrong, 3)}"
    if off_edge:
        text += f", off the die edge: {some(off_edge, 3)}"
    judge.line(not wrong and not off_edge, text)

    # order along each edge
    wrong = []
    for edge in "NESW":
        lef_order = [name for place, name in sorted(lef_places.get(edge, []))]
        db_order = [name for place, name in sorted(db_places.get(edge, []))]
        if lef_order != db_order:
            first = next((i for i, pair in enumerate(zip(lef_order, db_order)) if pair[0] != pair[1]),
                         min(len(lef_order), len(db_order)))
            lef_name = lef_order[first] if first < len(lef_order) else "nothing"
            db_name = db_order[first] if first < len(db_order) else "nothing"
            wrong.append(f"{edge} edge from place {first + 1}: {lef_name} in the LEF, {db_name} in the database")
    sides = "W to E on N and S, S to N on E and W"
    judge.line(not wrong, f"lef pin order: {len(signals)} signal pins in the database's order along each edge ({sides})"
               + (f", not on the {'; '.join(wrong)}" if wrong else ""))


# Liberty

LIBERTY_GROUP = re.compile(r'^(\w+)\s*\(\s*(.*?)\s*\)\s*\{$')
LIBERTY_SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*(;)?$')
LIBERTY_COMPLEX = re.compile(r'^(\w+)\s*\(\s*(.*?)\s*\)\s*;$')


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    root = {"kind": "root", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    without_semicolon = []
    pending = ""
    pending_start = 0
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if pending:
            line = pending + " " + line
        elif line:
            pending_start = number
        if line.endswith("\\"):
            pending = line[:-1].strip()
            continue
        pending = ""
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: closing brace without its group")
            stack.pop()
            continue
        match = LIBERTY_GROUP.match(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2).strip('"'), "attributes": {}, "complex": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        match = LIBERTY_COMPLEX.match(line)
        if match:
            stack[-1]["attributes"].setdefault(match.group(1), match.group(2))
            stack[-1]["complex"].setdefault(match.group(1), []).append(match.group(2))
            continue
        match = LIBERTY_SIMPLE.match(line)
        if match and '"' not in match.group(2).strip('"'):
            if not match.group(3):
                without_semicolon.append(f"{match.group(1)} (line {pending_start})")
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        raise Unreadable(f"{path}:{pending_start}: unparsed line '{line[:60]}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: ends inside {stack[-1]['kind']} {stack[-1]['name']}")
    if len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise Unreadable(f"{path}: not one library group")
    return root["groups"][0], without_semicolon


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def liberty_ports(library, cell_name):
    cells = [cell for cell in children(library, "cell") if cell["name"] == cell_name]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells named {cell_name} in library {library['name']}")
    types = {group["name"]: group["attributes"] for group in children(library, "type")}

    def pin_record(pin, direction):
        arcs = set()
        for timing in children(pin, "timing"):
            arcs.add((timing["attributes"].get("timing_type", "combinational"),
                      timing["attributes"].get("related_pin", "")))
        return {"direction": pin["attributes"].get("direction", direction),
                "clock": pin["attributes"].get("clock") == "true", "arcs": arcs}

    ports = {}
    for pin in children(cells[0], "pin"):
        ports[pin["name"]] = dict(pin_record(pin, None), width=1, bits={})
    for bus in children(cells[0], "bus"):
        kind = bus["attributes"].get("bus_type")
        if kind not in types:
            raise Unreadable(f"bus {bus['name']} has no type")
        bits = {pin["name"]: pin_record(pin, bus["attributes"].get("direction")) for pin in children(bus, "pin")}
        ports[bus["name"]] = {"direction": bus["attributes"].get("direction"), "width": int(types[kind]["bit_width"]),
                              "clock": False, "arcs": set(), "bits": bits,
                              "range": (int(types[kind]["bit_from"]), int(types[kind]["bit_to"]))}
    return ports


# netlist

def netlist_ports(path, module):
    ports = {}
    inside = False
    with open(path) as file:
        for text in file:
            line = text.strip()
            if not inside:
                inside = re.match(rf'module\s+{re.escape(module)}\b', line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r'^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+|\\\S+)\s*;$', line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            elif re.match(r'^(input|output|inout)\b', line):
                raise Unreadable(f"{path}: unparsed port declaration '{line[:60]}'")
            elif ports and not re.match(r'^(wire|reg)\b', line) and line:
                break
    if not inside:
        raise Unreadable(f"{path}: no module {module}")
    if not ports:
        raise Unreadable(f"{path}: module {module} declares no ports")
    return ports


def bits_of(name, port):
    _, msb, lsb = port
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# constraints as the block's session wrote them

def sdc_commands(path):
    with open(path) as file:
        command = ""
        for text in file:
            line = text.rstrip("\n")
            if not command and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                command += line[:-1] + " "
                continue
            command += line
            yield command.split()[0], command
            command = ""
    if command:
        raise Unreadable(f"{path}: ends inside a command")


def port_names(command):
    if re.search(r'get_ports\s+[^{\s]', command):
        raise Unreadable(f"unparsed port list in '{command[:80]}'")
    return [name for group in re.findall(r'\[get_ports \{([^}]*)\}\]', command) for name in group.split()]


def read_intent(path):
    clocks = {}
    delays = {"input": {}, "output": {}}
    constants = set()
    no_hold = set()
    for name, command in sdc_commands(path):
        if name == "create_clock":
            match = re.search(r'-name (\S+)', command)
            sources = port_names(command)
            if not match or len(sources) != 1:
                raise Unreadable(f"{path}: unparsed clock '{command[:80]}'")
            clocks[match.group(1)] = sources[0]
        elif name in ("set_input_delay", "set_output_delay"):
            match = re.search(r'-clock \[get_clocks \{(\S+)\}\]', command)
            ports = port_names(command)
            if not match or len(ports) != 1:
                raise Unreadable(f"{path}: unparsed delay '{command[:80]}'")
            edge = "falling" if "-clock_fall" in command else "rising"
            delays["input" if name == "set_input_delay" else "output"].setdefault(ports[0], set()).add(
                (match.group(1), edge))
        elif name == "set_case_analysis":
            constants.update(port_names(command))
        elif name == "set_false_path":
            if "-setup" in command or "-through" in command or "-to" in command:
                continue
            start = command.split("-from", 1)[1] if "-from" in command else ""
            no_hold.update(port_names(start))
    return clocks, delays, constants, no_hold


# early model against the normal one

OUTPUT_ARCS = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")


def numbers(texts):
    return [float(value) for text in texts for value in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', text)]


def liberty_pins(library, cell_name):
    cell = next((cell for cell in children(library, "cell") if cell["name"] == cell_name), None)
    if cell is None:
        raise Unreadable(f"no cell {cell_name} in library {library['name']}")
    pins = {pin["name"]: pin for pin in children(cell, "pin")}
    for bus in children(cell, "bus"):
        pins.update((pin["name"], pin) for pin in children(bus, "pin"))
    return pins


def timing_groups(pin):
    groups = {}
    for timing in children(pin, "timing"):
        key = (timing["attributes"].get("timing_type", "combinational"), timing["attributes"].get("related_pin", ""))
        count = sum(1 for other in groups if other[:2] == key)
        groups[key + (count,)] = timing
    return groups


def early_line(judge, corner, early_library, normal_path, cell):
    normal_library, _ = read_liberty(normal_path)
    early_pins = liberty_pins(early_library, cell)
    normal_pins = liberty_pins(normal_library, cell)
    wrong = []
    one_side = sorted(set(early_pins) ^ set(normal_pins))
    if one_side:
        wrong.append(f"pins in one model only: {some(one_side, 3)}")
    arcs, delay_tables, offsets = 0, 0, []
    for name in sorted(set(early_pins) & set(normal_pins)):
        early_arcs, normal_arcs = timing_groups(early_pins[name]), timing_groups(normal_pins[name])
        if set(early_arcs) != set(normal_arcs) or early_pins[name]["attributes"] != normal_pins[name]["attributes"]:
            wrong.append(f"{name} with other attributes or arcs")
            continue
        for key, normal in sorted(normal_arcs.items()):
            arcs += 1
            early = early_arcs[key]
            early_tables = {(table["kind"], table["name"]): table for table in early["groups"]}
            normal_tables = {(table["kind"], table["name"]): table for table in normal["groups"]}
            if early["attributes"] != normal["attributes"] or set(early_tables) != set(normal_tables):
                wrong.append(f"{name} {key[0]} with other attributes or tables")
                continue
            for table_key, table in sorted(normal_tables.items()):
                kind = table_key[0]
                other = early_tables[table_key]
                late_values = numbers(table["complex"].get("values", []))
                early_values = numbers(other["complex"].get("values", []))
                rest = {k: v for k, v in table["complex"].items() if k != "values"}
                other_rest = {k: v for k, v in other["complex"].items() if k != "values"}
                if rest != other_rest or len(late_values) != len(early_values) or not late_values:
                    wrong.append(f"{name} {key[0]} {kind} with another index or size")
                    continue
                differences = [e - l for e, l in zip(early_values, late_values)]
                if key[0] in OUTPUT_ARCS and kind in DELAY_TABLES:
                    delay_tables += 1
                    if max(differences) > 1e-4:
                        wrong.append(f"{name} {kind} later by up to {max(differences):.1f} ps")
                    elif min(differences) < -1e-4:
                        offsets.append(min(differences))
                elif max(abs(difference) for difference in differences) > 1e-5:
                    wrong.append(f"{name} {key[0]} {kind} changed")
    text = (f"liberty {corner} against the normal model: {len(early_pins)} pins and {arcs} arcs, "
            f"{len(offsets)} of {delay_tables} clock-to-output delay tables earlier")
    if offsets:
        text += f" by {-max(offsets):.1f} to {-min(offsets):.1f} ps"
    if wrong:
        text += f", otherwise unlike it: {some(wrong, 3)}"
    else:
        text += ", no table later and every other table equal"
    judge.line(not wrong and arcs > 0, text)


def command_liberty(arguments, judge):
    corner = f"{arguments.mode} {arguments.corner}" + (" early" if arguments.normal else "")
    library, without_semicolon = read_liberty(arguments.liberty)
    ports = liberty_ports(library, arguments.cell)
    netlist = netlist_ports(arguments.netlist, arguments.cell)
    clocks, delays, constants, no_hold = read_intent(arguments.sdc)
    block = read_slacks(arguments.block)
    _, db_pins = read_pins(arguments.pins)
    supplies = {name: pin["use"] for name, pin in db_pins.items() if pin["use"] in SUPPLY_USES}
    judge.line(True, f"liberty {corner} cell: library {library['name']}, cell {arguments.cell} with {len(ports)} "
               "pins and buses")
    if arguments.normal:
        early_line(judge, corner, library, arguments.normal, arguments.cell)

    # syntax
    text = f"liberty {corner} syntax: every simple attribute ends with its semicolon"
    if without_semicolon:
        text += f", not {len(without_semicolon)}: {some(without_semicolon, 2)}"
    judge.line(not without_semicolon, text)

    # supply pins
    cell = next(cell for cell in children(library, "cell") if cell["name"] == arguments.cell)
    pg_pins = {pin["name"]: pin["attributes"] for pin in children(cell, "pg_pin")}
    voltages = {}
    for value in library["complex"].get("voltage_map", []):
        name, _, voltage = value.partition(",")
        voltages[name.strip().strip('"')] = voltage.strip()
    wanted = {"POWER": "primary_power", "GROUND": "primary_ground"}
    wrong = []
    for name, use in sorted(supplies.items()):
        pin = pg_pins.get(name)
        if name in ports:
            wrong.append(f"{name} an ordinary {ports[name]['direction']} pin")
        elif pin is None:
            wrong.append(f"{name} missing")
        elif pin.get("pg_type") != wanted[use]:
            wrong.append(f"{name} of pg_type {pin.get('pg_type')} against {wanted[use]}")
        elif pin.get("voltage_name") not in voltages:
            wrong.append(f"{name} on voltage {pin.get('voltage_name')} without a voltage_map")
    extra = sorted(set(pg_pins) - set(supplies))
    text = (f"liberty {corner} supplies: {len(supplies) - len(wrong)} of {len(supplies)} supply ports of the database "
            f"as pg_pin with their pg_type and voltage ({', '.join(f'{k} {v}' for k, v in sorted(voltages.items()))})")
    if wrong:
        text += f", not {some(wrong, 3)}"
    if extra:
        text += f"; pg_pin not in the database: {some(extra)}"
    judge.line(not wrong and not extra, text)

    # ports
    wrong = []
    for name, port in sorted(netlist.items()):
        direction, msb, lsb = port
        liberty = ports.get(name)
        width = 1 if msb is None else abs(msb - lsb) + 1
        if liberty is None:
            wrong.append(f"{name} missing")
        elif liberty["direction"] != direction:
            wrong.append(f"{name} {liberty['direction']} against {direction}")
        elif liberty["width"] != width or (msb is not None and liberty.get("range") != (msb, lsb)):
            wrong.append(f"{name} {liberty['width']} bits against {width}")
        elif msb is not None:
            absent = [bit for bit in bits_of(name, port) if bit not in liberty["bits"]]
            if absent:
                wrong.append(f"{name} without bits {some(absent, 2)}")
    extra = sorted(set(ports) - set(netlist))
    buses = sum(1 for port in netlist.values() if port[1] is not None)
    bits = sum(len(bits_of(name, port)) for name, port in netlist.items())
    text = (f"liberty {corner} ports: {len(netlist) - len(wrong)} of {len(netlist)} netlist ports ({buses} buses, "
            f"{bits} bits) with their direction and width")
    if wrong:
        text += f", not {some(wrong, 3)}"
    if extra:
        text += f"; {len(extra)} more pins, not in the netlist: {some(extra)}"
    judge.line(not wrong and not extra, text)

    # clocks
    flat = {}
    for name, port in ports.items():
        flat[name] = port
        flat.update(port["bits"])
    marked = sorted(name for name, port in flat.items() if port["clock"])
    expected = sorted(clocks.values())
    judge.line(marked == expected, f"liberty {corner} clocks: {', '.join(marked) or 'no pin'} marked as clock, "
               f"the constraints' clocks on {', '.join(expected)}")

    # arcs, by the clock that each port's delay names
    def arc_line(title, kind, timed, exempt, wanted):
        missing = []
        for port in timed:
            arcs = flat.get(port, {"arcs": set()})["arcs"]
            for clock, edge in sorted(kind[port]):
                if (wanted.format(edge=edge), clocks.get(clock, clock)) not in arcs:
                    missing.append(f"{port} ({clock})")
        text = f"liberty {corner} {title}: {len(timed) - len(set(m.split()[0] for m in missing))} of {len(timed)} ports"
        if exempt:
            text += f" ({exempt})"
        if missing:
            text += f", none to their clock on {some(missing)}"
        judge.line(not missing, text)

    # A port that the block's own session does not time in this mode, such as a functional input while every
    # scan flop shifts, can have no arc, so it is left out by name.
    def untimed(ports, *keys):
        return sorted(port for port in ports if port in block and all(block[port][key] is None for key in keys))

    inputs = delays["input"]
    constant_inputs = sorted(set(inputs) & constants)
    free = [port for port in inputs if port not in constants]
    idle = untimed(free, "setup_slack")
    exempt = [f"{len(inputs)} inputs with a delay"]
    if constant_inputs:
        exempt.append(f"{len(constant_inputs)} constant left out: {some(constant_inputs)}")
    if idle:
        exempt.append(f"{len(idle)} that the block does not time left out: {some(idle)}")
    arc_line("setup arcs", inputs, sorted(set(free) - set(idle)), ", ".join(exempt), "setup_{edge}")

    skipped = sorted(port for port in free if port in no_hold)
    held = [port for port in free if port not in no_hold]
    idle = untimed(held, "hold_slack")
    exempt = [f"{len(skipped)} with a false hold path left out: {some(skipped)}"] if skipped else []
    if idle:
        exempt.append(f"{len(idle)} that the block does not time left out: {some(idle)}")
    arc_line("hold arcs", inputs, sorted(set(held) - set(idle)), ", ".join(exempt), "hold_{edge}")

    outputs = delays["output"]
    idle = untimed(outputs, "setup_slack", "hold_slack")
    exempt = f"{len(outputs)} outputs with a delay, {len(idle)} that the block does not time left out: {some(idle)}"
    arc_line("output arcs", outputs, sorted(set(outputs) - set(idle)), exempt if idle else "", "{edge}_edge")


# port slacks, block against model

GROUPS = [("*_rst_n", "resets"), ("sw_req_*", "sw_req_*"), ("sw_rsp_*", "sw_rsp_*"), ("phy_*", "phy_*"),
          ("apb_*", "apb_*"), ("scan_*", "scan_*")]


def read_slacks(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:4] != ["port", "direction", "setup_slack", "hold_slack"]:
            raise Unreadable(f"{path}: unexpected header")
        for number, text in enumerate(file, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: unparsed line")
            row = dict(zip(header, fields))
            for key in ("setup_slack", "hold_slack"):
                row[key] = None if row[key] == "none" else float(row[key])
            rows[row["port"]] = row
    if not rows:
        raise Unreadable(f"{path}: no ports")
    return rows


def group_of(port):
    for pattern, name in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return "other"


def command_slacks(arguments, judge):
    corner = f"{arguments.mode} {arguments.corner}"
    block = read_slacks(arguments.block)
    model = read_slacks(arguments.model)
    missing = sorted(set(block) ^ set(model))
    if missing:
        raise Unreadable(f"ports timed on one side only: {some(missing)}")
    tolerance = arguments.tolerance

    # budgets carried into the wrapper
    carried, widest, widest_port, one_sided = 0, 0.0, "", []
    for port in sorted(block):
        for key in ("late_budget", "early_budget"):
            ours, theirs = block[port][key], model[port][key]
            if "none" in (ours, theirs):
                if ours != theirs and block[port]["direction"] == "input":
                    one_sided.append(port)
                continue
            carried += 1
            if abs(float(theirs) - float(ours)) > abs(widest):
                widest, widest_port = float(theirs) - float(ours), port
    text = (f"slack {corner} budgets: {carried} port arrival and required times of the block carried into the "
            f"wrapper, widest difference {widest:+.3f} ps ({widest_port or 'none'})")
    if one_sided:
        text += f", on one side only: {some(one_sided)}"
    judge.line(carried > 0 and abs(widest) <= 0.01 and not one_sided, text)

    # inputs and outputs apart, since the model's arcs for each are built differently
    order = [(name, direction) for pattern, name in GROUPS + [("", "other")] for direction in ("input", "output")]
    for check in ("setup", "hold"):
        key = f"{check}_slack"
        for group, direction in order:
            ports = sorted(port for port in block
                           if group_of(port) == group and block[port]["direction"] == direction)
            if not ports:
                continue
            one_sided = [port for port in ports if (block[port][key] is None) != (model[port][key] is None)]
            both = [port for port in ports if block[port][key] is not None and model[port][key] is not None]
            text = f"slack {corner} {check} {group} {direction}s: "
            if not both and not one_sided:
                judge.line(True, text + f"{len(ports)} ports, none timed in the block or in the model")
                continue
            passed = not one_sided
            if both:
                block_worst = min(both, key=lambda port: block[port][key])
                model_worst = min(both, key=lambda port: model[port][key])
                difference = model[model_worst][key] - block[block_worst][key]
                widest = max(both, key=lambda port: abs(model[port][key] - block[port][key]))
                widest_difference = model[widest][key] - block[widest][key]
                passed = passed and abs(difference) <= tolerance
                text += (f"worst {model[model_worst][key]:.1f} ps by the model ({model_worst}), "
                         f"{block[block_worst][key]:.1f} ps in the block ({block_worst}), "
                         f"difference {difference:+.2f} ps, at most {tolerance:g}; {len(both)} ports timed, "
                         f"widest port difference {widest_difference:+.1f} ps ({widest})")
            if one_sided:
                text += (", " if both else "") + f"timed on one side only: {some(one_sided)}"
            judge.line(passed, text)


# wrapper netlist

def command_wrapper(arguments, judge):
    ports = netlist_ports(arguments.netlist, arguments.cell)
    names = sorted(ports)
    with open(arguments.output, "w") as file:
        file.write(f"module {arguments.cell}_wrapper ({', '.join(names)});\n")
        for name in names:
            direction, msb, lsb = ports[name]
            width = "" if msb is None else f"[{msb}:{lsb}] "
            file.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        file.write(f"  {arguments.cell} block (\n    {connections});\nendmodule\n")

    # bare abstract for linking
    with open(arguments.lef, "w") as file:
        file.write(f"VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nMACRO {arguments.cell}\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\n")
        for name in names:
            direction = ports[name][0].upper()
            for bit in bits_of(name, ports[name]):
                file.write(f"  PIN {bit}\n    DIRECTION {direction} ;\n  END {bit}\n")
        file.write(f"END {arguments.cell}\nEND LIBRARY\n")
    print(f"wrapper of {len(names)} ports written to {arguments.output} and {arguments.lef}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="vault_ctrl")
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--pins", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--pins", required=True)
    liberty.add_argument("--block", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--mode", required=True)
    liberty.add_argument("--normal", help="the normal model, when the Liberty under test is its early model")
    slacks = commands.add_parser("slacks")
    slacks.add_argument("--block", required=True)
    slacks.add_argument("--model", required=True)
    slacks.add_argument("--corner", required=True)
    slacks.add_argument("--mode", required=True)
    slacks.add_argument("--tolerance", type=float, required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--output", required=True)
    wrapper.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    judge = Judge()
    run = {"lef": command_lef, "liberty": command_liberty, "slacks": command_slacks, "wrapper": command_wrapper}
    try:
        run[arguments.command](arguments, judge)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        words = [{"slacks": "slack"}.get(arguments.command, arguments.command),
                 getattr(arguments, "mode", ""), getattr(arguments, "corner", ""),
                 "early" if getattr(arguments, "normal", None) else ""]
        subject = " ".join(word for word in words if word)
        judge.line(False, f"{subject} unreadable: {error}")
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
