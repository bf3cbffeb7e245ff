#!/usr/bin/env python3
"""Copy a netlist with the scan input of its first scan flop tied low, which cuts one chain."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as netlist:
        text = netlist.read()
    broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text, count=1)
    if not count:
        print(f"break_chain: no scan input in {source}")
        return 1
    with open(target, "w") as netlist:
        netlist.write(broken)
    print(f"break_chain: tied one scan input low in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
