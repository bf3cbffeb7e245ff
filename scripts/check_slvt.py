#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import collections
import re
import sys

LIMIT_PCT = 28.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^fakeram")


def cells_from_verilog(path):
    """Yield (master, instance) of every cell of a flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield match.group(1), match.group(2).lstrip("\\")


def cells_from_def(path):
    """Yield (master, instance) of every component of a DEF file."""
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    yield match.group(2), match.group(1).replace("\\", "")


def unit_of(instance):
    return re.split(r"[./]", instance, maxsplit=1)[0] if re.match(r"^u_", instance) else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("netlist", nargs="?", help="flat Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--units", action="store_true", help="also count cells by unit")
    args = parser.parse_args()

    cells = cells_from_def(args.def_file) if args.def_file else cells_from_verilog(args.netlist)
    total = slvt = 0
    by_unit = collections.Counter()
    for master, instance in cells:
        if MACROS.match(master) or PHYSICAL_ONLY.match(master):
            continue
        total += 1
        slvt += master.endswith(SLVT_SUFFIX)
        by_unit[unit_of(instance)] += 1

    if args.units:
        print("cells by unit:")
        for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
            print(f"  {unit:12s} {count:7d}")
    if total == 0:
        print("check_slvt: no standard cells found")
        return 1
    share = 100.0 * slvt / total
    print(f"check_slvt: {slvt} of {total} cells are SLVT ({share:.1f}%, limit {LIMIT_PCT:.0f}%)")
    if share > LIMIT_PCT:
        print("check_slvt: FAIL")
        return 1
    print("check_slvt: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
