#!/usr/bin/env python3
"""Mark a metal fix's cells and wires on a picture of the routed layout."""

import argparse
import re
import subprocess
import sys


def net_blocks(text):
    """Each net's DEF text by name."""
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    return {block.split()[0].replace("\\", ""): block for block in re.split(r"\n\s*- ", nets)[1:]}


def route_segments(block):
    """The route segments of a net's DEF text."""
    segments = []
    for route in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        segments.extend(zip(points, points[1:]))
    return segments


def read_fix(path, cells, before_path):
    """The fix's cells' places, its new nets' route segments and those of the
    start nets that it rerouted, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(map(int, re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
        name = name.replace("\\", "")
        if name in cells:
            places[name] = (int(x), int(y))
    blocks = net_blocks(text)
    before = net_blocks(open(before_path).read())
    segments = []
    rerouted = []
    for name, block in blocks.items():
        if name.startswith("metal_"):
            segments.extend(route_segments(block))
        elif name in before and before[name] != block and not name.startswith("spare_"):
            rerouted.extend(route_segments(block))
    return units, die, places, segments, rerouted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--connections", required=True, help="the fix's connection list")
    parser.add_argument("--before", required=True, help="DEF of the design before the fix")
    parser.add_argument("--image", required=True, help="picture of the whole die, drawn with a margin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--detail", help="a second picture of the fix's area alone")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # read the fix's cells from its connection list
    cells = set()
    for line in open(args.connections):
        words = line.split()
        if len(words) == 3 and words[0] == "cell":
            cells.add(words[2])
    units, (x0, y0, x1, y1), places, segments, rerouted = read_fix(args.def_file, cells, args.before)
    missing = sorted(cells - set(places))
    if missing or not segments:
        sys.exit(f"metal picture: cells not found {missing[:4]}, {len(segments)} wire segments")

    # find the die's extent in the picture, from its margin
    trim = subprocess.run(["convert", args.image, "-fuzz", "5%", "-trim", "info:"],
                          capture_output=True, text=True, check=True).stdout
    width, height, left, top = map(int, re.search(r" (\d+)x(\d+) \d+x\d+\+(\d+)\+(\d+) ", trim).groups())
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    def pixel(x, y):
        return left + (x - x0) * scale_x, top + (y1 - y) * scale_y

    # draw the start nets that the fix rerouted, its own wires, then a box
    # about each cell
    def lines(pairs):
        return [f"line {pixel(*a)[0]:.0f},{pixel(*a)[1]:.0f} {pixel(*b)[0]:.0f},{pixel(*b)[1]:.0f}" for a, b in pairs]
    wires = lines(segments)
    joined = lines(rerouted)
    boxes = []
    for x, y in places.values():
        px, py = pixel(x, y)
        boxes.append(f"rectangle {px - 5:.0f},{py - 9:.0f} {px + 9:.0f},{py + 5:.0f}")
    xs = [pixel(x, y)[0] for x, y in places.values()]
    ys = [pixel(x, y)[1] for x, y in places.values()]
    area = (min(xs) - 60, min(ys) - 60, max(xs) + 60, max(ys) + 60)
    marked = args.out + ".full.png"
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "cyan", "-strokewidth", "3",
                    "-draw", " ".join(joined), "-stroke", "yellow", "-strokewidth", "3",
                    "-draw", " ".join(wires), "-stroke", "red", "-strokewidth", "3", "-draw", " ".join(boxes),
                    marked], check=True)
    subprocess.run(["convert", marked, "-fill", "none", "-stroke", "white", "-strokewidth", "4",
                    "-draw", "rectangle {:.0f},{:.0f} {:.0f},{:.0f}".format(*area),
                    "-resize", f"{args.width}x", "-colors", "64", args.out], check=True)
    if args.detail:
        crop = f"{area[2] - area[0]:.0f}x{area[3] - area[1]:.0f}+{area[0]:.0f}+{area[1]:.0f}"
        subprocess.run(["convert", marked, "-crop", crop, "+repage", "-resize", f"{args.width}x",
                        "-colors", "64", args.detail], check=True)
    print(f"metal picture: {len(places)} cells, {len(segments)} segments of new nets and {len(rerouted)} of "
          f"rerouted start nets marked on a die of "
          f"{(x1 - x0) / units:.1f} x {(y1 - y0) / units:.1f} um")


if __name__ == "__main__":
    main()
