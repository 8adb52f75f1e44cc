import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import natural_key, read_settings, settings_float, tcl_list  # noqa: E402

SETTINGS = "flow/e8/settings.tcl"
HEADER = """\
# Scan chains of marlin_cas_e8, one element a line, each chain from its
# scan_in port to its scan_out port. Columns: chain, kind, name, clock, and
# for a flop its position, si_inverted and out_inverted.
# Each chain starts with one scan segment of an engine, which scan_in drives
# directly: a segment line gives the engine instance, its clock, the
# segment's index and its length in flops, as the partition's chain file
# lists them. The top's flops follow, and their positions count the
# segment's flops first.
# SDFH has only QN, so each flop passes its SI on inverted. A flop's state
# (the value that QN gives inverted) equals the value shifted in at scan_in,
# inverted when si_inverted is 1, and reaches scan_out inverted when
# out_inverted is 1. A lockup latch (transparent low, on the clock of the
# flop before it) and the gate (AND with scan_mode) do not invert.
"""


def read_segments(path):
    lengths = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[1] == "flop":
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--engine-chains", required=True, help="the partition's scan segments")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--leaves", help="flop, leaf net and leaf buffer place, once the tree is built")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    plan = json.load(open(args.floorplan))
    core = plan["core"]
    # Instance names as the database spells them, with escaped brackets
    engines = [name.replace("[", "\\[").replace("]", "\\]")
               for name in sorted((place["name"] for place in plan["engines"]), key=natural_key)]
    domain = dict(line.rstrip("\n").split("\t") for line in open(args.cells))
    places = {}
    for line in open(args.places):
        name, x, y = line.rstrip("\n").split("\t")
        if name in domain:
            places[name] = (float(x), float(y))
    missing = sorted(set(domain) - set(places))
    if missing:
        sys.exit(f"error: {len(missing)} scan flops without a place, such as {missing[0]}")

    # ENGINE SEGMENTS
    # Chain c starts with segment c mod 4 of engine c / 4.
    count = int(settings["scan_chain_count"])
    segment_lengths = read_segments(args.engine_chains)
    per_engine = len(segment_lengths)
    if per_engine * len(engines) != count:
        sys.exit(f"error: {len(engines)} engines of {per_engine} segments make no {count} chains")
    segments = [(engines[chain // per_engine], chain % per_engine) for chain in range(count)]
    segment_of = [segment_lengths[index] for _, index in segments]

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
    # Each chain's length counts its engine segment, so the top's share of a
    # chain is what brings it to the common length.
    total = len(order) + len(others) + sum(segment_of)
    base, extra = divmod(total, count)
    lengths = [base + (1 if k < extra else 0) for k in range(count)]
    top_lengths = [length - segment for length, segment in zip(lengths, segment_of)]
    if min(top_lengths) < 2:
        sys.exit(f"error: the engine segments leave {min(top_lengths)} top flops in a chain")
    mean = total / count
    worst = max(abs(length - mean) / mean * 100 for length in lengths)
    if worst > settings_float(settings, "scan_balance_pct"):
        sys.exit(f"error: {total} flops do not make {count} chains within the balance")

    # OTHER DOMAINS
    # The flops of the other clocks sit in the middle of the top's part of
    # the last chains, as few as hold them, so that every chain begins and
    # ends on the first clock, which times the scan ports. Their scan output
    # then crosses no domain in capture.
    shares = [[] for _ in range(count)]
    if others:
        spread = math.ceil(len(others) / (min(top_lengths) - 2))
        if spread > count:
            sys.exit(f"error: {len(others)} flops of other clocks do not fit inside the chains")
        taken = 0
        for step in range(spread):
            size = len(others) // spread + (1 if step < len(others) % spread else 0)
            shares[count - spread + step] = others[taken:taken + size]
            taken += size

    # CHAIN DEFINITION
    lines = [HEADER]
    start = 0
    lockups = 0
    members_of = []
    for chain in range(count):
        own = order[start:start + top_lengths[chain] - len(shares[chain])]
        start += len(own)
        middle = len(own) // 2
        own = own[:middle] + shares[chain] + own[middle:]
        members_of.append(own)
    if start != len(order):
        sys.exit(f"error: {len(order) - start} flops of {clocks[0]} left over")

    for chain, members in enumerate(members_of):
        engine, index = segments[chain]
        length = lengths[chain]
        first = segment_of[chain]
        lines.append(f"{chain}\tin\tscan_in[{chain}]")
        lines.append(f"{chain}\tsegment\t{engine}\t{clocks[0]}\t{index}\t{first}")
        previous_clock = clocks[0]
        for offset, name in enumerate(members):
            position = first + offset
            if domain[name] != previous_clock:
                lines.append(f"{chain}\tlockup\tscan_lockup_{chain}_{position}\t{previous_clock}")
                lockups += 1
            lines.append(f"{chain}\tflop\t{name}\t{domain[name]}\t{position}\t{position % 2}\t{(length - position) % 2}")
            previous_clock = domain[name]
        lines.append(f"{chain}\tgate\tscan_out_gate_{chain}")
        lines.append(f"{chain}\tout\tscan_out[{chain}]")
    with open(args.chains, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{total} flops in {count} chains of {min(lengths)} to {max(lengths)} (at most {worst:.2f}% from the mean), "
          f"engine segments of {min(segment_of)} to {max(segment_of)}, top parts of {min(top_lengths)} to "
          f"{max(top_lengths)}, {len(others)} flops of other clocks in {sum(1 for share in shares if share)} chains, "
          f"{lockups} lockup latches")
    if leaves:
        changes = sum(1 for members in members_of for a, b in zip(members, members[1:]) if leaves[a][0] != leaves[b][0])
        print(f"{changes} of {len(order) + len(others) - count} shift paths in the top pass between leaf nets")


if __name__ == "__main__":
    main()
