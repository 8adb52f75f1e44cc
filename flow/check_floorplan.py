import argparse
import json
import math
import re
import sys
import traceback

from layout_data import (kit_lefs, matches, natural_key, placed_box, read_def, read_lef, read_settings,
                         settings_float, tcl_list, unescape)

ORIENT_NAMES = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
PINS_LEFT = ("N", "FS")
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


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


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def function(master):
    return re.match(r"[A-Z]+\d*", master).group(0)


def layer_top(layers):
    return int(layers.split("-")[1].lstrip("M"))


def check(args, report):
    settings = read_settings()
    masters = read_lef(kit_lefs(settings))
    design = read_def(args.def_path)
    units = design["units"]
    components = design["components"]
    die = tuple(v / units for v in design["die"])
    margin = settings_float(settings, "core_margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise ValueError(f"no LEF for {unknown}")
    unplaced = [name for name, c in components.items() if c["status"] is None]
    report.check("placed", not unplaced, f"{len(components) - len(unplaced)} of {len(components)} instances placed")
    boxes = {name: tuple(v / units for v in placed_box(c, masters[c["master"]], units))
             for name, c in components.items() if c["status"] is not None}

    # UTILIZATION AND OUTLINE
    target = settings_float(settings, "core_utilization")
    start = json.load(open(args.swap))["utilization_pct"]
    report.check("utilization", abs(start - target) <= 1.0,
                 f"{start:.2f}% after scan swap, target {target:.1f}% within 1 point")
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    ceiling = settings_float(settings, "max_placed_utilization")
    report.check("utilization", 100 * used / core_area <= ceiling,
                 f"{100 * used / core_area:.2f}% placed, at most {ceiling:.0f}%")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    report.check("outline", abs(aspect / settings_float(settings, "core_aspect") - 1) <= 0.01,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, height over width {aspect:.3f}")

    # MACROS
    macro_masters = set(tcl_list(settings, "macro_masters"))
    macros = sorted((n for n, c in components.items() if c["master"] in macro_masters), key=natural_key)
    roles = [settings["_tcl"].splitlist(role) for role in tcl_list(settings, "macro_roles")]
    groups = {}
    for master_name, pattern, place, orient in roles:
        groups.setdefault((master_name, pattern), []).append((place, orient))
    role_of = {}
    for (master_name, pattern), places in groups.items():
        found = [n for n in macros if components[n]["master"] == master_name and matches(n, pattern) and n not in role_of]
        share = math.ceil(len(found) / len(places)) if found else 0
        for index, place in enumerate(places):
            for name in found[index * share:(index + 1) * share]:
                role_of[name] = place
    report.check("macros", len(macros) == 17 and len(role_of) == len(macros),
                 f"{len(macros)} macros, {len(role_of)} of them matched to a place")
    tolerance = 0.048                 # one M4 track: flipped macros sit below the edge to put their pins on tracks
    middle = (core[0] + core[2]) / 2
    for name in macros:
        if name not in role_of or name not in boxes:
            continue
        place, orient = role_of[name]
        box = boxes[name]
        flush = {"north": abs(box[3] - core[3]) <= tolerance,
                 "south_west": abs(box[1] - core[1]) <= tolerance and box[2] <= middle,
                 "south_east": abs(box[1] - core[1]) <= tolerance and box[0] >= middle,
                 "west": abs(box[0] - core[0]) <= tolerance,
                 "east": abs(box[2] - core[2]) <= tolerance}[place]
        report.check("macros", flush and components[name]["status"] in ("FIXED", "FIRM"),
                     f"{name} at {box[0]:.2f} {box[1]:.2f}, {place} and flush with the core edge")
        report.check("orientation", components[name]["orient"] == ORIENT_NAMES[orient],
                     f"{name} {components[name]['orient']}, {place} wants {ORIENT_NAMES[orient]}")

    # KEEP-OUTS
    channel = settings_float(settings, "macro_channel")
    keepouts = []
    for name in macros:
        box = boxes[name]
        keepouts.append((name, box))
        if components[name]["orient"] in PINS_LEFT:
            keepouts.append((f"{name} channel", (box[0] - channel, box[1], box[0], box[3])))
        else:
            keepouts.append((f"{name} channel", (box[2], box[1], box[2] + channel, box[3])))
    intruders = {}
    for name, box in boxes.items():
        if components[name]["master"] in macro_masters:
            continue
        for keepout, area in keepouts:
            if overlaps(box, area):
                intruders.setdefault(keepout, []).append(name)
    report.check("keepout", not intruders,
                 f"no cell on a macro or in its {channel:.1f} um pin channel"
                 + "".join(f"; {len(v)} cells in {k}, such as {v[0]}" for k, v in sorted(intruders.items())))

    # PINS
    pins = design["pins"]
    edges = tcl_list(settings, "pin_edges")
    gap = settings_float(settings, "pin_gap_south")
    centre = (die[0] + die[2]) / 2
    placed_pins = {}
    for name, pin in pins.items():
        if pin["x"] is not None:
            placed_pins[name] = (pin["x"] / units, pin["y"] / units)
    report.check("pins", len(placed_pins) == len(pins), f"{len(placed_pins)} of {len(pins)} pins placed")
    on_edge = {
        "west": lambda x, y: abs(x - die[0]) <= 1.0,
        "east": lambda x, y: abs(x - die[2]) <= 1.0,
        "south_west": lambda x, y: abs(y - die[1]) <= 1.0 and x < centre,
        "south_middle": lambda x, y: abs(y - die[1]) <= 1.0 and abs(x - centre) <= gap,
        "south_east": lambda x, y: abs(y - die[1]) <= 1.0 and x > centre,
    }
    along = {"west": 1, "east": 1, "south_west": 0, "south_middle": 0, "south_east": 0}
    assigned = set()
    for edge, patterns in zip(edges[0::2], edges[1::2]):
        wrong = []
        previous = None
        for pattern in settings["_tcl"].splitlist(patterns):
            group = [n for n in placed_pins if n not in assigned and matches(BUS_BIT.sub(r"\1", n), pattern)]
            assigned.update(group)
            wrong.extend(n for n in group if not on_edge[edge](*placed_pins[n]))
            if not group:
                continue
            axis = along[edge]
            positions = [placed_pins[n][axis] for n in group]
            if previous is not None:
                if axis == 1:
                    report.check("pin_order", max(positions) < min(previous[1]),
                                 f"{pattern} south of {previous[0]} on the {edge} edge")
                else:
                    report.check("pin_order", min(positions) > max(previous[1]),
                                 f"{pattern} east of {previous[0]} on the {edge} edge")
            previous = (pattern, positions)
            buses = {}
            for n in group:
                bit = BUS_BIT.match(n)
                if bit:
                    buses.setdefault(bit.group(1), []).append((int(bit.group(2)), placed_pins[n][axis]))
            for bus, bits in buses.items():
                coordinates = [c for _, c in sorted(bits)]
                steps = [b - a for a, b in zip(coordinates, coordinates[1:])]
                report.check("pin_order", all(s > 0 for s in steps) or all(s < 0 for s in steps),
                             f"{bus} in bit order on the {edge} edge")
        report.check("pins", not wrong, f"{edge} edge" + (f": {len(wrong)} pins off it, such as {wrong[0]}" if wrong else ""))
    stray = sorted(set(pins) - assigned)
    report.check("pins", not stray, "every port has an edge" + (f": not {stray[:3]}" if stray else ""))

    # ROUTING LAYERS
    pin_layers = {pin["layer"] for pin in pins.values()}
    report.check("layers", pin_layers <= SIGNAL_LAYERS, f"pins on {sorted(pin_layers)}")
    routed = set()
    for layers in design["net_layers"].values():
        routed |= layers
    report.check("layers", routed <= SIGNAL_LAYERS, f"signal wires on {sorted(routed) or 'no layer yet'}")
    top = max(layer_top(settings["signal_layers"]), layer_top(settings["clock_layers"]))
    report.check("layers", top <= 7, f"signal and clock layers of the flow end at M{top}")
    upper = {(w["net"], w["layer"]) for w in design["special"] if w["layer"] in ("M8", "M9")}
    report.check("layers", upper == {(n, l) for n in ("VDD", "VSS") for l in ("M8", "M9")},
                 f"M8 and M9 carry {sorted(upper)}")

    # CONNECTIVITY
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif masters[components[inst]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                return (inst, pin)
        return None

    # Repair puts buffers and pairs of inverters on long chain wires, so a
    # source is traced through them and must be reached with even inversions.
    inversions = [0]

    def source(net, through):
        inversions[0] = 0
        for _ in range(256):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found
            master = components[found[0]]["master"]
            step = through(found[0], master)
            if step is None:
                return found
            inversions[0] += master.startswith("INV")
            net = pin_net.get((found[0], step))
        return None

    def chain_source(net):
        found = source(net, through_buffers)
        return found if inversions[0] % 2 == 0 else ("inverted", found)

    def through_buffers(inst, master):
        return "A" if master.startswith(("BUF", "INV")) else None

    def through_clock(inst, master):
        if "CLK" in masters[master]["pins"] and (inst, "CLK") in pin_net and not master.startswith(("DFF", "SDF", "DLL", "DHL")):
            return "CLK"
        if master.startswith(("BUF", "INV", "HB")):
            return "A"
        return None

    def domain(inst):
        found = source(pin_net.get((inst, "CLK")), through_clock)
        return found[1] if found and found[0] == "PIN" else None

    # SCAN SWAP
    exclude = tcl_list(settings, "scan_exclude")
    scan_domains = set(tcl_list(settings, "scan_domains"))
    flops = {n: c for n, c in components.items() if re.match(r"(DFFHQN|SDFH)x\d", c["master"])}
    missed = [n for n, c in flops.items() if c["master"].startswith("DFFHQN")
              and not any(re.search(p, n) for p in exclude) and domain(n) in scan_domains]
    report.check("scan_swap", not missed, f"{len(flops) - len(missed)} flops swapped or kept by rule"
                 + (f"; {len(missed)} clk or pclk flops not swapped, such as {missed[0]}" if missed else ""))

    # SCAN CHAINS
    chains = {}
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        chains.setdefault(int(fields[0]), []).append((fields[1], unescape(fields[2])))
    count = int(settings["scan_chain_count"])
    lengths = [sum(1 for kind, _ in chains[k] if kind == "flop") for k in sorted(chains)]
    mean = sum(lengths) / max(1, len(lengths))
    balance = settings_float(settings, "scan_balance_pct")
    report.check("chains", len(chains) == count, f"{len(chains)} chains, {count} wanted")
    spread = max((abs(n - mean) / mean * 100 for n in lengths), default=100.0)
    report.check("chains", spread <= balance, f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                 f"at most {spread:.2f}% from the mean {mean:.1f}, limit {balance}%")
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    chained = [name for k in chains for kind, name in chains[k] if kind == "flop"]
    report.check("chains", sorted(chained) == sorted(scan_flops),
                 f"{len(set(chained))} chained of {len(scan_flops)} scan flops, each once")
    lockup_master = settings["scan_lockup"]
    gate_master = settings["scan_out_gate"]
    inputs = {"flop": "SI", "lockup": "D", "gate": "A"}
    outputs = {"flop": "QN", "lockup": "Q", "gate": "Y"}
    broken = []
    crossings = 0
    missing_lockups = []
    for k in sorted(chains):
        previous = None
        last_flop = None
        pending_lockup = None
        for kind, name in chains[k]:
            if kind == "in":
                previous = ("PIN", name)
                continue
            if kind == "out":
                found = chain_source(pin_net.get(("PIN", name)))
                if found != previous:
                    broken.append(f"{name} is not driven by {previous}")
                continue
            if name not in components:
                broken.append(f"{name} missing")
                previous = None
                continue
            master = components[name]["master"]
            if kind in ("lockup", "gate") and function(master) != function({"lockup": lockup_master, "gate": gate_master}[kind]):
                broken.append(f"{name} is a {master}")
            found = chain_source(pin_net.get((name, inputs[kind])))
            if found != previous:
                broken.append(f"{name} {inputs[kind]} is not driven by {previous}")
            if kind == "gate":
                mode = chain_source(pin_net.get((name, "B")))
                if mode != ("PIN", "scan_mode"):
                    broken.append(f"{name} B is not scan_mode")
            if kind == "lockup":
                pending_lockup = name
            if kind == "flop":
                if last_flop is not None and domain(last_flop) != domain(name):
                    crossings += 1
                    if pending_lockup is None or domain(pending_lockup) != domain(last_flop):
                        missing_lockups.append(f"{last_flop} to {name}")
                last_flop = name
                pending_lockup = None
            previous = (name, outputs[kind])
    report.check("chains", not broken, "every chain traced from scan_in through its cells and gate to scan_out"
                 + (f"; {len(broken)} breaks, such as {broken[0]}" if broken else ""))
    report.check("lockups", not missing_lockups, f"{crossings} clock crossings in the chains, each through a lockup latch"
                 + (f"; {len(missing_lockups)} without, such as {missing_lockups[0]}" if missing_lockups else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swap", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        check(args, report)
    except Exception:
        traceback.print_exc()
        print("check could not run")
        sys.exit(2)
    print(f"floorplan check: {report.passed} items met, {report.failed} missed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
