#!/usr/bin/env python3
"""Hold-fixing cells of a flat netlist, by the kind of link that they delay."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gating import FLOP, OUTPUT_PINS, NetlistError, parse  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
CLASSES = ("scan-in link", "data input", "port path", "other")


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = {name: (master, pins) for master, name, pins in netlist.cells}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, pins in netlist.cells:
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = {self.resolve(net) for net in netlist.outputs}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen and self.netlist.aliases[net] is not None:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def sinks(self, name, is_hold, seen=None):
        """End loads of a hold cell, through the hold cells behind it."""
        seen = seen if seen is not None else set()
        seen.add(name)
        master, pins = self.cells[name]
        net = self.resolve(pins.get("Y"))
        if net is None:
            raise NetlistError(f"hold cell {name} drives nothing")
        found = []
        if net in self.outputs:
            found.append(("port", net))
        for load, pin in self.loads.get(net, []):
            if is_hold(load) and load not in seen:
                found += self.sinks(load, is_hold, seen)
            elif not is_hold(load):
                found.append((load, pin))
        if not found:
            raise NetlistError(f"hold cell {name} drives net {net}, which nothing reads")
        return found

    def source(self, name, is_hold):
        """First driver ahead of a chain of hold cells: (cell, pin) or ('port', net)."""
        for _ in range(1000):
            net = self.resolve(self.cells[name][1].get("A"))
            if net is None:
                raise NetlistError(f"hold cell {name} has no input")
            if net not in self.driver:
                if net in self.netlist.inputs:
                    return "port", net
                raise NetlistError(f"hold cell {name} reads net {net}, which nothing drives")
            name, pin = self.driver[net]
            if not is_hold(name):
                return name, pin
        raise NetlistError(f"hold cell {name} is on a loop")

    def reaches_port(self, start, backward):
        """A port reached from a pin through buffers alone."""
        name, pin = start
        for _ in range(64):
            if name == "port":
                return True
            master, pins = self.cells[name]
            if not BUFFER.match(master):
                return False
            if backward:
                net = self.resolve(pins.get("A"))
                if net in self.netlist.inputs:
                    return True
                if net not in self.driver:
                    return False
                name, pin = self.driver[net]
            else:
                net = self.resolve(pins.get("Y"))
                if net in self.outputs:
                    return True
                loads = self.loads.get(net, [])
                if len(loads) != 1:
                    return False
                name, pin = loads[0]
        return False


def ends(graph, sinks):
    """Sinks past any plain buffers and inverters, which repair may have put behind a hold cell."""
    found = []
    pending = list(sinks)
    for _ in range(10000):
        if not pending:
            return found
        name, pin = pending.pop()
        master = graph.cells[name][0] if name != "port" else ""
        net = graph.resolve(graph.cells[name][1].get("Y")) if re.match(r"^(BUF|INV)", master) else None
        if net is None:
            found.append((name, pin))
            continue
        if net in graph.outputs:
            found.append(("port", net))
        pending += graph.loads.get(net, [])
    raise NetlistError(f"buffers behind {sinks[0][0]} do not end")


def classify(graph, name, is_hold):
    """Class of a hold cell, and whether its chain also feeds logic besides a scan input."""
    source = graph.source(name, is_hold)
    sinks = ends(graph, graph.sinks(name, is_hold))
    if graph.reaches_port(source, backward=True) or any(sink == "port" for sink, _ in sinks):
        return "port path", source, sinks, False
    pins = [(pin, graph.cells[sink][0]) for sink, pin in sinks]
    if any(pin == "SI" for pin, _ in pins):
        return "scan-in link", source, sinks, any(pin != "SI" for pin, _ in pins)
    if any(pin == "D" and FLOP.match(master) for pin, master in pins):
        return "data input", source, sinks, False
    return "other", source, sinks, False


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="instance name of a hold-fixing cell, before its number")
    parser.add_argument("--lef", nargs="*", default=[], help="cell abstracts, for the area")
    parser.add_argument("--max", type=int, help="most hold-fixing cells allowed")
    parser.add_argument("--out", help="one row a hold cell: name, cell, class, source, sinks")
    args = parser.parse_args()

    pattern = re.compile(rf"^{re.escape(args.prefix)}\d+$")
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        print(f"hold cells: reading {args.netlist}")
        netlist = parse(text)
        graph = Graph(netlist)
        names = [name for _, name, _ in netlist.cells if pattern.match(name)]

        def is_hold(cell):
            return cell != "port" and pattern.match(cell) is not None

        rows = []
        shared_links = 0
        for name in names:
            kind, source, sinks, shared = classify(graph, name, is_hold)
            rows.append((name, graph.cells[name][0], kind, source, sinks))
            shared_links += shared
    except (OSError, NetlistError) as error:
        print(f"hold cells: cannot read {args.netlist}: {error}")
        print("hold cells: FAIL")
        return 1

    areas = lef_areas(args.lef)
    by_class = collections.Counter(kind for _, _, kind, _, _ in rows)
    by_cell = collections.Counter((kind, master) for _, master, kind, _, _ in rows)
    total_area = sum(areas.get(master, 0.0) for _, master, _, _, _ in rows)
    print(f"hold cells: {len(rows)} of {len(netlist.cells)} cells"
          + (f", {total_area:.1f} um2" if areas else ""))
    for kind in CLASSES:
        print(f"hold cells: {kind:13s} {by_class.get(kind, 0):6d}")
    print(f"hold cells: {shared_links} scan-in link cells also delay logic beside the scan input")
    for (kind, master), count in sorted(by_cell.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        print(f"hold cells: {kind:13s} {master:24s} {count:6d}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("cell\tmaster\tclass\tsource\tsinks\n")
            for name, master, kind, source, sinks in rows:
                handle.write(f"{name}\t{master}\t{kind}\t{'/'.join(source)}\t{' '.join('/'.join(s) for s in sinks)}\n")
    if args.max is not None and len(rows) > args.max:
        print(f"hold cells: {len(rows)} over the most of {args.max}")
        print("hold cells: FAIL")
        return 1
    print("hold cells: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
