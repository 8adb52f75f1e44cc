import fnmatch
import gzip
import re
import tkinter

SETTINGS = "flow/settings.tcl"


# SETTINGS
def read_settings(path=SETTINGS):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    settings = {}
    for name in interpreter.eval("info globals").split():
        if interpreter.eval(f"array exists {name}") == "1":
            continue
        settings[name] = interpreter.getvar(name)
    settings["_tcl"] = interpreter
    return settings


def tcl_list(settings, name):
    return settings["_tcl"].splitlist(settings[name])


def settings_float(settings, name):
    return float(settings[name])


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def kit_lefs(settings):
    return tcl_list(settings, "cell_lefs") + tcl_list(settings, "macro_lefs")


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);")


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    ports = []
    instances = []
    with opener(path, "rt") as netlist:
        for line in netlist:
            port = PORT.match(line)
            if port:
                direction, high, low, names = port.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.replace(",", " ").split():
                    ports.append({"name": name, "direction": direction, "width": width,
                                  "high": int(high) if high is not None else None,
                                  "low": int(low) if low is not None else None})
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                instances.append((instance.group(1), instance.group(2).lstrip("\\")))
    return ports, instances


def port_bits(port):
    if port["high"] is None:
        return [port["name"]]
    step = -1 if port["high"] >= port["low"] else 1
    return [f"{port['name']}[{i}]" for i in range(port["high"], port["low"] + step, step)]


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "net_layers": {}, "special": []}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            _store(design, section, statement)
            statement = []
    return design


def _store(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        if status is None:
            x, y, orient = None, None, None
        design["components"][name] = {"master": words[2], "x": x, "y": y, "orient": orient, "status": status}
    elif section == "PINS":
        pin = {"net": None, "direction": None, "layer": None, "box": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED"):
                pin["x"], pin["y"], pin["orient"] = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        design["pins"][name] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
        design["net_layers"][name] = layers
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
                layer, width = words[index + 1], words[index + 2]
                if not width.isdigit():
                    continue
                points = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                    if words[cursor] == "(":
                        points.append(words[cursor + 1:cursor + 3])
                        cursor += 4
                    else:
                        cursor += 1
                if len(points) == 2:
                    x0, y0 = int(points[0][0]), int(points[0][1])
                    x1 = x0 if points[1][0] == "*" else int(points[1][0])
                    y1 = y0 if points[1][1] == "*" else int(points[1][1])
                    design["special"].append({"net": name, "layer": layer, "width": int(width),
                                              "x0": x0, "y0": y0, "x1": x1, "y1": y1})


def placed_box(component, master, units):
    width = round(master["width"] * units)
    height = round(master["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)
