import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import kit_lefs, read_lef, read_netlist, read_settings, settings_float, tcl_list  # noqa: E402

SETTINGS = "flow/engine/settings.tcl"
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M5_PITCH = 0.048
M5_OFFSET = 0.012
EDGES = ("west", "east", "north", "south")


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def excluded(name, patterns):
    return any(re.search(pattern, name) for pattern in patterns)


def read_pin_plan(path, groups):
    plan = json.load(open(path))
    aspect = plan.get("aspect")
    if not isinstance(aspect, (int, float)) or not 0.25 <= aspect <= 4.0:
        sys.exit(f"error: {path}: aspect (height over width) must be a number from 0.25 to 4, not {aspect!r}")
    faces = {}
    for group, edge in plan.get("groups", {}).items():
        if isinstance(edge, dict):
            edge = edge.get("edge")
        if group not in groups:
            sys.exit(f"error: {path}: no interface group {group!r}; the groups are {', '.join(groups)}")
        if edge not in EDGES:
            sys.exit(f"error: {path}: group {group} faces {edge!r}, not one of {', '.join(EDGES)}")
        faces[group] = edge
    missing = [group for group in groups if group not in faces]
    if missing:
        sys.exit(f"error: {path}: no edge for {', '.join(missing)}")
    return float(aspect), faces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin-plan", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    masters = read_lef(kit_lefs(settings))
    _, instances = read_netlist(args.netlist)
    groups = tcl_list(settings, "pin_groups")[0::2]
    aspect, faces = read_pin_plan(args.pin_plan, groups)

    # CELL AREA AFTER SCAN SWAP
    swap_words = tcl_list(settings, "scan_swap")
    swap = dict(zip(swap_words[0::2], swap_words[1::2]))
    exclude = tcl_list(settings, "scan_exclude")
    cell_area = 0.0
    netlist_area = 0.0
    swapped = 0
    for master_name, name in instances:
        master = masters.get(master_name)
        if master is None:
            sys.exit(f"error: no LEF for {master_name} ({name})")
        if master["class"].startswith("BLOCK"):
            sys.exit(f"error: the engine holds no macros, but {name} is a {master_name}")
        netlist_area += master["width"] * master["height"]
        base, _, flavor = master_name.partition("_ASAP7_75t_")
        if base in swap and not excluded(name, exclude):
            master = masters[f"{swap[base]}_ASAP7_75t_{flavor}"]
            swapped += 1
        cell_area += master["width"] * master["height"]

    # CORE SIZE
    # Taps and end caps follow the size, so the size is found again three times.
    utilization = settings_float(settings, "core_utilization") / 100.0
    tap_distance = settings_float(settings, "tap_distance")
    tap = masters[tcl_list(settings, "tap_master")[0]]
    tap_area = 0.0
    # The top places copies mirrored about the vertical axis too. Such a copy
    # keeps its M5 pins on the top's tracks only if the die is twice the
    # track offset wider than a whole number of M5 pitches, so the width
    # grows by whole sites until it is.
    margin = settings_float(settings, "core_margin")
    for _ in range(3):
        core_area = (cell_area + tap_area) / utilization
        width = snap_up(math.sqrt(core_area / aspect), SITE_WIDTH)
        while abs(math.remainder(width + 2 * margin - 2 * M5_OFFSET, M5_PITCH)) > 1e-6:
            width += SITE_WIDTH
        height = snap_up(width * aspect, ROW_HEIGHT)
        row_count = round(height / ROW_HEIGHT)
        tap_area = row_count * (2 + width / (2 * tap_distance)) * tap["width"] * tap["height"]
    core = (margin, margin, round(margin + width, 3), round(margin + height, 3))
    die = (0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3))

    # OUTPUTS
    plan = {"die": die, "core": core, "aspect": round(height / width, 4), "pin_faces": faces,
            "netlist_cell_area": round(netlist_area, 3), "cell_area": round(cell_area, 3),
            "tap_area": round(tap_area, 3), "swapped_flops": swapped,
            "target_utilization_pct": round(100 * utilization, 1),
            "utilization_pct": round(100 * (cell_area + tap_area) / (width * height), 2),
            "core_area": round(width * height, 3), "die_area": round(die[2] * die[3], 3)}
    with open(args.json, "w") as output:
        json.dump(plan, output, indent=1)
    with open(args.tcl, "w") as output:
        output.write(f"set die_box {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        output.write(f"set core_box {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
    print(f"core {width:.3f} x {height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um ({plan['die_area']:.0f} um2), "
          f"cells {cell_area:.0f} um2 after swapping {swapped} flops, taps {tap_area:.0f} um2, "
          f"utilization {plan['utilization_pct']}%")


if __name__ == "__main__":
    main()
