#!/usr/bin/env python3
"""The metal fix's layout check must fail on a copy with a power grid shape
moved and on one with a cell moved, each for its reason."""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts", "metal_layout_check.py")


def write_copy(source, target, section, change):
    """Copy a DEF, changing the first line of a section that the change alters."""
    inside = False
    done = False
    with open(source) as old, open(target, "w") as new:
        for line in old:
            words = line.split()
            if words and words[0] == section:
                inside = True
            elif words[:2] == ["END", section]:
                inside = False
            if inside and not done:
                changed = change(line)
                if changed != line:
                    line = changed
                    done = True
            new.write(line)
    return done


def shift_first_point(line):
    """Move a line's first point by 0.1 um in x."""
    return re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 100} ", line, count=1)


def main():
    before, after, connections, work = sys.argv[1:5]
    os.makedirs(work, exist_ok=True)
    cases = [
        ("power grid shape moved", "SPECIALNETS", lambda line: shift_first_point(line) if "+ ROUTED" in line or
         line.lstrip().startswith("NEW") else line, "SPECIALNETS differs"),
        ("cell moved", "COMPONENTS", lambda line: re.sub(r"\+ PLACED \( (\d+) ", lambda match:
         f"+ PLACED ( {int(match.group(1)) + 54} ", line, count=1), "cells changed master, place or orientation"),
    ]
    failed = 0
    for what, section, change, reason in cases:
        copy = os.path.join(work, re.sub(r"\W+", "_", what) + ".def")
        print(f"metal_bad_layout: {what}: writing {copy}")
        if not write_copy(after, copy, section, change):
            print(f"metal_bad_layout: {what}: no line to change")
            failed += 1
            continue
        result = subprocess.run([sys.executable, CHECK, "--before", before, "--after", copy,
                                 "--connections", connections], capture_output=True, text=True)
        if result.returncode == 0:
            print(f"metal_bad_layout: {what}: the check passed")
            failed += 1
        elif reason not in result.stdout:
            print(f"metal_bad_layout: {what}: the check failed without '{reason}'")
            failed += 1
        else:
            print(f"metal_bad_layout: {what}: failed as expected ({reason})")
        os.remove(copy)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
