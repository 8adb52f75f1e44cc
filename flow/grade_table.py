#!/usr/bin/env python3
"""The speed grades side by side, from each grade's sign-off run and layout.

Each --grade is LABEL=RUN:SIGNOFF_DIR:LAYOUT_DIR. Sign-off's report.json gives
timing, clocks, wire length, power and IR drop; the layout's final.json gives
cells and the SLVT share, and hold_buffers.txt (make layout-hold-report) the
hold buffers. A missing file or figure stops the table.
"""
import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "capture", "bist"]


def load(path):
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")
    with open(path) as handle:
        return json.load(handle)


def figure(figures, name):
    if name not in figures:
        sys.exit(f"error: sign-off figure {name} is missing")
    return figures[name]


def grade_rows(label, run, signoff_dir, layout_dir):
    report = load(os.path.join(signoff_dir, "report.json"))
    figures = report["figures"]
    layout = load(os.path.join(layout_dir, "final.json"))
    holds = os.path.join(layout_dir, "hold_buffers.txt")
    if not os.path.exists(holds):
        sys.exit(f"error: {holds} is missing (make layout-hold-report)")
    with open(holds) as handle:
        match = re.match(r"(\d+) hold buffers", handle.readline())
    if not match:
        sys.exit(f"error: {holds}: no count on its first line")
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        found = re.match(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %.*?([\d.]+) mV", item["text"])
        if found and value:
            drops[found.group(1)] = f"{float(value.group(1)):.2f}% ({value.group(2)} mV)"
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"error: {signoff_dir}: IR drop of VDD and VSS not both read")
    rows = [
        ("sign-off run, verdict", f"{run}, {report['verdict']}"),
        ("clk period", f"{figure(figures, 'period_clk_ns') * 1000:.0f} ps"),
        ("cells (fill and taps aside)", f"{layout['cells']:,}"),
        ("SLVT share", f"{layout['slvt_pct']:.2f}%"),
        ("hold buffers", f"{int(match.group(1)):,}"),
        ("wire length", f"{figure(figures, 'wire_length_um') / 1000:.0f} mm"),
        ("clk insertion, skew (SS)", f"{figure(figures, 'clock_latency_ns') * 1000:.0f} ps, "
                                     f"{figure(figures, 'clock_skew_ns') * 1000:.1f} ps"),
    ]
    for mode in MODES:
        rows.append((f"setup at SS, {mode}", f"{figure(figures, f'setup_slack_{mode}_SS_ns') * 1000:+.1f} ps"))
    for mode in MODES:
        rows.append((f"hold at FF, {mode}", f"{figure(figures, f'hold_slack_{mode}_FF_ns') * 1000:+.1f} ps"))
    rows += [
        ("power at TT (macros)", f"{figure(figures, 'power_mw'):.1f} mW ({figure(figures, 'macro_power_mw'):.1f} mW)"),
        ("IR drop, VDD", drops["VDD"]),
        ("IR drop, VSS", drops["VSS"]),
    ]
    return label, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", action="append", required=True, metavar="LABEL=RUN:SIGNOFF_DIR:LAYOUT_DIR")
    args = parser.parse_args()
    columns = []
    for item in args.grade:
        label, _, rest = item.partition("=")
        parts = rest.split(":")
        if len(parts) != 3:
            sys.exit(f"error: --grade {item}: want LABEL=RUN:SIGNOFF_DIR:LAYOUT_DIR")
        columns.append(grade_rows(label, *parts))
    names = [name for name, _ in columns[0][1]]
    header = [""] + [label for label, _ in columns]
    body = [[name] + [dict(rows)[name] for _, rows in columns] for name in names]
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
