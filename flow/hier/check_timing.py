import argparse
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "bist")
CHECKS = ("setup", "hold")
NO_PATH = 1e20


def number(text):
    if text == "none":
        return None
    value = float(text)
    return None if abs(value) > NO_PATH else value


def shown(value):
    return "none" if value is None else f"{value:.1f}"


def read_corner(path, corner):
    if not path.is_file():
        raise ValueError(f"{path}: no such file")
    figures = {"slack": {}, "unconstrained": {}, "boundary": {}, "engines": None, "bad_period": None,
               "annotation": None, "ended": False}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "end":
            figures["ended"] = True
            continue
        if kind == "levels":
            figures["top"] = fields[1]
            figures["engines"] = fields[3:]
        elif kind == "bad_period":
            figures["bad_period"] = fields[3]
        elif kind == "annotation":
            figures["annotation"] = (int(fields[3]), int(fields[4]))
        elif kind == "slack":
            mode, line_corner, check, worst, total = fields[1:6]
            figures["slack"][(mode, check)] = (number(worst), number(total))
        elif kind == "unconstrained":
            mode, line_corner, count, unread = fields[1:5]
            figures["unconstrained"][mode] = (int(count), int(unread), fields[5:])
        elif kind == "boundary":
            mode, line_corner, engine, side, check = fields[1:6]
            if fields[6] == "none":
                figures["boundary"][(mode, engine, side, check)] = (None, "", "")
            else:
                figures["boundary"][(mode, engine, side, check)] = (number(fields[6]), fields[7], fields[8])
        else:
            raise ValueError(f"{path}: unknown line {line!r}")
        if kind not in ("levels",) and fields[2] != corner:
            raise ValueError(f"{path}: a line of corner {fields[2]} in the file of {corner}")
    if figures["engines"] is None or figures["annotation"] is None or not figures["ended"]:
        raise ValueError(f"{path}: the run did not end")
    return figures


def judge(corners):
    results = []
    for corner, figures in corners.items():
        if figures["bad_period"]:
            print(f"{corner}: func clk period set to {figures['bad_period']} ps for the bad case")

        # PARASITICS
        # Every net that crosses an engine pin must be joined across it.
        unannotated, partial = figures["annotation"]
        results.append((f"parasitics/{corner}", partial == 0,
                        f"{partial} drivers annotated in part, {unannotated} without parasitics"))

        # SLACK BY MODE
        for mode in MODES:
            for check in CHECKS:
                if (mode, check) not in figures["slack"]:
                    raise ValueError(f"{corner}: no {check} figures for {mode}")
                worst, total = figures["slack"][(mode, check)]
                good = worst is not None and worst >= 0
                results.append((f"{check}/{mode}/{corner}", good, f"WNS {shown(worst)} ps, TNS {shown(total)} ps"))

            count, unread, first = figures["unconstrained"].get(mode, (None, 0, []))
            if count is None:
                raise ValueError(f"{corner}: no count of unconstrained endpoints for {mode}")
            text = f"{count} unconstrained endpoints ({unread} inputs that nothing reads left out)"
            if first:
                text += ": " + ", ".join(first)
            results.append((f"constrained/{mode}/{corner}", count == 0, text))

        # ACROSS THE ENGINE BOUNDARIES
        if not figures["engines"]:
            continue
        for mode in MODES:
            for side in ("into", "out"):
                for check in CHECKS:
                    worst = None
                    where = ""
                    missing = []
                    for engine in figures["engines"]:
                        entry = figures["boundary"].get((mode, engine, side, check))
                        if entry is None or entry[0] is None:
                            missing.append(engine)
                            continue
                        if worst is None or entry[0] < worst:
                            worst = entry[0]
                            where = f"{engine}: {entry[1]} to {entry[2]}"
                    good = not missing and worst is not None and worst >= 0
                    text = f"worst {shown(worst)} ps ({where})"
                    if missing:
                        text += f"; no path timed for {', '.join(missing)}"
                    results.append((f"boundary/{side}/{check}/{mode}/{corner}", good, text))
    return results


def engine_table(corners):
    lines = []
    for corner, figures in corners.items():
        for engine in figures["engines"]:
            cells = []
            for side in ("into", "out"):
                for check in CHECKS:
                    values = [figures["boundary"].get((mode, engine, side, check), (None,))[0] for mode in MODES]
                    known = [value for value in values if value is not None]
                    cells.append(shown(min(known)) if len(known) == len(values) else "none")
            lines.append(f"  {corner}  {engine:24s}  into setup {cells[0]:>7}  hold {cells[1]:>6}"
                         f"  out setup {cells[2]:>7}  hold {cells[3]:>6}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()
    try:
        corners = {corner: read_corner(args.dir / f"timing_{corner}.tsv", corner) for corner in args.corner}
        results = judge(corners)
    except (ValueError, IndexError) as error:
        print(f"error: {error}")
        print("FLAT TIMING FAIL: the check could not run")
        sys.exit(2)

    for corner, figures in corners.items():
        engines = len(figures["engines"])
        print(f"{corner}: {figures.get('top')} with {engines} engine{'s' if engines != 1 else ''}")
    for item, good, message in results:
        print(f"{'PASS' if good else 'FAIL'} {item}: {message}")
    if any(figures["engines"] for figures in corners.values()):
        print("worst slack across each engine's boundary over the modes, ps:")
        print("\n".join(engine_table(corners)))
    missed = sum(1 for _, good, _ in results if not good)
    print(f"FLAT TIMING {'FAIL' if missed else 'PASS'}: {len(results) - missed} met, {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
