#!/usr/bin/env python3
"""Sequential libraries for the timing sessions of the views."""

import argparse
import gzip
import itertools
import os
import re
import sys


def holds_under_test_enable(condition):
    """True if a Liberty when-expression holds whenever SE is 1, whatever the other pins."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"})
    if "SE" not in names:
        return False
    others = [name for name in names if name != "SE"]
    for values in itertools.product((False, True), repeat=len(others)):
        scope = dict(zip(others, values), SE=True)
        if not eval(expression, {"__builtins__": {}}, scope):
            return False
    return True


def patch(text):
    """Drop the condition of every clock gate arc from CLK to GCLK that holds
    under test enable; returns the text and the gates patched."""
    lines = text.splitlines(keepends=True)
    out = []
    gates = []
    cell = None
    gate = False
    pin = None
    depth = 0
    pin_depth = None
    timing_depth = None
    related = None
    pending = None
    for line in lines:
        match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if match:
            cell, gate, pin = match.group(1), False, None
        if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            gate = True
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if match:
            pin, pin_depth = match.group(1), depth
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing_depth, related, pending = depth, None, None
        if timing_depth is not None:
            match = re.match(r"\s*related_pin\s*:\s*\"?(\w+)", line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*when\s*:\s*\"([^\"]*)\"\s*;", line)
            if match and gate and pin == "GCLK" and holds_under_test_enable(match.group(1)):
                pending = (len(out), cell)
        out.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            if pending and related == "CLK":
                out[pending[0]] = ""
                gates.append(pending[1])
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
    return "".join(out), gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the patched libraries")
    parser.add_argument("--processes", nargs="+", required=True, help="process names, such as SS TT FF")
    parser.add_argument("--libs", nargs="+", required=True, help="sequential libraries of the slow corner (names with _SS_)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    status = 0
    for lib in args.libs:
        for process in args.processes:
            source = lib.replace("_SS_", f"_{process}_")
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as liberty:
                text = liberty.read()
            gate_cells = re.findall(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{[^}]*?clock_gating_integrated_cell", text)
            patched, gates = patch(text)
            name = os.path.basename(source)
            with opener(os.path.join(args.out, name), "wt") as out:
                out.write(patched)
            print(f"views_liberty: {name}: {len(gates)} of {len(gate_cells)} clock gates patched")
            if not gates or sorted(set(gates)) != sorted(set(gate_cells)):
                print(f"views_liberty: {name}: gates without a patched arc: {sorted(set(gate_cells) - set(gates))}")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
