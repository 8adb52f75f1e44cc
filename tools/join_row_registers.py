import argparse
import re
import sys

# Flip-flop of a row stage in a flat netlist written with module paths, as in
# \g_row[1].u_row.read_count[5]$_SDFF_PP0_
ROW_REGISTER = re.compile(r"\\g_row\[(\d+)\]\.u_row\.(\w+)\[(\d+)\](\$\S*)")


def main():
    parser = argparse.ArgumentParser(
        description="Renames each row stage's register bits to the bits of the single-module port's register, "
                    "row r's bit i of a register of width W per row becoming bit r * W + i.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Width of each register in one row
    widths = {}
    for row, name, bit, _ in ROW_REGISTER.findall(text):
        widths[name] = max(widths.get(name, 0), int(bit) + 1)
    if not widths:
        sys.exit(f"error: no row stage register in {args.netlist}")

    def joined(match):
        row, name, bit, kind = match.groups()
        return f"\\{name}[{int(row) * widths[name] + int(bit)}]{kind}"

    text, count = ROW_REGISTER.subn(joined, text)
    open(args.out, "w").write(text)
    print(f"{count} names of {len(widths)} row registers joined: "
          + ", ".join(f"{name} {width}" for name, width in sorted(widths.items())))


if __name__ == "__main__":
    main()
