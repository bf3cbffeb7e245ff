#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate, by unit, in a flat netlist."""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
UNIT_ORDER = ["u_req_0", "u_req_1", "u_rowtrack", "u_sched", "u_lane_0", "u_lane_1", "u_lane_2", "u_lane_3",
              "u_aligner", "u_posgen", "u_packer", "u_linebuf", "u_out_0", "u_out_1", "u_ahb", "u_cdc", "u_rst",
              "top-level"]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=\#])
""", re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    """Yield (kind, value, line) of a netlist without its comments and attributes."""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            yield kind, value.lstrip("\\") if kind == "escaped" else value, line
        line += value.count("\n")
        position = match.end()


class Reader:
    """Statement reader over the token stream of one flat module."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", -1)

    def take(self, value=None):
        kind, text, line = self.peek()
        if kind == "end":
            raise NetlistError("the file ends inside a statement")
        if value is not None and text != value:
            raise NetlistError(f"line {line}: expected {value!r}, found {text!r}")
        self.index += 1
        return kind, text, line

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            _, text, _ = self.take()
            depth += (text == opening) - (text == closing)
            if depth == 0:
                return


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = []
        self.aliases = {}

    def bits(self, name, high=None, low=None):
        if high is None:
            if name in self.ranges:
                high, low = self.ranges[name]
            else:
                return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_range(reader):
    """A [high:low] or [bit] after a name, or None."""
    if reader.peek()[1] != "[":
        return None
    reader.take("[")
    _, high, line = reader.take()
    if not high.isdigit():
        raise NetlistError(f"line {line}: index {high!r} is not a number")
    low = high
    if reader.peek()[1] == ":":
        reader.take(":")
        _, low, _ = reader.take()
    reader.take("]")
    return int(high), int(low)


def read_expression(reader, netlist):
    """Bit nets of a connection or assign side; constants become None."""
    kind, text, line = reader.take()
    if text == "{":
        nets = []
        while True:
            nets += read_expression(reader, netlist)
            if reader.take()[1] == "}":
                return nets
    if kind == "number":
        width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
        return [None] * width
    if kind not in ("name", "escaped"):
        raise NetlistError(f"line {line}: unexpected {text!r} in an expression")
    if kind == "escaped":
        return [text]
    index = read_range(reader)
    if index is None:
        return netlist.bits(text)
    return netlist.bits(text, *index) if index[0] != index[1] else [f"{text}[{index[0]}]"]


def read_declaration(reader, netlist, keyword):
    index = read_range(reader)
    while True:
        kind, name, line = reader.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name after {keyword}, found {name!r}")
        if index is not None:
            netlist.ranges[name] = index
        if keyword in ("input", "inout"):
            netlist.inputs.update(netlist.bits(name))
        if keyword in ("output", "inout"):
            netlist.outputs.update(netlist.bits(name))
        if reader.take()[1] == ";":
            return


def read_instance(reader, netlist, master, line):
    if reader.peek()[1] == "#":
        reader.take("#")
        reader.skip_group("(", ")")
    kind, name, _ = reader.take()
    if kind not in ("name", "escaped"):
        raise NetlistError(f"line {line}: {master} has no instance name")
    reader.take("(")
    pins = {}
    while reader.peek()[1] != ")":
        if reader.peek()[1] != ".":
            raise NetlistError(f"line {reader.peek()[2]}: instance {name} connects by position")
        reader.take(".")
        _, pin, _ = reader.take()
        reader.take("(")
        nets = [] if reader.peek()[1] == ")" else read_expression(reader, netlist)
        reader.take(")")
        pins[pin] = nets[0] if len(nets) == 1 else None
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    netlist.cells.append((master, name, pins))


def parse(source):
    """The one module of a flat netlist."""
    reader = Reader(source)
    netlist = Netlist()
    modules = 0
    while reader.peek()[0] != "end":
        reader.take("module")
        modules += 1
        if modules > 1:
            raise NetlistError("more than one module: the netlist is not flat")
        reader.take()
        if reader.peek()[1] == "#":
            reader.take("#")
            reader.skip_group("(", ")")
        if reader.peek()[1] == "(":
            reader.skip_group("(", ")")
        reader.take(";")
        while True:
            kind, text, line = reader.take()
            if text == "endmodule":
                break
            if text in DECLARATIONS:
                read_declaration(reader, netlist, text)
            elif text == "assign":
                left = read_expression(reader, netlist)
                reader.take("=")
                right = read_expression(reader, netlist)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            elif kind in ("name", "escaped"):
                read_instance(reader, netlist, text, line)
            else:
                raise NetlistError(f"line {line}: unexpected {text!r}")
    if modules == 0:
        raise NetlistError("no module found")
    return netlist


def unit_of(instance):
    return re.split(r"[./]", instance, maxsplit=1)[0] if instance.startswith("u_") else "top-level"


def group_of(instance):
    """Register name without its bit index and synthesis suffix."""
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = {name: pins for _, name, pins in netlist.cells}
        self.drivers = collections.defaultdict(list)
        for master, name, pins in netlist.cells:
            for pin, net in pins.items():
                if net is not None and pin in OUTPUT_PINS:
                    self.drivers[net].append((master, name, pin))
        self.memo = {}

    def root(self, net):
        """('gate', instance), ('port', name) or ('none', reason) for a clock net."""
        seen = []
        result = None
        while result is None:
            if net in self.memo:
                result = self.memo[net]
            elif net is None:
                result = ("none", "a constant or an open pin")
            elif net in seen:
                result = ("none", f"a loop through net {net}")
            else:
                seen.append(net)
                drivers = self.drivers.get(net, [])
                if net in self.netlist.aliases:
                    net = self.netlist.aliases[net]
                elif len(drivers) > 1:
                    result = ("none", f"net {net}, which has {len(drivers)} drivers")
                elif drivers:
                    master, name, pin = drivers[0]
                    if GATE.match(master) and pin == "GCLK":
                        result = ("gate", name)
                    elif BUFFER.match(master) and "A" in self.pins[name]:
                        net = self.pins[name]["A"]
                    else:
                        result = ("none", f"net {net}, driven by {master} {name} pin {pin}")
                elif net in self.netlist.inputs:
                    result = ("port", net)
                else:
                    result = ("none", f"net {net}, which nothing drives")
        for visited in seen:
            self.memo[visited] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--min-share", type=float, default=0.0, help="least total share behind a gate, in percent")
    parser.add_argument("--ungated", action="store_true", help="list the ungated register groups of each unit")
    parser.add_argument("--spares", metavar="PREFIX", help="instance name prefix of spare flops, left out of the counts")
    args = parser.parse_args()

    # read the netlist
    print(f"check_gating: reading {args.netlist}")
    try:
        with open(args.netlist) as source:
            netlist = parse(source.read())
    except (OSError, UnicodeDecodeError) as error:
        print(f"check_gating: cannot read {args.netlist}: {error}")
        print("check_gating: FAIL")
        return 1
    except NetlistError as error:
        print(f"check_gating: cannot parse {args.netlist}: {error}")
        print("check_gating: FAIL")
        return 1
    flops = [(master, name, pins) for master, name, pins in netlist.cells if FLOP.match(master)]
    gates = [(master, name, pins) for master, name, pins in netlist.cells if GATE.match(master)]
    spares = []
    if args.spares:
        spares = [cell for cell in flops if cell[1].startswith(args.spares)]
        flops = [cell for cell in flops if not cell[1].startswith(args.spares)]
    print(f"check_gating: {len(netlist.cells)} cells, {len(flops)} flip-flops, {len(gates)} clock gates")
    if not flops:
        print("check_gating: no flip-flops found")
        print("check_gating: FAIL")
        return 1

    # trace each register's clock, then each gate's
    print("check_gating: tracing clock pins")
    tracer = Tracer(netlist)
    totals = collections.Counter()
    gated = collections.Counter()
    gates_by_unit = collections.Counter()
    ports = collections.Counter()
    ungated_groups = collections.defaultdict(collections.Counter)
    untraced = []
    for master, name, pins in flops:
        kind, where = tracer.root(pins.get("CLK"))
        unit = unit_of(name)
        totals[unit] += 1
        if kind == "none":
            untraced.append(f"register {name}: clock traces to {where}")
            continue
        if kind == "gate":
            gated[unit] += 1
            passed = set()
            while kind == "gate" and where not in passed:
                passed.add(where)
                kind, where = tracer.root(tracer.pins[where].get("CLK"))
            if kind == "gate":
                kind, where = "none", f"a loop of clock gates through {where}"
            if kind == "none":
                untraced.append(f"register {name}: clock gate's clock traces to {where}")
                continue
        else:
            ungated_groups[unit][group_of(name)] += 1
        ports[where] += 1
    for master, name, pins in gates:
        gates_by_unit[unit_of(name)] += 1

    # check that every spare register's clock is tied off
    loose = []
    for master, name, pins in spares:
        net = pins.get("CLK")
        for _ in range(64):
            if net not in netlist.aliases:
                break
            net = netlist.aliases[net]
        drivers = tracer.drivers.get(net, []) if net is not None else []
        if len(drivers) != 1 or not TIE.match(drivers[0][0]):
            found = ", ".join(f"{driver[0]} {driver[1]}" for driver in drivers) or "nothing"
            loose.append(f"spare register {name}: clock net {net} is driven by {found}, not a tie cell")

    # share by unit
    order = [unit for unit in UNIT_ORDER if unit in totals] + sorted(set(totals) - set(UNIT_ORDER))
    print(f"{'unit':12s} {'registers':>9s} {'gated':>7s} {'share':>7s} {'gates':>6s}")
    for unit in order:
        share = 100.0 * gated[unit] / totals[unit]
        print(f"{unit:12s} {totals[unit]:9d} {gated[unit]:7d} {share:6.1f}% {gates_by_unit[unit]:6d}")
    total = sum(totals.values())
    total_gated = sum(gated.values())
    total_share = 100.0 * total_gated / total
    print(f"{'total':12s} {total:9d} {total_gated:7d} {total_share:6.1f}% {len(gates):6d}")
    print("check_gating: registers by clock port: " + ", ".join(f"{port} {count}" for port, count in sorted(ports.items())))

    if args.spares:
        print(f"check_gating: {len(spares)} spare flip-flops ({args.spares}*) left out, "
              f"{len(spares) - len(loose)} with the clock on a tie cell")

    if args.ungated:
        for unit in order:
            for group, count in sorted(ungated_groups[unit].items()):
                print(f"ungated  {unit:12s} {count:5d}  {group}")

    # verdict
    failed = False
    if untraced:
        for line in untraced[:20]:
            print(f"check_gating: {line}")
        if len(untraced) > 20:
            print(f"check_gating: and {len(untraced) - 20} more registers without a traced clock")
        print(f"check_gating: {len(untraced)} registers have a clock that reaches neither a port nor a clock gate")
        failed = True
    if loose:
        for line in loose[:20]:
            print(f"check_gating: {line}")
        print(f"check_gating: {len(loose)} spare registers have a clock that is not tied off")
        failed = True
    print(f"check_gating: {total_gated} of {total} registers behind a clock gate "
          f"({total_share:.1f}%, least {args.min_share:.1f}%)")
    if total_share < args.min_share:
        print("check_gating: total share is below the least share")
        failed = True
    print("check_gating: FAIL" if failed else "check_gating: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
