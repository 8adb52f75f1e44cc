import argparse
import re
import sys


def net_entries(lines):
    # The NETS section's entries by net name, each as its lines, with the
    # section's first and last line numbers.
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        text = lines[index].strip()
        if text.startswith("- "):
            current = text.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            continue
        entries[current].append(lines[index])
        if text.endswith(";"):
            current = None
    return start, end, entries, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    text = text.split(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the patched base, changed nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the changed nets routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    start, end, base_entries, order = net_entries(base)
    _, _, routed_entries, _ = net_entries(routed)

    # DEF escapes some characters in names; both files were written alike.
    for name in changed:
        key = name if name in base_entries else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in base_entries or key not in routed_entries:
            sys.exit(f"error: changed net {name} is missing from a DEF")
        if connections(base_entries[key]) != connections(routed_entries[key]):
            sys.exit(f"error: changed net {name} has other pins in the scratch DEF")
        if not any("ROUTED" in line for line in routed_entries[key]):
            sys.exit(f"error: changed net {name} has no route in the scratch DEF")
        base_entries[key] = routed_entries[key]

    output = base[:start + 1]
    for name in order:
        output.extend(base_entries[name])
    output.extend(base[end:])
    open(args.out, "w").write("\n".join(output))
    print(f"{len(changed)} nets routed anew, {len(order) - len(changed)} as in the base")


if __name__ == "__main__":
    main()
