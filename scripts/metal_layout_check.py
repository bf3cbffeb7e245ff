#!/usr/bin/env python3
"""A metal fix's DEF against its start: the power grid, the port pins, the
outline and every cell unchanged but for the fix's renames."""

import argparse
import re
import sys


def say(text):
    print(f"metal layout: {text}")


def sections(path):
    """The DEF's header statements and its sections, as text, by name."""
    found = {}
    header = []
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
                                          "GROUPS", "VIAS", "NONDEFAULTRULES"):
                    current = words[0]
                    lines = []
                elif words and words[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "UNITS"):
                    header.append(line.strip())
                continue
            if words[:2] == ["END", current]:
                found[current] = lines
                current = None
                continue
            lines.append(line.rstrip("\n"))
    found["HEADER"] = header
    return found


def components(lines):
    """Each component's master and placement, by name."""
    table = {}
    for statement in " ".join(lines).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            table[words[1].replace("\\", "")] = (words[2], placement.groups() if placement else None)
    return table


def renames(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "cell":
                table[words[1]] = words[2]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start database")
    parser.add_argument("--after", required=True, help="DEF after the fix")
    parser.add_argument("--connections", required=True, help="the fix's connection list, whose cell lines rename spares")
    args = parser.parse_args()

    faults = []
    try:
        say(f"reading {args.before}")
        before = sections(args.before)
        say(f"reading {args.after}")
        after = sections(args.after)
        renamed = renames(args.connections)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        say(f"cannot read the inputs: {error}")
        say("FAIL")
        return 1

    # outline, rows and tracks, the ports' pins and the power grid
    for name in ("HEADER", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
        if name not in before and name not in after:
            continue
        old, new = before.get(name), after.get(name)
        if name in ("PINS", "SPECIALNETS") and not old:
            faults.append(f"the start DEF has no {name} section")
            continue
        if old != new:
            changed = sum(1 for a, b in zip(old or [], new or []) if a != b) + abs(len(old or []) - len(new or []))
            faults.append(f"{name} differs in {changed} lines")
        else:
            say(f"{name}: {len(old)} lines, unchanged")

    # every cell in its place with its master; only the fix's spares renamed
    old_cells = components(before.get("COMPONENTS", []))
    new_cells = components(after.get("COMPONENTS", []))
    if not old_cells:
        faults.append("the start DEF has no components")
    moved = []
    for name, (master, placement) in old_cells.items():
        new_name = renamed.get(name, name)
        if new_name not in new_cells:
            faults.append(f"{name} is gone" + (f" (renamed {new_name})" if new_name != name else ""))
            continue
        if new_cells[new_name] != (master, placement):
            moved.append(name)
    extra = sorted(set(new_cells) - {renamed.get(name, name) for name in old_cells})
    for name in moved[:8]:
        faults.append(f"{name} changed from {old_cells[name]} to {new_cells[renamed.get(name, name)]}")
    if moved:
        faults.append(f"{len(moved)} cells changed master, place or orientation")
    if extra:
        faults.append(f"{len(extra)} cells were added, such as {', '.join(extra[:4])}")
    stale = sorted(name for name in renamed if name in new_cells)
    if stale:
        faults.append(f"{len(stale)} spares of the fix keep their spare names, such as {stale[0]}")
    say(f"{len(old_cells)} cells, {len(renamed)} renamed by the fix, {len(moved)} changed, {len(extra)} added")

    for fault in faults:
        say(fault)
    if faults:
        say("FAIL")
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
