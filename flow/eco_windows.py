import argparse
import re

from eco_splice import net_entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the revision routed again")
    parser.add_argument("--columns", type=int, default=16)
    parser.add_argument("--rows", type=int, default=21)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_path).read().split("\n")
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    die = next(line for line in lines if line.startswith("DIEAREA"))
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    width = (numbers[2] - numbers[0]) / args.columns
    height = (numbers[3] - numbers[1]) / args.rows
    _, _, entries, _ = net_entries(lines)

    # The windows that each changed net's route points fall in; a segment
    # between two points marks every window that it crosses.
    windows = {}
    for name in (line.strip() for line in open(args.nets)):
        if not name:
            continue
        key = name if name in entries else re.sub(r"([\[\]])", r"\\\1", name)
        text = " ".join(entries[key])
        for path in re.split(r"\+ ROUTED|NEW", text)[1:]:
            points = []
            x = y = None
            for word_x, word_y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                x = int(word_x) if word_x != "*" else x
                y = int(word_y) if word_y != "*" else y
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                for column in range(int(min(x0, x1) // width), int(max(x0, x1) // width) + 1):
                    for row in range(int(min(y0, y1) // height), int(max(y0, y1) // height) + 1):
                        windows.setdefault((column, row), set()).add(name)
    with open(args.out, "w") as output:
        for (column, row), nets in sorted(windows.items(), key=lambda item: (item[0][1], item[0][0])):
            output.write(f"{column},{row}\t{len(nets)}\n")
    print(f"{len(windows)} windows hold wires of the changed nets")


if __name__ == "__main__":
    main()
