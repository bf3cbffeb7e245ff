#!/usr/bin/env python3
"""Slice registers at their scripted slots, and lane cells inside their slices."""

import argparse
import collections
import re
import sys

from layout_def import Layout, orient_size, read_lef_sizes

LANE = re.compile(r"^u_lane_(\d+)\.")


def read_slots(path):
    slots = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            slots.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return slots


def check_slot_order(slots, faults):
    """Columns run west to east by edge, and bits south to north."""
    columns = collections.defaultdict(list)
    edges = collections.defaultdict(list)
    for slot in slots:
        edge = int(re.match(r"st(\d\d)_", slot["register"]).group(1))
        columns[(slot["unit"], slot["register"], slot["word"])].append(slot)
        edges[(slot["unit"], edge)].append(int(slot["x_dbu"]))
    for (unit, edge), xs in edges.items():
        later = [min(other) for (other_unit, other_edge), other in edges.items()
                 if other_unit == unit and other_edge > edge]
        if later and max(xs) > min(later):
            faults.append(f"{unit}: edge {edge:02d} reaches east of a later edge")
    for key, bits in columns.items():
        by_bit = sorted(bits, key=lambda slot: int(slot["bit"]))
        for lower, upper in zip(by_bit, by_bit[1:]):
            same_column = lower["x_dbu"] == upper["x_dbu"]
            if same_column and int(upper["y_dbu"]) <= int(lower["y_dbu"]):
                faults.append(f"{key[0]}.{key[1]}{key[2]}: bit {upper['bit']} is not north of bit {lower['bit']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--slots", required=True, help="slot list written by the slice script")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, for the cells' extent")
    args = parser.parse_args()

    print(f"check_slices: reading {args.def_file}")
    layout = Layout(args.def_file)
    sizes = read_lef_sizes(args.lef)
    slots = read_slots(args.slots)
    faults = []
    if not slots:
        faults.append("the slot list is empty")

    # Every slice register at its slot, fixed
    for slot in slots:
        name = slot["instance"].replace("\\", "")
        component = layout.components.get(name)
        if component is None:
            faults.append(f"{name} is missing")
            continue
        where = (component.x, component.y, component.orient)
        wanted = (int(slot["x_dbu"]), int(slot["y_dbu"]), {"R0": "N", "MX": "FS"}.get(slot["orient"], slot["orient"]))
        if where != wanted:
            faults.append(f"{name} stands at {where}, its slot is {wanted}")
        if component.status != "FIXED":
            faults.append(f"{name} is {component.status}, not FIXED")
    check_slot_order(slots, faults)
    print(f"check_slices: {len(slots)} slice registers checked")

    # Every lane cell inside its own slice
    lanes = collections.Counter()
    for name, component in layout.components.items():
        match = LANE.match(name)
        if not match:
            continue
        region = f"lane_{match.group(1)}"
        boxes = layout.regions.get(region)
        if not boxes:
            faults.append(f"{name}: region {region} is missing")
            continue
        if component.x is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = orient_size(sizes.get(component.master, (0.0, 0.0)), component.orient)
        right = component.x + round(width * layout.units)
        top = component.y + round(height * layout.units)
        inside = any(box[0] <= component.x and right <= box[2] and box[1] <= component.y and top <= box[3]
                     for box in boxes)
        if not inside:
            faults.append(f"{name} lies outside {region}")
        lanes[region] += 1
    for region, count in sorted(lanes.items()):
        print(f"check_slices: {region} holds {count} lane cells")
    if not lanes:
        faults.append("no lane cells found")

    for fault in faults[:40]:
        print(f"check_slices: {fault}")
    if faults:
        print(f"check_slices: FAIL, {len(faults)} faults")
        return 1
    print("check_slices: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
