import argparse
import json
import pathlib
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    layout = pathlib.Path(args.layout)
    listed = pending_keys(pathlib.Path(args.pending))

    # FIGURES OF THE ROUTED DESIGN
    grt = json.loads((layout / "grt.json").read_text())
    route = json.loads((layout / "route.json").read_text())
    final = json.loads((layout / "final.json").read_text())

    misses = []
    if grt["overflow_edges"] != 0:
        misses.append(("route_overflow", f"{grt['overflow_edges']} overflowing gcell edges"))
    if route["router_violations"] != 0:
        misses.append(("route_router_violations", f"{route['router_violations']} router violations"))
    for mode, figures in final["modes"].items():
        for key in ("setup_wns_ss_ps", "hold_wns_ff_ps"):
            if figures[key] < 0:
                misses.append((f"route_{key}_{mode}", f"{figures[key]} ps"))

    failed = False
    for key, text in misses:
        state = "listed" if key in listed else "FAIL"
        failed |= key not in listed
        print(f"{state} {key} {text}")
    for mode, figures in final["modes"].items():
        print(f"{mode}: setup {figures['setup_wns_ss_ps']} ps at SS, hold {figures['hold_wns_ff_ps']} ps at FF")
    print(f"overflow {grt['overflow_edges']}, router violations {route['router_violations']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
