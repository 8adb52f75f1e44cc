import argparse
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_targets import flavor  # noqa: E402
from layout_data import kit_lefs, natural_key, read_lef, read_settings, settings_float, tcl_list, unescape  # noqa: E402

SEGMENTS = 4


# DEF COMPONENTS
# Only the die and the components are read; the nets are not needed here.
def read_components(path):
    die = None
    units = 1000
    components = []
    section = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                components.append((unescape(statement[1]), statement[2]))
            statement = []
    if die is None or not components:
        raise ValueError(f"{path}: no die or no components")
    return [value / units for value in die], components


def count_cells(components, masters, fillers, engine_module):
    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    area = 0.0
    engines = []
    for name, master in components:
        if master == engine_module:
            engines.append(name)
            continue
        if master in fillers:
            continue
        if master not in masters:
            raise ValueError(f"no LEF for {master} ({name})")
        area += masters[master]["width"] * masters[master]["height"]
        if masters[master]["class"].startswith("BLOCK") or "WELLTAP" in masters[master]["class"]:
            continue
        kind = flavor(master)
        if kind is None:
            raise ValueError(f"no threshold flavor in the name of {master} ({name})")
        counts[kind] += 1
    return counts, area, engines


# SCAN CHAINS
# A chain file lists each chain's elements in order. A top chain file may
# name the engine segment that starts a chain in a line of kind segment
# (instance and segment number); without one, chain c starts with segment
# c mod 4 of the engine c / 4, as the RTL wires them.
def read_chains(path):
    chains = {}
    segments = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3 or not fields[0].isdigit():
            raise ValueError(f"{path}:{line_number}: expected chain, kind and name")
        number = int(fields[0])
        chains.setdefault(number, 0)
        if fields[1] == "flop":
            chains[number] += 1
        elif fields[1] == "segment":
            # chain, segment, engine instance, clock, segment index, flops
            segments[number] = (unescape(fields[2]), int(fields[4]))
        elif fields[1] not in ("in", "out", "gate", "lockup"):
            raise ValueError(f"{path}:{line_number}: unknown kind {fields[1]!r}")
    return chains, segments


def chain_lengths(top_chains, engine_chains, engines, chain_count):
    top, segments = read_chains(top_chains)
    if sorted(top) != list(range(chain_count)):
        raise ValueError(f"{top_chains}: chains {sorted(top)}, expected 0 to {chain_count - 1}")
    if not engines:
        return {number: (0, top[number]) for number in top}, []

    engine, _ = read_chains(engine_chains)
    if sorted(engine) != list(range(SEGMENTS)):
        raise ValueError(f"{engine_chains}: segments {sorted(engine)}, expected 0 to {SEGMENTS - 1}")
    faults = []
    for number in top:
        expected = (engines[number // SEGMENTS], number % SEGMENTS)
        if number in segments and segments[number] != expected:
            faults.append(f"chain {number} starts with {segments[number]}, expected {expected}")
    return {number: (engine[number % SEGMENTS], top[number]) for number in top}, faults


def check(args):
    settings = read_settings(args.settings)
    masters = read_lef(kit_lefs(settings))
    fillers = set(tcl_list(settings, "fill_cells"))
    results = []

    # CELLS OF BOTH LEVELS
    die, top_components = read_components(args.top_def)
    top_counts, top_area, engine_instances = count_cells(top_components, masters, fillers, args.engine_module)
    if len(engine_instances) != args.engines:
        raise ValueError(f"{len(engine_instances)} instances of {args.engine_module} in {args.top_def}, "
                         f"expected {args.engines}")
    engine_counts = {kind: 0 for kind in top_counts}
    engine_area = 0.0
    if args.engines:
        _, engine_components = read_components(args.engine_def)
        engine_counts, engine_area, inner = count_cells(engine_components, masters, fillers, args.engine_module)
        if inner:
            raise ValueError(f"{args.engine_def} holds {args.engine_module} instances")
    counts = {kind: top_counts[kind] + args.engines * engine_counts[kind] for kind in top_counts}
    cells = sum(counts.values())
    if cells == 0:
        raise ValueError("no logic cells in the DEFs")
    print(f"cells: top {sum(top_counts.values())}, engine {sum(engine_counts.values())} "
          f"times {args.engines}, {cells} in all")

    # SLVT SHARE
    limit = settings_float(settings, "slvt_limit_pct")
    share = 100.0 * counts["SLVT"] / cells
    results.append(("slvt", share <= limit,
                    f"{counts['SLVT']} of {cells} cells SLVT ({share:.2f}%, at most {limit:.0f}%); "
                    f"LVT {counts['LVT']}, RVT {counts['RVT']}"))

    # UTILIZATION
    # Each engine counts with its own cells and taps, in place of its box.
    margin = settings_float(settings, "core_margin")
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used_area = top_area + args.engines * engine_area
    ceiling = settings_float(settings, "max_placed_utilization")
    utilization = 100.0 * used_area / core_area
    results.append(("utilization", utilization <= ceiling,
                    f"{utilization:.2f}% of the core {core_area:.0f} um2 in cells, taps and macros of both levels "
                    f"(top {top_area:.0f} um2, engines {args.engines} x {engine_area:.0f} um2; at most {ceiling:.0f}%)"))

    # CHAIN LENGTHS ACROSS THE LEVELS
    chain_count = int(settings["scan_chain_count"])
    lengths, faults = chain_lengths(args.top_chains, args.engine_chains, sorted(engine_instances, key=natural_key), chain_count)
    totals = [sum(lengths[number]) for number in sorted(lengths)]
    mean = sum(totals) / len(totals)
    balance = settings_float(settings, "scan_balance_pct")
    spread = max(abs(total - mean) / mean * 100 for total in totals)
    worst = max(sorted(lengths), key=lambda number: abs(sum(lengths[number]) - mean))
    results.append(("chains", spread <= balance and not faults,
                    f"{len(totals)} chains of {min(totals)} to {max(totals)} flops, at most {spread:.2f}% from the "
                    f"mean {mean:.1f} (chain {worst}: segment {lengths[worst][0]}, top {lengths[worst][1]}), "
                    f"limit {balance:.0f}%" + "".join(f"; {fault}" for fault in faults)))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--engine-def")
    parser.add_argument("--engine-chains")
    parser.add_argument("--engine-module", default="engine")
    parser.add_argument("--engines", type=int, required=True)
    args = parser.parse_args()
    try:
        if args.engines and not (args.engine_def and args.engine_chains):
            raise ValueError("engines given without the engine's DEF and chains")
        results = check(args)
    except Exception:
        traceback.print_exc()
        print("TARGETS FAIL: the check could not run")
        sys.exit(2)
    for item, good, message in results:
        print(f"{'PASS' if good else 'FAIL'} {item}: {message}")
    missed = sum(1 for _, good, _ in results if not good)
    print(f"TARGETS {'FAIL' if missed else 'PASS'}: {len(results) - missed} met, {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
