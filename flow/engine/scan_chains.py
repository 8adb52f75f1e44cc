import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import read_settings, settings_float, tcl_list  # noqa: E402

SETTINGS = "flow/engine/settings.tcl"
HEADER = """\
# Scan segments of the engine, one element a line, each segment from its
# scan_in port to its scan_out port. Columns: segment, kind, name, clock, and
# for a flop its position, si_inverted and out_inverted.
# SDFH has only QN, so each flop passes its SI on inverted. A flop's state
# (the value that QN gives inverted) equals the value shifted in at scan_in,
# inverted when si_inverted is 1, and reaches scan_out inverted when
# out_inverted is 1. The last flop drives scan_out.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--leaves", help="flop, leaf net and leaf buffer place, once the tree is built")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    core = json.load(open(args.floorplan))["core"]
    domain = dict(line.rstrip("\n").split("\t") for line in open(args.cells))
    places = {}
    for line in open(args.places):
        name, x, y = line.rstrip("\n").split("\t")
        if name in domain:
            places[name] = (float(x), float(y))
    missing = sorted(set(domain) - set(places))
    if missing:
        sys.exit(f"error: {len(missing)} scan flops without a place, such as {missing[0]}")
    clocks = tcl_list(settings, "scan_domains")
    strangers = sorted(name for name, clock in domain.items() if clock not in clocks)
    if strangers:
        sys.exit(f"error: {len(strangers)} scan flops on other clocks than {' '.join(clocks)}, such as {strangers[0]}")

    # PLACEMENT ORDER
    # A serpentine over horizontal strips from the north edge down.
    strip = settings_float(settings, "scan_strip")

    def serpentine_place(place):
        x, y = place
        row = int((core[3] - y) // strip)
        return (row, x if row % 2 == 0 else -x)

    def serpentine(name):
        return serpentine_place(places[name])

    # LEAF CLUSTER ORDER
    # Once the tree is built, the flops of one leaf buffer follow each other,
    # since a shift path between two leaves carries their skew and needs hold
    # buffers. The clusters follow the serpentine of their leaf buffers, and
    # inside a cluster each flop is the nearest to the one before.
    leaves = {}
    if args.leaves:
        for line in open(args.leaves):
            name, net, x, y = line.rstrip("\n").split("\t")
            leaves[name] = (net, (float(x), float(y)))
        unclustered = sorted(set(domain) - set(leaves))
        if unclustered:
            sys.exit(f"error: {len(unclustered)} scan flops on no leaf net, such as {unclustered[0]}")

    def cluster_order(names):
        clusters = {}
        for name in names:
            clusters.setdefault(leaves[name][0], []).append(name)
        ordered = []
        previous = None
        for net in sorted(clusters, key=lambda net: serpentine_place(leaves[clusters[net][0]][1])):
            members = clusters[net]
            while members:
                if previous is None:
                    nearest = min(members, key=serpentine)
                else:
                    nearest = min(members, key=lambda n: (abs(places[n][0] - previous[0]) + abs(places[n][1] - previous[1]), n))
                members.remove(nearest)
                ordered.append(nearest)
                previous = places[nearest]
        return ordered

    order = cluster_order(list(domain)) if leaves else sorted(domain, key=serpentine)

    # EQUAL SEGMENTS
    count = int(settings["scan_chain_count"])
    if len(order) % count:
        sys.exit(f"error: {len(order)} flops do not make {count} segments of equal length")
    length = len(order) // count

    # SEGMENT DEFINITION
    lines = [HEADER]
    for chain in range(count):
        members = order[chain * length:(chain + 1) * length]
        lines.append(f"{chain}\tin\tscan_in[{chain}]")
        for position, name in enumerate(members):
            lines.append(f"{chain}\tflop\t{name}\t{domain[name]}\t{position}\t{position % 2}\t{(length - position) % 2}")
        lines.append(f"{chain}\tout\tscan_out[{chain}]")
    with open(args.chains, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(order)} flops in {count} segments of {length}")
    if leaves:
        changes = sum(1 for chain in range(count)
                      for a, b in zip(order[chain * length:(chain + 1) * length - 1],
                                      order[chain * length + 1:(chain + 1) * length])
                      if leaves[a][0] != leaves[b][0])
        print(f"{changes} of {len(order) - count} shift paths pass between leaf nets")


if __name__ == "__main__":
    main()
