import argparse
import importlib.util
import json
import sys

ROLE = {"inv": "inv", "buf": "buf", "nand2": "nand2", "nor2": "nor2", "xor2": "xor2", "xnor2": "xnor2",
        "aoi21": "aoi21", "oai21": "oai21", "ao22": "ao22", "and2": "ao22", "or2": "ao22"}
PINS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "xor2": ["A", "B"],
        "xnor2": ["A", "B"], "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
        "ao22": ["A1", "A2", "B1", "B2"]}
ROUNDS = 3
REGISTER_WEIGHT = 4      # a gate that drives a register sits by it: the register's path is the one at risk
STAGE_PENALTY_UM = 10.0  # a recipe's extra cell costs about as much delay as this much wire
# Timing in the base. A register whose D pin, or a net whose paths, have
# less setup slack than this (functional mode, slow corner) are critical.
# A critical register's gate chooses its spares before the rest, and a gate
# that taps a critical net sits by the net's driver: each um of wire added
# to that net costs about twice the delay of an um of detour after a gate.
CRITICAL_PS = 80.0
TAP_WEIGHT = 2.0

# Ways to build a function from spares: one cell, another cell with inputs
# joined or tied low, or a gate and an inverter after it. Each cell names its
# role and the signals on its pins: a to d are the function's inputs,
# "first" the output of the recipe's first cell. The first way is the
# function's own cell.
RECIPES = {
    "inv": [[("inv", ["a"])], [("xnor2", ["a", "lo"])], [("nand2", ["a", "a"])], [("nor2", ["a", "a"])]],
    "buf": [[("buf", ["a"])], [("xor2", ["a", "lo"])]],
    "nand2": [[("nand2", ["a", "b"])], [("oai21", ["a", "a", "b"])], [("aoi21", ["a", "b", "lo"])]],
    "nor2": [[("nor2", ["a", "b"])], [("aoi21", ["a", "a", "b"])]],
    "and2": [[("ao22", ["a", "b", "lo", "lo"])], [("nand2", ["a", "b"]), ("inv", ["first"])]],
    "or2": [[("ao22", ["a", "a", "b", "b"])], [("nor2", ["a", "b"]), ("inv", ["first"])]],
}
SUBSTITUTE_PENALTY_UM = 2.0  # another cell for a function, when its own is as near


def load_patch(path, grade):
    spec = importlib.util.spec_from_file_location("patch", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.patch(grade)


def slack_value(text):
    return None if text == "none" else float(text)


def recipes(entry):
    function = entry["function"]
    names = dict(zip("abcd", entry["inputs"]))
    chosen = []
    for recipe in RECIPES.get(function, [[(function, list("abcd"[:len(entry["inputs"])]))]]):
        cells = []
        for role, template in recipe:
            signals = [names.get(item, item) for item in template]
            cells.append((role, dict(zip(PINS[role], signals))))
        chosen.append(cells)
    return chosen


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--grade", default="", help="the base's speed grade, for a patch that differs by grade")
    parser.add_argument("--requests", help="write the signals that the patch names, and stop")
    parser.add_argument("--anchors")
    parser.add_argument("--spares")
    parser.add_argument("--cells", help="the driver of each base cell pin that the patch connects anew")
    parser.add_argument("--reach", type=float, default=40.0, help="largest distance from a gate's logic, um")
    parser.add_argument("--edits")
    parser.add_argument("--report")
    args = parser.parse_args()

    gates, rewires = load_patch(args.patch, args.grade)
    by_name = {entry["name"]: entry for entry in gates}
    signals = sorted({signal for entry in gates for signal in entry["inputs"]
                      if not signal.startswith("gate:") and signal not in ("lo", "hi")}
                     | {f"cell:{rewire['cell']}" for rewire in rewires if "cell" in rewire})
    if args.requests:
        with open(args.requests, "w") as output:
            output.write("\n".join(signals) + "\n")
        return

    # SIGNALS
    candidates = {}
    registers = {}
    flop_places = {}
    for line in open(args.anchors):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 10:
            sys.exit(f"error: anchors line of {len(fields)} fields, not 10: {line.strip()}")
        signal, net, depth, x, y, inst, flop_x, flop_y, slack, load_text = fields
        loads_here = [tuple(float(value) for value in pair.split(",")) for pair in load_text.split(";") if pair]
        candidates.setdefault(signal, []).append({"net": net, "depth": int(depth), "place": (float(x), float(y)),
                                                  "slack": slack_value(slack), "loads": loads_here})
        if inst:
            registers[signal] = inst
            flop_places[signal.split(":", 1)[1]] = (float(flop_x), float(flop_y))
    missing = [signal for signal in signals if signal not in candidates]
    if missing:
        sys.exit(f"error: no net found for {missing[0]}")

    # A base cell's pin is connected anew only if it carries what the patch
    # says: the named register's state, through the inverter on its QN net.
    drivers_of = {}
    for line in open(args.cells):
        signal, net, driver, master, inputs = line.rstrip("\n").split("\t")
        drivers_of[signal] = {"net": net, "driver": driver, "master": master, "inputs": inputs.split(",") if inputs else []}
    for rewire in rewires:
        if "cell" not in rewire:
            continue
        found = drivers_of.get(f"cell:{rewire['cell']}")
        if found is None:
            sys.exit(f"error: no driver found for the pin {rewire['cell']}")
        state = candidates[rewire["carries"]][0]["net"]
        if not (found["master"].startswith("INV") and found["inputs"] == [state]):
            sys.exit(f"error: pin {rewire['cell']} is driven by {found['driver']} ({found['master']}) from "
                     f"{','.join(found['inputs'])}, not by an inverter of {rewire['carries']} (net {state})")

    # Critical nets and registers, from the base's slack
    def signal_slack(signal):
        known = [option["slack"] for option in candidates[signal] if option["slack"] is not None]
        return min(known) if known else None

    spares = []
    for line in open(args.spares):
        name, master, role, cluster, usable, x, y = line.rstrip("\n").split("\t")
        spares.append({"name": name, "master": master, "role": role, "cluster": int(cluster),
                       "usable": usable == "1", "place": (float(x), float(y))})
    high_ties = {spare["cluster"]: spare for spare in spares if spare["role"] == "tiehi"}

    # The net of each outside signal: behind the most buffers for a port, so
    # that its hold buffers stay ahead of the patch, else the one nearest.
    def outside_net(signal, place):
        options = candidates[signal]
        if signal.startswith("port:"):
            deepest = max(option["depth"] for option in options)
            options = [option for option in options if option["depth"] == deepest]
        return min(options, key=lambda option: (distance(option["place"], place), option["net"]))

    # Loads of each gate's output, for its place
    loads = {entry["name"]: [] for entry in gates}
    for entry in gates:
        for signal in entry["inputs"]:
            if signal.startswith("gate:"):
                loads[signal[5:]].append(("gate", entry["name"]))
    for rewire in rewires:
        if "register" in rewire:
            loads[rewire["input"][5:]].append(("register", rewire["register"]))
        else:
            loads[rewire["input"][5:]].append(("cell", f"cell:{rewire['cell']}"))

    def register_place(reference):
        return flop_places.get(reference)

    def load_place(kind, name):
        return register_place(name) if kind == "register" else candidates[name][0]["place"]

    # Each gate's critical taps (the critical signals that it reads) and its
    # urgency: the least slack of what it taps or drives. A tap adds wire to
    # its net from the nearest pin already on the net: the net's driver, the
    # cells that it drives, or a gate of the patch that taps it.
    taps = {}
    urgency = {}
    for entry in gates:
        taps[entry["name"]] = []
        worst = None
        for signal in entry["inputs"]:
            if signal.startswith("gate:") or signal in ("lo", "hi"):
                continue
            slack = signal_slack(signal)
            if slack is not None and slack < CRITICAL_PS:
                if not signal.startswith("d:"):
                    taps[entry["name"]].append(signal)
                worst = slack if worst is None else min(worst, slack)
        if worst is not None:
            urgency[entry["name"]] = worst
    base_pins = {signal: [point for option in candidates[signal] for point in [option["place"]] + option["loads"]]
                 for tapped in taps.values() for signal in tapped}
    tap_pins = {}

    def tapped_wire(name, spare_place):
        return sum(min(distance(spare_place, point) for point in tap_pins[signal]) for signal in taps[name])

    # A gate between a register's old D net and the register adds only its
    # detour to the register's path, which is the one at risk: its cost is
    # that detour, where for any other gate it is the distance to its place.
    critical = {}
    for entry in gates:
        for kind, name in loads[entry["name"]]:
            driven = [signal for signal in entry["inputs"] if signal == f"d:{name}"]
            if kind == "register" and driven:
                critical[entry["name"]] = (candidates[driven[0]][0]["place"], flop_places[name])

    def cost(name, spare_place):
        tapped = TAP_WEIGHT * tapped_wire(name, spare_place)
        if name in critical:
            driver, flop = critical[name]
            return distance(driver, spare_place) + distance(spare_place, flop) - distance(driver, flop) + tapped
        return distance(spare_place, place[name]) + tapped

    # PLACES AND SPARES
    # A gate sits at the mean of what it joins. The gates that have the
    # farthest to go take their nearest free spare first; then the places
    # are worked out again from the spares taken, and the choice repeated.
    assigned = {}
    place = {}
    for round_index in range(ROUNDS):
        for sweep in range(30):
            for entry in gates:
                points = []
                for signal in entry["inputs"]:
                    if signal.startswith("gate:"):
                        name = signal[5:]
                        points.append(assigned[name]["place"] if name in assigned and round_index > 0 else place.get(name))
                    elif signal not in ("lo", "hi"):
                        points.append(min(candidates[signal], key=lambda option: option["depth"])["place"])
                for signal in taps[entry["name"]]:
                    if len(candidates[signal]) == 1:
                        points.extend([candidates[signal][0]["place"]] * REGISTER_WEIGHT)
                for kind, name in loads[entry["name"]]:
                    if kind == "gate":
                        points.append(assigned[name]["place"] if name in assigned and round_index > 0 else place.get(name))
                    else:
                        points.extend([load_place(kind, name)] * REGISTER_WEIGHT)
                points = [point for point in points if point is not None]
                if points:
                    place[entry["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        assigned = {}
        free = [spare for spare in spares if spare["usable"] and spare["role"] in PINS]
        tap_pins = {signal: list(points) for signal, points in base_pins.items()}

        def nearest(role, measure, taken):
            options = [spare for spare in free if spare["role"] == role and spare not in taken]
            if not options:
                return None
            return min(options, key=lambda spare: (measure(spare["place"]), spare["name"]))

        def best_recipe(name):
            best = None
            for choice, cells in enumerate(recipes(by_name[name])):
                taken = []
                gap = 0.0
                for position, (role, pins) in enumerate(cells):
                    if position == 0:
                        measure = lambda point: cost(name, point)
                    else:
                        measure = lambda point, before=taken[-1]["place"]: distance(point, before) + cost(name, point)
                    spare = nearest(role, measure, taken)
                    if spare is None:
                        break
                    gap = max(gap, cost(name, spare["place"]))
                    taken.append(spare)
                else:
                    gap += STAGE_PENALTY_UM * (len(cells) - 1)
                    if choice > 0 and len(cells) == 1:
                        gap += SUBSTITUTE_PENALTY_UM
                    if best is None or gap < best[0]:
                        best = (gap, list(zip(taken, [pins for role, pins in cells])))
            if best is None:
                sys.exit(f"error: no spares are left for {name}")
            return best

        # Critical gates choose first, the least slack first and, at equal
        # slack, the gate with the fewest ways to be built; then the gates
        # that drive registers or cell pins, then the rest
        urgent = sorted(urgency, key=lambda name: (urgency[name], len(recipes(by_name[name])), name))
        for name in urgent:
            gap, cells = best_recipe(name)
            assigned[name] = {"place": cells[-1][0]["place"], "cells": cells}
            for spare, pins in cells:
                free.remove(spare)
            for signal in taps[name]:
                tap_pins[signal].append(cells[0][0]["place"])
        drivers = [entry["name"] for entry in gates if entry["name"] not in urgency
                   and any(kind != "gate" for kind, _ in loads[entry["name"]])]
        others = [entry["name"] for entry in gates if entry["name"] not in drivers and entry["name"] not in urgency]
        for remaining in (drivers, others):
            while remaining:
                best = None
                for name in remaining:
                    gap, cells = best_recipe(name)
                    if best is None or gap > best[0]:
                        best = (gap, name, cells)
                gap, name, cells = best
                assigned[name] = {"place": cells[-1][0]["place"], "cells": cells}
                for spare, pins in cells:
                    free.remove(spare)
                remaining.remove(name)

    # REACH
    report = []
    worst = 0.0
    for entry in gates:
        for position, (spare, pins) in enumerate(assigned[entry["name"]]["cells"]):
            gap = distance(spare["place"], place[entry["name"]])
            worst = max(worst, gap)
            row = {"gate": entry["name"], "function": entry["function"], "cell": position, "spare": spare["name"],
                   "master": spare["master"], "x": spare["place"][0], "y": spare["place"][1],
                   "distance_um": round(gap, 2)}
            if entry["name"] in critical:
                row["detour_um"] = round(cost(entry["name"], spare["place"]), 2)
            if entry["name"] in urgency:
                row["base_slack_ps"] = urgency[entry["name"]]
            report.append(row)
    if worst > args.reach:
        far = max(report, key=lambda row: row["distance_um"])
        sys.exit(f"error: {far['gate']} is {far['distance_um']} um from its logic, beyond the reach of {args.reach} um")

    # EDITS
    def output_net(name, position):
        last = len(assigned[name]["cells"]) - 1
        return f"eco_{name}" if position == last else f"eco_{name}_{position}"

    lines = ["# Generated by flow/eco_map.py from the patch and the routed base"]
    for entry in gates:
        for position, (spare, pins) in enumerate(assigned[entry["name"]]["cells"]):
            lines.append(f"eco_take {{{spare['name']}}} {{{output_net(entry['name'], position)}}}")
    for entry in gates:
        for position, (spare, pins) in enumerate(assigned[entry["name"]]["cells"]):
            for pin, signal in pins.items():
                if signal == "lo":
                    continue
                if signal == "hi":
                    tie = high_ties[spare["cluster"]]
                    lines.append(f"eco_high {{{spare['name']}}} {pin} {{{tie['name']}}} spare_{spare['cluster']:03d}_high")
                    continue
                if signal == "first":
                    net = output_net(entry["name"], 0)
                elif signal.startswith("gate:"):
                    net = f"eco_{signal[5:]}"
                else:
                    net = outside_net(signal, spare["place"])["net"]
                lines.append(f"eco_input {{{spare['name']}}} {pin} {{{net}}}")
    for rewire in rewires:
        if "cell" in rewire:
            inst, pin = rewire["cell"].split("/")
            lines.append(f"eco_rewire {{{inst}}} {pin} {{eco_{rewire['input'][5:]}}}")
            continue
        flop = registers.get(f"d:{rewire['register']}")
        if flop is None:
            sys.exit(f"error: register {rewire['register']} is rewired but its D net was not asked for")
        lines.append(f"eco_rewire {{{flop}}} D {{eco_{rewire['input'][5:]}}}")
    with open(args.edits, "w") as output:
        output.write("\n".join(lines) + "\n")

    summary = {"gates": len(gates), "cells": len(report),
               "registers_rewired": sum(1 for rewire in rewires if "register" in rewire),
               "cell_pins_rewired": [rewire["cell"] for rewire in rewires if "cell" in rewire],
               "critical_ps": CRITICAL_PS, "urgent_gates": len(urgency), "worst_distance_um": round(worst, 2),
               "mean_distance_um": round(sum(row["distance_um"] for row in report) / len(report), 2),
               "by_master": {}, "spares_used": report}
    for row in report:
        summary["by_master"][row["master"]] = summary["by_master"].get(row["master"], 0) + 1
    json.dump(summary, open(args.report, "w"), indent=1)
    print(f"{len(gates)} gates on {len(report)} spares, {summary['registers_rewired']} registers and "
          f"{len(summary['cell_pins_rewired'])} cell pins rewired, {len(urgency)} gates on critical nets, "
          f"farthest {worst:.1f} um and on average {summary['mean_distance_um']} um from their logic")


if __name__ == "__main__":
    main()
