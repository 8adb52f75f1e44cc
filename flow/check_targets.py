import argparse
import json
import sys
import traceback

from layout_data import kit_lefs, read_def, read_lef, read_settings, settings_float, tcl_list

FLAVOR_SUFFIX = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}


def flavor(master):
    for suffix, name in sorted(FLAVOR_SUFFIX.items(), key=lambda item: -len(item[0])):
        if master.endswith(suffix):
            return name
    return None


def check(args):
    settings = read_settings()
    masters = read_lef(kit_lefs(settings))
    design = read_def(args.def_path)
    units = design["units"]
    die = tuple(v / units for v in design["die"])
    margin = settings_float(settings, "core_margin")
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    fillers = set(tcl_list(settings, "fill_cells"))
    results = []

    # CELL COUNT BY FLAVOR
    # Fillers, taps and macros are no logic cells.
    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    used_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters:
            raise ValueError(f"no LEF for {master} ({name})")
        if master in fillers:
            continue
        used_area += masters[master]["width"] * masters[master]["height"]
        if masters[master]["class"].startswith("BLOCK") or "WELLTAP" in masters[master]["class"]:
            continue
        kind = flavor(master)
        if kind is None:
            raise ValueError(f"no threshold flavor in the name of {master} ({name})")
        counts[kind] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise ValueError("no logic cells in the DEF")

    # SLVT SHARE
    limit = settings_float(settings, "slvt_limit_pct")
    share = 100.0 * counts["SLVT"] / cells
    results.append(("slvt", share <= limit,
                    f"{counts['SLVT']} of {cells} cells SLVT ({share:.2f}%, at most {limit:.0f}%); "
                    f"LVT {counts['LVT']}, RVT {counts['RVT']}"))

    # UTILIZATION
    ceiling = settings_float(settings, "max_placed_utilization")
    utilization = 100.0 * used_area / core_area
    results.append(("utilization", utilization <= ceiling,
                    f"{utilization:.2f}% of the core {core_area:.0f} um2 in cells, taps and macros "
                    f"(at most {ceiling:.0f}%)"))

    # INSERTION DELAY AND SKEW
    clock = json.load(open(args.clock))
    modes = clock.get("modes")
    if not modes:
        raise ValueError(f"{args.clock} has no modes")
    missing = sorted(set(tcl_list(settings, "sdc_modes")) - set(modes))
    if missing:
        raise ValueError(f"{args.clock} lacks the modes {', '.join(missing)}")
    insertion_limit = settings_float(settings, "insertion_limit")
    for mode, figures in sorted(modes.items()):
        results.append((f"sinks/{mode}", figures["sinks"] > 0 and figures["untimed_sinks"] == 0,
                        f"{figures['sinks']} clk sinks, {figures['untimed_sinks']} untimed"))
        results.append((f"insertion/{mode}", figures["insertion_ps"] <= insertion_limit,
                        f"clk insertion {figures['insertion_ps']:.1f} ps at SS (at most "
                        f"{insertion_limit:.0f}), skew {figures['skew_ps']:.1f} ps"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", required=True, help="figures of the clock report on the routed design")
    args = parser.parse_args()
    try:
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
