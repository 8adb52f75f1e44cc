import argparse
import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import kit_lefs, placed_box, read_def, read_lef, read_settings, tcl_list  # noqa: E402
from placement_picture import place_text, ring, text_region  # noqa: E402

SETTINGS = "flow/e8/settings.tcl"

# Routing layers of the kit: direction and pitch in um
LAYERS = {"M2": ("h", 0.036), "M3": ("v", 0.036), "M4": ("h", 0.048), "M5": ("v", 0.048),
          "M6": ("h", 0.064), "M7": ("v", 0.064)}
# Layers that a block closes: the SRAMs up to M4, the engine up to M5
BLOCKED = {"engine": ("M2", "M3", "M4", "M5"), "sram": ("M2", "M3", "M4")}

# Colour of each band of use, from its lower bound
BANDS = [(0.0, 0xffffff), (0.3, 0xdceefb), (0.5, 0x9fd0f5), (0.7, 0xffe08a), (0.85, 0xff9a3c), (1.0, 0xd7191c),
         (1.25, 0x6a0d4f)]
LONG_SIDE = 1400
TEXT = 3.0


def strap_share(settings, name):
    words = settings["_tcl"].splitlist(settings[name])
    strap = dict(zip(words[0::2], (float(value) for value in words[1::2])))
    return 2 * strap["width"] / strap["pitch"]


def read_guides(path, units):
    nets = collections.defaultdict(list)
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in ("(", ")"):
            name = words[0]
        elif len(words) == 5 and words[4] in LAYERS:
            nets[name].append((words[4], *(int(value) / units for value in words[:4])))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Draw the use of routing tracks by the global routes, per gcell.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout the guides were made on")
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(SETTINGS)
    design = read_def(args.def_path)
    units = design["units"]
    masters = read_lef([*kit_lefs(settings), args.engine_lef])
    engine_master = settings["engine_master"]
    macro_masters = set(tcl_list(settings, "macro_masters"))
    die = [value / units for value in design["die"]]
    guides = read_guides(args.guides, units)

    # GCELL GRID
    # The guides are whole gcells; the smallest guide side is the gcell.
    gcell = min(min(x1 - x0, y1 - y0) for boxes in guides.values() for _, x0, y0, x1, y1 in boxes)
    columns = int(die[2] / gcell + 0.5)
    rows = int(die[3] / gcell + 0.5)

    # CAPACITY
    # Tracks of each layer through a gcell, less the share of the supply
    # straps, and none where a block closes the layer.
    shares = {"M5": strap_share(settings, "m5_strap"), "M6": strap_share(settings, "m6_strap"),
              "M7": strap_share(settings, "m7_strap")}
    blocked = collections.defaultdict(set)
    blocks = []
    for name, component in design["components"].items():
        kind = "engine" if component["master"] == engine_master else \
            "sram" if component["master"] in macro_masters else None
        if kind is None or component["x"] is None:
            continue
        box = [value / units for value in placed_box(component, masters[component["master"]], units)]
        blocks.append((kind, name, box))
        for column in range(int(box[0] / gcell), min(columns, int(box[2] / gcell + 0.999))):
            for row in range(int(box[1] / gcell), min(rows, int(box[3] / gcell + 0.999))):
                blocked[(column, row)].update(BLOCKED[kind])
                if kind == "engine":
                    blocked[(column, row)].add("engine")

    def capacity(cell, direction):
        total = 0.0
        for layer, (layer_direction, pitch) in LAYERS.items():
            if layer_direction != direction or layer in blocked[cell]:
                continue
            share = shares.get(layer, 0.0) * (2 if layer == "M6" and "engine" in blocked[cell] else 1)
            total += gcell / pitch * (1 - share)
        return total

    # USE
    # Each net counts once on each layer in each gcell that its guides cover.
    use = {"h": collections.Counter(), "v": collections.Counter()}
    for boxes in guides.values():
        covered = set()
        for layer, x0, y0, x1, y1 in boxes:
            for column in range(int(x0 / gcell + 0.5), int(x1 / gcell + 0.5)):
                for row in range(int(y0 / gcell + 0.5), int(y1 / gcell + 0.5)):
                    covered.add((layer, column, row))
        for layer, column, row in covered:
            use[LAYERS[layer][0]][(column, row)] += 1

    ratios = {}
    for direction in ("h", "v"):
        for cell, count in use[direction].items():
            room = capacity(cell, direction)
            ratio = count / room if room > 0 else 2.0
            ratios[cell] = max(ratios.get(cell, 0.0), ratio)
    over = sum(1 for ratio in ratios.values() if ratio > 1.0)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    um = 1000
    top = layout.create_cell("CONGESTION")
    generator = db.TextGenerator.default_generator()
    band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    regions = [db.Region() for _ in BANDS]
    for (column, row), ratio in ratios.items():
        band = max(index for index, (low, colour) in enumerate(BANDS) if ratio >= low)
        regions[band].insert(db.Box(round(column * gcell * um), round(row * gcell * um),
                                    round((column + 1) * gcell * um), round((row + 1) * gcell * um)))
    for layer, region in zip(band_layers, regions):
        top.shapes(layer).insert(region.merged())
    die_box = db.Box(0, 0, round(die[2] * um), round(die[3] * um))
    top.shapes(outline_layer).insert(ring(die_box, round(0.3 * um)))
    for kind, name, box in blocks:
        shape = db.Box(*(round(value * um) for value in box))
        top.shapes(outline_layer).insert(ring(shape, round((0.4 if kind == "engine" else 0.25) * um)))
        if kind == "engine":
            label = text_region(f"engine {name.split('[', 1)[1].split(']', 1)[0]}", 4.0, generator, layout.dbu)
            top.shapes(text_layer).insert(place_text(label, shape.center().x, shape.center().y))
    title = text_region(args.title, 3.4, generator, layout.dbu)
    top.shapes(text_layer).insert(place_text(title, die_box.center().x, die_box.top + round(6 * um)))
    subtitle = text_region(f"gcell {gcell:.2f} um, {len(ratios)} gcells routed, {over} over their free tracks",
                           2.6, generator, layout.dbu)
    top.shapes(text_layer).insert(place_text(subtitle, die_box.center().x, die_box.top + round(2.5 * um)))

    # LEGEND
    left = die_box.right + round(6 * um)
    row_y = die_box.top - round(4 * um)
    swatch = round(TEXT * um)
    for (low, colour), layer, upper in zip(BANDS, band_layers, [*(band[0] for band in BANDS[1:]), None]):
        top.shapes(layer).insert(db.Box(left, row_y - swatch // 2, left + swatch, row_y + swatch // 2))
        top.shapes(outline_layer).insert(ring(db.Box(left, row_y - swatch // 2, left + swatch, row_y + swatch // 2),
                                              round(0.1 * um)))
        label = f"{low * 100:.0f}% and more" if upper is None else f"{low * 100:.0f} to {upper * 100:.0f}%"
        top.shapes(text_layer).insert(place_text(text_region(label, TEXT, generator, layout.dbu),
                                                 left + swatch + round(2 * um), row_y, anchor="left"))
        row_y -= round(1.6 * TEXT * um)
    for line in ("nets over free tracks in", "each gcell, the busier", "of the two directions;",
                 "supply straps and blocks", "taken off the tracks"):
        top.shapes(text_layer).insert(place_text(text_region(line, TEXT * 0.8, generator, layout.dbu),
                                                 left, row_y, anchor="left"))
        row_y -= round(1.4 * TEXT * um)

    # IMAGE
    colours = dict(zip(band_layers, (colour for low, colour in BANDS)))
    colours[outline_layer] = 0x000000
    colours[text_layer] = 0x000000
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for layer in [*band_layers, outline_layer, text_layer]:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    extent = top.dbbox().enlarged(2, 2)
    scale = LONG_SIDE / max(extent.width(), extent.height())
    width, height = round(extent.width() * scale), round(extent.height() * scale)
    view.save_image_with_options(args.out, width, height, 0, 2, 0, extent, False)
    worst = sorted(ratios.items(), key=lambda item: -item[1])[:5]
    print(f"congestion picture: {args.out}, {width} x {height} px, gcell {gcell:.2f} um, {over} of {len(ratios)} "
          f"gcells over their free tracks; busiest: " +
          ", ".join(f"{ratio * 100:.0f}% at ({column * gcell:.1f}, {row * gcell:.1f})"
                    for (column, row), ratio in worst))


if __name__ == "__main__":
    main()
