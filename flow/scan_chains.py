import argparse
import json
import sys

from layout_data import read_settings, settings_float, tcl_list

HEADER = """\
# Scan chains of marlin_cas, one element a line, each chain from its scan_in
# port to its scan_out port. Columns: chain, kind, name, clock, and for a flop
# its position, si_inverted and out_inverted.
# SDFH has only QN, so each flop passes its SI on inverted. A flop's state
# (the value that QN gives inverted) equals the value shifted in at scan_in,
# inverted when si_inverted is 1, and reaches scan_out inverted when
# out_inverted is 1. A lockup latch (transparent low, on the clock of the
# flop before it) and the gate (AND with scan_mode) do not invert.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--leaves", help="flop, leaf net and leaf buffer place, once the tree is built")
    args = parser.parse_args()

    settings = read_settings()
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

    # PLACEMENT ORDER
    # A serpentine over horizontal strips from the north edge down, each
    # clock domain in a serpentine of its own.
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

    def domain_order(clock):
        names = [n for n in domain if domain[n] == clock]
        return cluster_order(names) if leaves else sorted(names, key=serpentine)

    clocks = tcl_list(settings, "scan_domains")
    order = domain_order(clocks[0])
    others = []
    for clock in clocks[1:]:
        others.extend(domain_order(clock))

    # BALANCED CHAINS
    count = int(settings["scan_chain_count"])
    total = len(order) + len(others)
    base, extra = divmod(total, count)
    lengths = [base + (1 if k < extra else 0) for k in range(count)]

    # OTHER DOMAINS
    # The flops of the other clocks sit in the middle of the last chain, so
    # that every chain begins and ends on the first clock, which times the
    # scan ports. Their scan output then crosses no domain in capture.
    if others:
        if len(others) > lengths[-1] - 2:
            sys.exit(f"error: {len(others)} flops of other clocks do not fit inside one chain of {lengths[-1]}")
        insert_at = total - lengths[-1] + (lengths[-1] - len(others)) // 2
        order[insert_at:insert_at] = others
    mean = total / count
    worst = max(abs(length - mean) / mean * 100 for length in lengths)
    if worst > settings_float(settings, "scan_balance_pct"):
        sys.exit(f"error: {len(order)} flops do not make {count} chains within the balance")

    # CHAIN DEFINITION
    lines = [HEADER]
    start = 0
    lockups = 0
    for chain, length in enumerate(lengths):
        members = order[start:start + length]
        start += length
        lines.append(f"{chain}\tin\tscan_in[{chain}]")
        for position, name in enumerate(members):
            if position > 0 and domain[members[position - 1]] != domain[name]:
                lines.append(f"{chain}\tlockup\tscan_lockup_{chain}_{position}\t{domain[members[position - 1]]}")
                lockups += 1
            lines.append(f"{chain}\tflop\t{name}\t{domain[name]}\t{position}\t{position % 2}\t{(length - position) % 2}")
        lines.append(f"{chain}\tgate\tscan_out_gate_{chain}")
        lines.append(f"{chain}\tout\tscan_out[{chain}]")
    with open(args.chains, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(order)} flops in {count} chains of {min(lengths)} to {max(lengths)} "
          f"(at most {worst:.2f}% from the mean), {lockups} lockup latches")
    if leaves:
        start = 0
        changes = 0
        for length in lengths:
            members = order[start:start + length]
            start += length
            changes += sum(1 for a, b in zip(members, members[1:]) if leaves[a][0] != leaves[b][0])
        print(f"{changes} of {total - count} shift paths pass between leaf nets")


if __name__ == "__main__":
    main()
