import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import read_def, read_settings  # noqa: E402

SETTINGS = "flow/engine/settings.tcl"


def main():
    parser = argparse.ArgumentParser(description="Feed points of the engine's supply pins, as sign-off's [power] sources.")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    settings = read_settings(SETTINGS)
    design = read_def(args.def_path)
    units = design["units"]
    layer = settings["supply_pin_layer"]

    # STRAPS OF THE PIN LAYER
    straps = {"VDD": [], "VSS": []}
    for wire in design["special"]:
        if wire["layer"] == layer and wire["y0"] == wire["y1"] and wire["net"] in straps:
            straps[wire["net"]].append((wire["y0"] / units, min(wire["x0"], wire["x1"]) / units,
                                        max(wire["x0"], wire["x1"]) / units))
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"error: no {layer} straps of both supplies in {args.def_path}")

    # FEED POINTS
    # The top joins each strap from its M7 straps, which cross it at the M7
    # pitch, so each strap is fed at that pitch from half a pitch in.
    pitch = float(settings["_tcl"].eval("dict get $m7_strap pitch"))
    sources = {"VDD": [], "VSS": []}
    for net, found in straps.items():
        for y, low, high in sorted(found):
            x = low + pitch / 2
            while x <= high:
                sources[net].append((x, y))
                x += pitch
    print("[power]")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    print(f"# {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on {layer}, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points {pitch} um apart", file=sys.stderr)


if __name__ == "__main__":
    main()
