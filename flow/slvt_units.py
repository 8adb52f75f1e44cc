#!/usr/bin/env python3
"""SLVT cells of a placed or routed design by unit, with their leakage cost.

Reads the DEF's components and the kit's typical (TT) Liberty of the LVT and
SLVT flavours. A cell's leakage is the mean of its state-dependent leakage
values; the cost of an SLVT cell is its leakage less that of its LVT twin.
Fill cells, taps and macros are not counted. Synthesis keeps the names of
registers alone, so a gate without a unit in its name takes the unit that
most of its neighbours on nets of up to 32 pins have, round by round.
"""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

UNITS = [
    ("engine sorters", r"g_engine\[\d+\]\.u_engine\.u_sorter\."),
    ("engines", r"g_engine\[\d+\]\."),
    ("lock banks", r"g_bank\[\d+\]\."),
    ("lock crossbar", r"u_lock_xbar\."),
    ("ingress and dispatch", r"u_(ingress|dispatcher)\."),
    ("completion", r"u_completion\."),
    ("memory port", r"u_mem_port\."),
    ("context store", r"u_ctx_store\."),
    ("snapshot", r"u_snapshot\."),
    ("APB registers", r"u_apb_regs\."),
    ("BIST and TAP", r"u_(mbist|tap)\."),
    ("clock tree", r"(clkbuf|clkload|cts|clock)"),
    ("other (ports, scan, no unit)", r""),
]
SKIP = re.compile(r"^(FILLER|TAPCELL|fakeram|fakeregfile|DECAP)")


def liberty_leakage(paths):
    """Mean leakage in pW of each cell in the given Liberty files."""
    means = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit or unit.group(1) != "pW":
            sys.exit(f"error: {path}: leakage unit not 1pW")
        for match in re.finditer(r"\n\s*cell\s*\(\s*(\S+?)\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            values = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-\d.eE+]+)", body)]
            if values:
                means[name] = sum(values) / len(values)
    return means


def components(def_path):
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"error: {def_path}: no COMPONENTS section")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1)):
        yield match.group(1).replace("\\", ""), match.group(2)


def nets(def_path, limit=32):
    """Instances on each net of up to limit pins."""
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"error: {def_path}: no NETS section")
    for block in section.group(1).split(";"):
        pins = [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", block) if name != "PIN"]
        if 1 < len(pins) <= limit:
            yield pins


def spread(units, def_path):
    """Units for unnamed gates from their neighbours."""
    neighbours = collections.defaultdict(list)
    for pins in nets(def_path):
        for pin in pins:
            neighbours[pin].extend(other for other in pins if other != pin)
    for _ in range(30):
        changes = {}
        for instance, unit in units.items():
            if unit is None:
                votes = collections.Counter(units[other] for other in neighbours[instance] if units.get(other))
                if votes:
                    changes[instance] = votes.most_common(1)[0][0]
        if not changes:
            break
        units.update(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    args = parser.parse_args()
    files = []
    for flavour in ("LVT", "SLVT"):
        found = sorted(glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*")))
        if not found:
            sys.exit(f"error: no {flavour} TT Liberty in {args.lib_dir}")
        files += found
    leakage = liberty_leakage(files)
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    cells = collections.Counter()
    slvt = collections.Counter()
    cost = collections.Counter()
    missing = set()
    masters = {instance: master for instance, master in components(args.def_path) if not SKIP.match(master)}
    units = {}
    for instance in masters:
        units[instance] = next((name for name, pattern in patterns[:-1] if pattern.search(instance)), None)
    spread(units, args.def_path)
    for instance, master in masters.items():
        unit = units[instance] or patterns[-1][0]
        cells[unit] += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt[unit] += 1
            twin = master[:-len("_SL")] + "_L"
            if master not in leakage or twin not in leakage:
                missing.add(master)
                continue
            cost[unit] += leakage[master] - leakage[twin]
    if missing:
        sys.exit(f"error: no TT leakage for {sorted(missing)}")
    total_cells = sum(cells.values())
    total_slvt = sum(slvt.values())
    print(f"{'unit':30} {'cells':>7} {'SLVT':>6} {'share':>7} {'of all SLVT':>11} {'leakage cost uW':>15}")
    for name, _ in UNITS:
        if cells[name]:
            print(f"{name:30} {cells[name]:7d} {slvt[name]:6d} {100 * slvt[name] / cells[name]:6.2f}% "
                  f"{100 * slvt[name] / max(1, total_slvt):10.1f}% {cost[name] / 1e6:15.2f}")
    print(f"{'all':30} {total_cells:7d} {total_slvt:6d} {100 * total_slvt / total_cells:6.2f}% "
          f"{100.0 if total_slvt else 0.0:10.1f}% {sum(cost.values()) / 1e6:15.2f}")


if __name__ == "__main__":
    main()
