#!/usr/bin/env python3
"""Mark the banks' clock gates, their chains and their spare groups on a
picture of the routed layout's cells."""

import argparse
import re
import subprocess
import sys

GATE = re.compile(r"^u_linebuf\.u_bank_(\d+)\.u_gate_ram\.u_cell$")
CHAIN = re.compile(r"^bank_clock_buffer_u_linebuf\.u_bank_(\d+)\.u_ram_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die, drawn with a margin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # read the gates' and the chain buffers' places
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    gates = {}
    chains = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
        name = name.replace("\\", "")
        if GATE.match(name):
            gates[int(GATE.match(name).group(1))] = (int(x), int(y))
        elif CHAIN.match(name):
            chains.setdefault(int(CHAIN.match(name).group(1)), []).append((int(x), int(y)))
    if len(gates) != 10:
        sys.exit(f"gate picture: {len(gates)} bank clock gates found, not 10")

    # find the die's extent in the picture, from its margin
    trim = subprocess.run(["convert", args.image, "-fuzz", "5%", "-trim", "info:"],
                          capture_output=True, text=True, check=True).stdout
    width, height, left, top = map(int, re.search(r" (\d+)x(\d+) \d+x\d+\+(\d+)\+(\d+) ", trim).groups())
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    def point(x, y):
        return left + (x - x0) * scale_x, top + (y1 - y) * scale_y

    # a yellow line through each chain from its gate, and a red box on the gate
    lines = []
    boxes = []
    for bank, place in sorted(gates.items()):
        gx, gy = point(*place)
        boxes.append(f"rectangle {gx - 14:.0f},{gy - 14:.0f} {gx + 14:.0f},{gy + 14:.0f}")
        previous = (gx, gy)
        for buffer in chains.get(bank, []):
            bx, by = point(*buffer)
            lines.append(f"line {previous[0]:.0f},{previous[1]:.0f} {bx:.0f},{by:.0f}")
            previous = (bx, by)
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "yellow", "-strokewidth", "5",
                    "-draw", " ".join(lines), "-stroke", "red", "-strokewidth", "6", "-draw", " ".join(boxes),
                    "-resize", f"{args.width}x", "-colors", "64", args.out], check=True)
    print(f"gate picture: {len(gates)} bank clock gates and {sum(len(c) for c in chains.values())} chain buffers "
          f"marked on a die of {(x1 - x0) / units:.1f} x {(y1 - y0) / units:.1f} um")


if __name__ == "__main__":
    main()
