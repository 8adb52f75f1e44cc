import argparse
import re
import sys
from pathlib import Path

# The first scan register whose data and scan inputs are both wired, other
# than a spare, gets the two swapped: it then loads its chain neighbour in
# functional mode.
INSTANCE = re.compile(r'^ (SDF\w+) (\\\S+|\w+)\s+\((.*?)\);', re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', type=Path, required=True)
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        pins = match.group(3)
        data = re.search(r'\.D\(([^)]+)\)', pins)
        scan = re.search(r'\.SI\(([^)]+)\)', pins)
        if 'spare' in name or data is None or scan is None or data.group(1) == scan.group(1):
            continue
        swapped = pins.replace(data.group(0), '\0').replace(scan.group(0), f'.SI({data.group(1)})')
        swapped = swapped.replace('\0', f'.D({scan.group(1)})')
        start, end = match.span(3)
        args.out.write_text(text[:start] + swapped + text[end:])
        print(f'{name.lstrip(chr(92))} ({match.group(1)}): D {data.group(1)} and SI {scan.group(1)} swapped')
        return 0
    print(f'{args.netlist}: no scan register with both inputs wired')
    return 1


if __name__ == '__main__':
    sys.exit(main())
