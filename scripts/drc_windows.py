#!/usr/bin/env python3
"""Windows that the sign-off DRC judged, over several draws"""

import argparse
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import numpy

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("drc windows: the klayout module is missing (run with the Python that has it)\nFAIL")

WINDOW = 10.0
MARGIN = 0.6


def window_of(path, columns, rows, pitch):
    """Column and row of the window that one clipped GDS holds. The die is cut
    evenly into windows of about 10 um, and a clip holds whole every cell and
    wire that comes within MARGIN of its window, and the nearest tap, so the
    window is the one whose margin the most of them touch."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [instance.dbbox() for instance in top.each_inst()]
    for index in layout.layer_indexes():
        boxes.extend(shape.dbbox() for shape in top.shapes(index).each())
    boxes = numpy.array([(box.left, box.bottom, box.right, box.top) for box in boxes
                         if box.width() < 3 * WINDOW or box.height() < 3 * WINDOW])
    if not len(boxes):
        sys.exit(f"drc windows: {path} holds no shapes\nFAIL")
    left = numpy.arange(columns) * pitch[0] - MARGIN
    bottom = numpy.arange(rows) * pitch[1] - MARGIN
    across = (boxes[:, 2:3] >= left) & (boxes[:, 0:1] <= left + pitch[0] + 2 * MARGIN)
    along = (boxes[:, 3:4] >= bottom) & (boxes[:, 1:2] <= bottom + pitch[1] + 2 * MARGIN)
    counts = across.T.astype(numpy.int64) @ along.astype(numpy.int64)
    ranked = numpy.sort(counts, axis=None)
    if ranked[-1] == ranked[-2]:
        sys.exit(f"drc windows: {path} fits two windows equally\nFAIL")
    column, row = numpy.unravel_index(numpy.argmax(counts), counts.shape)
    return int(column), int(row)


def read_die(def_path):
    """Die size and the line buffer's macro outlines, from the final DEF."""
    banks = []
    units = 1000
    die = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match:
                die = (int(match.group(1)) / units, int(match.group(2)) / units)
            match = re.search(r"- (\S+) fakeram7_256x256 \+ \w+ \( (\d+) (\d+) \)", line)
            if match:
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                banks.append((x, y, x + 33.25, y + 84.0))
            if line.startswith("END COMPONENTS"):
                break
    return die, banks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs, one a seed")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout that they judged")
    parser.add_argument("--jobs", type=int, default=4, help="window layouts read side by side")
    args = parser.parse_args()

    try:
        die, banks = read_die(args.def_file)
    except OSError as error:
        sys.exit(f"drc windows: cannot read {args.def_file}: {error}\nFAIL")
    if die is None:
        sys.exit(f"drc windows: no die area in {args.def_file}\nFAIL")
    columns = math.ceil(die[0] / WINDOW)
    rows = math.ceil(die[1] / WINDOW)
    total = columns * rows
    pitch = (die[0] / columns, die[1] / rows)
    if len(banks) != 10:
        sys.exit(f"drc windows: {len(banks)} banks in {args.def_file}, not 10\nFAIL")

    # Place each draw's windows and add them up
    judged = set()
    print(f"{'draw':34} {'windows':>7} {'new':>5} {'union':>5} {'share':>6} {'markers':>7} {'stock':>6}")
    for run in args.runs:
        report = os.path.join(run, "report.json")
        try:
            check = json.load(open(report))["checks"]["drc"]
            markers = check["figures"]["drc_violations"]["value"]
            stock = check["figures"]["drc_stock_markers"]["value"]
            status = check["status"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"drc windows: cannot read the drc check of {report}: {error}\nFAIL")
        files = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not files:
            sys.exit(f"drc windows: {run} holds no window layouts\nFAIL")
        print(f"drc windows: reading {len(files)} windows of {run}", file=sys.stderr)
        with multiprocessing.Pool(args.jobs) as pool:
            windows = set(pool.starmap(window_of, [(path, columns, rows, pitch) for path in files]))
        if len(windows) != len(files):
            sys.exit(f"drc windows: {len(files)} window layouts of {run} fall on {len(windows)} windows\nFAIL")
        new = windows - judged
        judged |= windows
        print(f"{os.path.basename(run.rstrip('/')):34} {len(windows):7d} {len(new):5d} {len(judged):5d} "
              f"{100.0 * len(judged) / total:5.1f}% {markers:7d} {stock:6d}  {status}")

    # Map the windows that no draw judged; B marks one that lies over a bank
    def over_bank(column, row):
        x0, y0 = column * pitch[0], row * pitch[1]
        return any(x0 < bx1 and x0 + pitch[0] > bx0 and y0 < by1 and y0 + pitch[1] > by0 for bx0, by0, bx1, by1 in banks)

    never = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in judged]
    print(f"\n{len(judged)} of {total} windows judged, {len(never)} never "
          f"({sum(over_bank(c, r) for c, r in never)} of them over a bank)")
    print("map, north at the top: # judged, . never judged, b never judged and over a bank")
    for row in reversed(range(rows)):
        print(f"  {row * pitch[1]:5.0f} " + "".join("#" if (c, row) in judged else ("b" if over_bank(c, row) else ".")
                                              for c in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
