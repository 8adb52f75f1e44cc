import argparse
import json
import math
import re
import sys

from layout_data import kit_lefs, matches, natural_key, read_lef, read_netlist, read_settings, settings_float, tcl_list

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
# The macros' M4 pins lie 12 nm above a 48 nm grid from their lower edge, as
# the M4 tracks do from the die's. Flipped (MX), a macro keeps its pins on the
# tracks only with its top edge 24 nm above that grid.
FLIPPED_TOP_OFFSET = 0.024
ENGINE = re.compile(r"^(.*?(?:^|\.)u_engine[^.]*)\.")


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step, offset):
    return math.floor((value - offset) / step + 1e-9) * step + offset


def excluded(name, patterns):
    return any(re.search(pattern, name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings()
    masters = read_lef(kit_lefs(settings))
    _, instances = read_netlist(args.netlist)
    macro_masters = set(tcl_list(settings, "macro_masters"))

    # CELL AREA AFTER SCAN SWAP
    swap_words = tcl_list(settings, "scan_swap")
    swap = dict(zip(swap_words[0::2], swap_words[1::2]))
    exclude = tcl_list(settings, "scan_exclude")
    cell_area = 0.0
    macro_area = 0.0
    swapped = 0
    engine_area = {}
    macros = []
    for master_name, name in instances:
        master = masters.get(master_name)
        if master is None:
            sys.exit(f"error: no LEF for {master_name} ({name})")
        if master_name in macro_masters:
            macro_area += master["width"] * master["height"]
            macros.append((master_name, name))
            continue
        base, _, flavor = master_name.partition("_ASAP7_75t_")
        if base in swap and not excluded(name, exclude):
            master = masters[f"{swap[base]}_ASAP7_75t_{flavor}"]
            swapped += 1
        area = master["width"] * master["height"]
        cell_area += area
        engine = ENGINE.match(name)
        if engine:
            engine_area[engine.group(1)] = engine_area.get(engine.group(1), 0.0) + area

    # MACRO ROLES
    roles = [settings["_tcl"].splitlist(role) for role in tcl_list(settings, "macro_roles")]
    groups = {}
    for master_name, pattern, place, orient in roles:
        groups.setdefault((master_name, pattern), []).append((place, orient))
    assigned = {}
    taken = set()
    for (master_name, pattern), places in groups.items():
        found = sorted((name for m, name in macros if m == master_name and matches(name, pattern) and name not in taken),
                       key=natural_key)
        taken.update(found)
        share = math.ceil(len(found) / len(places)) if found else 0
        for index, (place, orient) in enumerate(places):
            for name in found[index * share:(index + 1) * share]:
                assigned.setdefault(place, []).append((name, master_name, orient))
    unplaced = [name for _, name in macros if name not in taken]
    if unplaced:
        sys.exit(f"error: macros with no role: {unplaced}")
    channel = settings_float(settings, "macro_channel")
    north_width = sum(channel + masters[m]["width"] for _, m, _ in assigned.get("north", []))

    # CORE SIZE
    utilization = settings_float(settings, "core_utilization") / 100.0
    aspect = settings_float(settings, "core_aspect")
    tap_distance = settings_float(settings, "tap_distance")
    tap = masters[tcl_list(settings, "tap_master")[0]]
    tap_area = 0.0
    # The outline was fixed at the RTL freeze from the starting utilization,
    # and every speed grade keeps it: core_size, when set, wins.
    fixed = [float(value) for value in tcl_list(settings, "core_size")] if "core_size" in settings else []
    for _ in range(3):
        core_area = (cell_area + tap_area + macro_area) / utilization
        width = snap_up(math.sqrt(core_area / aspect), SITE_WIDTH)
        height = snap_up(width * aspect, ROW_HEIGHT)
        if width < north_width:
            width = snap_up(north_width, SITE_WIDTH)
            height = snap_up(width * aspect, ROW_HEIGHT)
        if fixed:
            width, height = (round(size / step) * step for size, step in zip(fixed, (SITE_WIDTH, ROW_HEIGHT)))
        row_count = round(height / ROW_HEIGHT)
        tap_area = row_count * (2 + width / (2 * tap_distance)) * tap["width"] * tap["height"]
    if fixed:
        if any(abs(size / step - round(size / step)) > 1e-6 for size, step in zip(fixed, (SITE_WIDTH, ROW_HEIGHT))):
            sys.exit(f"error: core_size {fixed} is off the site grid")
        start = 100 * (cell_area + tap_area + macro_area) / (width * height)
        if start > 70.0:
            sys.exit(f"error: the fixed core starts at {start:.1f}% utilization")
    elif width == snap_up(north_width, SITE_WIDTH):
        print("warning: the core is widened to the north macro row, below the utilization target", file=sys.stderr)
    margin = settings_float(settings, "core_margin")
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)

    # MACRO PLACES
    places = []
    channels = []

    def add(name, master_name, orient, x, y, gap=channel):
        size = masters[master_name]
        box = (round(x, 3), round(y, 3), round(x + size["width"], 3), round(y + size["height"], 3))
        places.append({"name": name, "master": master_name, "orient": orient, "box": box})
        if orient in ("R0", "MX"):
            channels.append((round(box[0] - gap, 3), box[1], box[0], box[3]))
        else:
            channels.append((box[2], box[1], round(box[2] + gap, 3), box[3]))
        return box

    # The north row spans the core: what the macros leave goes into its channels
    north = assigned.get("north", [])
    north_channel = channel
    if north:
        macros_width = sum(masters[m]["width"] for _, m, _ in north)
        north_channel = max(channel, math.floor((width - macros_width) / len(north) / SITE_WIDTH) * SITE_WIDTH)
    cursor = core[2] - sum(north_channel + masters[m]["width"] for _, m, _ in north)
    for name, master_name, orient in north:
        size = masters[master_name]
        top = snap_down(core[3], M4_PITCH, FLIPPED_TOP_OFFSET) if orient == "MX" else core[3]
        box = add(name, master_name, orient, cursor + north_channel, top - size["height"], north_channel)
        cursor = box[2]

    cursor = core[0]
    south_height = 0.0
    for name, master_name, orient in assigned.get("south_west", []):
        box = add(name, master_name, orient, cursor, core[1])
        cursor = box[2] + channel
        south_height = max(south_height, box[3] - core[1])
    south_west_end = cursor

    cursor = core[2]
    for name, master_name, orient in reversed(assigned.get("south_east", [])):
        size = masters[master_name]
        box = add(name, master_name, orient, cursor - size["width"], core[1])
        cursor = box[0] - channel
        south_height = max(south_height, box[3] - core[1])
    south_east_start = cursor

    # A macro stacked on the south row keeps a halo above it: its lowest pins
    # overhang the macro below, and the router cannot reach them at the edge.
    # Its lower edge stays on the M4 grid, which keeps its pins on tracks.
    stacked = snap_up(core[1] + south_height + settings_float(settings, "macro_halo"), M4_PITCH)
    for name, master_name, orient in assigned.get("west", []):
        add(name, master_name, orient, core[0], stacked)
    for name, master_name, orient in assigned.get("east", []):
        size = masters[master_name]
        add(name, master_name, orient, core[2] - size["width"], stacked)

    overlaps = [(a["name"], b["name"]) for i, a in enumerate(places) for b in places[i + 1:]
                if a["box"][0] < b["box"][2] and b["box"][0] < a["box"][2]
                and a["box"][1] < b["box"][3] and b["box"][1] < a["box"][3]]
    if overlaps or cursor < core[0] or south_west_end > south_east_start:
        sys.exit(f"error: the macro rows do not fit a core of {width:.2f} um: {overlaps}")

    # ENGINE REGIONS
    north_height = max((core[3] - p["box"][1] for p in places if p["box"][3] >= core[3] - M4_PITCH), default=0.0)
    band = settings_float(settings, "engine_band")
    centre = (core[0] + settings_float(settings, "west_column"), core[1] + south_height + band,
              core[2] - settings_float(settings, "east_column"), core[3] - north_height - band)
    # Engines get the same density as the rest of the logic
    channel_area = sum((min(b[2], core[2]) - max(b[0], core[0])) * (min(b[3], core[3]) - max(b[1], core[1]))
                       for b in channels)
    density = cell_area / (width * height - macro_area - channel_area)
    needed = sum(engine_area.values()) / density
    available = (centre[2] - centre[0]) * (centre[3] - centre[1])
    if needed > available:
        grow = math.sqrt(needed / available)
        middle_x, middle_y = (centre[0] + centre[2]) / 2, (centre[1] + centre[3]) / 2
        half_width, half_height = grow * (centre[2] - centre[0]) / 2, grow * (centre[3] - centre[1]) / 2
        centre = (max(core[0], middle_x - half_width), max(core[1] + south_height, middle_y - half_height),
                  min(core[2], middle_x + half_width), min(core[3] - north_height, middle_y + half_height))
        if needed > 1.001 * (centre[2] - centre[0]) * (centre[3] - centre[1]):
            print("warning: the engines need more room than the core leaves between the macro rows", file=sys.stderr)
    engines = sorted(engine_area, key=natural_key)
    columns = max(1, math.ceil(len(engines) / 2))
    rows = 2 if len(engines) > 1 else 1
    cell_width = (centre[2] - centre[0]) / columns
    cell_height = (centre[3] - centre[1]) / rows
    engine_boxes = []
    for index, engine in enumerate(engines):
        scale = min(1.0, math.sqrt(engine_area[engine] / density / (cell_width * cell_height)))
        column, row = index % columns, rows - 1 - index // columns
        middle_x = centre[0] + (column + 0.5) * cell_width
        middle_y = centre[1] + (row + 0.5) * cell_height
        half_width, half_height = scale * cell_width / 2, scale * cell_height / 2
        engine_boxes.append((engine, tuple(round(v, 3) for v in (middle_x - half_width, middle_y - half_height,
                                                                  middle_x + half_width, middle_y + half_height))))

    # OUTPUTS
    plan = {"die": die, "core": core, "cell_area": round(cell_area, 3), "tap_area": round(tap_area, 3),
            "macro_area": round(macro_area, 3), "swapped_flops": swapped,
            "utilization_pct": round(100 * (cell_area + tap_area + macro_area) / (width * height), 2),
            "macros": places, "channels": channels, "engines": engine_boxes}
    with open(args.json, "w") as output:
        json.dump(plan, output, indent=1)
    with open(args.tcl, "w") as output:
        output.write(f"set die_box {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        output.write(f"set core_box {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        output.write(f"set row_halo_x {max(channel, north_channel):.3f}\n")
        output.write("set macro_places {\n")
        for place in places:
            output.write(f"  {{{{{place['name']}}} {place['orient']} {place['box'][0]} {place['box'][1]}}}\n")
        output.write("}\nset channel_boxes {\n")
        for box in channels:
            output.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        output.write("}\nset engine_boxes {\n")
        for _, box in engine_boxes:
            output.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        output.write("}\n")
    print(f"core {width:.3f} x {height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um, "
          f"cells {cell_area:.0f} um2 after swapping {swapped} flops, taps {tap_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, utilization {plan['utilization_pct']}%, engines {len(engines)}")


if __name__ == "__main__":
    main()
