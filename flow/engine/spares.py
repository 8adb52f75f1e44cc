import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import read_lef, read_settings, settings_float, tcl_list  # noqa: E402

SETTINGS = "flow/engine/settings.tcl"

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def read_boxes(path):
    boxes = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        boxes.append([float(value) for value in fields[:4]] + fields[4:])
    return boxes


def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True, help="row boxes and orientations, um")
    parser.add_argument("--blockages", required=True, help="macros with halo and placement blockages, um")
    parser.add_argument("--cells", required=True, help="scan flops and their clocks")
    parser.add_argument("--places", required=True, help="scan flop places after global placement")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--flops", required=True, help="spare flops and their clocks, for the chains")
    parser.add_argument("--flop-places", required=True)
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    core = json.load(open(args.floorplan))["core"]
    pitch = settings_float(settings, "spare_pitch")
    dense_registers = int(settings["spare_dense_registers"])
    control = [re.compile(pattern) for pattern in tcl_list(settings, "spare_control")]
    data = [re.compile(pattern) for pattern in tcl_list(settings, "spare_data")]
    flavor = settings["spare_flavor"]
    span = int(settings["spare_rows"])
    cluster_list = tcl_list(settings, "spare_cluster")
    cluster = [(cluster_list[k], cluster_list[k + 1], int(cluster_list[k + 2])) for k in range(0, len(cluster_list), 3)]
    platform = settings["platform_dir"]
    masters = read_lef([f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef"])

    rows = read_boxes(args.rows)
    blocked = read_boxes(args.blockages)
    domain = dict(line.rstrip("\n").split("\t") for line in open(args.cells))

    # CONTROL REGISTERS BY SQUARE
    columns = int((core[2] - core[0]) // pitch + 1)
    lines = int((core[3] - core[1]) // pitch + 1)

    def square(x, y):
        return (min(int((x - core[0]) // pitch), columns - 1), min(int((y - core[1]) // pitch), lines - 1))

    control_count = {}
    clock_count = {}
    for line in open(args.places):
        name, x, y = line.rstrip("\n").split("\t")
        key = square(float(x), float(y))
        plain = name.replace("\\", "")
        clocks = clock_count.setdefault(key, {})
        clocks[domain.get(name, "clk")] = clocks.get(domain.get(name, "clk"), 0) + 1
        if any(pattern.search(plain) for pattern in control) and not any(pattern.search(plain) for pattern in data):
            control_count[key] = control_count.get(key, 0) + 1

    # CLUSTER SHAPE
    # The cells of a cluster fill its rows from the widest down, each into the
    # row with the least width so far.
    cells = []
    for role, base, count in cluster:
        for index in range(count):
            cells.append((role, index, f"{base}_ASAP7_75t_{flavor}"))
    rows_fill = [[] for _ in range(span)]
    widths = [0.0] * span
    for cell in sorted(cells, key=lambda cell: -masters[cell[2]]["width"]):
        row = widths.index(min(widths))
        rows_fill[row].append((cell, widths[row]))
        widths[row] += masters[cell[2]]["width"]
    cluster_width = round(max(widths) / SITE_WIDTH + 0.4999) * SITE_WIDTH

    # ROW SPANS
    # A cluster needs span rows that abut, each free over its width.
    rows_by_y = {}
    for row in rows:
        rows_by_y.setdefault(round(row[1], 3), []).append(row)
    row_ys = sorted(rows_by_y)

    def free_span(x, row_index):
        if row_index + span > len(row_ys):
            return False
        for offset in range(span):
            y = row_ys[row_index + offset]
            if not any(row[0] <= x + 1e-6 and x + cluster_width <= row[2] + 1e-6 for row in rows_by_y[y]):
                return False
        box = [x, row_ys[row_index], x + cluster_width, row_ys[row_index] + span * ROW_HEIGHT]
        return not overlaps(box, blocked)

    def place_near(target_x, target_y, limit):
        best = None
        for row_index, y in enumerate(row_ys):
            dy = abs(y + span * ROW_HEIGHT / 2 - target_y)
            if dy > limit:
                continue
            for row in rows_by_y[y]:
                for x in (target_x - cluster_width / 2, row[0], row[2] - cluster_width):
                    x = min(max(x, row[0]), row[2] - cluster_width)
                    x = core[0] + round((x - core[0]) / SITE_WIDTH) * SITE_WIDTH
                    distance = abs(x + cluster_width / 2 - target_x) + dy
                    if distance <= limit and (best is None or distance < best[0]) and free_span(x, row_index):
                        best = (distance, x, row_index)
        return best

    # GRID
    clusters = []
    taken = []
    for line_index in range(lines):
        for column in range(columns):
            x0 = core[0] + column * pitch
            y0 = core[1] + line_index * pitch
            x1 = min(x0 + pitch, core[2])
            y1 = min(y0 + pitch, core[3])
            dense = control_count.get((column, line_index), 0) >= dense_registers
            parts = 2 if dense else 1
            for part_x in range(parts):
                for part_y in range(parts):
                    step_x = (x1 - x0) / parts
                    step_y = (y1 - y0) / parts
                    target = (x0 + (part_x + 0.5) * step_x, y0 + (part_y + 0.5) * step_y)
                    best = place_near(target[0], target[1], (step_x + step_y) / 2)
                    if best is None:
                        continue
                    distance, x, row_index = best
                    box = [x, row_ys[row_index], x + cluster_width, row_ys[row_index] + span * ROW_HEIGHT]
                    if overlaps(box, taken):
                        continue
                    taken.append(box)
                    clocks = clock_count.get((column, line_index), {})
                    clock = max(clocks, key=clocks.get) if clocks else "clk"
                    clusters.append({"index": len(clusters), "square": [column, line_index], "dense": dense,
                                     "target": [round(target[0], 3), round(target[1], 3)],
                                     "origin": [round(x, 3), round(row_ys[row_index], 3)],
                                     "row_index": row_index, "clock": clock})

    # CELLS
    placed = []
    for entry in clusters:
        for offset, row_cells in enumerate(rows_fill):
            y = row_ys[entry["row_index"] + offset]
            orient = next(row[4] for row in rows_by_y[y] if row[0] <= entry["origin"][0] + 1e-6)
            for (role, index, master), x_offset in row_cells:
                name = f"spare_{entry['index']:03d}_{role}_{index}"
                placed.append((name, master, role, entry["index"], round(entry["origin"][0] + x_offset, 3), y, orient))

    # FLOPS FOR EQUAL SEGMENTS
    # The scan flops and one spare flop a cluster seldom divide into equal
    # segments. The clusters of the squares with the most control registers
    # take one flop more each, beside their first row, until they do.
    segments = int(settings["scan_chain_count"])
    flop_role = next((role, base) for role, base, _ in cluster if role == "flop")
    flop_master = f"{flop_role[1]}_ASAP7_75t_{flavor}"
    flop_width = masters[flop_master]["width"]
    flops_each = sum(count for role, _, count in cluster if role == "flop")
    extra = -(len(domain) + flops_each * len(clusters)) % segments
    ranked = sorted(clusters, key=lambda entry: (-control_count.get(tuple(entry["square"]), 0), entry["index"]))
    if extra > len(ranked):
        raise SystemExit(f"error: {extra} extra spare flops for {len(ranked)} clusters")
    for entry in ranked[:extra]:
        y = row_ys[entry["row_index"]]
        orient = next(row[4] for row in rows_by_y[y] if row[0] <= entry["origin"][0] + 1e-6)
        x = entry["origin"][0] + cluster_width
        if x + flop_width > max(row[2] for row in rows_by_y[y]) or overlaps([x, y, x + flop_width, y + ROW_HEIGHT], taken):
            x = entry["origin"][0] - flop_width
        x = core[0] + round((x - core[0]) / SITE_WIDTH) * SITE_WIDTH
        taken.append([x, y, x + flop_width, y + ROW_HEIGHT])
        entry["extra_flops"] = 1
        name = f"spare_{entry['index']:03d}_flop_{flops_each}"
        placed.append((name, flop_master, "flop", entry["index"], round(x, 3), y, orient))

    # REACH
    # The largest distance from a free point of the rows to the centre of the
    # nearest cluster, on a 1 um raster.
    centres = [(entry["origin"][0] + cluster_width / 2, entry["origin"][1] + span * ROW_HEIGHT / 2) for entry in clusters]
    farthest = (0.0, None)
    for y in row_ys[::4]:
        for row in rows_by_y[y]:
            x = row[0]
            while x <= row[2]:
                if not overlaps([x, y, x + 0.01, y + 0.01], blocked):
                    nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                    if nearest > farthest[0]:
                        farthest = (nearest, [round(x, 2), round(y, 2)])
                x += 1.0

    with open(args.tcl, "w") as output:
        output.write("# Generated by flow/engine/spares.py from the global placement\n")
        output.write("set spare_cells {\n")
        for name, master, role, index, x, y, orient in placed:
            output.write(f"  {{{name} {master} {role} {index} {x:.3f} {y:.3f} {orient}}}\n")
        output.write("}\n")
        output.write("set spare_clusters {\n")
        for entry in clusters:
            output.write(f"  {{{entry['index']} {entry['clock']}}}\n")
        output.write("}\n")

    with open(args.flops, "w") as flops, open(args.flop_places, "w") as flop_places:
        for name, master, role, index, x, y, orient in placed:
            if role == "flop":
                flops.write(f"{name}\t{clusters[index]['clock']}\n")
                flop_places.write(f"{name}\t{x + masters[master]['width'] / 2:.3f}\t{y + ROW_HEIGHT / 2:.3f}\n")

    by_role = {}
    for name, master, role, *_ in placed:
        by_role[role] = by_role.get(role, 0) + 1
    summary = {
        "pitch_um": pitch, "clusters": len(clusters), "dense_clusters": sum(1 for entry in clusters if entry["dense"]),
        "dense_squares": sorted({tuple(entry["square"]) for entry in clusters if entry["dense"]}),
        "cells": len(placed), "by_role": by_role, "cluster_width_um": round(cluster_width, 3),
        "farthest_row_point_um": round(farthest[0], 2), "farthest_point": farthest[1],
        "scan_flops": len(domain), "extra_flops": extra,
        "chain_flops": len(domain) + sum(1 for item in placed if item[2] == "flop"),
        "clusters_list": clusters,
    }
    json.dump(summary, open(args.json, "w"), indent=1)
    print(f"{len(placed)} spare cells in {len(clusters)} clusters ({summary['dense_clusters']} dense), "
          f"every free row point within {farthest[0]:.1f} um of a cluster centre")


if __name__ == "__main__":
    main()
