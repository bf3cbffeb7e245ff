#!/usr/bin/env python3
"""Summary of a hold endpoint report: misses by class and corner, and the part that clock skew makes."""

import argparse
import collections
import json
import re
import statistics
import sys

CLASSES = ("scan", "data", "port", "other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="hold endpoint report of the layout flow")
    parser.add_argument("--margin", type=float, required=True, help="hold margin that repair aims at (ps)")
    parser.add_argument("--port-margin", type=float, help="hold margin of paths from and to ports (ps)")
    parser.add_argument("--paths", help="hold paths in the timer's JSON form, one a line, to set beside the report")
    parser.add_argument("--stage", nargs="*", default=[], metavar="NAME=REPORT",
                        help="reports of later stages before their repair, to find the stage that set each path's cells")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
        for row in rows:
            row["slack"] = float(row["slack_ps"])
            row["margin"] = args.port_margin if row["class"] == "port" and args.port_margin is not None else args.margin
        rows = [row for row in rows if row["slack"] < row["margin"]]
    except (OSError, KeyError, ValueError) as error:
        print(f"hold links: cannot read {args.report}: {error}")
        return 1
    print(f"hold links: {len(rows)} endpoints under their margin in {args.report}")

    # Worst corner of each endpoint
    worst = {}
    corners = collections.defaultdict(set)
    for row in rows:
        corners[row["endpoint"]].add(row["corner"])
        if row["endpoint"] not in worst or row["slack"] < worst[row["endpoint"]]["slack"]:
            worst[row["endpoint"]] = row
    print("class  endpoints  fast_only  slow_only  both  need_ps  same_leaf  same_gate  skew_ps  pass_without_skew  need_without_skew_ps")
    for kind in CLASSES:
        ends = [row for row in worst.values() if row["class"] == kind]
        if not ends:
            continue
        fast_only = sum(corners[row["endpoint"]] == {"fast"} for row in ends)
        slow_only = sum(corners[row["endpoint"]] == {"slow"} for row in ends)
        need = sum(row["margin"] - row["slack"] for row in ends)
        timed = [row for row in ends if row["launch_ps"] and row["capture_ps"]]
        skews = [float(row["capture_ps"]) - float(row["launch_ps"]) for row in timed]
        same_leaf = sum(row["launch_leaf"] == row["capture_leaf"] != "-" for row in timed)
        same_gate = sum(row["launch_gate"] == row["capture_gate"] for row in timed)
        unskewed = [row["slack"] + skew for row, skew in zip(timed, skews)]
        passing = sum(slack >= row["margin"] for row, slack in zip(timed, unskewed))
        need_unskewed = sum(max(0.0, row["margin"] - slack) for row, slack in zip(timed, unskewed))
        need_unskewed += sum(row["margin"] - row["slack"] for row in ends if row not in timed)
        print(f"{kind:5s}  {len(ends):9d}  {fast_only:9d}  {slow_only:9d}  {len(ends) - fast_only - slow_only:4d}"
              f"  {need:7.0f}  {same_leaf:9d}  {same_gate:9d}  {statistics.mean(skews) if skews else 0:7.1f}"
              f"  {passing:17d}  {need_unskewed:20.0f}")
    if args.paths:
        stages = [("tree", corners)]
        for entry in args.stage:
            name, path = entry.split("=", 1)
            stages.append((name, read_corners(path, args)))
        return print_paths(args.paths, stages)
    return 0


def read_corners(path, args):
    """Corners at which each end of a stage's report lies under its margin."""
    corners = collections.defaultdict(set)
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                margin = args.port_margin if row["class"] == "port" and args.port_margin is not None else args.margin
                if float(row["slack_ps"]) < margin:
                    corners[row["endpoint"]].add(row["corner"])
    except (OSError, KeyError, ValueError) as error:
        print(f"hold links: cannot read {path}: {error}")
        sys.exit(1)
    return corners


def clock_parents(points):
    """Leaf buffer and clock gate of a clock path, from its pins."""
    cells = [point["pin"].rsplit("/", 1)[0] for point in points if point["pin"].endswith(("/Y", "/GCLK"))]
    gates = [point["pin"].rsplit("/", 1)[0] for point in points if point["pin"].endswith("/GCLK")]
    return (cells[-1] if cells else "-"), (gates[-1] if gates else "-")


def print_paths(path_file, stages):
    """One line a path: clock arrivals, leaves and gates of both ends, clock-to-output, hold cells' delay,
    hold requirement, reconvergence credit and slack (ps), and the first stage whose report has the end under its
    margin, with the corners."""
    print("endpoint  launch_ps  launch_leaf  launch_gate  clock_to_q_ps  hold_cells_ps  capture_ps  capture_leaf"
          "  capture_gate  hold_time_ps  crpr_credit_ps  slack_ps  set_at")
    try:
        with open(path_file) as handle:
            lines = [line for line in handle if line.strip()]
        if not lines:
            raise ValueError("no paths")
        for line in lines:
            check = json.loads(line[line.index("{"):])["checks"][0]
            launch_clock = check["source_clock_path"]
            data = check["source_path"]
            capture_clock = check["target_clock_path"]
            launch = launch_clock[-1]["arrival"]
            clock_to_q = data[0]["arrival"] - launch if data[0]["pin"] != launch_clock[-1]["pin"] else \
                data[1]["arrival"] - data[0]["arrival"]
            hold_pins = [point for point in data if re.match(r"hold\d+/", point["pin"])]
            hold_delay = (hold_pins[-1]["arrival"] - hold_pins[0]["arrival"]) if len(hold_pins) > 1 else 0.0
            capture = capture_clock[-1]["arrival"]
            endpoint = check["endpoint"]
            stage = next((f"{name}:{'+'.join(sorted(corners[endpoint]))}" for name, corners in stages
                          if endpoint in corners), "none")
            print(f"{endpoint}  {launch * 1e12:.1f}  {'  '.join(clock_parents(launch_clock))}  {clock_to_q * 1e12:.1f}"
                  f"  {hold_delay * 1e12:.1f}  {capture * 1e12:.1f}  {'  '.join(clock_parents(capture_clock))}"
                  f"  {-check['margin'] * 1e12:.1f}  {-check['crpr'] * 1e12:.1f}  {check['slack'] * 1e12:.1f}  {stage}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"hold links: cannot read {path_file}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
