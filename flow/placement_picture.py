import argparse
import collections
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

from layout_data import kit_lefs, placed_box, read_def, read_lef, read_settings, tcl_list

# UNITS
# Legend order, which also breaks ties between units of equal vote
UNITS = [
    ("engine 0", 0x1f4fb0),
    ("engine 1", 0x22b5d4),
    ("engine 2", 0x7b4fc9),
    ("engine 3", 0xc090f5),
    ("lock banks and crossbar", 0xd62728),
    ("ingress and dispatcher", 0x3cb83c),
    ("completion", 0xa8a800),
    ("memory port", 0xff8c1a),
    ("context store", 0x8c564b),
    ("snapshot", 0xf06cc8),
    ("APB registers", 0xf2c500),
    ("BIST, TAP and wrappers", 0x2b2b7a),
    ("clock tree", 0x262626),
    ("resets, scan and port buffers", 0x767676),
    ("spare cells", 0x00e0a8),
    ("tap cells", 0xd4d4d4),
    ("other", 0xa0a0a0),
]
UNIT_ORDER = {name: index for index, (name, color) in enumerate(UNITS)}
ENGINE = re.compile(r"^g_engine\[(\d+)\]\.")

# First match wins. The wrapper registers of each SRAM belong to the BIST,
# the wrapper's macro and tie cells to the unit that owns the SRAM.
NAMED_UNITS = [
    (re.compile(r"\.u_sram\.(?!g_\d+x\d+\.u_macro)"), "BIST, TAP and wrappers"),
    (re.compile(r"^(g_bank\[\d+\]|u_lock_xbar)\."), "lock banks and crossbar"),
    (re.compile(r"^(u_ingress|u_dispatcher)\."), "ingress and dispatcher"),
    (re.compile(r"^u_completion\."), "completion"),
    (re.compile(r"^u_mem_port\."), "memory port"),
    (re.compile(r"^u_ctx_store\."), "context store"),
    (re.compile(r"^u_snapshot\."), "snapshot"),
    (re.compile(r"^u_apb_regs\."), "APB registers"),
    (re.compile(r"^(u_mbist|u_tap)\."), "BIST, TAP and wrappers"),
    (re.compile(r"^(clkbuf_|clk_root|macro_clkbuf)"), "clock tree"),
    (re.compile(r"^(u_core_reset|u_apb_reset)\."), "resets, scan and port buffers"),
    (re.compile(r"^(scan_lockup_|scan_out_gate_|input\d+$|output\d+$)"), "resets, scan and port buffers"),
    (re.compile(r"_port\d+$"), "resets, scan and port buffers"),
]
SPARE = re.compile(r"^spare_")
TAP = re.compile(r"^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)")

# Synthesis names only the registers. Combinational cells, the buffers of
# timing and hold repair and the few top-level registers take the unit of
# the cells nearest to them through the netlist. Clock tree and port
# buffers pass a unit on but keep their own class.
FANOUT_LIMIT = 48                      # more pins: unbuffered clocks, resets and test controls

# PORT GROUPS
# Label, pin patterns, unit colour of the pin bar, label row
PORT_GROUPS = [
    ("request stream", ["req_*"], "ingress and dispatcher", 1),
    ("completion stream", ["rsp_*"], "completion", 1),
    ("AW", ["mem_aw*"], "memory port", 1),
    ("W", ["mem_w*"], "memory port", 1),
    ("B", ["mem_b*"], "memory port", 1),
    ("AR", ["mem_ar*"], "memory port", 1),
    ("R", ["mem_r*"], "memory port", 1),
    ("APB", ["pclk", "presetn", "apb_*"], "APB registers", 1),
    ("clk, rst_n", ["clk", "rst_n"], "clock tree", 2),
    ("TAP and scan", ["tck", "trst_n", "tap_*", "scan_*"], "BIST, TAP and wrappers", 1),
]
EDGE_TITLES = {
    "west": "west: request and completion streams",
    "east": "east: memory port (AXI4 manager)",
    "south": "south: clocks, APB, TAP and scan",
    "north": "north: no ports",
}

# DRAWING SIZES
# In micrometres on the die, but for the image's long side in pixels. The
# std font's capitals are 0.7 units high at magnification 1 and advance 0.6
# units a character.
LONG_SIDE = 1600
TEXT = 3.0
MACRO_TEXT = 3.2
TITLE_TEXT = 4.0
PIN_BAR = 1.2
SPARE_MARK = 0.54
GAP = 1.2
FONT_HEIGHT = 0.7
FONT_ADVANCE = 0.6


def named_unit(name):
    engine = ENGINE.match(name)
    if engine:
        return f"engine {engine.group(1)}"
    for pattern, unit in NAMED_UNITS:
        if pattern.search(name):
            return unit
    return None


def macro_role(name):
    for pattern, role in ((r"g_context\[(\d+)\]", "ctx {}"), (r"u_header", "ctx header"),
                          (r"g_bank\[(\d+)\]", "lock bank {}"), (r"^u_completion\.", "completion"),
                          (r"^u_snapshot\.", "snapshot")):
        match = re.search(pattern, name)
        if match:
            return role.format(*match.groups())
    return name


def cell_kind(name):
    if SPARE.match(name):
        return "spare cells"
    if TAP.match(name):
        return "tap cells"
    return named_unit(name)


# UNIT BY NETLIST DISTANCE
# Each round, a cell still without a unit takes the unit most common among
# its neighbours that have one, until no cell changes.
def net_members(cells, nets):
    members = []
    for connections in nets.values():
        names = [name for name, pin in connections if name != "PIN" and name in cells]
        if 1 < len(names) <= FANOUT_LIMIT:
            members.append(names)
    return members


def spread_units(members, seeds, carriers):
    unit = dict(seeds)
    while True:
        votes = collections.defaultdict(collections.Counter)
        for names in members:
            known = [unit[name] for name in names if name in unit]
            if not known:
                continue
            for name in names:
                if name not in unit and name in carriers:
                    votes[name].update(known)
        if not votes:
            return unit
        for name, count in votes.items():
            unit[name] = min(count, key=lambda key: (-count[key], UNIT_ORDER[key]))


# Why a cell found no unit: it drives spare cells alone, it sits in a group
# of such cells that reaches only ports (the tie-offs of constant outputs),
# or every net of it is wider than the fan-out limit.
def unattributed_causes(colour_unit, nets, kinds):
    neighbours = collections.defaultdict(set)
    narrow = collections.defaultdict(set)
    on_port = set()
    for connections in nets.values():
        names = [name for name, pin in connections if name in kinds]
        for name in names:
            if colour_unit.get(name) == "other":
                neighbours[name].update(names)
                if len(names) <= FANOUT_LIMIT:
                    narrow[name].update(names)
                if any(name == "PIN" for name, pin in connections):
                    on_port.add(name)
    group_on_port = {}
    for name in neighbours:
        if name in group_on_port:
            continue
        group = {name}
        queue = [name]
        while queue:
            for other in neighbours[queue.pop()]:
                if other not in group and colour_unit.get(other) == "other":
                    group.add(other)
                    queue.append(other)
        closed = all(colour_unit.get(other) == "other" for member in group for other in neighbours[member])
        for member in group:
            group_on_port[member] = closed and bool(group & on_port)
    causes = collections.defaultdict(list)
    for name, unit in colour_unit.items():
        if unit != "other":
            continue
        others = neighbours[name] - {name}
        if others and all(kinds[other] == "spare cells" for other in others):
            causes["driving spare cells alone"].append(name)
        elif group_on_port.get(name):
            causes["reaching ports alone"].append(name)
        elif not narrow[name] - {name}:
            causes[f"on nets of more than {FANOUT_LIMIT} cells alone"].append(name)
        else:
            causes["joined only to cells without a unit"].append(name)
    return causes


def text_region(text, height, generator, dbu):
    region = generator.text(text.upper(), dbu, height / FONT_HEIGHT)
    box = region.bbox()
    return region.moved(-box.left, -box.bottom)


def text_length(text, height):
    return len(text) * FONT_ADVANCE * height / FONT_HEIGHT


def place_text(region, x, y, rotate=False, anchor="center"):
    if rotate:
        region = region.transformed(db.Trans(db.Trans.R90))
        box = region.bbox()
        region = region.moved(-box.left, -box.bottom)
    box = region.bbox()
    dx = {"center": -box.width() // 2, "left": 0, "right": -box.width()}[anchor]
    return region.moved(x + dx, y - box.height() // 2)


def ring(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def main():
    parser = argparse.ArgumentParser(description="Draw the placement with the cells coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings()
    masters = read_lef(kit_lefs(settings))
    design = read_def(args.def_path)
    units = design["units"]
    fill_cells = set(tcl_list(settings, "fill_cells"))

    # CELLS BY UNIT
    cells = {}
    macros = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["master"] in fill_cells or component["x"] is None:
            continue
        box = placed_box(component, master, units)
        if master["class"].startswith("BLOCK"):
            macros[name] = box
        else:
            cells[name] = box
    # Spare cells are tied off and tap cells have no signal pins, so
    # neither joins the netlist search.
    kinds = {name: cell_kind(name) for name in [*cells, *macros]}
    netlist_cells = {name for name, kind in kinds.items() if kind not in ("spare cells", "tap cells")}
    members = net_members(netlist_cells, design["nets"])
    seeds = {}
    carriers = set()
    for name in netlist_cells:
        if kinds[name] in (None, "clock tree", "resets, scan and port buffers"):
            carriers.add(name)
        else:
            seeds[name] = kinds[name]
    spread = spread_units(members, seeds, carriers)
    colour_unit = {}
    sources = collections.Counter()
    for name in cells:
        unit = kinds[name]
        if unit is None:
            unit = spread.get(name)
            sources["by netlist" if unit else "unattributed"] += 1
        else:
            sources["by name"] += 1
        colour_unit[name] = unit or "other"
    counts = collections.Counter(colour_unit.values())
    unattributed = unattributed_causes(colour_unit, design["nets"], kinds)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("PICTURE")
    generator = db.TextGenerator.default_generator()
    um = units
    layers = {}
    colours = {}
    for index, (unit, colour) in enumerate(UNITS):
        layers[unit] = layout.layer(index + 1, 0)
        colours[layers[unit]] = colour
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    colours[macro_layer] = 0xececec
    colours[outline_layer] = 0x000000
    colours[text_layer] = 0x000000

    # Spare cells are drawn at least SPARE_MARK wide and high, so that a
    # single one can be seen.
    mark = round(SPARE_MARK * um)
    for name, box in cells.items():
        box = db.Box(*box)
        if colour_unit[name] == "spare cells":
            box = box.enlarged(max(0, (mark - box.width()) // 2), max(0, (mark - box.height()) // 2))
        top.shapes(layers[colour_unit[name]]).insert(box)

    # MACROS
    for name, box in macros.items():
        box = db.Box(*box)
        top.shapes(macro_layer).insert(box)
        top.shapes(outline_layer).insert(ring(box, round(0.35 * um)))
        role = macro_role(name)
        vertical = box.height() > box.width()
        long_side = (box.height() if vertical else box.width()) / um
        short_side = (box.width() if vertical else box.height()) / um
        height = min(MACRO_TEXT, 0.6 * short_side, 0.95 * long_side / (len(role) * FONT_ADVANCE / FONT_HEIGHT))
        label = text_region(role, height, generator, layout.dbu)
        top.shapes(text_layer).insert(place_text(label, box.center().x, box.center().y, rotate=vertical))

    # DIE AND PORTS
    die = db.Box(*design["die"])
    top.shapes(outline_layer).insert(ring(die, round(0.25 * um)))
    text_step = round((TEXT + GAP) * um)
    bar = round(PIN_BAR * um)
    row_offset = {1: bar + round(GAP * um) + text_step // 2, 2: bar + round(GAP * um) + 3 * text_step // 2}
    for label, patterns, unit, row in PORT_GROUPS:
        pins = [pin for name, pin in design["pins"].items()
                if pin["x"] is not None and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not pins:
            continue
        xs = [pin["x"] for pin in pins]
        ys = [pin["y"] for pin in pins]
        distances = {"west": min(xs) - die.left, "east": die.right - max(xs),
                     "south": min(ys) - die.bottom, "north": die.top - max(ys)}
        edge = min(distances, key=distances.get)
        text = text_region(label, TEXT, generator, layout.dbu)
        if edge in ("west", "east"):
            low, high = min(ys), max(ys)
            span = db.Box(die.left - bar, low, die.left, high) if edge == "west" else \
                db.Box(die.right, low, die.right + bar, high)
            centre = (low + high) // 2
            half = round(text_length(label, TEXT) * um / 2)
            centre = max(die.bottom + half, min(die.top - half, centre))
            x = die.left - row_offset[row] if edge == "west" else die.right + row_offset[row]
            region = place_text(text, x, centre, rotate=True)
        else:
            low, high = min(xs), max(xs)
            span = db.Box(low, die.bottom - bar, high, die.bottom) if edge == "south" else \
                db.Box(low, die.top, high, die.top + bar)
            y = die.bottom - row_offset[row] if edge == "south" else die.top + row_offset[row]
            region = place_text(text, (low + high) // 2, y)
        top.shapes(layers[unit]).insert(span.enlarged(0, round(0.05 * um)) if edge in ("west", "east")
                                         else span.enlarged(round(0.05 * um), 0))
        top.shapes(text_layer).insert(region)

    # EDGE TITLES
    # One row outside the port labels of each edge
    outer = bar + round(GAP * um) + 2 * text_step + text_step // 2
    for edge, title in EDGE_TITLES.items():
        text = text_region(title, TEXT, generator, layout.dbu)
        if edge == "west":
            region = place_text(text, die.left - outer, die.center().y, rotate=True)
        elif edge == "east":
            region = place_text(text, die.right + outer, die.center().y, rotate=True)
        elif edge == "south":
            region = place_text(text, die.center().x, die.bottom - outer)
        else:
            region = place_text(text, die.center().x, die.top + round(GAP * um) + text_step // 2)
        top.shapes(text_layer).insert(region)
    title = text_region(args.title, TITLE_TEXT, generator, layout.dbu)
    title_y = die.top + round(GAP * um) + text_step + round((TITLE_TEXT + 2 * GAP) * um / 2)
    top.shapes(text_layer).insert(place_text(title, die.center().x, title_y))

    # LEGEND
    legend_left = die.right + outer + text_step
    row_y = die.top - text_step
    swatch = round(TEXT * um)
    widest = max(text_length(unit, TEXT) for unit, colour in UNITS)
    number_right = legend_left + swatch + round((2 * GAP + widest + text_length("000000", TEXT)) * um)
    for unit, colour in UNITS:
        top.shapes(layers[unit]).insert(db.Box(legend_left, row_y - swatch // 2, legend_left + swatch,
                                               row_y + swatch // 2))
        text = text_region(unit, TEXT, generator, layout.dbu)
        top.shapes(text_layer).insert(place_text(text, legend_left + swatch + round(2 * GAP * um), row_y,
                                                 anchor="left"))
        number = text_region(str(counts.get(unit, 0)), TEXT, generator, layout.dbu)
        top.shapes(text_layer).insert(place_text(number, number_right, row_y, anchor="right"))
        row_y -= round(1.6 * TEXT * um)
    top.shapes(macro_layer).insert(db.Box(legend_left, row_y - swatch // 2, legend_left + swatch,
                                          row_y + swatch // 2))
    top.shapes(outline_layer).insert(ring(db.Box(legend_left, row_y - swatch // 2, legend_left + swatch,
                                                 row_y + swatch // 2), round(0.35 * um)))
    text = text_region("SRAM macro", TEXT, generator, layout.dbu)
    top.shapes(text_layer).insert(place_text(text, legend_left + swatch + round(2 * GAP * um), row_y, anchor="left"))
    row_y -= round(2.4 * TEXT * um)
    for line in ("fill cells left out (white).", "logic and repair buffers", "without a unit name take",
                 "the unit most common on", "their nets, nearest first.", "spare cells drawn at least",
                 f"{SPARE_MARK} um square."):
        text = text_region(line, TEXT * 0.8, generator, layout.dbu)
        top.shapes(text_layer).insert(place_text(text, legend_left, row_y, anchor="left"))
        row_y -= round(1.4 * TEXT * um)

    # IMAGE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for layer in [*layers.values(), macro_layer, outline_layer, text_layer]:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    extent = top.dbbox().enlarged(GAP * 2, GAP * 2)
    scale = LONG_SIDE / max(extent.width(), extent.height())
    width = round(extent.width() * scale)
    height = round(extent.height() * scale)
    view.save_image_with_options(args.out, width, height, 0, 2, 0, extent, False)
    print(f"placement picture: {args.out}, {width} x {height} px, {len(cells)} cells, {len(macros)} macros")
    print("  unit " + ", ".join(f"{source} {count}" for source, count in sorted(sources.items())))
    for unit, colour in UNITS:
        print(f"  {unit:30s} {counts.get(unit, 0)}")
    for cause, names in sorted(unattributed.items()):
        print(f"  other, {cause}: {len(names)} ({', '.join(sorted(names)[:3])})")


if __name__ == "__main__":
    main()
