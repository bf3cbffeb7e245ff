#!/usr/bin/env python3
"""Release 1.6's bench against one-line faults of the frozen RTL."""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each fault is one line of a frozen source, its text and the changed text.
# The bench must fail on each, after the release's patches are applied.
FAULTS = [
    ("reference_width", "frozen/rtl/ilr_posgen.sv", 37,
     "localparam int REF_BITS = POS_BITS - 16;",
     "localparam int REF_BITS = POS_BITS + 16;"),
    ("chroma_half_phase", "frozen/rtl/ilr_lane.sv", 78,
     "'{-8'sd4, 8'sd36, 8'sd36, -8'sd4},",
     "'{-8'sd5, 8'sd36, 8'sd36, -8'sd4},"),
    ("skid_first_load", "frozen/rtl/ilr_packer.sv", 193,
     "end else if (skid_count == 2'd0) begin",
     "end else if (!(skid_count == 2'd0)) begin"),
]


def make_copy(fault, frozen, patches, work):
    """Copy the frozen sources, change the fault's line, then patch the copy."""
    name, path, line, old, new = fault
    copy = os.path.join(work, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(frozen, copy)

    source = os.path.join(copy, os.path.relpath(path, os.path.basename(frozen)))
    with open(source) as handle:
        lines = handle.readlines()
    if line > len(lines) or lines[line - 1].strip() != old:
        raise RuntimeError(f"{path} line {line} is not '{old}'")
    lines[line - 1] = lines[line - 1].replace(old, new)
    with open(source, "w") as handle:
        handle.writelines(lines)

    for patch in patches:
        with open(patch) as handle:
            subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=handle, check=True)
    subprocess.run([sys.executable, "scripts/eco_design.py", os.path.join(copy, "design.json"),
                    "--root", os.path.relpath(copy, ROOT)], check=True, stdout=subprocess.DEVNULL)
    return copy


def run_bench(copy, threads):
    """Run every bench run on the faulty copy; return its exit status and result lines."""
    log = os.path.join(copy, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.run([os.environ.get("MAKE", "make"), "--no-print-directory", "-f", "tools/sim.mk", "sim",
                                 f"DESIGN={os.path.join(copy, 'design.json')}",
                                 f"SIM_BUILD={os.path.join(copy, 'sim')}", f"SIM_THREADS={threads}"],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        results = [text.rstrip() for text in handle if text.startswith(("PASS ", "FAIL "))]
    return status, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", default="frozen", help="the frozen sources")
    parser.add_argument("--patches", nargs="+", required=True, help="the release's patches, in order")
    parser.add_argument("--work", required=True, help="a folder for the faulty copies")
    parser.add_argument("--threads", type=int, default=2, help="simulator threads for each copy")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    copies = {}
    for fault in FAULTS:
        name, path, line = fault[:3]
        print(f"frozen faults: {name}, {path} line {line}", flush=True)
        try:
            copies[name] = make_copy(fault, args.frozen, args.patches, args.work)
        except (RuntimeError, subprocess.CalledProcessError) as error:
            print(f"frozen faults: FAIL, {name} could not be made: {error}")
            return 1

    with ThreadPoolExecutor(max_workers=len(FAULTS)) as pool:
        outcomes = dict(zip(copies, pool.map(lambda name: run_bench(copies[name], args.threads), copies)))

    missed = []
    for name, (status, results) in outcomes.items():
        failed = [text for text in results if text.startswith("FAIL ")]
        if status != 0 and failed:
            print(f"frozen faults: {name} fails {len(failed)} of {len(results)} runs, first {' '.join(failed[0].split())[:160]}")
        elif status != 0:
            print(f"frozen faults: {name}: the bench did not run (exit {status}, see its sim.log)")
            missed.append(name)
        else:
            print(f"frozen faults: {name} passes all {len(results)} runs of the bench")
            missed.append(name)

    if missed:
        print(f"frozen faults: FAIL, the bench does not fail on {', '.join(missed)}")
        return 1
    print(f"frozen faults: PASS, the bench fails on all {len(FAULTS)} faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
