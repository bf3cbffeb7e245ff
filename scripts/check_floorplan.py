#!/usr/bin/env python3
"""Placed design and flow settings against the floorplan and scan targets."""

import argparse
import collections
import re
import sys

from layout_def import Layout, orient_size, read_lef

# Targets of the specification
UTILIZATION = 0.54
UTILIZATION_CEILING = 0.70
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.03
MIN_CHANNEL_UM = 18.0
MIN_ROW_UM = 14.0
BANKS_PER_ROW = 5
SCAN_CHAINS = 16
FABRIC_CHAIN = 15
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
MIN_BUMP_PITCH_UM = 40.0
MACRO = "fakeram7_256x256"
BANK = re.compile(r"^u_linebuf\.u_bank_(\d+)\.u_ram$")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def read_tcl_settings(path):
    """Values of the plain 'set name value' lines of a Tcl file."""
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"^\s*set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def layer_range(text):
    low, high = text.split("-")
    return SIGNAL_LAYERS.index(low), SIGNAL_LAYERS.index(high)


def check_settings(settings, check):
    print("check_floorplan: settings")
    check.expect(float(settings["utilization"]) == UTILIZATION, f"utilization setting {settings['utilization']}")
    check.expect(float(settings["aspect_ratio"]) == ASPECT_RATIO, f"aspect ratio setting {settings['aspect_ratio']}")
    check.expect(float(settings["macro_channel"]) >= MIN_CHANNEL_UM, f"macro channel {settings['macro_channel']} um")
    check.expect(float(settings["min_row_length"]) >= MIN_ROW_UM, f"shortest row {settings['min_row_length']} um")
    for key in ("signal_layers", "clock_layers"):
        value = settings[key]
        check.expect(all(layer in SIGNAL_LAYERS for layer in value.split("-")),
                     f"{key} {value} leaves M1 to M7")
    check.expect(int(settings["scan_chains"]) == SCAN_CHAINS, f"{settings['scan_chains']} scan chains")
    check.expect(int(settings["fabric_chain"]) == FABRIC_CHAIN, f"hclk chain {settings['fabric_chain']}")
    check.expect(float(settings["bump_pitch"]) >= MIN_BUMP_PITCH_UM, f"bump pitch {settings['bump_pitch']} um")
    check.expect(float(settings["m9_pitch"]) == float(settings["bump_pitch"]),
                 "M9 straps of a rail do not repeat at the bump pitch")


def check_outline(layout, sizes, check):
    print("check_floorplan: outline and utilization")
    xlo, ylo, xhi, yhi = layout.die
    width, height = layout.microns(xhi - xlo), layout.microns(yhi - ylo)
    check.expect(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"outline {width:.1f} x {height:.1f} um is not {ASPECT_RATIO}:1 west to east")
    area = 0.0
    for component in layout.components.values():
        if re.match(r"^(FILLER|DECAP)", component.master):
            continue
        cell_width, cell_height = sizes.get(component.master, (0.0, 0.0))
        check.expect(component.master in sizes, f"no size for {component.master}")
        area += cell_width * cell_height
    utilization = area / (width * height)
    print(f"check_floorplan: outline {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%")
    check.expect(UTILIZATION - 0.01 <= utilization <= UTILIZATION_CEILING,
                 f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION:.0f} to {100 * UTILIZATION_CEILING:.0f}%")
    return width, height


def macro_box(layout, component, sizes):
    width, height = orient_size(sizes[component.master], component.orient)
    return (component.x, component.y, component.x + round(width * layout.units), component.y + round(height * layout.units))


def check_macros(layout, sizes, settings, check):
    print("check_floorplan: macros, channels and keep-outs")
    halo = round(float(settings["macro_halo"]) * layout.units)
    channel = round(float(settings["macro_channel"]) * layout.units)
    shortest = round(MIN_ROW_UM * layout.units)
    xlo, ylo, xhi, yhi = layout.die
    macros = {name: component for name, component in layout.components.items() if component.master == MACRO}
    check.expect(len(macros) == 2 * BANKS_PER_ROW, f"{len(macros)} banks, not {2 * BANKS_PER_ROW}")
    rows = collections.defaultdict(list)
    for name, component in macros.items():
        match = BANK.match(name)
        if not check.expect(match, f"macro {name} is not a bank"):
            continue
        bank = int(match.group(1))
        box = macro_box(layout, component, sizes)
        check.expect(component.status == "FIXED", f"{name} is not fixed")
        check.expect(component.orient in ("N", "FN"), f"{name} stands {component.orient}, not N or FN")
        if bank < BANKS_PER_ROW:
            check.expect(box[3] == yhi, f"{name} is not flush with the north edge")
        else:
            check.expect(box[1] == ylo, f"{name} is not flush with the south edge")
        rows[bank // BANKS_PER_ROW].append((bank, box, component.orient))

    for row, members in rows.items():
        members.sort(key=lambda member: member[1][0])
        check.expect([member[0] for member in members] == sorted(member[0] for member in members),
                     f"banks of row {row} are not in order west to east")
        check.expect(members[0][1][0] == xlo, f"bank {members[0][0]} is not flush with the west edge")
        for (west_bank, west, west_orient), (east_bank, east, east_orient) in zip(members, members[1:]):
            gap = east[0] - west[2]
            facing = west_orient == "FN" and east_orient == "N"
            if gap == 0:
                check.expect(west_orient == "N" and east_orient == "FN",
                             f"banks {west_bank} and {east_bank} abut with a pin edge between them")
            else:
                check.expect(facing and gap >= channel and gap - 2 * halo >= shortest,
                             f"channel of {layout.microns(gap):.2f} um between banks {west_bank} and {east_bank}")
        last_bank, last, last_orient = members[-1]
        check.expect(last_orient == "FN", f"bank {last_bank} does not face east into open rows")

    # No cell in a keep-out, and no short row beside a macro
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                 for members in rows.values() for _, box, _ in members]
    for name, component in layout.components.items():
        if component.master == MACRO or component.x is None or component.master not in sizes:
            continue
        width, height = orient_size(sizes[component.master], component.orient)
        right, top = component.x + round(width * layout.units), component.y + round(height * layout.units)
        for box in keep_outs:
            if component.x < box[2] and right > box[0] and component.y < box[3] and top > box[1]:
                check.faults.append(f"{name} lies in a macro keep-out")
                break
    for name, x, y, orient, count, step in layout.rows:
        check.expect(count * step >= shortest, f"row {name} is {layout.microns(count * step):.2f} um long")


def read_pin_order(path):
    sections = []
    with open(path) as order:
        for line in order:
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.match(r"^\[(\S+) (\S+) (\S+)\]$", line)
            if match:
                sections.append((match.group(1), match.group(2), match.group(3), []))
                continue
            for word in line.split():
                bus = re.match(r"^(.*)\[(\d+):(\d+)\]$", word)
                if bus:
                    first, last = int(bus.group(2)), int(bus.group(3))
                    step = 1 if first <= last else -1
                    sections[-1][3].extend(f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step))
                else:
                    sections[-1][3].append(word)
    return sections


def check_pins(layout, regions, pin_order, check):
    print("check_floorplan: pin sides and layers")
    xlo, ylo, xhi, yhi = layout.die
    to_dbu = lambda value: round(float(value) * layout.units)
    stretches = {
        ("west", "middle"): (to_dbu(regions["middle_bottom"]), to_dbu(regions["middle_top"])),
        ("east", "south"): (ylo, (ylo + yhi) // 2),
        ("east", "north"): ((ylo + yhi) // 2, yhi),
        ("south", "east"): (to_dbu(regions["lane_west"]), xhi),
    }
    listed = set()
    for edge, stretch, layer, ports in pin_order:
        low, high = stretches[(edge, stretch)]
        for port in ports:
            listed.add(port)
            pin = layout.pins.get(port)
            if not check.expect(pin is not None and pin.x is not None, f"port {port} is not placed"):
                continue
            on_edge = {"west": pin.x + pin.shape[0] == xlo, "east": pin.x + pin.shape[2] == xhi,
                       "south": pin.y + pin.shape[1] == ylo}[edge]
            along = pin.y if edge in ("west", "east") else pin.x
            check.expect(on_edge and low <= along <= high, f"port {port} is not on the {stretch} of the {edge} edge")
            check.expect(pin.layer == layer, f"port {port} is on {pin.layer}, not {layer}")
    for name, pin in layout.pins.items():
        if pin.net in ("VDD", "VSS"):
            continue
        check.expect(name in listed, f"port {name} is missing from the pin order")
        check.expect(pin.layer in SIGNAL_LAYERS, f"port {name} is on {pin.layer}")


def check_layers(layout, check):
    print("check_floorplan: routing layers")
    for net, layers in layout.net_layers.items():
        check.expect(layers <= set(SIGNAL_LAYERS) | {layer for layer in layers if layer.startswith("V")},
                     f"net {net} is routed on {sorted(layers - set(SIGNAL_LAYERS))}")
    for net in ("VDD", "VSS"):
        layers = layout.special_layers.get(net, set())
        check.expect(set(POWER_LAYERS) <= layers, f"{net} has no mesh on {' and '.join(POWER_LAYERS)}")
    for net, layers in layout.special_layers.items():
        if net not in ("VDD", "VSS"):
            check.expect(not layers & set(POWER_LAYERS), f"special net {net} uses the power layers")


class Netlist:
    """Connections of the placed design, by pin."""

    def __init__(self, layout, directions):
        self.layout = layout
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = layout.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = layout.components[inst].master if inst in layout.components else None
                direction = directions.get(master, {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.domains = {}

    def master(self, inst):
        return self.layout.components[inst].master

    def reached(self, net):
        """Loads of a net, seen through the buffers and inverters that repair put in."""
        found = []
        pending = [net]
        while pending:
            for inst, pin in self.loads.get(pending.pop(), []):
                if inst != "PIN" and PASS_THROUGH.match(self.master(inst)) and pin == "A":
                    pending.append(self.net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def clock_of(self, inst):
        """The clock port that reaches a flop through buffers and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            if net in self.domains:
                return self.domains[net]
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if PASS_THROUGH.match(master):
                net = self.net_of.get((source, "A"))
            elif master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            else:
                return None
        return None

    def first_stage(self, inst, clock):
        """Fed through buffers alone by a port or by a flop of another clock."""
        net = self.net_of.get((inst, "D"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return False
            source, pin = self.driver[net]
            if source == "PIN":
                return True
            master = self.master(source)
            if master.startswith(("SDF", "DFF")):
                return self.clock_of(source) != clock
            if not PASS_THROUGH.match(master):
                return False
            net = self.net_of.get((source, "A"))
        return False


def check_chains(layout, directions, settings, check, spare_prefix=None):
    print("check_floorplan: scan chains")
    netlist = Netlist(layout, directions)
    spare = lambda name: bool(spare_prefix) and name.startswith(spare_prefix)
    flops = {name for name, component in layout.components.items()
             if component.master.startswith("SDF") and not spare(name)}
    plain = [name for name, component in layout.components.items()
             if component.master.startswith("DFF") and not spare(name)]
    if spare_prefix:
        spares = sorted(name for name, component in layout.components.items()
                        if component.master.startswith(("SDF", "DFF")) and spare(name))
        print(f"check_floorplan: {len(spares)} spare flops ({spare_prefix}*) left out of the chains and scan enable")
    check.expect(not plain, f"{len(plain)} flip-flops are not scan flops, such as {plain[:1]}")
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        for _ in range(len(flops) + 1):
            links = [inst for inst, pin in netlist.reached(net) if pin == "SI"]
            if not links:
                break
            if not check.expect(len(links) == 1, f"chain {chain} forks after {len(members)} flops"):
                break
            members.append(links[0])
            net = netlist.net_of.get((links[0], "QN"))
        ends = [load for load in netlist.reached(net) if load == ("PIN", f"scan_out[{chain}]")]
        if not check.expect(members and ends, f"chain {chain} does not run from scan_in to scan_out"):
            continue
        clocks = collections.Counter(netlist.clock_of(inst) for inst in members)
        wanted = "hclk" if chain == FABRIC_CHAIN else "core_clk"
        check.expect(set(clocks) == {wanted}, f"chain {chain} holds flops of {dict(clocks)}, not {wanted} alone")
        check.expect(not netlist.first_stage(members[-1], wanted),
                     f"chain {chain} ends on the synchronizer stage {members[-1]}")
        check.expect(not (seen & set(members)), f"chain {chain} shares flops with another chain")
        seen |= set(members)
        print(f"check_floorplan: chain {chain}: {len(members)} flops on {wanted}")
    missed = flops - seen
    check.expect(not missed, f"{len(missed)} scan flops are on no chain, such as {sorted(missed)[:1]}")

    # scan_en reaches every scan input through buffers
    fanout_limit = int(settings["scan_fanout"])
    net = netlist.net_of.get(("PIN", "scan_en"))
    reached = 0
    pending = [net]
    buffers = 0
    while pending:
        net = pending.pop()
        loads = netlist.loads.get(net, [])
        check.expect(len(loads) <= fanout_limit, f"scan enable net {net} drives {len(loads)} pins")
        for inst, pin in loads:
            if inst != "PIN" and PASS_THROUGH.match(netlist.master(inst)) and netlist.master(inst).startswith("BUF"):
                buffers += 1
                pending.append(netlist.net_of.get((inst, "Y")))
            elif pin == "SE" and not spare(inst):
                reached += 1
    flop_count = len(flops)
    check.expect(reached >= flop_count, f"scan_en reaches {reached} of {flop_count} scan flops")
    print(f"check_floorplan: scan_en reaches {reached} pins through {buffers} buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--regions", required=True, help="regions written by the floorplan stage (Tcl)")
    parser.add_argument("--pin-order", required=True, help="pin order file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--spares", metavar="PREFIX", help="instance name prefix of spare flops, left out of the scan counts")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    layout = Layout(args.def_file)
    sizes, directions = read_lef(args.lef)
    settings = read_tcl_settings(args.settings)
    regions = read_tcl_settings(args.regions)
    check = Check()

    check_settings(settings, check)
    check_outline(layout, sizes, check)
    check_macros(layout, sizes, settings, check)
    check_pins(layout, regions, read_pin_order(args.pin_order), check)
    check_layers(layout, check)
    check_chains(layout, directions, settings, check, args.spares)

    for fault in check.faults[:40]:
        print(f"check_floorplan: {fault}")
    if check.faults:
        print(f"check_floorplan: FAIL, {len(check.faults)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
