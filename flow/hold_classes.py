import argparse
import collections
import fnmatch
import sys

# Endpoints of the clock crossings that the sign-off configuration lists
CROSSING_ENDPOINTS = ["*_sync.meta_q*", "u_apb_regs.core_cfg_q*", "u_apb_regs.apb_bank_q*",
                      "u_mbist.select_q*", "u_mbist.last_q*", "u_mbist.state_q*", "u_mbist.done_q*",
                      "u_tap.result_fail_q*", "u_tap.result_address_q*"]

CLASSES = [
    ("macro inputs", "a macro's input pin"),
    ("scan shift paths", "a scan input (SI), a scan_in port or a scan_out port"),
    ("clock-crossing bounds", "a register that a clock crossing lands on"),
    ("input ports", "a register fed from an input port"),
    ("output ports", "an output port"),
    ("other", "register to register inside one clock"),
]


def unescape(name):
    return name.replace("\\", "")


def classify(start, ends):
    pins = [end.split(":", 1) for end in ends]
    if any(kind == "macro" for kind, _ in pins):
        return "macro inputs"
    if any(kind == "cell" and pin.endswith("/SI") for kind, pin in pins) \
            or start.startswith("port:scan_in") or any(pin.startswith("scan_out") for _, pin in pins):
        return "scan shift paths"
    instances = [unescape(pin.rsplit("/", 1)[0]) for kind, pin in pins if kind == "cell"]
    if any(fnmatch.fnmatchcase(name, pattern) for name in instances for pattern in CROSSING_ENDPOINTS):
        return "clock-crossing bounds"
    if start.startswith("port:"):
        return "input ports"
    if any(kind == "port" for kind, _ in pins):
        return "output ports"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--cells", type=int, help="cells of the design, for the share")
    args = parser.parse_args()

    counts = collections.Counter()
    starts = collections.defaultdict(collections.Counter)
    for number, line in enumerate(open(args.table), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"error: line {number} of {args.table} has {len(fields)} fields")
        name, master, start, ends = fields
        if not ends:
            sys.exit(f"error: hold buffer {name} drives nothing")
        kind = classify(start, ends.split())
        counts[kind] += 1
        group = unescape(start.split(":", 1)[1]).split("[")[0].split("/")[0]
        starts[kind][group.split(".")[0]] += 1

    total = sum(counts.values())
    print(f"{total} hold buffers" + (f" ({100.0 * total / args.cells:.1f}% of {args.cells} cells)" if args.cells else ""))
    for kind, meaning in CLASSES:
        largest = ", ".join(f"{name} {count}" for name, count in starts[kind].most_common(3))
        print(f"{kind:24s} {counts[kind]:6d}   ends on {meaning}; largest starts: {largest or '-'}")


if __name__ == "__main__":
    main()
