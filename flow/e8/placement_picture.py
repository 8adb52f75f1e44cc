import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import kit_lefs, placed_box, read_def, read_lef, read_settings, tcl_list  # noqa: E402
from placement_picture import (FONT_ADVANCE, FONT_HEIGHT, NAMED_UNITS, PORT_GROUPS, SPARE, TAP,  # noqa: E402
                               macro_role, net_members, place_text, ring, spread_units, text_length, text_region)

SETTINGS = "flow/e8/settings.tcl"

# UNITS
# The top's own units in legend order, which also breaks ties between units
# of equal vote. The engines are blocks here and are drawn as named boxes.
UNITS = [
    ("lock banks and crossbar", 0xd62728),
    ("ingress and dispatcher", 0x3cb83c),
    ("completion", 0xa8a800),
    ("memory port", 0xff8c1a),
    ("memory port row stages", 0x8a3ffc),
    ("context store", 0x8c564b),
    ("snapshot", 0xf06cc8),
    ("APB registers", 0xf2c500),
    ("BIST, TAP and wrappers", 0x2b2b7a),
    ("clock tree", 0x262626),
    ("engine clock taps", 0x00a0ff),
    ("resets, scan and port buffers", 0x767676),
    ("spare cells", 0x00e0a8),
    ("tap cells", 0xd4d4d4),
    ("other", 0xa0a0a0),
]
UNIT_ORDER = {name: index for index, (name, colour) in enumerate(UNITS)}
ENGINE_FILL = 0xc6d7f0
ROW_STAGE = re.compile(r"^u_mem_port\.g_row\\?\[")

LONG_SIDE = 1600
TEXT = 3.0
ENGINE_TEXT = 5.0
MACRO_TEXT = 3.2
TITLE_TEXT = 4.0
PIN_BAR = 1.2
SPARE_MARK = 0.54
GAP = 1.2


def cell_kind(name):
    if SPARE.match(name):
        return "spare cells"
    if TAP.match(name):
        return "tap cells"
    if name.startswith("engine_tap"):
        return "engine clock taps"
    for pattern, unit in NAMED_UNITS:
        if pattern.search(name):
            return unit
    return None


def engine_label(name):
    number = name.split("[", 1)[1].split("]", 1)[0]
    return f"engine {number}"


def main():
    parser = argparse.ArgumentParser(description="Draw the top's placement with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(SETTINGS)
    masters = read_lef([*kit_lefs(settings), args.engine_lef])
    engine_master = settings["engine_master"]
    design = read_def(args.def_path)
    units = design["units"]
    fill_cells = set(tcl_list(settings, "fill_cells"))

    # CELLS BY UNIT
    cells = {}
    macros = {}
    engines = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["master"] in fill_cells or component["x"] is None:
            continue
        box = placed_box(component, master, units)
        if component["master"] == engine_master:
            engines[name] = (box, component["orient"])
        elif master["class"].startswith("BLOCK"):
            macros[name] = box
        else:
            cells[name] = box
    kinds = {name: cell_kind(name) for name in [*cells, *macros]}
    netlist_cells = {name for name, kind in kinds.items() if kind not in ("spare cells", "tap cells")}
    members = net_members(netlist_cells, design["nets"])
    seeds = {}
    carriers = set()
    for name in netlist_cells:
        if kinds[name] in (None, "clock tree", "engine clock taps", "resets, scan and port buffers"):
            carriers.add(name)
        else:
            seeds[name] = kinds[name]
    spread = spread_units(members, seeds, carriers)
    colour_unit = {}
    for name in cells:
        colour_unit[name] = kinds[name] or spread.get(name) or "other"
        if ROW_STAGE.match(name):
            colour_unit[name] = "memory port row stages"
    counts = collections.Counter(colour_unit.values())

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
    engine_layer = layout.layer(99, 0)
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    colours[engine_layer] = ENGINE_FILL
    colours[macro_layer] = 0xececec
    colours[outline_layer] = 0x000000
    colours[text_layer] = 0x000000

    mark = round(SPARE_MARK * um)
    for name, box in cells.items():
        box = db.Box(*box)
        if colour_unit[name] in ("spare cells", "engine clock taps"):
            box = box.enlarged(max(0, (mark - box.width()) // 2), max(0, (mark - box.height()) // 2))
        top.shapes(layers[colour_unit[name]]).insert(box)

    # ENGINES AND MACROS
    for name, (box, orient) in engines.items():
        box = db.Box(*box)
        top.shapes(engine_layer).insert(box)
        top.shapes(outline_layer).insert(ring(box, round(0.5 * um)))
        label = text_region(f"{engine_label(name)} {orient}", ENGINE_TEXT, generator, layout.dbu)
        top.shapes(text_layer).insert(place_text(label, box.center().x, box.center().y))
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
            half = round(text_length(label, TEXT) * um / 2)
            centre = max(die.bottom + half, min(die.top - half, (low + high) // 2))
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
    title = text_region(args.title, TITLE_TEXT, generator, layout.dbu)
    top.shapes(text_layer).insert(place_text(title, die.center().x, die.top + round((GAP + TITLE_TEXT) * um)))

    # LEGEND
    outer = bar + round(GAP * um) + 2 * text_step + text_step // 2
    legend_left = die.right + outer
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
    for layer, label in ((engine_layer, "engine partition"), (macro_layer, "SRAM macro")):
        swatch_box = db.Box(legend_left, row_y - swatch // 2, legend_left + swatch, row_y + swatch // 2)
        top.shapes(layer).insert(swatch_box)
        top.shapes(outline_layer).insert(ring(swatch_box, round(0.35 * um)))
        text = text_region(label, TEXT, generator, layout.dbu)
        top.shapes(text_layer).insert(place_text(text, legend_left + swatch + round(2 * GAP * um), row_y,
                                                 anchor="left"))
        row_y -= round(1.6 * TEXT * um)

    # IMAGE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for layer in [engine_layer, *layers.values(), macro_layer, outline_layer, text_layer]:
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
    print(f"placement picture: {args.out}, {width} x {height} px, {len(cells)} cells, {len(engines)} engines, "
          f"{len(macros)} macros")
    for unit, colour in UNITS:
        print(f"  {unit:30s} {counts.get(unit, 0)}")


if __name__ == "__main__":
    main()
