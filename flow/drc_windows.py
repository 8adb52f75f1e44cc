import argparse
import collections
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db

WINDOW_UM = 10.0


def window_of(gds, columns, rows):
    # The windows split the die evenly into columns and rows of about 10 um.
    # A window file holds the shapes of its window and a margin, clipped,
    # and some layers (boundary, long straps, whole cells) beyond it: the
    # window is found from the centre of the layer with the most shapes among
    # those that span less than one and a half windows.
    layout = klayout.db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if not box.empty() and box.width() < 1.5 * WINDOW_UM and box.height() < 1.5 * WINDOW_UM:
            boxes.append((top.shapes(layer).size(), box))
    if not boxes:
        sys.exit(f"error: {gds} has no layer local to a window")
    die = top.dbbox()
    clip = max(boxes, key=lambda entry: entry[0])[1]
    column = int((clip.center().x - die.left) / (die.width() / columns))
    row = int((clip.center().y - die.bottom) / (die.height() / rows))
    return column, row


def markers(lyrdb):
    counts = collections.Counter()
    root = ElementTree.parse(lyrdb).getroot()
    for item in root.iter("item"):
        words = item.findtext("category", "").strip("' ").split()
        rule = words[0] if words else "(blank name)"
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        counts[rule] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=SIGN-OFF FOLDER")
    parser.add_argument("--columns", type=int, default=16)
    parser.add_argument("--rows", type=int, default=21)
    parser.add_argument("--need", help="windows that must be read, one 'column,row' a line (a revision's changed nets)")
    args = parser.parse_args()

    seen = set()
    for entry in args.run:
        name, folder = entry.split("=", 1)
        folder = pathlib.Path(folder)
        report = json.load(open(folder / "report.json"))
        drc = report["checks"].get("drc")
        if drc is None:
            sys.exit(f"error: {folder} has no drc check")
        figures = drc.get("figures", {})
        gds_files = sorted(folder.glob("drc/window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not gds_files:
            sys.exit(f"error: {folder}/drc has no window")
        windows = []
        rules = collections.Counter()
        for gds in gds_files:
            windows.append(window_of(gds, args.columns, args.rows))
            lyrdb = gds.with_suffix(".lyrdb")
            if not lyrdb.exists():
                sys.exit(f"error: {lyrdb} is missing")
            rules.update(markers(lyrdb))
        # Sign-off's own list: the markers that it counts, inside the windows proper
        listed = collections.Counter()
        violations = folder / "drc" / "violations.txt"
        if not violations.exists():
            sys.exit(f"error: {violations} is missing")
        for line in open(violations):
            if line.strip():
                listed[line.split()[0]] += 1
        new = set(windows) - seen
        seen |= set(windows)
        print(f"{name}: {drc['status']}, {len(windows)} windows ({len(new)} not read before), "
              f"violations {figures.get('drc_violations', {}).get('value')}, "
              f"stock markers {figures.get('drc_stock_markers', {}).get('value')}")
        print("  windows (column, row of 10 um): " + " ".join(f"{x},{y}" for x, y in sorted(windows)))
        print("  sign-off's markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in listed.most_common()))
        print("  window reports' markers by rule, margins included: "
              + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    total = args.columns * args.rows
    print(f"together: {len(seen)} distinct windows of {total}")
    unread = [(x, y) for y in range(args.rows) for x in range(args.columns) if (x, y) not in seen]
    print(f"never read: {len(unread)} windows" + (": " + " ".join(f"{x},{y}" for x, y in unread) if unread else ""))
    if args.need:
        needed = {tuple(int(value) for value in line.split()[0].split(",")) for line in open(args.need) if line.strip()}
        missing = sorted(needed - seen, key=lambda window: (window[1], window[0]))
        print(f"windows with changed nets: {len(needed)}, read {len(needed) - len(missing)}, not read {len(missing)}"
              + (": " + " ".join(f"{x},{y}" for x, y in missing) if missing else ""))


if __name__ == "__main__":
    main()
