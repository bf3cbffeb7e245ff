#!/usr/bin/env python3
"""Point a patched copy of the design description at its own folder."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the copy's design.json, rewritten in place")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    args = parser.parse_args()

    root = args.root.rstrip("/")
    with open(args.design) as handle:
        design = json.load(handle)

    # sources, bench and model from the copy; the specification stays
    design["files"] = [f"{root}/{path}" for path in design["files"]]
    design["inc"] = [f"{root}/{path}" for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [f"{root}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{root}/{path}" for path in bench.get("inc", [])]
    bench["data"] = [f"{root}/{path}" for path in bench.get("data", [])]
    design["model"] = f"{root}/{design['model']}"

    # the bench runs from the project's root, so it reads the copy's cases
    bench["plusargs"] = [f"{args_} +case_dir={root}/tests/cases/" if "+cases=" in args_ else args_
                         for args_ in bench["plusargs"]]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {len(design['files'])} sources and {len(bench['plusargs'])} bench runs from {root}")


if __name__ == "__main__":
    main()
