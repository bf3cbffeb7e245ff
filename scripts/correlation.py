#!/usr/bin/env python3
"""Flow timing against sign-off's"""

import argparse
import csv
import hashlib
import json
import os
import sys

CHECKS = ("setup", "hold")


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"correlation: cannot read {path}: {error}\nFAIL")
    columns = {"corner", "check", "worst_of", "endpoint", "flow_ps", "signoff_ps"}
    if not rows or not columns <= set(rows[0]):
        sys.exit(f"correlation: {path} has no rows with the columns {sorted(columns)}\nFAIL")
    for row in rows:
        for key in ("flow_ps", "signoff_ps"):
            text = row[key]
            try:
                row[key] = float(text) if text not in ("", None) else None
            except ValueError:
                sys.exit(f"correlation: unreadable slack {text!r} at {row['endpoint']}\nFAIL")
        if row["check"] not in CHECKS or row["worst_of"] not in ("flow", "signoff"):
            sys.exit(f"correlation: unknown check or timer in row {row}\nFAIL")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint table that flow/correlation.tcl writes")
    parser.add_argument("--limit", type=float, default=15.0, help="largest gap of the worst slacks (ps)")
    parser.add_argument("--report", help="sign-off's report.json, to hold the layout to the one that it timed")
    parser.add_argument("--def", dest="def_file", help="the flow's final DEF")
    args = parser.parse_args()

    # Compare only the layout that sign-off timed
    if args.report:
        try:
            inputs = json.load(open(args.report))["inputs"]
            with open(args.def_file, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except (OSError, KeyError, ValueError, TypeError) as error:
            sys.exit(f"correlation: cannot read {args.report} or {args.def_file}: {error}\nFAIL")
        timed = [value for key, value in inputs.items() if os.path.basename(key) == os.path.basename(args.def_file)]
        if timed != [digest]:
            sys.exit(f"correlation: sign-off timed another layout than {args.def_file}\nFAIL")
        print(f"correlation: sign-off timed {args.def_file} as it stands")

    rows = read_rows(args.table)
    corners = sorted({row["corner"] for row in rows})
    failures = []

    # Print both timers' ten worst endpoints
    for corner in corners:
        for check in CHECKS:
            group = [row for row in rows if row["corner"] == corner and row["check"] == check]
            if not any(row["worst_of"] == "flow" for row in group) or not any(row["worst_of"] == "signoff" for row in group):
                failures.append(f"{corner} {check}: a timer has no endpoints")
                continue
            print(f"\n{corner} {check}: ten worst endpoints of each timer (ps)")
            print(f"  {'worst of':8} {'flow':>8} {'sign-off':>8} {'gap':>6}  endpoint")
            for row in group:
                flow, signoff = row["flow_ps"], row["signoff_ps"]
                gap = f"{flow - signoff:6.1f}" if flow is not None and signoff is not None else "     -"
                flow_text = f"{flow:8.1f}" if flow is not None else "       -"
                signoff_text = f"{signoff:8.1f}" if signoff is not None else "       -"
                print(f"  {row['worst_of']:8} {flow_text} {signoff_text} {gap}  {row['endpoint']}")

            # Compare the worst slack of each timer, and the largest gap at one endpoint
            flow_worst = min(row["flow_ps"] for row in group if row["worst_of"] == "flow")
            signoff_worst = min(row["signoff_ps"] for row in group if row["worst_of"] == "signoff")
            gaps = [abs(row["flow_ps"] - row["signoff_ps"]) for row in group
                    if row["flow_ps"] is not None and row["signoff_ps"] is not None]
            largest = max(gaps) if gaps else float("nan")
            print(f"  worst slack: flow {flow_worst:.1f}, sign-off {signoff_worst:.1f}, gap {flow_worst - signoff_worst:.1f}; "
                  f"largest gap at one endpoint {largest:.1f}")
            if abs(flow_worst - signoff_worst) > args.limit:
                failures.append(f"{corner} {check}: worst slack {flow_worst:.1f} in the flow and {signoff_worst:.1f} "
                                f"at sign-off, more than {args.limit:.0f} ps apart")

    print()
    for failure in failures:
        print(f"correlation: {failure}")
    print("FAIL" if failures else f"correlation: worst slacks within {args.limit:.0f} ps of sign-off's\nPASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
