#!/usr/bin/env python3
"""Agreement of the hand-off views with each other and the layout."""

import argparse
import re
import sys
import tomllib

CORNER_ORDER = ("slow", "typical", "fast")
SUPPLY_USES = ("POWER", "GROUND")


def die_size(path):
    """Die width and height in um from a DEF header."""
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    return None


def netlist_ports(path):
    """Bit-level ports of the first module of a netlist, with their direction."""
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("endmodule"):
                break
            match = pattern.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


def lef_macro(path):
    """Size and pins (direction, use) of the one macro in a LEF file."""
    size = None
    pins = {}
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and current is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = words[1]
                pins[current] = {"direction": None, "use": "SIGNAL"}
            elif current and words[0] == "DIRECTION":
                pins[current]["direction"] = words[1].lower()
            elif current and words[0] == "USE":
                pins[current]["use"] = words[1]
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
    return size, pins


def liberty_groups(text, start, end):
    """Yield (kind, name, body) of the groups directly inside text[start:end]."""
    pattern = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if not brace:
                return
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), match.group(2), (match.end(), index - 1)
        position = index


def liberty_pins(path):
    """Pins of the one cell of a Liberty file: direction, clock flag, and timing arcs."""
    with open(path) as liberty:
        text = liberty.read()
    pins = {}

    def read_pin(name, span, bus_direction=None):
        body = text[span[0]:span[1]]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        arcs = []
        for kind, _, arc_span in liberty_groups(text, *span):
            if kind != "timing":
                continue
            arc = text[arc_span[0]:arc_span[1]]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", arc)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", arc)
            rise = re.search(r"cell_rise\s*\(\w*\)\s*\{\s*values\s*\(\s*\"\s*([-0-9.eE+]+)", arc)
            arcs.append({
                "related": related.group(1) if related else None,
                "type": timing_type.group(1) if timing_type else "combinational",
                "early": "sdf_cond" in arc,
                "rise": float(rise.group(1)) if rise else None,
            })
        pins[name] = {
            "direction": direction.group(1) if direction else bus_direction,
            "clock": bool(re.search(r"^\s*clock\s*:\s*true", body, re.M)),
            "arcs": arcs,
        }

    for kind, _, span in liberty_groups(text, 0, len(text)):
        if kind != "library":
            continue
        for cell_kind, _, cell_span in liberty_groups(text, *span):
            if cell_kind != "cell":
                continue
            for group, name, pin_span in liberty_groups(text, *cell_span):
                if group == "pin":
                    read_pin(name, pin_span)
                elif group == "bus":
                    bus_body = text[pin_span[0]:pin_span[1]]
                    direction = re.search(r"^\s*direction\s*:\s*(\w+)", bus_body, re.M)
                    for member, member_name, member_span in liberty_groups(text, *pin_span):
                        if member == "pin":
                            read_pin(member_name, member_span, direction.group(1) if direction else None)
    return pins


def untimed_ports(sdc_path, allowances_path):
    """Ports that may have no arc: held by case analysis, or listed as unread or constant."""
    ports = set()
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                ports.update(match.group(1).split())
    if allowances_path:
        with open(allowances_path, "rb") as config:
            for entry in tomllib.load(config).get("allow", []):
                if entry.get("what") in ("unread_input", "constant_output"):
                    ports.update(entry.get("names", []))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lib", action="append", required=True,
                        help="timing model of a corner, named NAME_CORNER.lib; slow, typical and fast")
    parser.add_argument("--sdc", required=True, help="constraints the models were written from")
    parser.add_argument("--allowances", help="sign-off configuration listing unread inputs and constant outputs")
    args = parser.parse_args()
    faults = []

    # Compare the abstract's size with the die
    die = die_size(args.def_file)
    size, lef_pins = lef_macro(args.lef)
    print(f"check_views: die {die}, abstract {size}")
    if die is None or size is None or any(abs(a - b) > 0.0005 for a, b in zip(die, size)):
        faults.append(f"abstract size {size} is not the die {die}")

    # Match every port with a pin of the abstract and of each model
    ports = netlist_ports(args.netlist)
    models = {}
    for path in args.lib:
        corner = re.search(r"_([a-z]+)\.lib$", path)
        models[corner.group(1) if corner else path] = liberty_pins(path)
    print(f"check_views: {len(ports)} ports, {len(lef_pins)} abstract pins, "
          + ", ".join(f"{corner} model {len(pins)} pins" for corner, pins in models.items()))
    if not ports:
        faults.append("the netlist has no ports")
    for port, direction in sorted(ports.items()):
        pin = lef_pins.get(port)
        if pin is None:
            faults.append(f"port {port} has no abstract pin")
        elif pin["direction"] != direction:
            faults.append(f"port {port} is {direction} in the netlist and {pin['direction']} in the abstract")
        for corner, pins in models.items():
            if port not in pins:
                faults.append(f"port {port} has no pin in the {corner} model")
            elif pins[port]["direction"] != direction:
                faults.append(f"port {port} is {direction} in the netlist and {pins[port]['direction']} "
                              f"in the {corner} model")
    for name, pin in sorted(lef_pins.items()):
        if name not in ports and pin["use"] not in SUPPLY_USES:
            faults.append(f"abstract pin {name} is no port of the netlist")
    for corner, pins in models.items():
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{corner} model pin {name} is no port of the netlist")

    # Require arcs on every port that a clock times
    exempt = untimed_ports(args.sdc, args.allowances)
    for corner, pins in models.items():
        clocks = {name for name, pin in pins.items() if pin["clock"]}
        if not clocks:
            faults.append(f"the {corner} model has no clock pin")
        for name, pin in sorted(pins.items()):
            if name in clocks or name in exempt:
                continue
            if not any(arc["related"] in clocks for arc in pin["arcs"]):
                faults.append(f"port {name} has no clocked arc in the {corner} model")
        print(f"check_views: {corner} model, clocks {sorted(clocks)}, "
              f"{sum(bool(pin['arcs']) for pin in pins.values())} pins with arcs, untimed ports {len(exempt)}")

    # Compare clock-to-output across the corners, late arcs at the first table entry
    corners = [corner for corner in CORNER_ORDER if corner in models]
    if corners != list(CORNER_ORDER):
        faults.append(f"models for {list(CORNER_ORDER)} are needed, given {sorted(models)}")
    else:
        compared = 0
        worst = {}
        for name, pin in sorted(models["slow"].items()):
            if pin["direction"] != "output":
                continue
            delays = []
            for corner in corners:
                arcs = [arc["rise"] for arc in models[corner].get(name, {}).get("arcs", [])
                        if arc["type"].endswith("_edge") and not arc["early"] and arc["rise"] is not None]
                delays.append(max(arcs) if arcs else None)
            if None in delays:
                continue
            compared += 1
            for corner, delay in zip(corners, delays):
                worst[corner] = max(worst.get(corner, 0.0), delay)
            if not delays[0] > delays[1] > delays[2]:
                faults.append(f"clock-to-output of {name} is not slow > typical > fast: "
                              + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in zip(corners, delays)))
        print(f"check_views: clock-to-output of {compared} outputs, largest "
              + ", ".join(f"{corner} {worst.get(corner, 0.0):.1f} ps" for corner in corners))
        if not compared:
            faults.append("no output has a clock-to-output arc in every model")

    for fault in faults:
        print(f"check_views: {fault}")
    if faults:
        print(f"check_views: FAIL, {len(faults)} faults")
        return 1
    print("check_views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
