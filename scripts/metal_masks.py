#!/usr/bin/env python3
"""Mask changes of a metal-only fix."""

import argparse
import collections
import os
import re
import sys
import time
from xml.etree import ElementTree

import klayout.db as db

ROUTING = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")
DIE_LAYER = "DIEAREA"
OUTLINE_LAYER = "BOUNDARY"
NAME_PROPERTY = 1
ORIENTS = ("N", "W", "S", "E", "FS", "FE", "FN", "FW")
EXAMPLES = 5
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# Tiles of 5 to 40 um ran within 10% of each other on the block, and memory grows with the tile
TILE_UM = 10.0


class Failure(Exception):
    pass


def say(text):
    print(f"metal masks: {text}", flush=True)


def read_layer_names(tech_path):
    """Names by (layer, datatype) from the LEF/DEF map of the technology and from its layer properties."""
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer map {tech_path}: {error}")
    text = tech.findtext("reader-options/lefdef/layer-map") or ""
    match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", text, re.S)
    if not match or not match.group(1).strip():
        raise Failure(f"{tech_path} holds no LEF/DEF layer map")
    map_names = {}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        parts = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not parts:
            raise Failure(f"cannot parse layer map entry '{entry}' of {tech_path}")
        map_names[(int(parts.group(2)), int(parts.group(3)))] = parts.group(1)

    # the properties file is named relative to the technology file
    properties_path = os.path.join(os.path.dirname(tech_path), tech.findtext("layer-properties_file") or "")
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {properties_path}: {error}")
    display_names = {}
    for entry in properties.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        if not source or "*" in source:
            continue
        parts = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not parts:
            raise Failure(f"cannot parse layer source '{source}' of {properties_path}")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        if name.strip():
            display_names[(int(parts.group(1)), int(parts.group(2)))] = " ".join(name.split())
    return map_names, display_names


def key_of(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def read_gds(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    say(f"reading {path}")
    begin = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} holds {len(tops)} top cells, not one")
    say(f"  top cell {tops[0].name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
        f"{time.time() - begin:.1f} s")
    return layout, tops[0]


def die_box(layout, top, key, path):
    index = layout.find_layer(*key)
    box = top.dbbox(index) if index is not None else db.DBox()
    if box.empty():
        raise Failure(f"{path} has no die area on {key[0]}/{key[1]}")
    return box


def die_text(box):
    return f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})"


class Differences:
    """Layers and top-cell instances that differ between the files, cell by cell of the same name."""

    def __init__(self, start, fixed, start_top, fixed_top):
        self.layouts = {"start": start, "fixed": fixed}
        self.tops = {"start": start_top.cell_index(), "fixed": fixed_top.cell_index()}
        self.layers = set()
        self.instances = {"start": [], "fixed": []}
        self.errors = []
        self.layer = None
        self.content = {}

        # Run each callback under a guard and keep its error, because the diff only prints the errors
        # of callbacks and goes on, which would drop differences.
        diff = db.LayoutDiff()
        self.diff = diff
        diff.on_begin_layer(self.guard(self.begin_layer, 3))
        diff.on_layer_in_a_only(self.guard(lambda info: self.layers.add((info.layer, info.datatype)), 1))
        diff.on_layer_in_b_only(self.guard(lambda info: self.layers.add((info.layer, info.datatype)), 1))
        for kind in ("box", "path", "polygon", "text", "edge", "edge_pair"):
            getattr(diff, f"on_begin_{kind}_differences")(self.guard(lambda: self.layers.add(self.layer), 0))
        diff.on_instance_in_a_only(self.guard(lambda array, prop: self.instance(array, "start"), 2))
        diff.on_instance_in_b_only(self.guard(lambda array, prop: self.instance(array, "fixed"), 2))
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts
        self.same = diff.compare(start_top, fixed_top, flags, 0)

    def guard(self, callback, count):
        def run(arguments):
            try:
                callback(*arguments)
            except Exception as error:
                self.errors.append(f"{type(error).__name__}: {error}")

        # Match the callback's number of arguments, since an event passes no more than its handler takes.
        return (lambda: run(()), lambda first: run((first,)), lambda first, second: run((first, second)),
                lambda first, second, third: run((first, second, third)))[count]

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def instance(self, array, side):
        self.layers.update(self.layers_of(side, array.cell_index))
        cell = self.diff.cell_a() if side == "start" else self.diff.cell_b()
        # keep a copy, because the diff hands over an array that lives only during the callback
        if cell.cell_index() == self.tops[side]:
            self.instances[side].append(array.dup())

    def layers_of(self, side, cell_index):
        if (side, cell_index) not in self.content:
            layout = self.layouts[side]
            cell = layout.cell(cell_index)
            self.content[(side, cell_index)] = {key_of(layout, index) for index in layout.layer_indexes()
                                                if not cell.bbox(index).empty()}
        return self.content[(side, cell_index)]


def labels(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    return collections.Counter((text.string, text.x, text.y)
                               for text in db.Texts(top.begin_shapes_rec(index)).each())


def has_labels(layout, key):
    index = layout.find_layer(*key)
    return index is not None and any(True for cell in layout.each_cell()
                                     for text in cell.shapes(index).each(db.Shapes.STexts))


def compare_labels(start, fixed, start_top, fixed_top, key):
    """Labels of the flattened top cell found in only one file, with a few of them described."""
    before = labels(start, start_top, key)
    after = labels(fixed, fixed_top, key)
    examples = []
    for side, only, layout in (("start", before - after, start), ("fixed", after - before, fixed)):
        examples += [f"'{string}' at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) only in the {side} file"
                     for string, x, y in sorted(only)[:EXAMPLES]]
    return sum(((before - after) + (after - before)).values()), examples


def is_via(layout, cell, map_names):
    if cell.is_empty() or cell.child_cells():
        return False
    return all(re.fullmatch(r"[MV]\d+", map_names.get(key_of(layout, index), ""))
               for index in layout.layer_indexes() if not cell.shapes(index).is_empty())


def placement(layout, top, array, outline_key):
    """Master, instance name, lower-left corner in um and orientation of one placed cell."""
    cell = layout.cell(array.cell_index)
    outline_index = layout.find_layer(*outline_key) if outline_key else None
    outline = cell.bbox(outline_index) if outline_index is not None else db.Box()
    if outline.empty():
        outline = cell.bbox()
    corner = (array.cplx_trans * outline).p1
    name = None
    for instance in top.each_overlapping_inst(array.bbox(layout)):
        if instance.cell_index == array.cell_index and instance.cplx_trans == array.cplx_trans:
            name = instance.property(NAME_PROPERTY)
            if name:
                break
    return (cell.name, str(name) if name else None, round(corner.x * layout.dbu, 4), round(corner.y * layout.dbu, 4),
            ORIENTS[array.trans.rot])


def describe(place):
    master, name, x, y, orient = place
    return f"{name or '(no name)'} {master} at ({x:.3f}, {y:.3f}) {orient}"


def compare_instances(start, fixed, start_top, fixed_top, differences, map_names, outline_key):
    """Faults for top-cell instances, other than vias, that were added, removed or moved."""
    sides = {"start": (start, start_top), "fixed": (fixed, fixed_top)}
    places = {}
    vias = 0
    for side, (layout, top) in sides.items():
        places[side] = []
        for array in differences.instances[side]:
            if is_via(layout, layout.cell(array.cell_index), map_names):
                vias += 1
            else:
                places[side].append(placement(layout, top, array, outline_key))
    say(f"{vias} via instances and {len(places['start']) + len(places['fixed'])} other instances differ")
    if not places["start"] and not places["fixed"]:
        return []

    # pair by instance name first, then by master in order of place
    moved = []
    removed = sorted(places["start"], key=lambda place: place[2:4])
    added = sorted(places["fixed"], key=lambda place: place[2:4])
    named = {place[1]: place for place in added if place[1]}
    for place in list(removed):
        partner = named.get(place[1]) if place[1] else None
        if partner:
            moved.append((place, partner))
            removed.remove(place)
            added.remove(partner)
    for place in list(removed):
        partner = next((other for other in added if other[0] == place[0]), None)
        if partner:
            moved.append((place, partner))
            removed.remove(place)
            added.remove(partner)

    faults = [f"cell instances of {start_top.name} differ: {len(moved)} moved, {len(added)} added, "
              f"{len(removed)} removed"]
    for before, after in moved[:EXAMPLES]:
        faults.append(f"  moved {describe(before)} to {after[0]} at ({after[2]:.3f}, {after[3]:.3f}) {after[4]}")
    faults += [f"  added {describe(place)}" for place in added[:EXAMPLES]]
    faults += [f"  removed {describe(place)}" for place in removed[:EXAMPLES]]
    return faults


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def measure(start, fixed, start_top, fixed_top, keys, suspects, threads):
    """Merged area of each layer in each file and area of the XOR, in DB units squared."""
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    totals = {}
    script = []
    for number, key in enumerate(keys):
        start_index = start.find_layer(*key)
        fixed_index = fixed.find_layer(*key)
        outputs = []
        if start_index is not None:
            processor.input(f"s{number}", start_top.begin_shapes_rec(start_index))
            outputs.append(("start", f"s{number}.area(_tile.bbox)"))
        if key in suspects and fixed_index is not None:
            processor.input(f"f{number}", fixed_top.begin_shapes_rec(fixed_index))
            outputs.append(("fixed", f"f{number}.area(_tile.bbox)"))
            if start_index is not None:
                outputs.append(("xor", f"(s{number} ^ f{number}).area(_tile.bbox)"))
        for kind, expression in outputs:
            totals[(key, kind)] = Total()
            processor.output(f"{kind}{number}", totals[(key, kind)])
            script.append(f"_output({kind}{number}, {expression});")
    processor.queue("\n".join(script))
    processor.execute("metal masks")

    areas = {}
    for key in keys:
        start_area = totals[(key, "start")].value if (key, "start") in totals else 0
        if key not in suspects:
            areas[key] = (start_area, start_area, 0)
            continue
        fixed_area = totals[(key, "fixed")].value if (key, "fixed") in totals else 0
        if (key, "xor") in totals:
            areas[key] = (start_area, fixed_area, totals[(key, "xor")].value)
        else:
            areas[key] = (start_area, fixed_area, start_area + fixed_area)
    return areas


def write_masks(path, rows, start_path, fixed_path):
    lines = []
    if rows:
        header = ("Mask", "GDS layer", "Start (um2)", "Fixed (um2)", "Changed (um2)")
        cells = [header] + rows
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
    else:
        lines = [f"No mask differs between {os.path.basename(start_path)} and {os.path.basename(fixed_path)}."]
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def run(arguments):
    faults = []
    tech = arguments.tech or os.path.join(PLATFORM, "KLayout", "asap7.lyt")
    map_names, display_names = read_layer_names(tech)
    by_name = {name: key for key, name in map_names.items()}
    missing = [name for name in ROUTING + (DIE_LAYER,) if name not in by_name]
    if missing:
        raise Failure(f"the layer map {tech} names no {', '.join(missing)}")
    allowed = {by_name[name] for name in ROUTING}
    say(f"layer map {tech}: {len(map_names)} map entries, {len(display_names)} named layers")
    say(f"allowed to change: {', '.join(f'{name} {by_name[name][0]}/{by_name[name][1]}' for name in ROUTING)}")

    start, start_top = read_gds(arguments.start)
    fixed, fixed_top = read_gds(arguments.fixed)
    if start.dbu != fixed.dbu:
        raise Failure(f"database units differ: {start.dbu} um against {fixed.dbu} um")
    if start_top.name != fixed_top.name:
        faults.append(f"top cells differ: {start_top.name} against {fixed_top.name}")
    start_die = die_box(start, start_top, by_name[DIE_LAYER], arguments.start)
    fixed_die = die_box(fixed, fixed_top, by_name[DIE_LAYER], arguments.fixed)
    say(f"die {die_text(start_die)}")
    if start_die != fixed_die:
        faults.append(f"die areas differ: {die_text(start_die)} against {die_text(fixed_die)}")

    # Stop here if the top cells differ in name, because the cells are paired by name below.
    if start_top.name != fixed_top.name:
        say("layers and instances not compared, since the top cells differ")
        return faults

    # compare cell by cell
    begin = time.time()
    differences = Differences(start, fixed, start_top, fixed_top)
    if differences.errors:
        raise Failure(f"the cell-by-cell comparison stopped: {differences.errors[0]}")
    if not differences.same and not differences.layers and not any(differences.instances.values()):
        raise Failure("the cell-by-cell comparison found differences but named no layer or instance")
    say(f"cell-by-cell comparison: {len(differences.layers)} layers with other shapes, {time.time() - begin:.1f} s")
    faults += compare_instances(start, fixed, start_top, fixed_top, differences, map_names,
                                by_name.get(OUTLINE_LAYER))

    # measure areas and XOR by tiles
    begin = time.time()
    keys = sorted({key_of(start, index) for index in start.layer_indexes()}
                  | {key_of(fixed, index) for index in fixed.layer_indexes()})
    suspects = set(differences.layers)
    suspects.update(key for key in keys if start.find_layer(*key) is None or fixed.find_layer(*key) is None)
    say(f"measuring {len(keys)} layers, XOR of {len(suspects)}, {arguments.threads} threads")
    areas = measure(start, fixed, start_top, fixed_top, keys, suspects, arguments.threads)
    say(f"  {time.time() - begin:.1f} s")

    # compare labels of the suspect layers
    begin = time.time()
    label_changes = collections.Counter()
    label_examples = {}
    for key in sorted(suspects):
        if has_labels(start, key) or has_labels(fixed, key):
            label_changes[key], label_examples[key] = compare_labels(start, fixed, start_top, fixed_top, key)
    say(f"labels compared on {len(label_examples)} layers, {time.time() - begin:.1f} s")

    # report every layer
    square = start.dbu * start.dbu
    say(f"{'layer':8s} {'name':16s} {'start um2':>12s} {'fixed um2':>12s} {'changed um2':>13s} {'labels changed':>14s}")
    changed = []
    for key in keys:
        start_area, fixed_area, xor_area = areas[key]
        name = display_names.get(key) or map_names.get(key) or "(not in map)"
        say(f"{key[0]:>3d}/{key[1]:<4d} {name:16s} {start_area * square:12.3f} {fixed_area * square:12.3f} "
            f"{xor_area * square:13.6f} {label_changes[key]:14d}")
        if xor_area or label_changes[key]:
            changed.append(key)
    same_shapes = sorted(suspects - set(changed))
    if same_shapes:
        say(f"other shapes but the same geometry on {', '.join(f'{key[0]}/{key[1]}' for key in same_shapes)}")

    # list the masks to re-cut
    rows = []
    for key in changed:
        start_area, fixed_area, xor_area = areas[key]
        rows.append((map_names.get(key) or display_names.get(key) or "(not in map)", f"{key[0]}/{key[1]}",
                     f"{start_area * square:.3f}", f"{fixed_area * square:.3f}", f"{xor_area * square:.6f}"))
    if rows:
        say("masks to re-cut:")
        for row in rows:
            say(f"  {row[0]:16s} {row[1]:8s} {row[4]:>13s} um2 changed")
    else:
        say("masks to re-cut: none")
    if arguments.out:
        write_masks(arguments.out, rows, arguments.start, arguments.fixed)
        say(f"wrote {arguments.out}")

    outside = [key for key in changed if key not in allowed]
    if outside:
        faults.append(f"layers outside the routing differ: {', '.join(f'{key[0]}/{key[1]}' for key in outside)}")
        for key in outside:
            faults.append(f"  {key[0]}/{key[1]} {display_names.get(key) or map_names.get(key) or '(not in map)'}: "
                          f"{areas[key][2] * square:.6f} um2 changed, {label_changes[key]} labels changed")
            faults += [f"    label {example}" for example in label_examples.get(key, [])[:EXAMPLES]]
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS before the fix")
    parser.add_argument("fixed", help="GDS with the fix")
    parser.add_argument("--tech", help="KLayout technology file with the LEF/DEF layer map (default: the platform's)")
    parser.add_argument("--out", help="reStructuredText table of the masks to re-cut")
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
    arguments = parser.parse_args()

    begin = time.time()
    try:
        faults = run(arguments)
    except Failure as failure:
        faults = [str(failure)]
    except Exception as error:
        faults = [f"the comparison stopped: {type(error).__name__}: {error}"]
    say(f"{time.time() - begin:.0f} s in all")
    for fault in faults:
        say(fault)
    say("FAIL" if faults else "pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
