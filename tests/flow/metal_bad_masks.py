#!/usr/bin/env python3
"""Mask check on bad and good copies of a GDS."""

import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(ROOT, "scripts", "metal_masks.py")
SITE_UM = 0.054
M3 = (30, 0)
M8 = (80, 0)
STANDARD_CELL = re.compile(r"_ASAP7_75t_[LRS]+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def say(text):
    print(f"metal_bad_masks: {text}", flush=True)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def empty_spot(layout, top, key, size):
    """A square of the given side in um, inside the die and clear of every shape on the layer."""
    index = layout.layer(*key)
    die = top.dbbox()
    step = 5.0
    y = die.bottom + step
    while y + size < die.top:
        x = die.left + step
        while x + size < die.right:
            spot = db.DBox(x, y, x + size, y + size)
            if top.begin_shapes_rec_touching(index, spot.enlarged(0.1, 0.1)).at_end():
                return spot
            x += step
        y += step
    raise RuntimeError(f"no clear spot on {key[0]}/{key[1]}")


def move_one_cell(source, target):
    layout, top = read(source)
    chosen = next((instance for instance in top.each_inst() if instance.property(1)
                   and STANDARD_CELL.search(instance.cell.name) and not PHYSICAL_ONLY.match(instance.cell.name)), None)
    if chosen is None:
        raise RuntimeError(f"{source} holds no named logic cell")
    name, master = str(chosen.property(1)), chosen.cell.name
    chosen.transform(db.DTrans(SITE_UM, 0.0))
    layout.write(target)
    return name, master


def add_rectangle(source, target, key, size):
    layout, top = read(source)
    spot = empty_spot(layout, top, key, size)
    top.shapes(layout.layer(*key)).insert(spot)
    layout.write(target)
    return spot


def check(start, fixed, out=None):
    command = [sys.executable, SCRIPT, start, fixed] + (["--out", out] if out else [])
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()

    # show the verdict and the lines after the table
    first = next((number for number, line in enumerate(lines) if "masks to re-cut" in line), 0)
    for line in lines[first:]:
        print(f"    {line}")
    if result.stderr.strip():
        print(result.stderr)
    return result.returncode, lines


def recut(lines):
    """Names of the masks listed for re-cut."""
    start = next((number for number, line in enumerate(lines) if line.endswith("masks to re-cut:")), None)
    if start is None:
        return []
    names = []
    for line in lines[start + 1:]:
        if not line.endswith("um2 changed"):
            break
        names.append(line.split()[2])
    return names


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} ORIGINAL.gds WORK_FOLDER")
        return 2
    original, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    problems = []

    say("original against itself")
    code, lines = check(original, original)
    if code != 0 or lines[-1:] != ["metal masks: pass"] or "metal masks: masks to re-cut: none" not in lines:
        problems.append("the original against itself did not pass with no mask changed")

    # one cell moved by a site
    moved = os.path.join(work, "moved_cell.gds")
    name, master = move_one_cell(original, moved)
    say(f"(a) {name} ({master}) moved by {SITE_UM} um in {moved}")
    code, lines = check(original, moved)
    text = "\n".join(lines)
    if code == 0 or lines[-1:] != ["metal masks: FAIL"]:
        problems.append("(a) did not fail")
    elif "differ: 1 moved, 0 added, 0 removed" not in text or f"moved {name} {master} at" not in text:
        problems.append(f"(a) failed, but not for {name} moved")

    # one rectangle on M8
    power = os.path.join(work, "m8_rectangle.gds")
    spot = add_rectangle(original, power, M8, 0.5)
    say(f"(b) M8 rectangle at {spot} in {power}")
    code, lines = check(original, power)
    text = "\n".join(lines)
    if code == 0 or lines[-1:] != ["metal masks: FAIL"]:
        problems.append("(b) did not fail")
    elif "layers outside the routing differ: 80/0" not in text or "cell instances" in text:
        problems.append("(b) failed, but not for M8 alone")

    # one small rectangle on M3, an allowed change
    signal = os.path.join(work, "m3_rectangle.gds")
    table = os.path.join(work, "m3_rectangle.rst")
    spot = add_rectangle(original, signal, M3, 0.1)
    say(f"(c) M3 rectangle at {spot} in {signal}")
    code, lines = check(original, signal, table)
    if code != 0 or lines[-1:] != ["metal masks: pass"]:
        problems.append("(c) did not pass")
    elif recut(lines) != ["M3"]:
        problems.append(f"(c) passed, but listed {recut(lines)} for re-cut, not M3 alone")
    elif not os.path.isfile(table):
        problems.append(f"(c) passed, but wrote no {table}")
    else:
        with open(table) as written:
            if not any(line.startswith("M3 ") for line in written):
                problems.append(f"(c) passed, but {table} does not list M3")

    for problem in problems:
        say(problem)
    say("pass" if not problems else f"FAIL, {len(problems)} cases not as expected")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
