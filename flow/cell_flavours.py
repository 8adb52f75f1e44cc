import argparse
import pathlib
import re
import sys

# The kit ships simulation models for its regular threshold cells only. The
# low and super-low threshold cells have the same function, so their models
# are the regular ones under the other suffix. The copies are written at run
# time into a build folder and never kept in the repository.

parser = argparse.ArgumentParser(description="Write threshold flavour copies of the kit's cell models.")
parser.add_argument("--models", required=True, type=pathlib.Path, help="folder of the kit's regular threshold models")
parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the copies")
parser.add_argument("--flavour", required=True, action="append", help="cell name suffix after _ASAP7_75t_, such as L")
arguments = parser.parse_args()

sources = sorted(arguments.models.glob("*_RVT_*.v"))
if not sources:
    sys.exit(f"no regular threshold models in {arguments.models}")

regular_suffix = re.compile(r"_ASAP7_75t_R\b")

arguments.out.mkdir(parents=True, exist_ok=True)

for flavour in arguments.flavour:
    for source in sources:
        text = source.read_text()
        renamed, count = regular_suffix.subn(f"_ASAP7_75t_{flavour}", text)
        if count == 0:
            sys.exit(f"no cell names in {source}")
        target = arguments.out / f"{source.stem}_{flavour}.v"
        target.write_text(renamed)
        print(f"{target}: {count} names")
