#!/usr/bin/env python3
"""Scan chain lengths of a layout, traced from scan_in to scan_out, for the shift testbench."""

import argparse
import sys

from check_floorplan import SCAN_CHAINS, Netlist
from layout_def import Layout, read_lef


def trace(netlist, chain):
    """Flops from scan_in to scan_out of one chain, or None where the chain breaks."""
    net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
    members = []
    while True:
        links = [inst for inst, pin in netlist.reached(net) if pin == "SI"]
        if len(links) != 1 or links[0] in members:
            break
        members.append(links[0])
        net = netlist.net_of.get((links[0], "QN"))
    if ("PIN", f"scan_out[{chain}]") not in netlist.reached(net):
        return None
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.def_file}")
    layout = Layout(args.def_file)
    netlist = Netlist(layout, read_lef(args.lef)[1])
    lengths = []
    for chain in range(SCAN_CHAINS):
        members = trace(netlist, chain)
        if not members:
            print(f"scan_chains: chain {chain} does not run from scan_in to scan_out")
            return 1
        print(f"scan_chains: chain {chain}: {len(members)} flops")
        lengths.append(len(members))

    with open(args.out, "w") as include:
        include.write("// Scan chain lengths, written by scripts/scan_chains.py from the routed DEF\n")
        include.write(f"localparam int CHAIN_LENGTH [{SCAN_CHAINS}] = '{{{', '.join(str(n) for n in lengths)}}};\n")
    print(f"scan_chains: {sum(lengths)} flops in {SCAN_CHAINS} chains, lengths in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
