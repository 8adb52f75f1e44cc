import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy an RTL file with the reset assignment of one register removed.")
    parser.add_argument("--rtl", required=True, help="RTL file to copy")
    parser.add_argument("--register", required=True, help="register whose reset is removed")
    parser.add_argument("--reset", default="rst_n", help="active-low reset of the branch")
    parser.add_argument("--out", required=True, help="broken copy")
    args = parser.parse_args()

    with open(args.rtl) as source:
        lines = source.readlines()

    # A reset assignment is a constant assignment to the register inside the
    # branch that opens with the reset test, before its first end.
    branch = re.compile(r"^\s*if \(!" + re.escape(args.reset) + r"\) begin\s*$")
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*[^;]*'[bdh]?[0-9]+\s*;\s*$")
    found = []
    inside = False
    for number, line in enumerate(lines):
        if branch.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            found.append(number)

    if len(found) != 1:
        sys.exit(f"make_bad_rtl: {len(found)} reset assignments of {args.register} "
                 f"under !{args.reset} in {args.rtl}, expected exactly 1")

    removed = lines.pop(found[0])
    with open(args.out, "w") as copy:
        copy.writelines(lines)
    print(f"make_bad_rtl: removed line {found[0] + 1} of {args.rtl}: {removed.strip()}")


if __name__ == "__main__":
    main()
