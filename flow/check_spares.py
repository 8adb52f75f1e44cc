import argparse
import json
import pathlib
import sys

BASE_STAGES = ["spares", "stitch", "place", "cts", "global_route", "route", "final"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the layout folder whose spares are checked")
    parser.add_argument("--base", help="a revision's base layout folder")
    args = parser.parse_args()
    layout = pathlib.Path(args.layout)
    base = pathlib.Path(args.base) if args.base else layout
    plan = json.loads((base / "spare_plan.json").read_text())
    results = []

    # Every spare of the plan is there after every stage, by master
    planned = plan["cells"]
    stages = ["eco_connect", "final"] if args.base else BASE_STAGES
    used = set()
    if args.base:
        used = {row["spare"] for row in json.loads((layout / "spares_used.json").read_text())["spares_used"]}
    for stage in stages:
        path = layout / f"spares_{stage}.json"
        if not path.exists():
            results.append((stage, False, f"no report {path}"))
            continue
        figures = json.loads(path.read_text())
        gates = figures["gates"]
        free = gates - len(used)
        good = (figures["cells"] == planned and figures["gates_tied"] == free and figures["gates_open"] == free
                and figures["flops_clocked"] == figures["flops"])
        if not args.base:
            good = good and figures["gates_kept"] == gates
        results.append((stage, good,
                        f"{figures['cells']} cells of {planned} planned; {figures['gates_tied']} of {gates} gates tied, "
                        f"{figures['gates_open']} open, {figures['gates_kept']} kept, {len(used)} used by the revision; "
                        f"{figures['flops_clocked']} of {figures['flops']} flops clocked"))

    for name, good, text in results:
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
    missed = sum(1 for _, good, _ in results if not good)
    print(f"spare check: {len(results) - missed} stages met, {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
