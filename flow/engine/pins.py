import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import matches, port_bits, read_netlist, read_settings, tcl_list  # noqa: E402

SETTINGS = "flow/engine/settings.tcl"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    plan = json.load(open(args.floorplan))
    ports, _ = read_netlist(args.netlist)
    die = plan["die"]
    faces = plan["pin_faces"]

    # PORTS BY EDGE
    # Groups follow each other along an edge in the order of the pin plan:
    # west and east from north to south, north and south from west to east.
    group_words = tcl_list(settings, "pin_groups")
    patterns = dict(zip(group_words[0::2], (settings["_tcl"].splitlist(words) for words in group_words[1::2])))
    order = {edge: [] for edge in ("west", "east", "north", "south")}
    placed = set()
    for group, edge in faces.items():
        for pattern in patterns[group]:
            for port in (p for p in ports if matches(p["name"], pattern) and p["name"] not in placed):
                placed.add(port["name"])
                order[edge].extend(port_bits(port))
    missing = [p["name"] for p in ports if p["name"] not in placed]
    if missing:
        sys.exit(f"error: ports in no interface group: {missing}")

    # PLACES
    # The bits of an edge are spread evenly over its length, in bit order. The
    # centred pin takes the middle of its edge and the others close up around it.
    centred = settings["pin_centred"]
    layers = {"west": settings["pin_layer_west_east"], "east": settings["pin_layer_west_east"],
              "north": settings["pin_layer_north_south"], "south": settings["pin_layer_north_south"]}
    places = []
    for edge, bits in order.items():
        if not bits:
            continue
        vertical = edge in ("west", "east")
        low, high = (die[1], die[3]) if vertical else (die[0], die[2])
        pitch = (high - low) / len(bits)
        slots = [low + (index + 0.5) * pitch for index in range(len(bits))]
        if vertical:
            slots.reverse()
        if centred in bits:
            others = [bit for bit in bits if bit != centred]
            middle = min(range(len(slots)), key=lambda index: abs(slots[index] - (low + high) / 2))
            bits = others[:middle] + [centred] + others[middle:]
        for bit, slot in zip(bits, slots):
            if edge == "west":
                places.append((bit, layers[edge], die[0], slot))
            elif edge == "east":
                places.append((bit, layers[edge], die[2], slot))
            elif edge == "south":
                places.append((bit, layers[edge], slot, die[1]))
            else:
                places.append((bit, layers[edge], slot, die[3]))

    with open(args.tcl, "w") as output:
        for bit, layer, x, y in places:
            output.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"{len(places)} pins: " + ", ".join(f"{edge} {len(bits)}" for edge, bits in order.items()))


if __name__ == "__main__":
    main()
