#!/usr/bin/env python3
"""Feed points of the bumps for sign-off's drop analysis, as TOML for signoff/ilr.common.toml.

Each rail's bumps stand on a square lattice over its own M9 straps, the other
rail's half a pitch away in both directions. A bump feeds its strap over the
length of its pad, so each one is given as points a few microns apart along
the strap under the pad.
"""

import argparse
import re
import sys


def tcl_values(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"^\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings (Tcl)")
    parser.add_argument("--regions", required=True, help="outline written by the floorplan stage (Tcl)")
    parser.add_argument("--pad", type=float, default=16.0, help="pad length along the strap, um")
    parser.add_argument("--step", type=float, default=4.0, help="distance between feed points, um")
    args = parser.parse_args()

    settings = tcl_values(args.settings)
    outline = tcl_values(args.regions)
    pitch = settings["bump_pitch"]
    first = settings["m9_pitch"] / 4
    offsets = [args.step * index - args.pad / 2 for index in range(int(args.pad / args.step) + 1)]
    print(f"# Written by scripts/bump_sources.py: {args.pad:g} um pads, points {args.step:g} um apart, "
          f"for {outline['width']:g} x {outline['height']:g} um")
    for net, start in (("VDD", first), ("VSS", first + pitch / 2)):
        print(f"sources.{net} = [")
        x = start
        while x < outline["width"]:
            y = start
            while y < outline["height"]:
                points = [(x, y + offset) for offset in offsets if 0 <= y + offset <= outline["height"]]
                print("    " + ", ".join(f'["M9", {px:.1f}, {py:.1f}]' for px, py in points) + ",")
                y += pitch
            x += pitch
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
