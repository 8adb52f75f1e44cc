import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "capture", "bist"]


def read_paths(path):
    text = pathlib.Path(path).read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"error: no path in {path}")
    paths = []
    for block in blocks:
        start_text = block.split("Endpoint:")[0]
        end_text = block.split("Endpoint:")[1].split("Path Group:")[0]
        start = start_text.split()[0]
        end = end_text.split()[0]
        start_clock = re.search(r"(?:clocked by|clock) (\S+?)\)", start_text)
        end_clock = re.search(r"(?:clocked by|clock) (\S+?)\)", end_text)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"error: a path in {path} has no slack line")
        # Cells between: the data arrival part, up to the arrival time line
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"\s[\^v] (\S+)/(\S+) \((\S+)\)", arrival)
        if cells and cells[-1][0] == end:
            end = f"{end}/{cells[-1][1]}"
        ends = {start, end.rsplit("/", 1)[0]}
        between = [master.replace("_ASAP7_75t", "") for name, pin, master in cells if name not in ends]
        paths.append({
            "start": start,
            "start_clock": start_clock.group(1) if start_clock else "port",
            "end": end,
            "end_clock": end_clock.group(1) if end_clock else "port",
            "slack_ps": float(slack.group(1)),
            "between": between,
        })
    paths.sort(key=lambda p: p["slack_ps"])
    return paths[:5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()
    for mode in MODES:
        for kind, corner in (("setup", "ss"), ("hold", "ff")):
            report = pathlib.Path(args.dir) / f"{mode}_{kind}_{corner}.rpt"
            print(f"{mode} {kind} at {corner.upper()}")
            for path in read_paths(report):
                between = " ".join(path["between"]) if path["between"] else "-"
                print(f"  {path['slack_ps']:7.1f} ps  {path['start']} ({path['start_clock']})"
                      f" -> {path['end']} ({path['end_clock']})  [{len(path['between'])}: {between}]")


if __name__ == "__main__":
    main()
