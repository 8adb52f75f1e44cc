import argparse
import sys

from layout_data import read_def, read_settings, settings_float


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    settings = read_settings()
    design = read_def(args.def_path)
    units = design["units"]
    die = [v / units for v in design["die"]]
    pitch = settings_float(settings, "bump_pitch")
    offset = settings_float(settings, "bump_offset")
    half = settings_float(settings, "bump_size") / 2
    spacing = settings_float(settings, "source_spacing")

    # M9 STRAPS
    straps = {"VDD": [], "VSS": []}
    for wire in design["special"]:
        if wire["layer"] == "M9" and wire["x0"] == wire["x1"] and wire["net"] in straps:
            straps[wire["net"]].append((wire["x0"] / units, wire["width"] / units,
                                        min(wire["y0"], wire["y1"]) / units, max(wire["y0"], wire["y1"]) / units))

    # FEED POINTS UNDER EACH PAD
    # A pad lies on a strap where the strap's full width is under it.
    sources = {"VDD": [], "VSS": []}
    pads = {"VDD": 0, "VSS": 0}
    column = 0
    while offset + column * pitch + half <= die[2]:
        row = 0
        while offset + row * pitch + half <= die[3]:
            x, y = offset + column * pitch, offset + row * pitch
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [s for s in straps[net] if abs(s[0] - x) + s[1] / 2 <= half]
            if not under:
                sys.exit(f"error: the {net} pad at ({x}, {y}) lands on no {net} strap")
            pads[net] += 1
            for strap_x, _, low, high in under:
                point_y = y - half + spacing / 2
                while point_y < y + half:
                    if low <= point_y <= high:
                        sources[net].append((strap_x, point_y))
                    point_y += spacing
            row += 1
        column += 1

    print("[power]")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    print(f"# {pads['VDD']} VDD and {pads['VSS']} VSS pads, {len(sources['VDD'])} and {len(sources['VSS'])} feed points",
          file=sys.stderr)


if __name__ == "__main__":
    main()
