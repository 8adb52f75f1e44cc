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
    parser.add_argument("--unfinished", action="store_true",
                        help="judge global routes and, if detailed routing ran, its violations, for a level that does not route yet")
    parser.add_argument("--prefix", default="", help="prefix of the pending keys, for a level other than the base")
    args = parser.parse_args()
    layout = pathlib.Path(args.layout)
    listed = pending_keys(pathlib.Path(args.pending))

    # FIGURES OF THE ROUTED DESIGN
    grt = json.loads((layout / "grt.json").read_text())
    if args.unfinished:
        route_path = layout / "route.json"
        route = json.loads(route_path.read_text()) if route_path.exists() else None
        modes = grt["modes"]
    else:
        route = json.loads((layout / "route.json").read_text())
        modes = json.loads((layout / "final.json").read_text())["modes"]

    misses = []
    if grt["overflow_edges"] != 0:
        misses.append(("route_overflow", f"{grt['overflow_edges']} overflowing gcell edges"))
    if route is not None and route["router_violations"] != 0:
        misses.append(("route_router_violations", f"{route['router_violations']} router violations"))
    for mode, figures in modes.items():
        for key in ("setup_wns_ss_ps", "hold_wns_ff_ps"):
            if figures[key] < 0:
                misses.append((f"route_{key}_{mode}", f"{figures[key]} ps"))

    failed = False
    for key, text in misses:
        key = args.prefix + key
        state = "listed" if key in listed else "FAIL"
        failed |= key not in listed
        print(f"{state} {key} {text}")
    for mode, figures in modes.items():
        print(f"{mode}: setup {figures['setup_wns_ss_ps']} ps at SS, hold {figures['hold_wns_ff_ps']} ps at FF")
    if route is None:
        print(f"overflow {grt['overflow_edges']}, global routes only: detailed routing did not start")
    else:
        print(f"overflow {grt['overflow_edges']}, router violations {route['router_violations']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
