import argparse
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from placement_picture import place_text, ring, text_region  # noqa: E402

LONG_SIDE = 1400
TEXT = 2.6
SMALL_TEXT = 1.8
TITLE_TEXT = 3.4
EDGE_BAR = 0.9
GAP = 1.2

# Fill colour of each kind of area, in drawing order
KINDS = [
    ("north_west", 0xc8ecc8, "ingress, context reads, completion"),
    ("memory", 0xffd9b3, "memory port and snapshot"),
    ("south", 0xf6c6c6, "crossbar, lock banks, APB, TAP, BIST"),
    ("channel", 0xe8e8e8, "macro channel, no cells"),
    ("macro", 0x9a9a9a, "SRAM macro"),
    ("engine", 0x7a9fd6, "engine (partition)"),
    ("north", 0x8c564b, "pins to the context band"),
    ("spine", 0xff8c1a, "pins to the memory spine"),
    ("south_pins", 0xd62728, "pins to the crossbar band"),
    ("outline", 0x202020, None),
    ("text", 0x000000, None),
]
FLIPS = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}
OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}


def macro_label(name):
    for pattern, label in ((r"g_context\[(\d+)\]", "ctx {}"), (r"u_header", "header"),
                           (r"g_bank\[(\d+)\]", "bank {}"), (r"^u_completion\.", "cpl"),
                           (r"^u_snapshot\.", "snap")):
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pin-plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    plan = json.load(open(args.plan))
    faces = {group: (edge["edge"] if isinstance(edge, dict) else edge)
             for group, edge in json.load(open(args.pin_plan))["groups"].items()}
    partners = {"dispatch": "north", "context_read": "north", "memory_write": "spine", "memory_read": "spine",
                "snapshot_read": "spine", "completion": "south_pins", "configuration": "south_pins",
                "locks": "south_pins", "clock_reset_scan": "south_pins"}

    layout = db.Layout()
    layout.dbu = 0.001
    um = 1000
    top = layout.create_cell("PLAN")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(KINDS)}
    generator = db.TextGenerator.default_generator()

    def box(values):
        return db.Box(*(round(v * um) for v in values))

    def label(text, x, y, height=TEXT, rotate=False, anchor="center"):
        region = text_region(text, height, generator, layout.dbu)
        top.shapes(layers["text"]).insert(place_text(region, round(x * um), round(y * um), rotate, anchor))

    # REGIONS, CHANNELS, MACROS
    for region, entry in plan["regions"].items():
        for values in entry["boxes"]:
            if values[2] > values[0] and values[3] > values[1]:
                top.shapes(layers[region]).insert(box(values))
    for values in plan["channels"]:
        top.shapes(layers["channel"]).insert(box(values))
    for macro in plan["macros"]:
        top.shapes(layers["macro"]).insert(box(macro["box"]))
        x0, y0, x1, y1 = macro["box"]
        label(macro_label(macro["name"]), (x0 + x1) / 2, (y0 + y1) / 2, SMALL_TEXT, rotate=True)

    # ENGINES AND THEIR PIN EDGES
    for engine in plan["engines"]:
        x0, y0, x1, y1 = engine["box"]
        top.shapes(layers["engine"]).insert(box(engine["box"]))
        flip_x, flip_y = FLIPS[engine["orient"]]
        for group, edge in faces.items():
            if flip_x and edge in ("west", "east") or flip_y and edge in ("north", "south"):
                edge = OPPOSITE[edge]
            bar = {"north": (x0, y1 - EDGE_BAR, x1, y1), "south": (x0, y0, x1, y0 + EDGE_BAR),
                   "west": (x0, y0, x0 + EDGE_BAR, y1), "east": (x1 - EDGE_BAR, y0, x1, y1)}[edge]
            top.shapes(layers[partners[group]]).insert(box(bar))
        index = re.search(r"\[(\d+)\]", engine["name"]).group(1)
        label(f"engine {index} {engine['orient']}", (x0 + x1) / 2, (y0 + y1) / 2)

    # OUTLINE AND PIN SIDES
    die, core = plan["die"], plan["core"]
    top.shapes(layers["outline"]).insert(ring(box(die), round(0.4 * um)))
    top.shapes(layers["outline"]).insert(ring(box(core), round(0.15 * um)))
    label("west: request and completion streams", die[0] - 2 * GAP, (die[1] + die[3]) / 2, TEXT, rotate=True)
    label("east: memory port", die[2] + 2 * GAP + TEXT, (die[1] + die[3]) / 2, TEXT, rotate=True)
    label("south: clocks, APB, TAP and scan", (die[0] + die[2]) / 2, die[1] - 2 * GAP)
    engine = plan["engine"]
    columns = plan["columns"]
    lines = [
        f"marlin_cas_e8 floorplan fit: die {die[2]:.2f} x {die[3]:.2f} um ({plan['die_area_um2']:.0f} um2), "
        f"start {plan['utilization_pct']}%",
        f"engine box {engine['box'][0]:.2f} x {engine['box'][1]:.2f} um, core at {engine['utilization_pct']}%; "
        f"west {columns['west']}, spine {columns['spine']}, port strip {columns['port_strip']} um",
    ]
    for row, text in enumerate(lines):
        height = TITLE_TEXT if row == 0 else TEXT
        label(text, die[0], die[3] + (2 - row) * 1.6 * TITLE_TEXT + GAP, height, anchor="left")

    # LEGEND
    legend_x = die[2] + 4 * GAP + 2 * TEXT
    legend_y = die[3] - TEXT
    for kind, _, text in KINDS:
        if text is None:
            continue
        top.shapes(layers[kind]).insert(box((legend_x, legend_y - TEXT / 2, legend_x + 2 * TEXT, legend_y + TEXT / 2)))
        label(text, legend_x + 3 * TEXT, legend_y, TEXT, anchor="left")
        legend_y -= 1.6 * TEXT

    # IMAGE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for kind, colour, _ in KINDS:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layers[kind])
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour if kind not in ("engine", "macro") else 0x202020
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    extent = top.dbbox().enlarged(GAP * 2, GAP * 2)
    scale = LONG_SIDE / max(extent.width(), extent.height())
    width, height = round(extent.width() * scale), round(extent.height() * scale)
    view.save_image_with_options(args.out, width, height, 0, 2, 0, extent, False)
    print(f"floorplan picture: {args.out}, {width} x {height} px")


if __name__ == "__main__":
    main()
