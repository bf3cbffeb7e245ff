#!/usr/bin/env python3
"""Mark the spare groups on a picture of the routed layout."""

import argparse
import collections
import re
import subprocess
import sys

SPARE = re.compile(r"^spare_(.+)_[a-z0-9]+_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die, drawn with a margin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # read the spares' places by group
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    groups = collections.defaultdict(list)
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((int(x), int(y)))
    if not groups:
        sys.exit("spare picture: no spare cell in the layout")

    # find the die's extent in the picture, from its margin
    trim = subprocess.run(["convert", args.image, "-fuzz", "5%", "-trim", "info:"],
                          capture_output=True, text=True, check=True).stdout
    width, height, left, top = map(int, re.search(r" (\d+)x(\d+) \d+x\d+\+(\d+)\+(\d+) ", trim).groups())
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # draw a box about each group, its cells inside
    draws = []
    for places in groups.values():
        xs = [left + (x - x0) * scale_x for x, _ in places]
        ys = [top + (y1 - y) * scale_y for _, y in places]
        draws.append(f"rectangle {min(xs) - 6:.0f},{min(ys) - 6:.0f} {max(xs) + 6:.0f},{max(ys) + 6:.0f}")
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "red", "-strokewidth", "5",
                    "-draw", " ".join(draws), "-resize", f"{args.width}x", "-colors", "32", args.out], check=True)
    print(f"spare picture: {len(groups)} groups of {sum(len(p) for p in groups.values())} cells marked on a die of "
          f"{(x1 - x0) / units:.1f} x {(y1 - y0) / units:.1f} um")


if __name__ == "__main__":
    main()
