#!/usr/bin/env python3
"""Write the SoC's view of a routed DEF: outline, port pins and top power grid.

The view keeps the header, DIEAREA, every pin, and of the supply nets only
the wires and vias that have shapes on the layers given, with the via
definitions that they use. It has no rows or signal nets, and of the cells
only those of the masters given (the banks), because sign-off's comparison
reads cells from a start DEF; their places are not part of what a later
layout must keep for the block to drop into the SoC's floorplan unchanged.
"""

import argparse
import re
import sys


def sections(lines):
    """Yield (name, lines) for the DEF's top-level sections and statements."""
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(VIAS|PINS|SPECIALNETS|COMPONENTS|NETS|GROUPS|REGIONS|NONDEFAULTRULES|BLOCKAGES|FILLS)\s", line)
        if match:
            name = match.group(1)
            end = index
            while not lines[end].startswith(f"END {name}"):
                end += 1
            yield name, lines[index:end + 1]
            index = end + 1
        else:
            yield None, [line]
            index += 1


def via_layers(vias):
    """Layers of each via definition, from its LAYERS or RECT statements."""
    layers = {}
    name = None
    for line in vias[1:-1]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            layers[name] = set()
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            layers[name].update(found.groups())
        layers[name].update(re.findall(r"\+ RECT (\S+)", line))
    return layers


def technology_via(name):
    """Layers of a via that the technology LEF defines, such as VIA45."""
    match = re.match(r"^VIA(\d)(\d)", name)
    if not match:
        raise SystemExit(f"handoff_def: via {name} has no definition")
    return {f"M{match.group(1)}", f"M{match.group(2)}"}


def keep_items(body, layers, vias):
    """Of one supply net's routed items, those with a shape on the given layers."""
    kept = []
    for line in body:
        match = re.match(r"^\s*(\+ ROUTED|NEW)\s+(\S+)\s", line)
        if not match:
            raise SystemExit(f"handoff_def: unparsed supply net line: {line.strip()}")
        via = re.search(r"\)\s+(\S+)\s*$", line)
        if via:
            shapes = vias.get(via.group(1)) or technology_via(via.group(1))
        else:
            shapes = {match.group(2)}
        if shapes & set(layers):
            kept.append(line)
    if kept:
        kept[0] = re.sub(r"^(\s*)NEW\s", r"\1+ ROUTED ", kept[0], count=1)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the released layout")
    parser.add_argument("--layers", nargs="+", default=["M8", "M9"],
                        help="routing layers whose supply wires and vias are kept")
    parser.add_argument("--masters", nargs="+", default=["fakeram7_256x256"],
                        help="masters whose cells the view keeps")
    parser.add_argument("--source", required=True, help="what the DEF is, for the view's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().splitlines()

    header = []
    vias = []
    cells = []
    pins = []
    nets = []
    for name, block in sections(lines):
        if name is None:
            line = block[0]
            if re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\s", line):
                header.append(line)
        elif name == "VIAS":
            vias = block
        elif name == "PINS":
            pins = block
        elif name == "COMPONENTS":
            cells = [line for line in block[1:-1] if re.match(r"^\s*- \S+ (\S+)", line)
                     and re.match(r"^\s*- \S+ (\S+)", line).group(1) in args.masters]
        elif name == "SPECIALNETS":
            nets = block
    if not header or not pins or not nets or not cells:
        sys.exit("handoff_def: the DEF lacks a header, PINS, SPECIALNETS or a cell of the masters given")
    layers_of_via = via_layers(vias)

    # supply nets, their routed items filtered by layer
    net_lines = []
    net_count = 0
    current = None
    body = []

    def close():
        if current is not None:
            net_lines.append(current)
            net_lines.extend(keep_items(body, args.layers, layers_of_via))
            net_lines.append("    ;")

    for line in nets[1:-1]:
        if re.match(r"^\s*- ", line):
            close()
            current = line
            body = []
            net_count += 1
        elif line.strip() == ";":
            continue
        else:
            stripped = line.rstrip()
            if stripped.endswith(";"):
                stripped = stripped[:-1].rstrip()
            if stripped.strip().startswith("+ USE") or stripped.strip().startswith("+ WEIGHT"):
                current = f"{current} {stripped.strip()}"
                continue
            body.append(stripped)
    close()

    used = set()
    for line in net_lines:
        used.update(re.findall(r"\)\s+(\S+)\s*$", line))
    via_lines = []
    for line in vias[1:-1]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            keep = match.group(1) in used
        if keep:
            via_lines.append(line)
    via_count = sum(1 for line in via_lines if re.match(r"^\s*- ", line))

    out = [f"# {args.source}", "# written by scripts/handoff_def.py; not edited by hand"]
    out += header
    out.append(f"VIAS {via_count} ;")
    out += via_lines
    out.append("END VIAS")
    out.append(f"COMPONENTS {len(cells)} ;")
    out += cells
    out.append("END COMPONENTS")
    out += pins
    out.append(f"SPECIALNETS {net_count} ;")
    out += net_lines
    out.append("END SPECIALNETS")
    out.append("END DESIGN")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    shapes = sum(1 for line in net_lines if re.match(r"^\s*(\+ ROUTED|NEW)", line))
    print(f"handoff_def: {len(cells)} cells, {len(pins) - 2} pin lines, {net_count} supply nets with {shapes} shapes on "
          f"{' '.join(args.layers)}, {via_count} via definitions, to {args.out}")


if __name__ == "__main__":
    main()
