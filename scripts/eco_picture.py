#!/usr/bin/env python3
"""Mark the change's cells on a picture of the routed layout."""

import argparse
import re
import subprocess
import sys

CHANGE = re.compile(r"^(eco_zero_|u_req_[01]\.(settle|head_zero)|u_sched\.(g_block\\\[[01]\\\]\.zero_q|walk_zero))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die, drawn with a margin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    places = [(name, int(x), int(y)) for name, x, y in
              re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M)
              if CHANGE.match(name)]
    if not places:
        sys.exit("eco picture: no cell of the change in the layout")

    # the die's extent in the picture, from its margin
    trim = subprocess.run(["convert", args.image, "-fuzz", "5%", "-trim", "info:"],
                          capture_output=True, text=True, check=True).stdout
    width, height, left, top = map(int, re.search(r" (\d+)x(\d+) \d+x\d+\+(\d+)\+(\d+) ", trim).groups())
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # one red dot a cell
    draws = []
    for _, x, y in places:
        px = left + (x - x0) * scale_x
        py = top + (y1 - y) * scale_y
        draws.append(f"circle {px:.0f},{py:.0f} {px + 5:.0f},{py:.0f}")
    subprocess.run(["convert", args.image, "-fill", "red", "-stroke", "red", "-draw", " ".join(draws),
                    "-resize", f"{args.width}x", "-colors", "32", args.out], check=True)
    print(f"eco picture: {len(places)} cells of the change marked on a die of "
          f"{(x1 - x0) / units:.1f} x {(y1 - y0) / units:.1f} um")


if __name__ == "__main__":
    main()
