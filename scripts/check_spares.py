#!/usr/bin/env python3
"""Spare cell groups, their reach and their ties."""

import argparse
import collections
import re
import sys

from layout_def import Layout, orient_size, read_lef

PREFIX = "spare_"
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = re.compile(r"^fakeram")


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def say(text):
    print(f"check_spares: {text}")


def group_of(name):
    """Words between the prefix and the last two words, or None."""
    words = name[len(PREFIX):].split("_")
    return "_".join(words[:-2]) if len(words) > 2 and all(words[:-2]) else None


def read_layout(path, check):
    say(f"reading {path}")
    try:
        layout = Layout(path)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        check.faults.append(f"cannot read {path}: {error}")
        return None
    if not layout.components:
        check.faults.append(f"{path} holds no components")
        return None
    return layout


def centre(layout, component, sizes):
    width, height = orient_size(sizes.get(component.master, (0.0, 0.0)), component.orient)
    return layout.microns(component.x) + width / 2, layout.microns(component.y) + height / 2


def nearest(x, y, places):
    """Manhattan distance to the nearest of (x, y, name) places, with its name."""
    best, name = float("inf"), None
    for other_x, other_y, other in places:
        distance = abs(other_x - x) + abs(other_y - y)
        if distance < best:
            best, name = distance, other
    return best, name


def report_groups(layout, sizes, spares, check, used=None):
    say("groups")
    used = used or {}
    used_cells = collections.Counter(group_of(spare) for spare in used)
    used_flops = collections.Counter(group_of(spare) for spare, (name, master) in used.items() if FLOP.match(master))
    members = collections.defaultdict(list)
    for name, component in spares.items():
        group = group_of(name)
        if check.expect(group is not None, f"{name} names no group"):
            members[group].append(component)
    say(f"{'group':12s} {'centre (um)':>17s} {'cells':>6s} {'flops':>6s} {'ties':>5s} {'spread':>7s} {'used':>5s}")
    for group in sorted(members, key=lambda text: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", text)]):
        cells = members[group]
        places = [centre(layout, component, sizes) for component in cells if component.x is not None]
        if not places:
            say(f"{group:12s} is not placed")
            continue
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        spread = max(abs(place[0] - x) + abs(place[1] - y) for place in places)
        ties = sum(1 for component in cells if TIE.match(component.master))
        flops = sum(1 for component in cells if FLOP.match(component.master))
        say(f"{group:12s} ({x:7.1f}, {y:7.1f}) {len(cells) - ties:6d} {flops:6d} {ties:5d} {spread:6.1f} "
            f"{used_cells[group]:5d}")
        # A group whose flops a fix has used is judged by the reach of the others
        if flops == 0 and used_flops[group]:
            say(f"note: group {group} has no free flop, since the fix uses {used_flops[group]}")
        else:
            check.expect(flops > 0, f"group {group} has no flop")
    say(f"{len(members)} groups")
    return members


def report_masters(layout, sizes, spares, check):
    say("spares by master")
    masters = collections.Counter(component.master for component in spares.values())
    for master, count in sorted(masters.items(), key=lambda item: (bool(TIE.match(item[0])), -item[1], item[0])):
        kind = " (tie)" if TIE.match(master) else ""
        say(f"  {master:24s} {count:5d}{kind}")
        check.expect(master in sizes, f"no LEF size for {master}")
    area = sum(sizes.get(component.master, (0.0, 0.0))[0] * sizes.get(component.master, (0.0, 0.0))[1]
               for component in spares.values())
    logic = [component for component in layout.components.values()
             if component.x is not None and not PHYSICAL_ONLY.match(component.master)
             and not MACROS.match(component.master)]
    logic_area = sum(sizes.get(component.master, (0.0, 0.0))[0] * sizes.get(component.master, (0.0, 0.0))[1]
                     for component in logic)
    ties = sum(count for master, count in masters.items() if TIE.match(master))
    say(f"{len(spares)} spares ({len(spares) - ties} cells and {ties} ties), {area:.1f} um2")
    if logic and logic_area:
        say(f"spares are {100.0 * len(spares) / len(logic):.2f}% of the {len(logic)} placed logic cells "
            f"and {100.0 * area / logic_area:.2f}% of their {logic_area:.0f} um2")


def check_reach(layout, sizes, spares, reach, check):
    """A register in a fence reaches only the spares in that fence, and every
    other register only the spares outside the fences."""
    say("reach of every register")
    region_of = {}
    for members, region in layout.groups.values():
        for member in members:
            region_of[member] = region
    flops, gates = collections.defaultdict(list), collections.defaultdict(list)
    for name, component in spares.items():
        if component.x is None or TIE.match(component.master):
            continue
        x, y = centre(layout, component, sizes)
        (flops if FLOP.match(component.master) else gates)[region_of.get(name)].append((x, y, name))
    registers = [(name, component) for name, component in layout.components.items()
                 if FLOP.match(component.master) and name not in spares]
    say(f"{len(registers)} registers, {sum(map(len, flops.values()))} spare flops, "
        f"{sum(map(len, gates.values()))} spare gates, {len(set(flops) - {None})} fences with spares")
    check.expect(registers, "no registers found, so the reach cannot be checked")
    check.expect(flops, "no placed spare flop")
    check.expect(gates, "no placed spare gate")
    if not (registers and flops and gates):
        return

    worst = {"flop": (-1.0, None, None, None), "gate": (-1.0, None, None, None)}
    beyond = collections.Counter()
    for name, component in registers:
        if not check.expect(component.x is not None, f"register {name} is not placed"):
            continue
        x, y = centre(layout, component, sizes)
        region = region_of.get(name)
        for kind, places in (("flop", flops[region]), ("gate", gates[region])):
            distance, spare = nearest(x, y, places)
            if distance > worst[kind][0]:
                worst[kind] = (distance, name, (x, y), spare)
            if distance > reach:
                beyond[kind] += 1
                check.faults.append(f"register {name} at ({x:.1f}, {y:.1f}) lies {distance:.1f} um "
                                    f"from the nearest spare {kind} {spare}, beyond {reach:.1f} um")
    for kind in ("flop", "gate"):
        distance, name, place, spare = worst[kind]
        if name is None:
            continue
        x, y = place
        say(f"farthest from a spare {kind}: {name} at ({x:.1f}, {y:.1f}), {distance:.1f} um to {spare}")
        say(f"{beyond[kind]} of {len(registers)} registers lie beyond {reach:.1f} um of a spare {kind}")


def check_ties(layout, directions, spares, check):
    say("ties and open outputs")
    net_of = {}
    spare_nets = {}
    for net, pins in layout.nets.items():
        touched = False
        for inst, pin in pins:
            if inst in spares:
                net_of[(inst, pin)] = net
                touched = True
        if touched or net.startswith(PREFIX):
            spare_nets[net] = pins

    # Tie nets by their driving tie
    tie_group = {}
    for net, pins in spare_nets.items():
        drivers = [inst for inst, pin in pins if inst in spares and TIE.match(spares[inst].master)
                   and directions.get(spares[inst].master, {}).get(pin) == "OUTPUT"]
        if len(drivers) == 1:
            tie_group[net] = group_of(drivers[0])
        elif len(drivers) > 1:
            check.faults.append(f"net {net} is driven by {len(drivers)} ties")

    # Every spare input on a tie of its own group, every output open
    inputs = floating = 0
    for name, component in sorted(spares.items()):
        pins = directions.get(component.master)
        if not check.expect(pins, f"no LEF pins for {component.master} of {name}"):
            continue
        tie = TIE.match(component.master)
        for pin, direction in sorted(pins.items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                inputs += 1
                if not check.expect(net is not None, f"{name} input {pin} is floating"):
                    floating += 1
                elif net not in tie_group:
                    check.faults.append(f"{name} input {pin} is on net {net}, which no tie drives")
                elif tie_group[net] != group_of(name):
                    check.faults.append(f"{name} input {pin} is tied by group {tie_group[net]}")
            elif direction == "OUTPUT" and tie:
                if net is None:
                    say(f"note: tie {name} drives no net")
            elif direction == "OUTPUT":
                check.expect(net is None, f"{name} output {pin} is on net {net}")
    say(f"{inputs} spare inputs, {floating} floating, on {len(tie_group)} tie nets")

    # No spare net reaches the design
    for net, pins in sorted(spare_nets.items()):
        for inst, pin in pins:
            if inst == "PIN":
                check.faults.append(f"spare net {net} reaches port {pin}")
            elif inst not in spares:
                check.faults.append(f"spare net {net} reaches design cell {inst} pin {pin}")
    return spare_nets


def net_routes(path):
    """Each net's routing statements, as one string a net."""
    routes = {}
    name = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if not inside:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                routes[name] = []
            elif name is not None:
                routes[name].append(line.strip())
    return {name: " ".join(lines) for name, lines in routes.items()}


def report_rerouted(path, start_path):
    """Start nets whose wires the router changed, for the record."""
    say(f"start nets rerouted since {start_path}")
    final = net_routes(path)
    start = net_routes(start_path)
    changed = sorted(name for name, route in start.items() if final.get(name) != route)
    say(f"{len(changed)} of {len(start)} start nets have other wires than in the start design"
        + (f", such as {', '.join(changed[:8])}" if changed else ""))


def check_start(path, spares, spare_nets, check):
    start = read_layout(path, check)
    if start is None:
        return
    say(f"start design: {len(start.components)} components, {len(start.nets)} nets")
    old = sorted(name for name in spares if name in start.components)
    check.expect(not old, f"{len(old)} spares are already in the start design, such as {old[:1]}")
    for net in sorted(spare_nets):
        check.expect(net not in start.nets, f"spare net {net} is a net of the start design")


def report_scan_enable(layout, sizes, members, fanout, room_needed, check):
    """For each group, the nearest branch of the scan enable tree, which a
    spare flop would join, and how many branches can take one more load.
    With room_needed, the nearest branch that drives flops must have room
    under the fanout for every spare flop of the group."""
    say("scan enable branches")
    branches = []
    leaves = []
    room = 0
    for net, pins in layout.nets.items():
        drivers = [inst for inst, pin in pins if inst.startswith("scan_en_buffer_") and pin == "Y"]
        if len(drivers) == 1:
            place = centre(layout, layout.components[drivers[0]], sizes)
            loads = len(pins) - 1
            branches.append((*place, drivers[0]))
            room += loads < fanout
            if any(pin == "SE" for inst, pin in pins):
                leaves.append((*place, (drivers[0], fanout - loads)))
    farthest = (-1.0, None, None)
    least = None
    for group, cells in members.items():
        places = [centre(layout, component, sizes) for component in cells if component.x is not None]
        if not places or not branches:
            continue
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        distance, branch = nearest(x, y, branches)
        farthest = max(farthest, (distance, group, branch), key=lambda item: item[0])
        if room_needed and leaves:
            flops = sum(1 for component in cells if component.master.startswith("SDF"))
            _, (leaf, free) = nearest(x, y, leaves)
            if least is None or free - flops < least[0]:
                least = (free - flops, group, leaf, free, flops)
            check.expect(free >= flops, f"group {group}: its nearest flop branch {leaf} has room for {free} "
                         f"loads, fewer than its {flops} spare flops")
    say(f"{len(branches)} branches, {room} of them under {fanout} loads; the farthest group from a branch is "
        f"{farthest[1]}, {farthest[0]:.1f} um from {farthest[2]}")
    if room_needed:
        check.expect(leaves, "no scan enable branch drives a flop")
        if least is not None:
            say(f"{len(leaves)} branches drive flops; the tightest group is {least[1]}, whose nearest flop branch "
                f"{least[2]} has room for {least[3]} loads beside its {least[4]} spare flops")


def read_used(path, check):
    """Spares that a fix has taken, as {spare: new name}, from its connection list."""
    used = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#") or words[0] != "cell":
                    continue
                if check.expect(len(words) == 3, f"{path}:{number}: a cell line names a spare and a new name"):
                    used[words[1]] = words[2]
    except OSError as error:
        check.faults.append(f"cannot read {path}: {error}")
    check.expect(used, f"{path} names no spare")
    return used


def check_used(layout, before, sizes, used, check):
    """Each used spare stands where it stood, with its master, under its new
    name, and is no longer a spare."""
    say("spares used by the fix")
    found = {}
    for spare, name in sorted(used.items()):
        old = before.components.get(spare)
        new = layout.components.get(name)
        if not check.expect(old is not None, f"used spare {spare} is not in the database before the fix"):
            continue
        check.expect(spare not in layout.components, f"used spare {spare} still carries its spare name")
        if not check.expect(new is not None, f"{name}, the fix's name for {spare}, is not in the database"):
            continue
        check.expect(new.master == old.master, f"{name} is a {new.master}, but {spare} was a {old.master}")
        check.expect((new.x, new.y, new.orient) == (old.x, old.y, old.orient),
                     f"{name} does not stand where {spare} stood")
        x, y = centre(layout, new, sizes)
        say(f"  {spare:26s} {name:42s} {new.master:22s} ({x:6.1f}, {y:6.1f})")
        found[spare] = (name, new.master)
    groups = collections.Counter(group_of(spare) for spare in found)
    masters = collections.Counter(master for name, master in found.values())
    say(f"{len(found)} spares used, in groups {', '.join(f'{group} ({count})' for group, count in sorted(groups.items()))}")
    say(f"used by master: {', '.join(f'{master} {count}' for master, count in sorted(masters.items()))}")
    return found


def check_ports(layout, sizes, spares):
    """The spare nearest a port, for the record."""
    ports = [(layout.microns(pin.x + (pin.shape[0] + pin.shape[2]) / 2),
              layout.microns(pin.y + (pin.shape[1] + pin.shape[3]) / 2), name)
             for name, pin in layout.pins.items() if pin.x is not None and pin.net not in ("VDD", "VSS")]
    if not ports:
        return
    closest = (float("inf"), None, None)
    for name, component in spares.items():
        if component.x is None:
            continue
        distance, port = nearest(*centre(layout, component, sizes), ports)
        closest = min(closest, (distance, name, port), key=lambda item: item[0])
    if closest[1]:
        say(f"spare nearest a port: {closest[1]}, {closest[0]:.1f} um from {closest[2]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--start", help="DEF of the design before the spares")
    parser.add_argument("--reach", type=float, default=40.0, help="farthest register from a spare flop or gate, um")
    parser.add_argument("--scan-fanout", type=int, default=24, help="most loads of a scan enable branch")
    parser.add_argument("--scan-room", action="store_true",
                        help="require room on each group's nearest flop branch for the group's spare flops")
    parser.add_argument("--used", nargs="+", help="the connection lists of the fixes, whose cell lines name the spares they took")
    parser.add_argument("--before", help="DEF of the design before the first of those fixes")
    args = parser.parse_args()

    check = Check()
    layout = read_layout(args.def_file, check)
    sizes, directions = read_lef(args.lef)
    if layout is not None:
        spares = {name: component for name, component in layout.components.items() if name.startswith(PREFIX)}
        used = {}
        if args.used:
            before = read_layout(args.before, check) if check.expect(args.before, "--used needs --before") else None
            names = {}
            for path in args.used:
                names.update(read_used(path, check))
            if before is not None and names:
                used = check_used(layout, before, sizes, names, check)
                free = sum(1 for name in before.components if name.startswith(PREFIX)) - len(used)
                say(f"{len(spares)} spare cells and ties left free of the {free + len(used)} before the fixes")
                check.expect(len(spares) == free, f"{free} spares should be left free, not {len(spares)}")
        if check.expect(spares, f"no spares ({PREFIX}*) found"):
            for name, component in sorted(spares.items()):
                check.expect(component.x is not None, f"{name} is not placed")
            members = report_groups(layout, sizes, spares, check, used)
            report_masters(layout, sizes, spares, check)
            check_reach(layout, sizes, spares, args.reach, check)
            spare_nets = check_ties(layout, directions, spares, check)
            check_ports(layout, sizes, spares)
            report_scan_enable(layout, sizes, members, args.scan_fanout, args.scan_room, check)
            if args.start:
                check_start(args.start, spares, spare_nets, check)
                report_rerouted(args.def_file, args.start)
            if args.used and args.before:
                report_rerouted(args.def_file, args.before)

    for fault in check.faults[:40]:
        say(fault)
    if check.faults:
        say(f"FAIL, {len(check.faults)} faults")
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
