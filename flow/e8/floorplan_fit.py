import argparse
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import (kit_lefs, matches, natural_key, port_bits, read_lef, read_netlist,  # noqa: E402
                         read_settings, settings_float, tcl_list)

SETTINGS = "flow/e8/settings.tcl"
ENGINE_SETTINGS = "flow/engine/settings.tcl"
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
# Pins of a macro or an engine lie 12 nm off a 48 nm grid from its lower left
# corner, as the M4 and M5 tracks do from the die's. A copy flipped about an
# axis keeps them on the tracks only with its far edge 24 nm off that grid.
FLIPPED_OFFSET = 0.024
PIN_DEPTH = 0.024                      # macro pins reach this far in from the edge
M5_TRACK_OFFSET = 0.012                # first M5 track from the die edge

# Routing layers of the kit: pitch, width and least spacing
LAYERS = {
    "M2": (0.036, 0.018, 0.018),
    "M3": (0.036, 0.018, 0.018),
    "M4": (0.048, 0.024, 0.040),
    "M5": (0.048, 0.024, 0.040),
    "M6": (0.064, 0.032, 0.040),
    "M7": (0.064, 0.032, 0.040),
}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
CELL_LAYER_SHARE = 0.5                 # of M2 and M3 where standard cells stand

FLIPS = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}
OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step, offset=0.0):
    return math.floor((value - offset) / step + 1e-9) * step + offset


def excluded(name, patterns):
    return any(re.search(pattern, name) for pattern in patterns)


def instance_edge(edge, orient):
    flip_x, flip_y = FLIPS[orient]
    if flip_x and edge in ("west", "east") or flip_y and edge in ("north", "south"):
        return OPPOSITE[edge]
    return edge


def on_track(origin, size, flipped, step=M4_PITCH):
    # Lower left corner of a box whose pins must stay on the tracks, at or below origin
    if not flipped:
        return snap_down(origin, step)
    return snap_down(origin + size, step, FLIPPED_OFFSET) - size


def free_share(strap, layer):
    # Share of a layer's tracks that a VDD and VSS strap pair leaves free
    pitch, width, spacing = LAYERS[layer]
    span = 2 * strap["width"] + strap["spacing"] + 2 * spacing + width
    return 1.0 - span / strap["pitch"]


def track_over_pins(x, width, orient):
    # Pins lie on the macro's left edge, the right one once it is mirrored
    pins = x if orient in ("R0", "MX") else x + width - PIN_DEPTH
    track = math.ceil((pins - M5_TRACK_OFFSET) / M4_PITCH - 1e-9) * M4_PITCH + M5_TRACK_OFFSET
    return track < pins + PIN_DEPTH - 1e-9


def strap(settings, name):
    words = settings["_tcl"].splitlist(settings[name])
    return {key: float(value) for key, value in zip(words[0::2], words[1::2])}


def tracks(length, layer):
    return int(length / LAYERS[layer][0] + 1e-9)


def swapped_area(instances, masters, settings, skip=()):
    swap_words = tcl_list(settings, "scan_swap")
    swap = dict(zip(swap_words[0::2], swap_words[1::2]))
    exclude = tcl_list(settings, "scan_exclude")
    areas = {}
    for master_name, name in instances:
        if master_name in skip:
            continue
        master = masters.get(master_name)
        if master is None:
            sys.exit(f"error: no LEF for {master_name} ({name})")
        base, _, flavor = master_name.partition("_ASAP7_75t_")
        if base in swap and not excluded(name, exclude):
            master = masters[f"{swap[base]}_ASAP7_75t_{flavor}"]
        areas[name] = master["width"] * master["height"]
    return areas


def tap_area(settings, masters, width, height):
    tap = masters[tcl_list(settings, "tap_master")[0]]
    rows = round(height / ROW_HEIGHT)
    return rows * (2 + width / (2 * settings_float(settings, "tap_distance"))) * tap["width"] * tap["height"]


def engine_connections(path, master_name):
    # Pin bits of every engine instance and the top's net on each
    header = re.compile(rf"^\s*{master_name}\s+(\\\S+|\w+)\s*\(")
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    connections = {}
    name = None
    text = []
    for line in open(path):
        if name is None:
            match = header.match(line)
            if match:
                name = match.group(1).lstrip("\\")
                text = []
            continue
        text.append(line)
        if line.strip().endswith(");"):
            bits = {}
            for port, nets in pin.findall(" ".join(text)):
                words = [word.strip() for word in nets.strip("{} ").split(",") if word.strip()]
                for index, net in enumerate(reversed(words)):
                    bits[(port, index)] = net
            connections[name] = bits
            name = None
    return connections


TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_?]+|[A-Za-z_$][\w$]*|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


def expression_bits(tokens, ranges):
    # Net bits of a connection, most significant first; None for a constant bit
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            bits.extend([None] * int(token.split("'")[0]))
            index += 1
            continue
        name = token.lstrip("\\")
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def read_modules(path):
    # Modules of a gate netlist: ports, instances with the net bits on each
    # pin, and assignments. Kept modules (row stages) are read like the top.
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule", text, re.S | re.M):
        statements = [[]]
        for token in TOKEN.findall(found.group(2)):
            if token == ";":
                statements.append([])
            else:
                statements[-1].append(token)
        ports, ranges, instances, assigns = [], {}, [], []
        for words in statements[1:]:
            if not words:
                continue
            if words[0] in DECLARATIONS:
                names = [w for w in words[1:] if w not in ("wire", "reg", "signed", ",")]
                span = None
                if names and names[0] == "[":
                    span = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (n.lstrip("\\") for n in names):
                    if span:
                        ranges[name] = span
                    if words[0] in ("input", "output", "inout"):
                        ports.append({"name": name, "direction": words[0],
                                      "width": abs(span[0] - span[1]) + 1 if span else 1,
                                      "high": span[0] if span else None, "low": span[1] if span else None})
                continue
            if words[0] == "assign":
                equals = words.index("=")
                assigns.append((words[1:equals], words[equals + 1:]))
                continue
            position = 1
            if words[1] == "#":
                depth = 0
                for position in range(2, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    if depth == 0:
                        break
                position += 1
            pins = {}
            cursor = position + 2
            while cursor < len(words):
                if words[cursor] == ".":
                    pin, start, depth = words[cursor + 1], cursor + 3, 0
                    cursor += 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[cursor], 0)
                        if depth == 0:
                            break
                        cursor += 1
                    pins[pin] = words[start:cursor]
                cursor += 1
            instances.append((words[0].lstrip("\\"), words[position].lstrip("\\"), pins))
        modules[found.group(1).lstrip("\\")] = {
            "ports": ports,
            "instances": [(m, n, {p: expression_bits(e, ranges) for p, e in pins.items()}) for m, n, pins in instances],
            "assigns": [(expression_bits(a, ranges), expression_bits(b, ranges)) for a, b in assigns]}
    return modules


def read_top(path):
    # The top's ports, its instances and every leaf cell under a kept module
    # (named through the instance), and the top module itself
    modules = read_modules(path)
    used = {master for module in modules.values() for master, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"error: {path} has {len(tops)} top modules")
    top = modules[tops[0]]

    def leaves(module, prefix):
        for master, name, _ in module["instances"]:
            if master in modules:
                yield from leaves(modules[master], f"{prefix}{name}.")
            else:
                yield master, prefix + name

    return top["ports"], list(leaves(top, "")), top, modules


def memory_nets(settings, engine_settings, masters, modules, top, engine_ports, engine_master, east_bits, areas):
    # Nets of the memory port and the snapshot store, each reduced to the
    # places where its pins stand. Buffers and inverters are followed through,
    # so a buffered net is one net. Synthesis names only registers and kept
    # modules: a cell without a unit name takes the unit of the named cells
    # that it drives, or failing that of those that drive it, and logic
    # between two memory units stands at the merge.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def join(a, b):
        if a and b and root(a) != root(b):
            parent[root(a)] = root(b)

    for left, right in top["assigns"]:
        for a, b in zip(left, right):
            join(a, b)
    repeaters = {}
    for name, master in masters.items():
        pins = master["pins"]
        inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        outputs = [p for p, d in pins.items() if d["direction"] == "OUTPUT" and d["use"] == "SIGNAL"]
        if len(inputs) == 1 and len(outputs) == 1 and "CLK" not in pins:
            repeaters[name] = (inputs[0], outputs[0])
    for master, name, pins in top["instances"]:
        if master in repeaters and pins.get(repeaters[master][0]) and pins.get(repeaters[master][1]):
            join(pins[repeaters[master][0]][0], pins[repeaters[master][1]][0])

    # UNITS BY NAME
    unit_words = tcl_list(settings, "memory_units")
    unit_patterns = [(re.compile(pattern), kind) for pattern, kind in zip(unit_words[0::2], unit_words[1::2])]
    region_patterns = [re.compile(pattern) for pattern in tcl_list(settings, "unit_regions")[0::2]]
    group_words = tcl_list(engine_settings, "pin_groups")
    memory_groups = {"memory_read", "memory_write", "snapshot_read"}
    memory_patterns = [pattern for group, patterns in zip(group_words[0::2], group_words[1::2])
                       if group in memory_groups for pattern in settings["_tcl"].splitlist(patterns)]
    memory_pins = {p["name"] for p in engine_ports if any(matches(p["name"], q) for q in memory_patterns)}
    units = {}
    cells = {}
    for master, name, pins in top["instances"]:
        if master in repeaters:
            continue
        cells[name] = (master, pins)
        if master == engine_master:
            units[name] = "engine"
            continue
        for pattern, kind in unit_patterns:
            found = pattern.search(name)
            if found:
                units[name] = ("stage", int(found.group(1))) if kind == "stage" else kind
                break
        else:
            if any(pattern.search(name) for pattern in region_patterns):
                units[name] = "other"

    # PINS OF EVERY NET
    directions = {p["name"]: p["direction"] for p in engine_ports}
    endpoints = {}
    for port in top["ports"]:
        for bit in port_bits(port):
            endpoints.setdefault(root(bit), []).append(("pin", bit, port["direction"] == "input"))
    for name, (master, pins) in cells.items():
        module = modules.get(master)
        module_outputs = {p["name"] for p in module["ports"] if p["direction"] == "output"} if module else set()
        for pin, bits in pins.items():
            if master == engine_master:
                output = directions.get(pin) == "output"
            elif module:
                output = pin in module_outputs
            else:
                output = masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"
            for bit in bits:
                if bit is not None:
                    endpoints.setdefault(root(bit), []).append((name, pin, output))
    loads, feeders = {}, {}
    for ends in endpoints.values():
        sources = [end[0] for end in ends if end[2] and end[0] != "pin"]
        for end in ends:
            if not end[2] and end[0] != "pin":
                for source in sources:
                    loads.setdefault(source, set()).add(end[0])
                    feeders.setdefault(end[0], set()).add(source)

    # UNITS OF UNNAMED CELLS
    def reach(cell, links, memo):
        found, stack, seen = set(), [cell], {cell}
        while stack:
            current = stack.pop()
            if current is not cell and current in memo:
                found |= memo[current]
                continue
            for other in links.get(current, ()):
                if other in seen:
                    continue
                seen.add(other)
                if other in units:
                    found.add(units[other])
                else:
                    stack.append(other)
        memo[cell] = found
        return found

    def owner(found):
        found = {unit for unit in found if unit != "engine"}
        if len(found) == 1:
            return next(iter(found))
        if found and "other" not in found:
            return "port"
        return None

    forward, backward = {}, {}
    unnamed = [name for name in cells if name not in units]
    for name in unnamed:
        units[name] = owner(reach(name, loads, forward)) or owner(reach(name, feeders, backward)) or "other"

    # SIDES OF THE PORT
    # A port register on an east pin's net stands in the port strip at that
    # pin's height. The port's other logic stands on the side where most of
    # its inputs stand, each input net weighted by one over its loads, so
    # that a select shared by a whole bus pulls little: the lane select goes
    # to the strip and the write data's skid multiplexer to the merge. In the
    # strip it stands at the mean height of the pins behind its inputs, with
    # the same weights, so that a load enable does not pull it toward the
    # ready pin. A broadcast's driver stays in the spine, at the height of
    # its inputs from the strip, since the broadcast runs the spine's length.
    east = set(east_bits)
    beside = {}
    for ends in endpoints.values():
        pins = {end[1] for end in ends if end[0] == "pin" and end[1] in east}
        for end in ends:
            if pins and end[0] != "pin" and units.get(end[0]) == "port" and "CLK" in masters[cells[end[0]][0]]["pins"]:
                beside.setdefault(end[0], set()).update(pins)
    broadcast = int(settings_float(settings, "broadcast_engines"))
    inputs, drivers, fanout = {}, {}, {}
    broadcast_drivers = set()
    for net, ends in endpoints.items():
        fanout[net] = max(1, sum(1 for end in ends if not end[2]))
        for name, pin, output in ends:
            if output:
                drivers[net] = ("pin", pin) if name == "pin" else name
            elif name != "pin":
                inputs.setdefault(name, []).append(net)
        engine_loads = {name for name, pin, output in ends
                        if not output and units.get(name) == "engine" and pin in memory_pins}
        if len(engine_loads) >= broadcast and isinstance(drivers.get(net), str):
            broadcast_drivers.add(drivers[net])
    sides = {}

    def side(name):
        # "strip" or "spine", and the weights of the east pins behind the
        # cell's inputs from the strip
        if name in sides:
            return sides[name]
        if name in beside:
            sides[name] = ("strip", {pin: 1.0 / len(beside[name]) for pin in beside[name]})
            return sides[name]
        if units.get(name) != "port":
            sides[name] = ("spine", {}) if units.get(name) not in (None, "other") else None
            return sides[name]
        sides[name] = None
        pull = {"strip": 0.0, "spine": 0.0}
        pins = {}
        for net in inputs.get(name, ()):
            source = drivers.get(net)
            if isinstance(source, tuple):
                found = ("strip", {source[1]: 1.0}) if source[1] in east else None
            else:
                found = side(source) if source else None
            if found:
                pull[found[0]] += 1.0 / fanout[net]
                for pin, weight in found[1].items():
                    pins[pin] = pins.get(pin, 0.0) + weight / fanout[net]
        total = sum(pins.values())
        strip_side = pull["strip"] > pull["spine"] and name not in broadcast_drivers
        sides[name] = ("strip" if strip_side else "spine", {pin: weight / total for pin, weight in pins.items()})
        return sides[name]

    def weighted(pins):
        return tuple(sorted((pin, round(weight, 4)) for pin, weight in pins.items()))

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    ties = {name for name, (master, _) in cells.items() if master in masters and not any(
        d["direction"] == "INPUT" and d["use"] == "SIGNAL" for d in masters[master]["pins"].values())}
    groups = {}
    stage_engines = {}
    for ends in endpoints.values():
        # Clock, resets and constants have trees and tie cells of their own
        sources = [end for end in ends if end[2]]
        if any(end[0] == "pin" and end[1] not in east or end[0] in ties for end in sources):
            continue
        places = set()
        engines, engine_loads = set(), set()
        stages = set()
        for name, pin, output in ends:
            unit = "pin" if name == "pin" else units.get(name)
            if unit == "pin":
                if pin in east:
                    places.add(("pin", pin))
            elif unit == "engine":
                if pin in memory_pins:
                    places.add(("engine", name))
                    engines.add(name)
                    if not output:
                        engine_loads.add(name)
            elif isinstance(unit, tuple):
                places.add(unit)
                stages.add(unit[1])
            elif unit == "port":
                found = side(name)
                if found[0] == "strip":
                    places.add(("register", weighted(found[1])))
                elif name in broadcast_drivers and found[1]:
                    places.add(("driver", weighted(found[1])))
                else:
                    places.add(("merge",))
            elif unit == "snapshot":
                places.add(("snapshot",))
        if len(places) < 2:
            continue
        if len(engine_loads) >= broadcast:
            kind = "broadcast"
        elif engines:
            kind = "engine"
            for row in stages:
                stage_engines.setdefault(row, set()).update(engines)
        elif stages:
            kind = "chain"
        else:
            kind = "port"
        key = (kind, tuple(sorted(places)))
        groups[key] = groups.get(key, 0) + 1
    registers = {}
    strip_cells = {"registers": 0, "logic": 0}
    for name, found in sides.items():
        if found and found[0] == "strip":
            strip_cells["registers" if name in beside else "logic"] += 1
            for pin, weight in found[1].items():
                registers[pin] = registers.get(pin, 0.0) + areas.get(name, 0.0) * weight
    unit_counts = {}
    for name in unnamed:
        unit = units[name] if isinstance(units[name], str) else "stage"
        unit_counts[unit] = unit_counts.get(unit, 0) + 1
    return {"nets": [(kind, places, count) for (kind, places), count in groups.items()], "registers": registers,
            "stage_engines": {row: sorted(names, key=natural_key) for row, names in stage_engines.items()},
            "unnamed": unit_counts, "strip_cells": strip_cells}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's netlist, the engines as black boxes")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--pin-plan", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--engine-lef", help="the partition's abstract; its size replaces the estimate")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    engine_settings = read_settings(ENGINE_SETTINGS)
    masters = read_lef(kit_lefs(settings))
    macro_masters = set(tcl_list(settings, "macro_masters"))
    engine_master = settings["engine_master"]
    die_limit = next(goal["max"] for goal in tomllib.load(open(args.limits, "rb"))["goal"]
                     if goal["figure"] == "die_area_um2")
    pin_plan = json.load(open(args.pin_plan))

    # TOP CELLS AFTER SCAN SWAP
    ports, instances, top, modules = read_top(args.netlist)
    engines = sorted((name for master_name, name in instances if master_name == engine_master), key=natural_key)
    macros = [(master_name, name) for master_name, name in instances if master_name in macro_masters]
    top_areas = swapped_area(instances, masters, settings, skip=macro_masters | {engine_master})
    top_area = sum(top_areas.values())
    macro_area = sum(masters[m]["width"] * masters[m]["height"] for m, _ in macros)
    if not engines:
        sys.exit(f"error: no instance of {engine_master} in {args.netlist}")

    # ENGINE BOX
    # Sized as the partition sizes it: cells after scan swap and taps at its
    # utilization, the pin plan's aspect, and its die margin all round.
    _, engine_instances = read_netlist(args.engine_netlist)
    engine_cells = sum(swapped_area(engine_instances, masters, engine_settings).values())
    aspect = float(pin_plan["aspect"])
    engine_utilization = settings_float(engine_settings, "core_utilization") / 100.0
    engine_taps = 0.0
    for _ in range(3):
        engine_core = (engine_cells + engine_taps) / engine_utilization
        core_width = snap_up(math.sqrt(engine_core / aspect), SITE_WIDTH)
        core_height = snap_up(core_width * aspect, ROW_HEIGHT)
        engine_taps = tap_area(engine_settings, masters, core_width, core_height)
    engine_margin = settings_float(engine_settings, "core_margin")
    box_width = round(core_width + 2 * engine_margin, 3)
    box_height = round(core_height + 2 * engine_margin, 3)
    estimate = [box_width, box_height]
    abstract_path = None

    # The partition's floorplan snaps its box to its own pin grid, so once its
    # abstract exists the top is fitted to the abstract's size.
    if args.engine_lef and os.path.exists(args.engine_lef):
        abstract = read_lef([args.engine_lef]).get(engine_master)
        if abstract is None:
            sys.exit(f"error: no macro {engine_master} in {args.engine_lef}")
        box_width, box_height = abstract["width"], abstract["height"]
        core_width = box_width - 2 * engine_margin
        core_height = box_height - 2 * engine_margin
        engine_taps = tap_area(engine_settings, masters, core_width, core_height)
        abstract_path = args.engine_lef

    # INTERFACE GROUPS
    # Bits of each group, and those that one top net carries to every engine
    engine_ports, _ = read_netlist(args.engine_netlist)
    group_words = tcl_list(engine_settings, "pin_groups")
    group_patterns = dict(zip(group_words[0::2], (settings["_tcl"].splitlist(w) for w in group_words[1::2])))
    connections = engine_connections(args.netlist, engine_master)
    groups = {}
    for group, patterns in group_patterns.items():
        entry = {"in": 0, "out": 0, "shared": 0, "own": 0}
        for port in engine_ports:
            if not any(matches(port["name"], pattern) for pattern in patterns):
                continue
            for index in range(port["width"]):
                entry["in" if port["direction"] == "input" else "out"] += 1
                nets = {connections[engine].get((port["name"], index)) for engine in engines}
                entry["shared" if len(engines) > 1 and len(nets) == 1 else "own"] += 1
        groups[group] = entry
    faces = {group: (edge["edge"] if isinstance(edge, dict) else edge) for group, edge in pin_plan["groups"].items()}
    orients = (pin_plan["copies"]["west_column"], pin_plan["copies"]["east_column"])
    partners = dict(zip(tcl_list(settings, "group_partners")[0::2], tcl_list(settings, "group_partners")[1::2]))

    # UNIT AREAS BY REGION
    region_words = tcl_list(settings, "unit_regions")
    region_patterns = list(zip(region_words[0::2], region_words[1::2]))
    named = {}
    for name, area in top_areas.items():
        for pattern, region in region_patterns:
            if re.search(pattern, name):
                named[region] = named.get(region, 0.0) + area
                break
    share = top_area / sum(named.values())
    region_logic = {region: area * share for region, area in named.items()}

    # MEMORY NETS
    edges = tcl_list(settings, "pin_edges")
    east_patterns = settings["_tcl"].splitlist(dict(zip(edges[0::2], edges[1::2]))["east"])
    east_bits = [bit for port in ports if any(matches(port["name"], p) for p in east_patterns)
                 for bit in port_bits(port)]
    memory = memory_nets(settings, engine_settings, masters, modules, top, engine_ports, engine_master, east_bits,
                         top_areas)
    rows = math.ceil(len(engines) / int(settings_float(settings, "engine_columns")))
    for row, names in memory["stage_engines"].items():
        strangers = [n for n in names if engines.index(n) // int(settings_float(settings, "engine_columns")) != row]
        if row >= rows or strangers:
            sys.exit(f"error: row stage {row} joins engines {strangers or names} of other rows")

    # OUTLINE BY THE BASE'S RULE
    utilization = settings_float(settings, "core_utilization") / 100.0
    aspect_core = settings_float(settings, "core_aspect")
    margin = settings_float(settings, "core_margin")
    cells = top_area + len(engines) * engine_cells
    taps = 0.0
    for _ in range(3):
        rule_area = (cells + taps + macro_area) / utilization
        rule_width = snap_up(math.sqrt(rule_area / aspect_core), SITE_WIDTH)
        rule_height = snap_up(rule_width * aspect_core, ROW_HEIGHT)
        taps = tap_area(settings, masters, rule_width, rule_height)

    # MACRO ROLES
    roles = [settings["_tcl"].splitlist(role) for role in tcl_list(settings, "macro_roles")]
    role_groups = {}
    for master_name, pattern, place, orient in roles:
        role_groups.setdefault((master_name, pattern), []).append((place, orient))
    assigned = {}
    taken = set()
    for (master_name, pattern), role_places in role_groups.items():
        found = sorted((n for m, n in macros if m == master_name and matches(n, pattern) and n not in taken),
                       key=natural_key)
        taken.update(found)
        count = math.ceil(len(found) / len(role_places)) if found else 0
        for index, (place, orient) in enumerate(role_places):
            for name in found[index * count:(index + 1) * count]:
                assigned.setdefault(place, []).append((name, master_name, orient))
    unplaced = [n for _, n in macros if n not in taken]
    if unplaced:
        sys.exit(f"error: macros with no role: {unplaced}")

    # FIT
    width = rule_width
    while True:
        height = snap_up(width * aspect_core, ROW_HEIGHT)
        die_area = (width + 2 * margin) * (height + 2 * margin)
        plan = fit(settings, masters, assigned, engines, (box_width, box_height), orients, groups, faces, partners,
                   region_logic, ports, memory, east_bits, width, height, margin)
        if width == rule_width:
            rule_plan = plan
        if not plan["failures"] or die_area > die_limit:
            break
        width = round(width + SITE_WIDTH, 3)
    if die_area > die_limit:
        plan["failures"].append(f"no plan fits a die within {die_limit} um2")
    taps = tap_area(settings, masters, width, height)

    # OUTLINE THAT THE SPINE NEEDS
    # Past the die limit the outline keeps growing, for the record only,
    # until the spine count alone passes or the die is half as large again.
    need = None
    trial = width
    while any(" memory spine " in failure for failure in plan["failures"]):
        trial = round(trial + SITE_WIDTH, 3)
        trial_height = snap_up(trial * aspect_core, ROW_HEIGHT)
        trial_area = (trial + 2 * margin) * (trial_height + 2 * margin)
        if trial_area > 1.5 * die_limit:
            break
        trial_plan = fit(settings, masters, assigned, engines, (box_width, box_height), orients, groups, faces,
                         partners, region_logic, ports, memory, east_bits, trial, trial_height, margin)
        if not any(" memory spine " in failure for failure in trial_plan["failures"]):
            trial_taps = tap_area(settings, masters, trial, trial_height)
            need = {"core": [trial, trial_height], "die_area_um2": round(trial_area, 1),
                    "spine": trial_plan["columns"]["spine"],
                    "utilization_pct": round(100 * (cells + trial_taps + macro_area) / (trial * trial_height), 2)}
            break

    # OUTPUTS
    plan.update({
        "die_limit_um2": die_limit, "die_area_um2": round(die_area, 1),
        "rule_core": [round(rule_width, 3), round(rule_height, 3)],
        "rule_die_area_um2": round((rule_width + 2 * margin) * (rule_height + 2 * margin), 1),
        "cell_area": round(cells, 1), "top_cell_area": round(top_area, 1), "tap_area": round(taps, 1),
        "macro_area": round(macro_area, 1),
        "utilization_pct": round(100 * (cells + taps + macro_area) / (width * height), 2),
        "engine": {"cell_area": round(engine_cells, 1), "core": [round(core_width, 3), round(core_height, 3)],
                   "box": [box_width, box_height], "box_area": round(box_width * box_height, 1),
                   "box_estimate": estimate, "abstract": abstract_path,
                   "utilization_pct": round(100 * (engine_cells + engine_taps) / (core_width * core_height), 2),
                   "aspect": aspect},
        "groups": {group: entry | {"edge": faces[group]} for group, entry in groups.items()},
        "rule_spine": {"width": rule_plan["columns"]["spine"], "cuts": rule_plan["spine_cuts"],
                       "failures": rule_plan["failures"]},
        "memory_cells": memory["unnamed"], "strip_cells": memory["strip_cells"], "spine_need": need,
    })
    with open(args.json, "w") as output:
        json.dump(plan, output, indent=1)
    write_tcl(args.tcl, plan)
    report(plan)
    if plan["failures"]:
        sys.exit(1)


def memory_bits(settings, ports, name):
    # Port bits in the order of a setting's patterns; NAME[HIGH:LOW] takes a
    # range of one bus, and a bare pattern its single-bit ports before buses.
    bits = []
    for pattern in tcl_list(settings, name):
        ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            bits.extend((ranged.group(1), bit) for bit in range(high, low + step, step))
            continue
        found = sorted((p for p in ports if matches(p["name"], pattern)), key=lambda p: p["width"] > 1)
        for port in found:
            if any(bit_name == port["name"] for bit_name, _ in bits):
                continue
            if port["high"] is None:
                bits.append((port["name"], None))
            else:
                step = -1 if port["high"] >= port["low"] else 1
                bits.extend((port["name"], bit) for bit in range(port["high"], port["low"] + step, step))
    return bits


def fit(settings, masters, assigned, engines, box, orients, groups, faces, partners, region_logic, ports, memory,
        east_bits, width, height, margin):
    failures = []
    core = (margin, margin, round(margin + width, 3), round(margin + height, 3))
    die = (0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3))
    channel = settings_float(settings, "macro_channel")
    port_strip = settings_float(settings, "port_strip")
    east_end = core[2] - port_strip
    places = []
    channels = []

    def add(name, master_name, orient, x, y):
        size = masters[master_name]
        placed = (round(x, 3), round(y, 3), round(x + size["width"], 3), round(y + size["height"], 3))
        places.append({"name": name, "master": master_name, "orient": orient, "box": placed})
        if orient in ("R0", "MX"):
            channels.append((round(placed[0] - channel, 3), placed[1], placed[0], placed[3]))
        else:
            channels.append((placed[2], placed[1], round(placed[2] + channel, 3), placed[3]))
        return placed

    # NORTH ROW
    # Flush with the north edge from the port strip westward; the north-west
    # corner that it leaves holds ingress.
    cursor = east_end
    north_bottom = core[3]
    for name, master_name, orient in reversed(assigned.get("north", [])):
        size = masters[master_name]
        top = snap_down(core[3], M4_PITCH, FLIPPED_OFFSET) if orient == "MX" else core[3]
        placed = add(name, master_name, orient, cursor - size["width"], top - size["height"])
        cursor = placed[0] - channel
        north_bottom = min(north_bottom, placed[1])
    north_west_end = cursor

    # SOUTH ROW
    cursor = core[0]
    south_top = core[1]
    for name, master_name, orient in assigned.get("south_west", []):
        placed = add(name, master_name, orient, cursor, core[1])
        cursor = placed[2] + channel
        south_top = max(south_top, placed[3])
    south_west_end = cursor
    cursor = east_end
    for name, master_name, orient in reversed(assigned.get("south_east", [])):
        size = masters[master_name]
        placed = add(name, master_name, orient, cursor - size["width"], core[1])
        cursor = placed[0] - channel
        south_top = max(south_top, placed[3])
    south_east_start = cursor
    if north_west_end < core[0]:
        failures.append(f"north row is {core[0] - north_west_end:.1f} um wider than the core")
    if south_west_end > south_east_start:
        failures.append(f"south row is {south_west_end - south_east_start:.1f} um wider than the core")

    # ENGINE BLOCK
    # Two columns around the memory spine, each copy turned as the pin plan
    # says. Rows run from the north down.
    box_width, box_height = box
    columns = int(settings_float(settings, "engine_columns"))
    rows = math.ceil(len(engines) / columns)
    gap = settings_float(settings, "engine_row_gap")
    bands = settings_float(settings, "context_band") + settings_float(settings, "crossbar_band")
    spare_height = north_bottom - south_top - bands - rows * box_height - (rows - 1) * gap
    west_min = settings_float(settings, "west_column")
    spine_min = settings_float(settings, "memory_spine")
    spare_width = east_end - core[0] - west_min - spine_min - columns * box_width
    if spare_height < 0:
        failures.append(f"engine rows are {-spare_height:.1f} um taller than the room between the macro rows")
    if spare_width < 0:
        failures.append(f"engine columns are {-spare_width:.1f} um wider than the room beside the columns")
    context_band = settings_float(settings, "context_band") + max(0.0, spare_height) / 2
    west_column = west_min + max(0.0, spare_width) / 2
    top = north_bottom - context_band
    engine_places = []
    x_west = core[0] + west_column
    x_east = x_west + box_width + spine_min + max(0.0, spare_width) / 2
    for index, name in enumerate(engines):
        row, column = divmod(index, columns)
        orient = orients[column % 2]
        flip_x, flip_y = FLIPS[orient]
        x = on_track(x_west if column == 0 else x_east, box_width, flip_x)
        y = on_track(top - (row + 1) * box_height - row * gap, box_height, flip_y)
        engine_places.append({"name": name, "orient": orient, "row": row, "column": column,
                              "box": (round(x, 3), round(y, 3), round(x + box_width, 3), round(y + box_height, 3))})
    block_top = max(p["box"][3] for p in engine_places)
    block_bottom = min(p["box"][1] for p in engine_places)
    west_right = min(p["box"][0] for p in engine_places if p["column"] == 0)
    spine = (max(p["box"][2] for p in engine_places if p["column"] == 0), block_bottom,
             min(p["box"][0] for p in engine_places if p["column"] == 1), block_top)
    crossbar_band = block_bottom - south_top

    # SNAPSHOT
    # Beside the south-east lock banks, near the foot of the spine. The
    # crossbar's traffic then passes the spine's foot among cells, where all
    # the horizontal layers are free, and not over the macro.
    for name, master_name, orient in assigned.get("south_middle", []):
        size = masters[master_name]
        low = south_west_end + (channel if orient in ("R0", "MX") else 0.0)
        high = south_east_start - size["width"] - (0.0 if orient in ("R0", "MX") else channel)
        if low > high:
            failures.append(f"{name} does not fit the gap between the lock bank groups")
        # Its pins stand on every M4 track. With an M5 track over them the
        # router took each pin up by a via on that one track, and left about
        # 250 violations there (attempt F), so the pins sit between two tracks.
        x = snap_down(high, M4_PITCH, PIN_DEPTH)
        if track_over_pins(x, size["width"], orient):
            failures.append(f"an M5 track crosses the pins of {name}")
        add(name, master_name, orient, x, core[1])

    # REGIONS OF THE TOP'S LOGIC
    def area(boxes):
        return sum(max(0.0, b[2] - b[0]) * max(0.0, b[3] - b[1]) for b in boxes)

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    blocked = [p["box"] for p in places] + channels
    regions = {
        "north_west": [(core[0], block_bottom, west_right, block_top), (core[0], block_top, east_end, north_bottom),
                       (core[0], north_bottom, north_west_end, core[3])],
        "memory": [spine, (east_end, core[1], core[2], core[3])],
        "south": [(core[0], south_top, east_end, block_bottom), (south_west_end, core[1], south_east_start, south_top)],
    }
    # A macro shorter than its row leaves room for its own unit's cells
    region_words = tcl_list(settings, "unit_regions")
    for place, pin_channel in zip(places, channels):
        x0, x1 = min(place["box"][0], pin_channel[0]), max(place["box"][2], pin_channel[2])
        region = next((r for pattern, r in zip(region_words[0::2], region_words[1::2])
                       if re.search(pattern, place["name"])), None)
        if place["box"][1] > north_bottom + 1e-6:
            room = (x0, north_bottom, x1, place["box"][1])
        elif place["box"][3] < south_top - 1e-6:
            room = (x0, place["box"][3], x1, south_top)
        else:
            continue
        if region and not any(overlap(room, b) for boxes in regions.values() for b in boxes):
            regions[region].append(room)
    density_limit = settings_float(settings, "logic_density")
    region_report = {}
    for region, boxes in regions.items():
        free = area(boxes) - sum(overlap(a, b) for a in boxes for b in blocked)
        logic = region_logic.get(region, 0.0)
        density = 100 * logic / free if free > 0 else float("inf")
        region_report[region] = {"boxes": boxes, "free_area": round(free, 1), "logic_area": round(logic, 1),
                                 "density_pct": round(density, 1)}
        if density > density_limit:
            failures.append(f"{region} logic at {density:.0f}% of its free area")

    # TRACKS OVER THE ENGINES
    # The engine's M6 straps and the top's M7 straps leave the rest of those
    # layers to the top's buses, which cross the engines without repeaters.
    m6_free = free_share(strap(settings, "m6_strap"), "M6")
    m7_free = free_share(strap(settings, "m7_strap"), "M7")
    layer_limit = settings_float(settings, "layer_limit")
    loads = {}
    by_column = {}
    for place in engine_places:
        by_column.setdefault(place["column"], []).append(place)
    for place in engine_places:
        vertical = {}
        for other in by_column[place["column"]]:
            for group, entry in groups.items():
                edge = instance_edge(faces[group], other["orient"])
                partner = partners[group]
                if partner not in ("north", "south"):
                    continue
                away = edge != partner
                crosses = (other["row"] > place["row"]) if partner == "north" else (other["row"] < place["row"])
                if other is place and away or other is not place and crosses:
                    vertical.setdefault(group, {"own": 0, "shared": 0})
                    vertical[group]["own"] += entry["own"]
                    vertical[group]["shared"] = entry["shared"]
        m7_demand = sum(v["own"] + v["shared"] for v in vertical.values())
        m7_tracks = int(tracks(place["box"][2] - place["box"][0], "M7") * m7_free)
        loads[place["name"]] = {"M7": [m7_demand, m7_tracks], "M6": [0, int(tracks(box_height, "M6") * m6_free)],
                                "M7_groups": {g: v["own"] + v["shared"] for g, v in vertical.items()}}

    # MEMORY PINS
    # The merged buses leave the spine at the middle of the engine block, so
    # the request and write response pins stand together on the east edge,
    # centred on that height, and the read data directly below them. The
    # pins alternate over the pin layers, so the pitch is the widest layer
    # pitch over the number of layers, unless the port registers beside the
    # pins need more of the port strip's height.
    request_bits = memory_bits(settings, ports, "memory_pins_block")
    read_bits = memory_bits(settings, ports, "memory_pins_below")
    placed_bits = [f"{name}[{bit}]" if bit is not None else name for name, bit in request_bits + read_bits]
    if sorted(placed_bits) != sorted(east_bits):
        sys.exit("error: the memory pin order does not hold every bit of the east edge exactly once")
    side_layers = tcl_list(settings, "pin_layers_west_east")
    layer_pitch = max(LAYERS[layer][0] for layer in side_layers) / len(side_layers)
    register_height = sum(memory["registers"].values()) / (port_strip * density_limit / 100)
    pin_pitch = round(snap_up(max(layer_pitch, register_height / len(placed_bits)), 0.001), 3)
    merge = (block_top + block_bottom) / 2
    pins_top = merge + len(request_bits) * pin_pitch / 2
    east_heights = [pins_top - (index + 0.5) * pin_pitch for index in range(len(placed_bits))]
    east_pins = [(name, side_layers[index % len(side_layers)], die[2], round(y, 3))
                 for index, (name, y) in enumerate(zip(placed_bits, east_heights))]
    if pins_top > core[3] or east_heights[-1] < core[1]:
        failures.append("memory pins run past the core")
    pin_report_east = {"pitch": pin_pitch, "layer_pitch": round(layer_pitch, 3),
                       "register_pitch": round(register_height / len(placed_bits), 3),
                       "register_area": round(sum(memory["registers"].values()), 1),
                       "top": round(pins_top, 2), "read_top": round(pins_top - len(request_bits) * pin_pitch, 2),
                       "bottom": round(east_heights[-1], 2), "merge": round(merge, 2)}

    # PINS ALONG THE ENGINE'S EDGES
    edge_pins = {}
    for group, entry in groups.items():
        edge_pins[faces[group]] = edge_pins.get(faces[group], 0) + entry["in"] + entry["out"]
    pin_report = {}
    for edge, count in edge_pins.items():
        length = box_height if edge in ("west", "east") else box_width
        layer = "M4" if edge in ("west", "east") else "M5"
        pin_report[edge] = {"pins": count, "tracks": tracks(length, layer),
                            "tracks_per_pin": round(tracks(length, layer) / count, 2)}

    # MEMORY SPINE, PORT STRIP AND ROW CUTS
    # Each net of the memory port and the snapshot store is counted at the
    # middle of every engine row that it runs across, in the spine over the
    # span of its pins there and in the port strip over the span of its pins
    # there. In the spine, engine pins stand at their row's middle, a row
    # stage at its row's edge toward the merge, the merge and the port's
    # other logic at the middle of the block, a broadcast's driver at the
    # height of its inputs from the strip and the snapshot's cells at the
    # macro. In the strip, the port registers and their logic stand at their
    # pins' heights. A net between the two crosses the east column on M6 at
    # the height of its spine end, or of its east pin, and runs vertically in
    # the strip from there. Both hold half of M3 among their cells, M5 and M7
    # between the straps. Broadcasts may instead cross a row on M7 over the
    # two engines' inner halves, as many as the spine needs and the engines'
    # M7 allows, split between the columns, and the strip may then take what
    # M7 is left over the east engine.
    m5_free = free_share(strap(settings, "m5_strap"), "M5")
    cells_per_um = CELL_LAYER_SHARE / LAYERS["M3"][0] + m5_free / LAYERS["M5"][0] + m7_free / LAYERS["M7"][0]
    spine_width = spine[2] - spine[0]
    spine_tracks = int(spine_width * cells_per_um)
    spine_limit = int(spine_tracks * layer_limit / 100)
    strip_tracks = int(port_strip * cells_per_um)
    strip_limit = int(strip_tracks * layer_limit / 100)
    pin_heights = dict(zip(placed_bits, east_heights))
    snapshot_masters = [m for _, m, _ in assigned.get("south_middle", [])]
    snapshot_box = next((p["box"] for p in places if p["master"] in snapshot_masters), (0, core[1], 0, core[1]))
    row_spans = {}
    for place in engine_places:
        low, high = row_spans.get(place["row"], (place["box"][1], place["box"][3]))
        row_spans[place["row"]] = (min(low, place["box"][1]), max(high, place["box"][3]))
    by_name = {place["name"]: place for place in engine_places}

    def height(place):
        if place[0] == "engine":
            box = by_name[place[1]]["box"]
            return (box[1] + box[3]) / 2
        if place[0] == "stage":
            low, high = row_spans[place[1]]
            return low if (low + high) / 2 > merge else high
        if place[0] in ("register", "driver"):
            y = sum(pin_heights[pin] * weight for pin, weight in place[1]) / sum(weight for _, weight in place[1])
            return y if place[0] == "register" else min(max(y, block_bottom), block_top)
        if place[0] == "pin":
            return pin_heights[place[1]]
        if place[0] == "snapshot":
            return (snapshot_box[1] + snapshot_box[3]) / 2
        return merge

    # A net that leaves the spine between two rows (at the merge) takes the
    # M6 of the east engines on either side, half each.
    east_column = sorted((p for p in engine_places if p["column"] == columns - 1), key=lambda p: p["box"][1])
    crossing = {p["name"]: 0.0 for p in east_column}
    spans = []
    for kind, net_places, count in memory["nets"]:
        spine_ys = [height(place) for place in net_places if place[0] not in ("register", "pin")]
        strip_ys = [height(place) for place in net_places if place[0] in ("register", "pin")]
        pin_ys = [height(place) for place in net_places if place[0] == "pin"]
        if spine_ys and strip_ys:
            if pin_ys:
                y = sum(pin_ys) / len(pin_ys)
                spine_ys.append(y)
            else:
                target = sum(strip_ys) / len(strip_ys)
                y = min(spine_ys, key=lambda spine_y: abs(spine_y - target))
            strip_ys.append(y)
            over = [p for p in east_column if p["box"][1] <= y <= p["box"][3]]
            if not over:
                below = [p for p in east_column if p["box"][3] < y]
                above = [p for p in east_column if p["box"][1] > y]
                over = below[-1:] + above[:1] if below and above else []
            for place in over:
                crossing[place["name"]] += count / len(over)
        spans.append((kind, spine_ys, strip_ys, count))
    for name, count in crossing.items():
        loads[name]["M6"][0] += round(count)

    def across(ys, cut):
        return len(ys) > 1 and min(ys) < cut - 1e-6 and max(ys) > cut + 1e-6

    spine_report = []
    for row in range(rows):
        row_places = [p for p in engine_places if p["row"] == row]
        cut = sum(p["box"][1] + p["box"][3] for p in row_places) / (2 * len(row_places))
        kinds = {"chain": 0, "engine": 0, "port": 0, "broadcast": 0}
        strip_demand = 0
        for kind, spine_ys, strip_ys, count in spans:
            if across(spine_ys, cut):
                kinds[kind] += count
            if across(strip_ys, cut):
                strip_demand += count
        rooms = sorted(max(0, int(loads[p["name"]]["M7"][1] * layer_limit / 100) - loads[p["name"]]["M7"][0])
                       for p in row_places)
        split = rooms[0] * len(rooms) + (1 if len(rooms) > 1 and rooms[-1] > rooms[0] else 0)
        others = kinds["chain"] + kinds["engine"] + kinds["port"]
        over = min(kinds["broadcast"], split, max(0, others + kinds["broadcast"] - spine_limit))
        roomiest = sorted(row_places, key=lambda p: loads[p["name"]]["M7"][0] - loads[p["name"]]["M7"][1])
        for index, place in enumerate(roomiest):
            share = over // len(row_places) + (1 if index < over % len(row_places) else 0)
            loads[place["name"]]["M7"][0] += share
            if share:
                loads[place["name"]]["M7_groups"]["broadcasts"] = share
        demand = others + kinds["broadcast"] - over

        # Port strip, then what is left of M7 over the east engine
        east_engine = loads[next(p["name"] for p in row_places if p["column"] == columns - 1)]
        room = max(0, int(east_engine["M7"][1] * layer_limit / 100) - east_engine["M7"][0])
        strip_over = min(room, max(0, strip_demand - strip_limit))
        east_engine["M7"][0] += strip_over
        if strip_over:
            east_engine["M7_groups"]["port strip"] = strip_over
        strip_left = strip_demand - strip_over

        engine_width = sum(p["box"][2] - p["box"][0] for p in row_places)
        line = int(engine_width / LAYERS["M7"][0] * m7_free + (core[2] - core[0] - engine_width) * cells_per_um)
        total = demand + strip_left + sum(loads[p["name"]]["M7"][0] for p in row_places)
        spine_report.append({"row": row, "y": round(cut, 2), "spine_demand": demand, "spine_tracks": spine_tracks,
                             "spine_pct": round(100 * demand / spine_tracks, 1), "chain": kinds["chain"],
                             "engine": kinds["engine"], "port": kinds["port"],
                             "broadcast_spine": kinds["broadcast"] - over, "broadcast_engines": over,
                             "strip_demand": strip_left, "strip_tracks": strip_tracks,
                             "strip_pct": round(100 * strip_left / strip_tracks, 1), "strip_engine": strip_over,
                             "east_engine": next(p["name"] for p in row_places if p["column"] == columns - 1),
                             "east_m6": list(east_engine["M6"]),
                             "east_m6_pct": round(100 * east_engine["M6"][0] / east_engine["M6"][1], 1),
                             "cut_demand": total, "cut_tracks": line, "cut_pct": round(100 * total / line, 1)})
        if demand > spine_limit:
            failures.append(f"row {row} memory spine at {100 * demand / spine_tracks:.0f}% of its tracks "
                            f"({demand} nets on {spine_tracks})")
        if strip_left > strip_limit:
            failures.append(f"row {row} port strip at {100 * strip_left / strip_tracks:.0f}% of its tracks "
                            f"({strip_left} nets on {strip_tracks})")
        if 100 * total / line > layer_limit:
            failures.append(f"row {row} cut at {100 * total / line:.0f}% of its vertical tracks")
    for name, load in loads.items():
        for layer in ("M6", "M7"):
            demand, free = load[layer]
            load[f"{layer}_pct"] = round(100 * demand / free, 1)
            if 100 * demand / free > layer_limit:
                failures.append(f"{layer} over {name} at {100 * demand / free:.0f}%")

    # BANDS
    # The context broadcast runs from its registers under the north row to
    # the heads of both columns. Lock requests reach both bank groups, and the
    # east column's completions the queue in the south-west. Both cross the
    # line between the columns, counted against the horizontal tracks on it:
    # over macros only M6, in macro channels every layer, among cells half of
    # M2 and all of M4 and M6 between the straps.
    per_um = {
        "macro": m6_free / LAYERS["M6"][0],
        "channel": 1 / LAYERS["M2"][0] + 1 / LAYERS["M4"][0] + m6_free / LAYERS["M6"][0],
        "cells": CELL_LAYER_SHARE / LAYERS["M2"][0] + 1 / LAYERS["M4"][0] + m6_free / LAYERS["M6"][0],
    }

    def line_tracks(x, low, high):
        covered = {"macro": [], "channel": []}
        for kind, boxes in (("macro", [p["box"] for p in places]), ("channel", channels)):
            for b in boxes:
                if b[0] <= x < b[2] and b[1] < high and b[3] > low:
                    covered[kind].append((max(low, b[1]), min(high, b[3])))
        lengths = {kind: sum(h - l for l, h in spans) for kind, spans in covered.items()}
        lengths["cells"] = high - low - lengths["macro"] - lengths["channel"]
        return int(sum(per_um[kind] * length for kind, length in lengths.items()))

    middle = (spine[0] + spine[2]) / 2
    column_engines = len(engines) / columns
    context_demand = (groups["context_read"]["shared"] + groups["dispatch"]["shared"]
                      + column_engines * (groups["context_read"]["own"] + groups["dispatch"]["own"]))
    context_tracks = line_tracks(middle, block_top, core[3])
    crossbar_demand = (len(engines) * groups["locks"]["own"] + groups["locks"]["shared"]
                       + column_engines * groups["completion"]["own"]
                       + groups["configuration"]["shared"] + column_engines * groups["configuration"]["own"])
    crossbar_tracks = line_tracks(middle, core[1], block_bottom)
    band_report = {
        "context": {"height": round(north_bottom - block_top, 2), "demand": round(context_demand),
                    "tracks": context_tracks, "pct": round(100 * context_demand / context_tracks, 1)},
        "crossbar": {"height": round(crossbar_band, 2), "demand": round(crossbar_demand),
                     "tracks": crossbar_tracks, "pct": round(100 * crossbar_demand / crossbar_tracks, 1)},
    }
    for name, entry in band_report.items():
        if entry["pct"] > layer_limit:
            failures.append(f"{name} band at {entry['pct']:.0f}% of its tracks")

    # GROUPS THAT FACE AWAY FROM THEIR UNIT
    for place in engine_places:
        for group in groups:
            edge = instance_edge(faces[group], place["orient"])
            partner = partners[group]
            if partner == "spine":
                partner = "east" if place["column"] == 0 else "west"
            if edge != partner:
                failures.append(f"{group} of {place['name']} faces {edge}, its unit {partner}")

    return {"die": die, "core": core, "failures": failures, "macros": places, "channels": channels,
            "engines": engine_places, "spine": spine, "east_pins": east_pins, "memory_pins": pin_report_east,
            "columns": {"west": round(west_right - core[0], 2), "spine": round(spine_width, 2),
                        "port_strip": port_strip, "north_west_corner": round(north_west_end - core[0], 2)},
            "bands": {"context": round(north_bottom - block_top, 2), "crossbar": round(crossbar_band, 2),
                      "row_gap": gap},
            "slot": [round(box_width + spare_width / columns, 2), round(box_height + spare_height / rows, 2)],
            "regions": region_report, "loads": loads, "spine_cuts": spine_report, "band_loads": band_report,
            "edge_pins": pin_report}


def write_tcl(path, plan):
    with open(path, "w") as output:
        output.write(f"set die_box {{{' '.join(f'{v:.3f}' for v in plan['die'])}}}\n")
        output.write(f"set core_box {{{' '.join(f'{v:.3f}' for v in plan['core'])}}}\n")
        output.write("set macro_places {\n")
        for place in plan["macros"]:
            output.write(f"  {{{{{place['name']}}} {place['orient']} {place['box'][0]:.3f} {place['box'][1]:.3f}}}\n")
        output.write("}\nset engine_places {\n")
        for place in plan["engines"]:
            output.write(f"  {{{{{place['name']}}} {place['orient']} {place['box'][0]:.3f} {place['box'][1]:.3f}}}\n")
        output.write("}\nset channel_boxes {\n")
        for box in plan["channels"]:
            output.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        output.write("}\nset east_pin_places {\n")
        for name, layer, x, y in plan["east_pins"]:
            output.write(f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}\n")
        output.write("}\n")


def report_rows(cuts):
    for cut in cuts:
        print(f"  row {cut['row']} spine: {cut['spine_demand']} nets on {cut['spine_tracks']} tracks "
              f"({cut['spine_pct']}%): chain {cut['chain']}, engines {cut['engine']}, port {cut['port']}, broadcasts "
              f"{cut['broadcast_spine']} (and {cut['broadcast_engines']} over the engines)")
        print(f"  row {cut['row']} port strip: {cut['strip_demand']} nets on {cut['strip_tracks']} tracks "
              f"({cut['strip_pct']}%) and {cut['strip_engine']} on M7 over {cut['east_engine']}; "
              f"M6 over it {cut['east_m6'][0]}/{cut['east_m6'][1]} ({cut['east_m6_pct']}%)")


def report(plan):
    core = plan["core"]
    engine = plan["engine"]
    print(f"rule: core {plan['rule_core'][0]:.3f} x {plan['rule_core'][1]:.3f} um, "
          f"die {plan['rule_die_area_um2']:.0f} um2")
    print(f"fit:  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, die {plan['die'][2]:.3f} x "
          f"{plan['die'][3]:.3f} um ({plan['die_area_um2']:.0f} um2, limit {plan['die_limit_um2']}), "
          f"starting utilization {plan['utilization_pct']}%")
    print(f"cells {plan['cell_area']:.0f} um2 (top {plan['top_cell_area']:.0f}, "
          f"engine {engine['cell_area']:.0f} each), taps {plan['tap_area']:.0f}, macros {plan['macro_area']:.0f}")
    print(f"engine box {engine['box'][0]:.3f} x {engine['box'][1]:.3f} um ({engine['box_area']:.0f} um2, "
          f"core at {engine['utilization_pct']}%), slot {plan['slot'][0]} x {plan['slot'][1]} um")
    if engine.get("abstract"):
        print(f"engine box from {engine['abstract']}; estimate {engine['box_estimate'][0]:.3f} x "
              f"{engine['box_estimate'][1]:.3f} um")
    columns = plan["columns"]
    print(f"columns: west {columns['west']}, spine {columns['spine']}, port strip {columns['port_strip']}, "
          f"north-west corner {columns['north_west_corner']}; bands: context {plan['bands']['context']}, "
          f"crossbar {plan['bands']['crossbar']}, between rows {plan['bands']['row_gap']} um")
    for region, entry in plan["regions"].items():
        print(f"  region {region:8s} logic {entry['logic_area']:7.0f} um2 in {entry['free_area']:7.0f} um2 "
              f"({entry['density_pct']}%)")
    for name, load in plan["loads"].items():
        print(f"  {name:22s} M6 {load['M6'][0]:4d}/{load['M6'][1]:4d} ({load['M6_pct']:5.1f}%)  "
              f"M7 {load['M7'][0]:4d}/{load['M7'][1]:4d} ({load['M7_pct']:5.1f}%)")
    pins = plan["memory_pins"]
    print(f"memory pins at {pins['pitch']} um (layers {pins['layer_pitch']}, port strip cells {pins['register_pitch']} "
          f"for {pins['register_area']} um2): requests {pins['top']} to {pins['read_top']}, read data to "
          f"{pins['bottom']}, merge at {pins['merge']} um")
    cells = ", ".join(f"{unit} {count}" for unit, count in sorted(plan["memory_cells"].items()))
    print(f"unnamed cells by unit: {cells}")
    strip = plan["strip_cells"]
    print(f"port strip {columns['port_strip']} um: {strip['registers']} registers and {strip['logic']} cells of "
          f"their logic")
    print(f"memory spine {columns['spine']} um:")
    report_rows(plan["spine_cuts"])
    for cut in plan["spine_cuts"]:
        print(f"  row {cut['row']} cut across the core {cut['cut_demand']} on {cut['cut_tracks']} ({cut['cut_pct']}%)")
    need = plan["spine_need"]
    if need:
        print(f"the spine count needs a core of {need['core'][0]:.3f} x {need['core'][1]:.3f} um (die "
              f"{need['die_area_um2']:.0f} um2), spine {need['spine']} um, starting utilization "
              f"{need['utilization_pct']}%")
    elif any(" memory spine " in failure for failure in plan["failures"]):
        print("the spine count passes at no outline up to half as large again as the die limit")
    rule = plan["rule_spine"]
    print(f"at the rule's outline, spine {rule['width']} um:")
    report_rows(rule["cuts"])
    for name, band in plan["band_loads"].items():
        print(f"  {name} band {band['height']} um: {band['demand']} nets across, {band['tracks']} tracks "
              f"({band['pct']}%)")
    for edge, entry in plan["edge_pins"].items():
        print(f"  engine {edge:5s} edge: {entry['pins']} pins on {entry['tracks']} tracks "
              f"({entry['tracks_per_pin']} a pin)")
    for failure in plan["failures"]:
        print(f"FAIL {failure}")


if __name__ == "__main__":
    main()
