import argparse
import json
import sys

from layout_data import matches, port_bits, read_netlist, read_settings, settings_float, tcl_list


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings()
    plan = json.load(open(args.floorplan))
    ports, _ = read_netlist(args.netlist)
    die, core = plan["die"], plan["core"]

    # PORTS BY EDGE
    edges = tcl_list(settings, "pin_edges")
    order = {}
    placed = set()
    for edge, patterns in zip(edges[0::2], edges[1::2]):
        bits = []
        for pattern in settings["_tcl"].splitlist(patterns):
            found = [p for p in ports if matches(p["name"], pattern) and p["name"] not in placed]
            found.sort(key=lambda p: p["width"] > 1)
            for port in found:
                placed.add(port["name"])
                bits.extend(port_bits(port))
        order[edge] = bits
    missing = [p["name"] for p in ports if p["name"] not in placed]
    if missing:
        sys.exit(f"error: ports with no edge: {missing}")

    # PLACES
    side_layers = tcl_list(settings, "pin_layers_west_east")
    south_layers = tcl_list(settings, "pin_layers_south")
    places = []
    for edge, x in (("west", die[0]), ("east", die[2])):
        bits = order[edge]
        pitch = (core[3] - core[1]) / max(1, len(bits))
        for index, bit in enumerate(bits):
            places.append((bit, side_layers[index % 2], x, core[3] - (index + 0.5) * pitch))
    middle = (die[0] + die[2]) / 2
    gap = settings_float(settings, "pin_gap_south")
    pitch = settings_float(settings, "pin_pitch_south")
    south_west = order["south_west"]
    for index, bit in enumerate(south_west):
        places.append((bit, south_layers[index % 2], middle - gap - (len(south_west) - index) * pitch, die[1]))
    south_middle = order["south_middle"]
    for index, bit in enumerate(south_middle):
        places.append((bit, south_layers[index % 2], middle + (index - (len(south_middle) - 1) / 2) * 2 * pitch, die[1]))
    for index, bit in enumerate(order["south_east"]):
        places.append((bit, south_layers[index % 2], middle + gap + (index + 1) * pitch, die[1]))

    with open(args.tcl, "w") as output:
        for bit, layer, x, y in places:
            output.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"{len(places)} pins: " + ", ".join(f"{edge} {len(bits)}" for edge, bits in order.items()))


if __name__ == "__main__":
    main()
