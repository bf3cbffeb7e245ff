#!/usr/bin/env python3
"""Cells of a small synthesized netlist, as a list that the ECO stage reads."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(", re.M)


def bits(direction, msb, lsb, name):
    if msb is None:
        return [(direction, name)]
    high, low = int(msb), int(lsb)
    return [(direction, f"{name}[{index}]") for index in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {match.group(1) for match in MODULE.finditer(text)}
    if modules != {args.top}:
        sys.exit(f"eco cells: expected one flat module {args.top}, found {sorted(modules)}")
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("eco cells: the netlist has assign statements, which the list cannot carry")

    ports = []
    for match in PORT.finditer(text):
        ports.extend(bits(*match.groups()))

    lines = [f"port {direction} {name}" for direction, name in ports]
    cells = 0
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\").strip()
        pins = PIN.findall(body)
        if not pins:
            sys.exit(f"eco cells: {name} has no pins")
        lines.append(f"cell {name} {master}")
        for pin, net in pins:
            net = net.lstrip("\\").strip()
            if not net:
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                sys.exit(f"eco cells: {name}/{pin} is tied to a constant, which the list cannot carry")
            lines.append(f"pin {name} {pin} {net}")
        cells += 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco cells: {cells} cells and {len(ports)} port bits from {args.netlist}")


if __name__ == "__main__":
    main()
