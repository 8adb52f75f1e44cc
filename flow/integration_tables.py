import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from layout_data import read_settings, settings_float

EDGE_ORDER = ("west", "south", "east", "north")
PORT_GROUPS = (
    ("request stream", r"req_"),
    ("completion stream", r"rsp_"),
    ("memory port", r"mem_"),
    ("APB", r"apb_"),
    ("TAP", r"tap_"),
    ("scan_mode", r"scan_mode$"),
    ("scan_en", r"scan_en$"),
    ("scan chains", r"scan_(in|out)\["),
    ("rst_n", r"rst_n$"),
    ("presetn", r"presetn$"),
    ("trst_n", r"trst_n$"),
)
MACRO_NUMBERS = (
    (r"g_bank\[(\d)\]\.", lambda found: int(found.group(1))),
    (r"u_ctx_store\.g_context\[(\d)\]\.", lambda found: 8 + int(found.group(1))),
    (r"u_ctx_store\.u_header\.", lambda found: 14),
    (r"u_snapshot\.", lambda found: 15),
    (r"u_completion\.", lambda found: 16),
)
MACRO_ROLES = ["lock bank 0", "lock bank 1", "lock bank 2", "lock bank 3", "lock bank 4", "lock bank 5",
               "lock bank 6", "lock bank 7", "context address, even", "context address, odd",
               "context expected, even", "context expected, odd", "context new, even", "context new, odd",
               "header store", "snapshot store", "completion queue"]
IR_BUDGET_PCT = 3.0
POWER_MARGIN = 1.25


def fail(message):
    sys.exit(f"integration tables: {message}")


def need(path, target):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing; it is built by {target}")
    return path


# RESTRUCTUREDTEXT

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) else ""
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    lines.append("")
    return lines


def literal(name):
    return f"``{name}``"


def micrometres(value):
    return f"{value:.2f}"


# LAYOUT

def read_layout(path):
    units = 1000
    die = None
    pins = {}
    components = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            name = statement[1].replace("\\", "")
            if section == "COMPONENTS":
                place = next((index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
                where = (int(statement[place + 2]) / units, int(statement[place + 3]) / units) if place else None
                components[name] = {"master": statement[2], "at": where}
            else:
                pin = {}
                for index, word in enumerate(statement):
                    if word in ("DIRECTION", "USE") and word.lower() not in pin:
                        pin[word.lower()] = statement[index + 1]
                    elif word == "LAYER" and "layer" not in pin:
                        pin["layer"] = statement[index + 1]
                    elif word in ("PLACED", "FIXED") and "at" not in pin:
                        pin["at"] = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
                if pin.get("use", "SIGNAL") == "SIGNAL":
                    pins[name] = pin
            statement = []
    if die is None or not pins:
        fail(f"{path} has no die area or no pins")
    return die, pins, components


def edge_of(at, die):
    gaps = {"west": at[0], "east": die[0] - at[0], "south": at[1], "north": die[1] - at[1]}
    return min(gaps, key=gaps.get)


# Distance along the edge, y on the west and east edges and x on the others
def along(edge, at):
    return at[1] if edge in ("west", "east") else at[0]


def edge_key(edge, at):
    return (EDGE_ORDER.index(edge), -at[1] if edge in ("west", "east") else at[0])


def pin_rows(die, pins):
    buses = {}
    for name, pin in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, []).append((bit, pin))

    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        edges = {edge_of(pin["at"], die) for _, pin in bits}
        directions = {pin["direction"].lower() for _, pin in bits}
        if len(edges) != 1 or len(directions) != 1:
            fail(f"{base} lies on edges {sorted(edges)} with directions {sorted(directions)}")
        edge = edges.pop()
        layers = sorted({pin["layer"] for _, pin in bits})
        first = bits[0][1]["at"]
        if bits[0][0] is None:
            name = literal(base)
            position = micrometres(along(edge, first))
        else:
            low, high = bits[0][0], bits[-1][0]
            last = bits[-1][1]["at"]
            name = literal(f"{base}[{high}:{low}]")
            position = f"bit {low} at {micrometres(along(edge, first))}, bit {high} at {micrometres(along(edge, last))}"
            positions = [along(edge, pin["at"]) for _, pin in bits]
            steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
            if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
                position += ", not in bit order"
        key = edge_key(edge, first)
        rows.append((key, [name, directions.pop(), edge, ", ".join(layers), position]))
    rows.sort(key=lambda item: item[0])
    return [row for _, row in rows]


# CONSTRAINTS

def read_sdc(path):
    text = path.read_text().replace("\\\n", " ")
    constraints = {"clocks": {}, "delays": {}, "cases": {}, "max_delays": [], "references": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        clocks = re.findall(r"get_clocks \{([^}]*)\}", line)
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            constraints["clocks"].setdefault(name, {})["period"] = float(words[words.index("-period") + 1])
            constraints["clocks"][name]["port"] = ports[0] if ports else None
        elif words[0] == "set_clock_uncertainty":
            side = "setup" if "-setup" in words else "hold"
            constraints["clocks"].setdefault(words[-1], {})[side] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = clocks[0]
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
            if reference:
                constraints["references"][clock] = reference.group(1)
            for port in ports:
                for side in sides:
                    constraints["delays"][(port, side)] = (value, clock)
        elif words[0] == "set_case_analysis":
            for port in ports:
                constraints["cases"][port] = words[1]
        elif words[0] == "set_max_delay":
            constraints["max_delays"].append((float(words[-1]), ports, clocks))
    return constraints


def group_of(port):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return group
    return None


def number(value):
    return f"{value:g}"


def budget_cell(constraints, ports):
    found = set()
    for port in ports:
        maximum = constraints["delays"].get((port, "max"))
        minimum = constraints["delays"].get((port, "min"))
        if maximum and minimum:
            found.add(f"{number(maximum[0])} / {number(minimum[0])} on {maximum[1]}")
        elif maximum or minimum:
            found.add("max or min missing")
        else:
            bounds = [value for value, sources, _ in constraints["max_delays"] if port in sources]
            found.add(f"max delay {number(bounds[0])}" if bounds else "none")
    cell = " or ".join(sorted(found))
    cases = {constraints["cases"][port] for port in ports if port in constraints["cases"]}
    if cases:
        cell += f", held at {' and '.join(sorted(cases))}"
    return cell


def budget_rows(modes, sdc, ports):
    rows = []
    for group, pattern in PORT_GROUPS:
        for direction in ("input", "output"):
            members = sorted(port for port, pin in ports.items()
                             if group_of(port) == group and pin["direction"].lower() == direction)
            if not members:
                continue
            label = literal(group) if pattern.endswith("$") else f"{group}, {direction}s ({len(members)})"
            rows.append([label] + [budget_cell(sdc[mode], members) for mode in modes])
    stray = sorted(port for port in ports if group_of(port) is None and port not in clock_ports(sdc))
    if stray:
        fail(f"ports in no group: {', '.join(stray)}")
    return rows


def clock_ports(sdc):
    return {clock["port"] for constraints in sdc.values() for clock in constraints["clocks"].values()}


def clock_rows(modes, sdc):
    rows = []
    names = sorted({name for constraints in sdc.values() for name in constraints["clocks"]})
    for name in names:
        cells = []
        for mode in modes:
            clock = sdc[mode]["clocks"].get(name)
            if clock is None:
                cells.append("not defined")
                continue
            cells.append(f"{number(clock['period'])} (setup {number(clock.get('setup', 0))}, "
                         f"hold {number(clock.get('hold', 0))})")
        references = sorted({sdc[mode]["references"].get(name, "") for mode in modes} - {""})
        rows.append([literal(name)] + cells + [", ".join(literal(reference) for reference in references) or "none"])
    return rows


# SCAN CHAINS

def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            chain = chains.setdefault(int(fields[0]), {"in": None, "out": None, "flops": [], "lockups": [], "cells": []})
            kind = fields[1]
            if kind == "in":
                chain["in"] = fields[2]
            elif kind == "out":
                chain["out"] = fields[2]
            elif kind == "flop":
                chain["flops"].append(fields[3])
                chain["cells"].append(fields[2].replace("\\", ""))
            elif kind == "lockup":
                chain["lockups"].append((fields[2], len(chain["flops"])))
                chain["cells"].append(fields[2])
    if not chains:
        fail(f"{path} holds no chain")
    return chains


def chain_rows(chains):
    rows = []
    for index in sorted(chains):
        chain = chains[index]
        domains = []
        for clock in chain["flops"]:
            if not domains or domains[-1][0] != clock:
                domains.append([clock, 0])
            domains[-1][1] += 1
        lockups = []
        for name, position in chain["lockups"]:
            before = chain["flops"][position - 1]
            after = chain["flops"][position]
            lockups.append(f"{literal(name)} ({before} to {after}, between flops {position - 1} and {position})")
        rows.append([str(index), literal(chain["in"]), literal(chain["out"]), str(len(chain["flops"])),
                     ", ".join(f"{clock} {count}" for clock, count in domains), "; ".join(lockups) or "none"])
    return rows


def chain_summary(chains):
    lengths = [len(chain["flops"]) for chain in chains.values()]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean * 100
    lockups = sum(len(chain["lockups"]) for chain in chains.values())
    return {"chains": len(lengths), "flops": sum(lengths), "shortest": min(lengths), "longest": max(lengths),
            "mean": mean, "spread_pct": spread, "lockups": lockups}


# Flops left as plain flops, by the instance that holds them
def unchained_rows(components):
    groups = {}
    for name, component in components.items():
        master = component["master"]
        if not master.startswith("DFF"):
            continue
        if name.startswith("u_tap."):
            kind = "TAP, on tck"
        elif re.search(r"_reset\.", name):
            kind = "reset synchronizers"
        elif re.search(r"_sync\.", name):
            kind = "clock-crossing synchronizers"
        else:
            kind = "other"
        holder = re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[0]) if kind != "TAP, on tck" else "u_tap"
        entry = groups.setdefault(kind, {"flops": 0, "holders": set(), "masters": set()})
        entry["flops"] += 1
        entry["holders"].add(holder)
        entry["masters"].add(re.sub(r"_ASAP7_75t_\w+$", "", master))
    rows = []
    for kind in ("reset synchronizers", "clock-crossing synchronizers", "TAP, on tck", "other"):
        if kind in groups:
            entry = groups[kind]
            rows.append([kind, str(entry["flops"]), ", ".join(sorted(entry["masters"])),
                         ", ".join(literal(holder) for holder in sorted(entry["holders"]))])
    return rows


# MACROS

def macro_rows(components):
    found = {}
    for name, component in components.items():
        if not component["master"].startswith("fake") or not name.endswith("u_macro"):
            continue
        numbers = [rule(match) for pattern, rule in MACRO_NUMBERS for match in [re.match(pattern, name)] if match]
        if len(numbers) != 1:
            fail(f"macro {name} matches {len(numbers)} BIST numbers")
        if numbers[0] in found:
            fail(f"BIST number {numbers[0]} belongs to {found[numbers[0]][0]} and {name}")
        found[numbers[0]] = (name, component)
    if sorted(found) != list(range(len(MACRO_ROLES))):
        fail(f"BIST numbers found: {sorted(found)}")
    rows = []
    for index in sorted(found):
        name, component = found[index]
        depth, width = re.search(r"(\d+)x(\d+)$", component["master"]).groups()
        rows.append([str(index), MACRO_ROLES[index], literal(name), component["master"], depth,
                     f"{micrometres(component['at'][0])}, {micrometres(component['at'][1])}"])
    return rows


# POWER FEED

def bump_pads(settings, die):
    pitch = settings_float(settings, "bump_pitch")
    offset = settings_float(settings, "bump_offset")
    half = settings_float(settings, "bump_size") / 2
    pads = []
    column = 0
    while offset + column * pitch + half <= die[0]:
        row = 0
        while offset + row * pitch + half <= die[1]:
            centre = (offset + column * pitch, offset + row * pitch)
            pads.append({"column": column, "row": row, "centre": centre,
                         "net": "VDD" if (column + row) % 2 == 0 else "VSS"})
            row += 1
        column += 1
    return pads, half


def bump_rows(pads, half, sources):
    rows = []
    claimed = 0
    for pad in pads:
        x, y = pad["centre"]
        points = [point for point in sources[pad["net"]]
                  if abs(point[1] - x) <= half and abs(point[2] - y) <= half]
        layers = sorted({point[0] for point in points})
        straps = sorted({point[1] for point in points})
        claimed += len(points)
        rows.append([f"{pad['column']}, {pad['row']}", pad["net"], f"{x:g}, {y:g}", str(len(points)),
                     ", ".join(layers), ", ".join(f"{strap:.2f}" for strap in straps)])
    total = sum(len(points) for points in sources.values())
    if claimed != total:
        fail(f"{total - claimed} of {total} feed points lie under no pad")
    return rows


def worst_point(path, net, supply):
    worst = None
    total = 0.0
    count = 0
    with open(path) as text:
        for record in csv.DictReader(text):
            volts = float(record["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            total += drop
            count += 1
            if worst is None or drop > worst[0]:
                instance = record["Instance"].replace("\\", "")
                worst = (drop, instance, float(record["X location"]), float(record["Y location"]))
    return worst, total / count


def ir_rows(signoff, pads, report):
    rows = []
    figures = {}
    supply = None
    for line in need(signoff / "ir" / "VDD.log", "the sign-off ir check").read_text().splitlines():
        if line.startswith("Supply voltage"):
            supply = float(line.split(":")[1].split()[0])
    if supply is None:
        fail("no supply voltage in the VDD log of the ir check")
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    for net in ("VDD", "VSS"):
        (drop, instance, x, y), average = worst_point(need(signoff / "ir" / f"{net}.voltage.csv", "the sign-off ir check"),
                                                      net, supply)
        stated = re.search(r"([\d.]+) mV", items.get(f"drop/{net}", ""))
        if stated is None or abs(float(stated.group(1)) - drop * 1000) > 0.06:
            fail(f"{net}: the voltage file gives {drop * 1000:.2f} mV, the report {items.get(f'drop/{net}')}")
        nearest = min((pad for pad in pads if pad["net"] == net),
                      key=lambda pad: math.dist(pad["centre"], (x, y)))
        percent = drop / supply * 100
        scaled = percent * POWER_MARGIN
        figures[net] = {"percent": percent, "millivolts": drop * 1000, "scaled": scaled}
        rows.append([net, f"{drop * 1000:.1f} mV, {percent:.2f}%", f"{average * 1000:.1f} mV",
                     f"{literal(instance)} at {x:.1f}, {y:.1f}",
                     f"{nearest['centre'][0]:g}, {nearest['centre'][1]:g} ({math.dist(nearest['centre'], (x, y)):.0f} um)",
                     f"{drop * 1000 * POWER_MARGIN:.1f} mV, {scaled:.2f}%",
                     f"{scaled / IR_BUDGET_PCT * 100:.0f}%",
                     f"{IR_BUDGET_PCT - scaled:.2f}%, {(IR_BUDGET_PCT - scaled) / 100 * supply * 1000:.1f} mV"])
    return rows, figures, supply


# DOCUMENT

def write(args):
    die, pins, components = read_layout(need(args.def_path, "make layout-final"))
    modes = args.modes.split()
    sdc = {mode: read_sdc(need(Path(args.sdc_dir) / f"{args.top}_{mode}.sdc", "make views")) for mode in modes}
    chains = read_chains(need(args.chains, "make layout-place"))
    strangers = [cell for chain in chains.values() for cell in chain["cells"] if cell not in components]
    if strangers:
        fail(f"{len(strangers)} cells of the chains are not in {args.def_path}, {strangers[0]} first")
    signoff = Path(args.signoff)
    report = json.loads(need(signoff / "report.json", "make signoff").read_text())
    settings = read_settings()
    with open(need(args.signoff_config, "make layout-bumps")) as config:
        sources = tomllib.loads(config.read())["power"]["sources"]
    sources = {net: [(point[0], float(point[1]), float(point[2])) for point in points] for net, points in sources.items()}

    pads, half = bump_pads(settings, die)
    ir, drops, supply = ir_rows(signoff, pads, report)
    summary = chain_summary(chains)
    power = report["figures"]["power_mw"]
    macro_power = report["figures"]["macro_power_mw"]

    worst = max(drops, key=lambda net: drops[net]["percent"])
    left = IR_BUDGET_PCT - drops[worst]["scaled"]
    substitutions = {
        "signoff_run": args.signoff_run,
        "workload_power": f"{power:.1f} mW",
        "macro_power": f"{macro_power:.1f} mW",
        "margin_power": f"{power * POWER_MARGIN:.1f} mW",
        "worst_rail": worst,
        "worst_drop": f"{drops[worst]['percent']:.2f}% ({drops[worst]['millivolts']:.1f} mV)",
        "worst_drop_scaled": f"{drops[worst]['scaled']:.2f}%",
        "drop_left": f"{left:.2f}% ({left / 100 * supply * 1000:.1f} mV)",
        "supply": f"{supply:g} V",
        "die": f"{die[0]:.3f} x {die[1]:.3f} um",
        "chain_flops": f"{summary['flops']:,}",
        "chain_lengths": f"{summary['shortest']} to {summary['longest']}",
        "lockup_count": str(summary["lockups"]),
    }
    parts = {
        "substitutions": [f".. |{name}| replace:: {value}" for name, value in substitutions.items()] + [""],
        "pins": list_table(f"Signal pins (positions in um along the edge, y on the west and east edges, x on the "
                           "south edge)", ["port", "dir", "edge", "layers", "position along the edge"],
                           pin_rows(die, pins), widths=[24, 7, 7, 9, 53]),
        "clocks": list_table("Clocks by mode, with period and setup and hold uncertainty in ps, and the register "
                             "that the port delays refer to", ["clock"] + modes + ["reference register"],
                             clock_rows(modes, sdc)),
        "budgets": list_table("Port delays outside the block by mode, max / min in ps and their clock",
                              ["ports"] + modes, budget_rows(modes, sdc, pins)),
        "chains": list_table(f"Scan chains ({summary['flops']:,} flops, mean {summary['mean']:.1f}, at most "
                             f"{summary['spread_pct']:.2f}% from the mean)",
                             ["chain", "in", "out", "flops", "clocks in shift order (flops)", "lockup latches"],
                             chain_rows(chains), widths=[6, 12, 12, 6, 20, 44]),
        "unchained": list_table("Flops left off the chains", ["group", "flops", "cells", "instances"],
                                unchained_rows(components), widths=[18, 6, 14, 62]),
        "macros": list_table("Macros by BIST number (placement origin in um)",
                             ["number", "role", "instance", "master", "words", "origin"], macro_rows(components),
                             widths=[7, 16, 42, 17, 6, 12]),
        "bumps": list_table("Bump pads on the die (column and row, centre in um) and the feed points of the grid",
                            ["pad", "net", "centre", "feed points", "layer", "straps under the pad (x, um)"],
                            bump_rows(pads, half, sources)),
        "drops": list_table(f"Static drop per rail in sign-off run {args.signoff_run}, at {power:.1f} mW and at "
                            f"{POWER_MARGIN:g} times that power (estimates, on the assumed macro power)",
                            ["rail", "worst drop", "mean drop at cell pins", "worst point (um)",
                             "nearest pad of the rail", f"at {POWER_MARGIN:g} x power", f"share of {IR_BUDGET_PCT:g}%",
                             "left to the levels above"], ir),
    }

    # Each part stands between markers, so that the notes can include it where it belongs
    lines = [".. Generated by flow/integration_tables.py (make integration-tables) from the build; do not edit.", ""]
    for name, part in parts.items():
        lines += [f".. start {name}", ""] + part + [f".. end {name}", ""]

    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"integration tables: {len(pins)} pins, {summary['chains']} chains, {len(pads)} pads, "
          f"worst drop {substitutions['worst_drop']} on {worst} -> {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--out", required=True)
    write(parser.parse_args())


if __name__ == "__main__":
    main()
