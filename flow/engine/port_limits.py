import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+(.+)\]$")
SECTION = re.compile(r"^# ([A-Z][A-Z ]+)$")


def main():
    parser = argparse.ArgumentParser(description="Port budgets of the engine's constraints as sign-off port entries.")
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    # BUDGETS BY PORT
    budgets = {}
    sections = {}
    section = None
    for line in open(args.sdc):
        line = line.strip()
        heading = SECTION.match(line)
        if heading:
            section = heading.group(1)
            continue
        delay = DELAY.match(line)
        if not delay:
            continue
        direction, side, value, port = delay.groups()
        port = port.strip().strip("{}").strip().removesuffix("[*]")
        entry = budgets.setdefault((port, direction), {})
        if side in entry:
            sys.exit(f"error: {port} has two {direction} -{side} delays")
        entry[side] = float(value) / 1000.0
        sections.setdefault(section, []).append((port, direction))
    incomplete = [port for (port, _), entry in budgets.items() if set(entry) != {"min", "max"}]
    if incomplete:
        sys.exit(f"error: ports without both -min and -max: {incomplete}")

    # ENTRIES
    # The SDC's -min may be at most the first figure and its -max at least
    # the second, so each entry gives the budget exactly.
    printed = set()
    for section, ports in sections.items():
        if section:
            print(f"# {section}")
        for port, direction in ports:
            if (port, direction) in printed:
                continue
            printed.add((port, direction))
            entry = budgets[(port, direction)]
            print("[[timing.port]]")
            print(f'name = ["{port}"]')
            print(f"{direction}_ns = [{entry['min']:.3f}, {entry['max']:.3f}]")
            print()


if __name__ == "__main__":
    main()
