import argparse
import re
import statistics
import sys
import traceback
from pathlib import Path

import klayout.db as db

SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')
EXAMPLE_PORTS = ("req_tready", "rsp_tvalid", "mem_arvalid", "mem_wdata[0]", "apb_pready", "tap_tdo")
LOAD = 5.0  # fF, the output load of the block's constraints


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, item, good, message):
        if good:
            self.passed += 1
            print(f"PASS {item}: {message}")
        else:
            self.failed += 1
            print(f"FAIL {item}: {message}")


def listing(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# LAYOUT AND NETLIST

def read_def(path):
    scale = 1000.0
    die = None
    pins = {}
    in_pins = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction:
                    pins[name] = direction.group(1).lower()
    return die, pins


def read_netlist_ports(path, top):
    ports = {}
    with open(path) as text:
        inside = False
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line):
                break
    return ports


# LEF

def read_lef_macro(path, top):
    macro = {"found": False, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
    pin = None
    layer = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == top
                macro["found"] = macro["found"] or inside
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == top:
                break
            if pin is None:
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "vias": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[-4:])))
            elif words[0] == "VIA":
                pin["vias"].append((words[-1], float(words[1]), float(words[2])))
    return macro


def check_lef(views, top, die, ports, report):
    macro = read_lef_macro(views / f"{top}.lef", top)
    if not macro.get("found"):
        report.check("lef_macro", False, f"no MACRO {top}")
        return {}
    size = macro["size"] or (0.0, 0.0)
    report.check("lef_macro", macro["class"] == "BLOCK"
                 and abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
                 f"MACRO {top} CLASS {macro['class']} SIZE {size[0]} BY {size[1]}, die {die[0]} by {die[1]} um")

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    wrong = [name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name]]
    report.check("lef_pins", not missing and not extra and not wrong,
                 f"{len(signal)} signal pins for {len(ports)} ports"
                 + (f"; missing {listing(missing)}" if missing else "")
                 + (f"; not ports {listing(extra)}" if extra else "")
                 + (f"; wrong direction {listing(wrong)}" if wrong else ""))

    # A pin shape must lie on a signal layer and touch the die edge
    def on_edge(shape):
        layer, left, bottom, right, top_edge = shape
        return layer in SIGNAL_LAYERS and (left <= 0.0 or bottom <= 0.0 or right >= die[0] - 0.001
                                           or top_edge >= die[1] - 0.001)
    stranded = [name for name, pin in signal.items() if not any(on_edge(shape) for shape in pin["shapes"])]
    report.check("lef_pin_shapes", not stranded,
                 "every signal pin has a shape at the die edge on M1 to M7"
                 + (f"; not {listing(stranded)}" if stranded else ""))

    supplies = {pin["use"]: name for name, pin in macro["pins"].items() if pin["shapes"]}
    report.check("lef_supplies", "POWER" in supplies and "GROUND" in supplies,
                 f"power pin {supplies.get('POWER')}, ground pin {supplies.get('GROUND')}")
    return {name: pin["direction"] for name, pin in signal.items()}


# The pins of another grade's LEF: every pin must match in name, direction,
# use and shapes, and the macro in size and origin
def check_reference_lef(views, top, reference, report):
    if not Path(reference).is_file():
        report.check("lef_reference_outline", False, f"no reference LEF {reference}")
        report.check("lef_reference_pins", False, f"no reference LEF {reference}")
        return
    ours = read_lef_macro(views / f"{top}.lef", top)
    theirs = read_lef_macro(reference, top)
    if not theirs["found"]:
        report.check("lef_reference_outline", False, f"no MACRO {top} in {reference}")
        report.check("lef_reference_pins", False, f"no MACRO {top} in {reference}")
        return
    report.check("lef_reference_outline", ours["size"] == theirs["size"] and ours["origin"] == theirs["origin"],
                 f"SIZE {ours['size']} ORIGIN {ours['origin']}, reference SIZE {theirs['size']} ORIGIN {theirs['origin']}")

    names = set(ours["pins"]) & set(theirs["pins"])
    only_ours = set(ours["pins"]) - names
    only_theirs = set(theirs["pins"]) - names
    differing = {}
    for field in ("direction", "use", "shapes", "vias"):
        differing[field] = [name for name in names
                            if sorted(ours["pins"][name][field]) != sorted(theirs["pins"][name][field])]
    moved = differing.pop("shapes")
    report.check("lef_reference_pins", not only_ours and not only_theirs and not moved
                 and not any(differing.values()),
                 f"{len(names)} pins in both LEFs, reference {reference}"
                 + (f"; not in the reference {listing(only_ours)}" if only_ours else "")
                 + (f"; only in the reference {listing(only_theirs)}" if only_theirs else "")
                 + (f"; other layer or rectangles {listing(moved)}" if moved else "")
                 + "".join(f"; other {field} {listing(found)}" for field, found in differing.items() if found))


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def cell_pins(cell):
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.args[0]: pin for pin in bus.find("pin")})
    return pins


def next_token(tokens, mark, index, path):
    try:
        return tokens.index(mark, index)
    except ValueError:
        raise ValueError(f"{path}: no '{mark}' after '{tokens[index]}'") from None


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: '}}' closes no group")
            stack.pop()
            index += 1
            continue
        if index + 1 == len(tokens):
            raise ValueError(f"{path}: ends at '{token}'")
        follow = tokens[index + 1]
        if follow == ":":
            end = next_token(tokens, ";", index, path)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif follow == "(":
            end = next_token(tokens, ")", index, path)
            args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = args
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"{path}: unexpected '{token}' before '{follow}'")
    if len(stack) > 1:
        raise ValueError(f"{path}: ends inside {stack[-1].kind} ({', '.join(stack[-1].args)})")
    return root


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


# Delay at the smallest clock transition and the constraints' output load
def table_value(table, templates):
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    indices = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        index = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
        if variable and index:
            variables.append(variable)
            indices.append([float(value) for value in index[0].split(",")])
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if len(variables) == 2 and variables[0] == "input_net_transition":
        return interpolate(indices[1], rows[0], LOAD)
    if len(variables) == 2:
        return interpolate(indices[0], [row[0] for row in rows], LOAD)
    if variables == ["total_output_net_capacitance"]:
        return interpolate(indices[0], rows[0], LOAD)
    return rows[0][0]


# {(port, clock): late delay} of every clocked output. The router's timing
# model writes the early arcs with an sdf_cond, so those are passed over.
def clock_to_output(cell, templates):
    found = {}
    for name, pin in cell_pins(cell).items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ("rising_edge", "falling_edge") or "sdf_cond" in timing.attributes:
                continue
            tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
            if tables:
                key = (name, timing.attributes["related_pin"])
                delay = max(table_value(table, templates) for table in tables)
                found[key] = max(delay, found.get(key, delay))
    return found


# Ports timed against each clock, by name. The scan ports are timed only in
# the scan modes, since scan_mode holds scan_out low in the others.
CLOCK_PORTS = {"clk": ("req_", "rsp_", "mem_"), "pclk": ("apb_",), "tck": ("tap_",)}
SCAN_MODES = ("shift", "capture")
SCAN_PORTS = ("scan_in", "scan_out")


def arc_kind(timing_type):
    if timing_type.startswith("setup"):
        return "setup"
    if timing_type.startswith("hold"):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge"):
        return "output"
    return None


def compare_pins(pins, ports, source):
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    wrong = [name for name in set(ports) & set(pins) if pins[name].attributes.get("direction") != ports[name]]
    return (([f"not the {source}'s {listing(missing)}"] if missing else [])
            + ([f"no {source} port {listing(extra)}"] if extra else [])
            + ([f"direction unlike the {source}'s {listing(wrong)}"] if wrong else []))


def check_liberty(views, top, mode, corner, layout_pins, lef_pins, report):
    view = f"{mode}_{corner}"
    path = views / f"{top}_{view}.lib"
    if not path.is_file() or path.stat().st_size == 0:
        report.check(f"liberty/{view}", False, f"{path.name} missing or empty")
        return None
    try:
        root = read_liberty(path)
    except (ValueError, IndexError) as error:
        report.check(f"liberty/{view}", False, f"unparsable, {error}")
        return None
    libraries = root.find("library")
    library = libraries[0] if libraries else None
    cells = [cell for cell in library.find("cell") if cell.args == [top]] if library else []
    if not cells:
        report.check(f"liberty/{view}", False, f"no cell {top} in a library")
        return None
    cell = cells[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}

    pins = cell_pins(cell)
    name = library.args[0] if library.args else "without a name"
    faults = [] if library.args == [f"{top}_{view}"] else [f"library {name}"]
    faults += compare_pins(pins, layout_pins, "DEF")
    faults += compare_pins(pins, lef_pins, "LEF") if lef_pins is not None else ["no LEF to compare"]
    report.check(f"liberty/{view}", not faults,
                 f"library {name}, cell {top} with {len(pins)} pins, the DEF {len(layout_pins)} ports,"
                 f" the LEF {len(lef_pins or {})} signal pins" + "".join(f"; {fault}" for fault in faults))

    # Each clock's ports: every bus has a bit with setup and hold arcs (an
    # input) or a clock-to-output arc (an output). Other bits may have none,
    # since unloaded inputs and constant outputs have no arcs.
    arcs = set()
    for pin_name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = arc_kind(timing.attributes.get("timing_type", "combinational"))
            if kind:
                arcs.add((timing.attributes.get("related_pin"), kind, pin_name))
    clocks = sorted(pin_name for pin_name, pin in pins.items() if pin.attributes.get("clock") == "true")
    figures = []
    lacking = [f"no clock pin {clock}" for clock in CLOCK_PORTS if clock not in clocks]
    for clock, prefixes in CLOCK_PORTS.items():
        if mode in SCAN_MODES and clock == "clk":
            prefixes = prefixes + SCAN_PORTS
        timed = [port for port in layout_pins if port.startswith(prefixes)]
        needs = {port: ("setup", "hold") if layout_pins[port] == "input" else ("output",) for port in timed}
        good = {port for port in timed if all((clock, kind, port) in arcs for kind in needs[port])}
        buses = {port.split("[")[0] for port in timed}
        bare = sorted(bus for bus in buses if not any(port.split("[")[0] == bus for port in good))
        figures.append(f"{clock} arcs on {len(good)} of {len(timed)} ports")
        lacking += [f"no {clock} arcs on {listing(bare)}"] if bare else []
    report.check(f"liberty_arcs/{view}", not lacking,
                 ", ".join(figures) + "".join(f"; {fault}" for fault in lacking))

    conditions = (float(library.attributes.get("nom_voltage", "nan")),
                  float(library.attributes.get("nom_temperature", "nan")))
    return {"clocks": clocks, "conditions": conditions, "outputs": clock_to_output(cell, templates), "arcs": arcs}


def check_conditions(timing, report):
    by_corner = {}
    for (_, corner), data in timing.items():
        by_corner.setdefault(corner, set()).add(data["conditions"])
    mixed = sorted(corner for corner, found in by_corner.items() if len(found) > 1)
    voltages = {corner: min(found)[0] for corner, found in by_corner.items()}
    ordered = ("ss" not in voltages or voltages["ss"] == min(voltages.values())) and \
              ("ff" not in voltages or voltages["ff"] == max(voltages.values()))
    report.check("liberty_conditions", not mixed and len(set(voltages.values())) == len(voltages) and ordered,
                 ", ".join(f"{corner} {min(found)[0]} V {min(found)[1]} C" for corner, found in by_corner.items())
                 + (f"; modes differ at {', '.join(mixed)}" if mixed else ""))


def check_corners(mode, timing, report, examples):
    views = {corner: data for (view_mode, corner), data in timing.items() if view_mode == mode}
    arc_sets = {corner: data["arcs"] for corner, data in views.items()}
    first = next(iter(arc_sets.values()), set())
    unlike = sorted(corner for corner, arcs in arc_sets.items() if arcs != first)
    report.check(f"liberty_arc_corners/{mode}", len(arc_sets) > 1 and not unlike,
                 f"{len(first)} setup, hold and clock-to-output arcs by port, the same at "
                 + ", ".join(arc_sets) + (f"; other arcs at {', '.join(unlike)}" if unlike else ""))

    if "ss" not in views or "ff" not in views:
        report.check(f"clock_to_output/{mode}", False, "needs the ss and ff views")
        return
    slow = views["ss"]["outputs"]
    fast = views["ff"]["outputs"]
    common = set(slow) & set(fast)
    not_faster = sorted(f"{port} ({clock})" for port, clock in common if fast[port, clock] >= slow[port, clock])
    ratios = [fast[key] / slow[key] for key in common]
    median = statistics.median(ratios) if ratios else float("nan")
    report.check(f"clock_to_output/{mode}", common and set(slow) == set(fast) and not not_faster and median < 0.9,
                 f"{len(common)} clocked outputs, ff/ss median {median:.2f}"
                 + (f"; {len(set(slow) ^ set(fast))} arcs in one corner only" if set(slow) != set(fast) else "")
                 + (f"; not faster at ff: {listing(not_faster)}" if not_faster else ""))
    if "tt" in views:
        typical = views["tt"]["outputs"]
        between = [key for key in common if key in typical and fast[key] < typical[key] < slow[key]]
        report.check(f"clock_to_output_tt/{mode}", len(between) == len(common),
                     f"{len(between)} of {len(common)} clocked outputs between ff and ss at tt")

    for port in EXAMPLE_PORTS if examples else ():
        for key in sorted(key for key in common if key[0] == port):
            print(f"     {port} from {key[1]}: "
                  + ", ".join(f"{corner} {data['outputs'][key]:.1f}" for corner, data in views.items()
                              if key in data["outputs"]) + f" ps at {LOAD:g} fF")


# PARASITICS

def read_spef(path):
    design = None
    unit = ""
    ports = 0
    nets = 0
    total = 0.0
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
                total += float(line.split()[2])
            elif re.match(r"\*[A-Z]", line):
                section = None
            elif section == "ports" and line.strip():
                ports += 1
    return design, ports, nets, f"{total:.4g} x {unit}"


def check_spef(views, top, corners, ports, report):
    figures = set()
    for corner in corners:
        design, port_count, nets, total = read_spef(views / f"{top}_{corner}.spef")
        figures.add((nets, total))
        report.check(f"spef/{corner}", design == top and port_count == len(ports) and nets > 0,
                     f"design {design}, {port_count} ports, {nets} nets, total capacitance {total}")
    report.check("spef_corners", len(figures) == 1, "the corners' extractions have the same nets and total capacitance")


# CONSTRAINTS

def check_sdc(views, top, mode, ports, clocks, report):
    text = (views / f"{top}_{mode}.sdc").read_text().replace("\\\n", " ")
    statements = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    helpers = [line for line in statements if re.match(r"(source|package)\b", line) or "at_mean_arrival" in line]
    created = {}
    propagated = set()
    constrained = set()
    for line in statements:
        named = set()
        for group in re.findall(r"get_ports \{([^}]*)\}", line):
            named.update(group.split())
        clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if clock:
            created[clock.group(1)] = (float(clock.group(2)), named)
        elif line.startswith("set_propagated_clock"):
            propagated.update(re.findall(r"get_clocks \{([^}]*)\}", line))
        elif re.match(r"set_(input_delay|output_delay|max_delay|false_path|case_analysis)\b", line):
            constrained.update(named)
    clock_ports = set().union(*(found for _, found in created.values())) if created else set()
    missing_clocks = [clock for clock in clocks if clock not in clock_ports]
    ideal = [name for name in created if name not in propagated]
    open_ports = sorted(set(ports) - constrained - clock_ports)
    report.check(f"sdc/{mode}", not helpers and not missing_clocks and not ideal and not open_ports,
                 f"clocks {', '.join(f'{name} {period:g} ps' for name, (period, _) in sorted(created.items()))}"
                 + (f"; helper lines: {helpers[0]}" if helpers else "")
                 + (f"; no clock on {', '.join(missing_clocks)}" if missing_clocks else "")
                 + (f"; not propagated {', '.join(ideal)}" if ideal else "")
                 + (f"; unconstrained ports {listing(open_ports)}" if open_ports else ""))


# GDS

def check_gds(views, top, die, report):
    layout = db.Layout()
    layout.read(str(views / f"{top}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.cell(top).dbbox() if layout.cell(top) else None
    fits = box is not None and box.left >= -0.5 and box.bottom >= -0.5 and \
        box.right <= die[0] + 0.5 and box.top <= die[1] + 0.5 and box.width() > 0.9 * die[0]
    report.check("gds", tops == [top] and fits,
                 f"top cells {', '.join(tops)}" + (f", extent {box.width():.3f} by {box.height():.3f} um" if box else ""))


def present(views, name):
    return (views / name).is_file() and (views / name).stat().st_size > 0


def check(args, report):
    views = Path(args.views)
    top = args.top
    corners = args.corners.split()
    modes = args.modes.split()

    names = [f"{top}.lef", f"{top}.v", f"{top}.gds", f"{top}_scan_chains.txt"] + \
        [f"{top}_{corner}.spef" for corner in corners] + \
        [f"{top}_{mode}_{corner}.lib" for mode in modes for corner in corners] + \
        [f"{top}_{mode}.sdc" for mode in modes]
    absent = [name for name in names if not present(views, name)]
    report.check("files", not absent, f"{len(names) - len(absent)} of {len(names)} views in {views}"
                 + (f"; missing or empty {listing(absent)}" if absent else ""))

    die, layout_pins = read_def(args.def_path)
    if present(views, f"{top}.v"):
        ports = read_netlist_ports(views / f"{top}.v", top)
        report.check("netlist_ports", ports and ports == layout_pins,
                     f"module {top} has {len(ports)} ports, the layout {len(layout_pins)} pins"
                     + (f"; differing {listing(set(ports) ^ set(layout_pins))}" if ports != layout_pins else ""))

    lef_pins = None
    if present(views, f"{top}.lef"):
        lef_pins = check_lef(views, top, die, layout_pins, report)
    if args.reference_lef:
        check_reference_lef(views, top, args.reference_lef, report)

    timing = {}
    for mode in modes:
        for corner in corners:
            found = check_liberty(views, top, mode, corner, layout_pins, lef_pins, report)
            if found:
                timing[mode, corner] = found
    check_conditions(timing, report)
    for mode in modes:
        check_corners(mode, timing, report, examples=mode == modes[0])

    check_spef(views, top, [corner for corner in corners if present(views, f"{top}_{corner}.spef")],
               layout_pins, report)

    clocks = sorted(set().union(*(data["clocks"] for data in timing.values()))) if timing else []
    for mode in modes:
        if present(views, f"{top}_{mode}.sdc"):
            check_sdc(views, top, mode, layout_pins, clocks, report)

    if present(views, f"{top}.gds"):
        check_gds(views, top, die, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--reference-lef", help="another grade's LEF, whose pins and outline this LEF must match")
    args = parser.parse_args()
    report = Report()
    try:
        check(args, report)
    except Exception:
        traceback.print_exc()
        print("check could not run")
        sys.exit(2)
    print(f"views check: {report.passed} items met, {report.failed} missed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
