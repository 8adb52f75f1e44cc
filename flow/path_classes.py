#!/usr/bin/env python3
"""Setup endpoints by path class, from the tables of flow/path_classes.tcl.

Each table holds one stage's endpoints within 150 ps of failing, one path an
endpoint, for every mode at SS. A path's class follows from its start and end
names; the worst slack and the count of each class are printed, one column a
stage, as a reStructuredText table.
"""
import argparse
import csv
import re
import sys

# (class, test): the first class whose test holds takes the path
CLASSES = [
    ("test modes (shift, capture)", lambda m, s, e: m in ("shift", "capture")),
    ("macro outputs", lambda m, s, e: "u_macro/" in s),
    ("sorter insertion", lambda m, s, e: ".u_sorter." in e or ".u_sorter." in s),
    ("lock crossbar and banks", lambda m, s, e: any(k in s + " " + e for k in ("u_lock_xbar", "g_bank[", "lock_req", "lock_"))),
    ("memory port", lambda m, s, e: "u_mem_port" in s + e or s.startswith("mem_") or e.startswith("mem_")),
    ("ingress and dispatch", lambda m, s, e: any(k in s + e for k in ("u_ingress", "u_dispatcher")) or s.startswith("req_")),
    ("completion", lambda m, s, e: "u_completion" in s + e or e.startswith("rsp_")),
    ("context store and snapshot", lambda m, s, e: any(k in s + e for k in ("u_ctx", "u_snapshot"))),
    ("BIST and TAP", lambda m, s, e: any(k in s + e for k in ("u_mbist", "u_tap", "u_bist", "bist_"))),
    ("APB registers", lambda m, s, e: "u_apb_regs" in s + e),
    ("engine control", lambda m, s, e: "g_engine[" in s + e),
    ("other", lambda m, s, e: True),
]


def classify(mode, start, end):
    for name, test in CLASSES:
        if test(mode, start, end):
            return name
    raise AssertionError("unreachable")


def read(path):
    stats = {}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["mode", "slack_ps", "start", "end"]:
            sys.exit(f"error: {path}: unexpected header {reader.fieldnames}")
        for row in reader:
            rows += 1
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"error: {path}: unparsed line {rows + 1}: {row}")
            name = classify(row["mode"], row["start"], row["end"])
            worst, count, example = stats.get(name, (None, 0, ""))
            if worst is None or slack < worst:
                worst, example = slack, f"{row['mode']}: {row['start']} -> {row['end']}"
            stats[name] = (worst, count + 1, example)
    if rows == 0:
        sys.exit(f"error: {path}: no endpoints")
    return stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, metavar="LABEL=TSV",
                        help="a stage's table, with the column label")
    parser.add_argument("--examples", action="store_true", help="name the worst path of each class in the last table")
    args = parser.parse_args()
    columns = []
    for item in args.table:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"error: --table {item}: want LABEL=TSV")
        columns.append((label, read(path)))
    names = [name for name, _ in CLASSES if any(name in stats for _, stats in columns)]
    header = ["class"] + [label for label, _ in columns]
    body = []
    for name in names:
        cells = [name]
        for _, stats in columns:
            if name in stats:
                worst, count, _ = stats[name]
                cells.append(f"{worst:+.1f} ps ({count})")
            else:
                cells.append("none within 150 ps")
        body.append(cells)
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    if args.examples:
        label, stats = columns[-1]
        print(f"\nworst path of each class, {label}:")
        for name in names:
            if name in stats:
                print(f"- {name}: {stats[name][2]}")


if __name__ == "__main__":
    main()
