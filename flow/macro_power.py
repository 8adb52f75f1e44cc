import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def strip_power(text):
    # Each internal_power group is removed with its nested braces.
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:match.start()])
        position = end + 1
        if position < len(text) and text[position] == "\n":
            position += 1
        removed += 1
    kept.append(text[position:])
    text, leakage = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", "".join(kept))
    return text, removed, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, removed, leakage = strip_power(open_text(args.lib).read())
    if removed == 0 or leakage != 1:
        sys.exit(f"error: {args.lib}: {removed} internal_power groups and {leakage} cell leakage values found")
    if re.search(r"\binternal_power\b", text):
        sys.exit(f"error: {args.lib}: an internal_power group is left")
    with open(args.out, "w") as output:
        output.write(text)
    print(f"{args.out}: {removed} internal_power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
