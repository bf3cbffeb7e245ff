#!/usr/bin/env python3
"""Agreement of the hand-off views with each other, the layout, the committed
constraints and the block's own timing."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

CORNER_ORDER = ("slow", "typical", "fast")
SUPPLY_USES = ("POWER", "GROUND")

# Operating point of the model comparison: a transition between the model's
# table points on every input, clocks too, and the constraints' output load
COMPARE_TRANSITION_PS = 30.0
COMPARE_LOAD_FF = 5.0
SLACK_TOLERANCE_PS = 0.001
STA_TIMEOUT_S = 1800

# The views must read alone, so the sessions run without the grade that the
# committed functional constraints take from the environment
SESSION_ENVIRONMENT = {name: value for name, value in os.environ.items() if name != "GRADE"}

# Port paths of a session, one line each: port, direction, edge, side, the
# launching clock of an output or the capturing clock of an input, the end's
# kind and target clock, the slack, the data arrival and the arrival at the
# path's start, all in ps. Each call's ends are used before the next call,
# which frees them.
DUMP_TCL = r"""
proc write_ends {out name direction edge clock ends} {
    foreach end $ends {
        set path [$end path]
        set target [$end target_clk]
        set target_name [expr {$target eq "NULL" ? "-" : [get_name $target]}]
        if {$clock eq "-"} {
            set clock $target_name
        }
        set kind [expr {[$end is_check] ? "check" : [$end is_output_delay] ? "output" : [$end is_path_delay] ? "bound" : "other"}]
        set times [lmap time [list [$end slack] [$end data_arrival_time] [[$path start_path] arrival]] {sta::time_sta_ui $time}]
        puts $out [list $name $direction $edge [$end min_max] $clock $kind $target_name {*}$times]
    }
}

proc write_port_paths {file_name} {
    set out [open $file_name w]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
        puts $out [list clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                write_ends $out $name input $edge - \
                    [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
                continue
            }
            foreach clock [all_clocks] {
                write_ends $out $name output $edge [get_name $clock] \
                    [find_timing_paths -from $clock -${edge}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
            }
        }
    }
    close $out
}

# An input that starts no timed path gets no required time, and its slack
# would read as its arrival against 0; it is written as untimed, as the
# reference tables do
proc port_slacks {port} {
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {get_property $port $property}]
    if {[get_property $port direction] ne "input"} {
        return $slacks
    }
    set pin [sta::find_pin [get_full_name $port]]
    set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {get_property $pin $property}]
    foreach slack $slacks arrival $arrivals sign {-1 -1 1 1} {
        if {![string is double -strict $slack] || ![string is double -strict $arrival] || $slack != $sign * $arrival} {
            return $slacks
        }
    }
    if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]]} {
        return $slacks
    }
    return {untimed untimed untimed untimed}
}

proc write_port_slacks {file_name} {
    set out [open $file_name w]
    foreach clock [all_clocks] {
        puts $out "clock [get_name $clock] [get_property $clock period]"
    }
    foreach port [get_ports *] {
        puts $out "[get_full_name $port] [port_slacks $port]"
    }
    close $out
}

# Read constraints, keeping their messages apart from the libraries'
proc read_constraints_logged {sdc log_name} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    set out [open $log_name w]
    puts -nonewline $out $log
    if {$failed} {
        if {![string match Error* $message]} {
            set message "Error: $message"
        }
        puts $out $message
    }
    close $out
}
"""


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


def tcl_settings(path):
    """Values of the plain 'set name value' lines of a Tcl file."""
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"^\s*set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def corner_libraries(libraries, process):
    """The cells' libraries of one process corner, from the slow corner's names."""
    return [path.replace("_SS_", f"_{process}_") for path in libraries]


def tcl_word(text):
    return "{" + text + "}"


def run_sta(name, script, work, threads):
    """Run one OpenSTA session; its log is kept beside its script."""
    script_path = os.path.join(work, f"{name}.tcl")
    log_path = os.path.join(work, f"{name}.log")
    with open(script_path, "w") as out:
        out.write(DUMP_TCL + script)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script_path],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=STA_TIMEOUT_S,
                                    env=SESSION_ENVIRONMENT)
        status = result.returncode
    except FileNotFoundError:
        return "OpenSTA (sta) is not installed"
    except subprocess.TimeoutExpired:
        return f"session {name} timed out after {STA_TIMEOUT_S} s"
    if status != 0:
        with open(log_path) as log:
            tail = log.read().strip().splitlines()[-3:]
        return f"session {name} exited with {status}: {' | '.join(tail)}"
    return None


def design_script(libraries, netlist, top, spef):
    lines = [f"read_liberty {tcl_word(path)}" for path in libraries]
    lines += [f"read_verilog {tcl_word(netlist)}", f"link_design {top}", f"read_spef {tcl_word(spef)}"]
    return "\n".join(lines) + "\n"


def sdc_problems(log_path):
    """Lines of a constraints log that show a command that did not resolve."""
    if not os.path.exists(log_path):
        return [f"no constraints log {log_path}"]
    with open(log_path) as log:
        return [line.strip() for line in log if re.search(r"Error|Warning|not found|does nothing", line)]


def read_slacks(path):
    """Port slacks by port, and clock periods under 'clock NAME'."""
    slacks = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if words and words[0] == "clock" and len(words) == 3:
                slacks[f"clock {words[1]}"] = words[2:]
            elif words:
                slacks[words[0]] = words[1:]
    return slacks


def compare_slacks(reference_path, handoff_path, label, faults):
    """Clock periods and port slacks from the hand-off constraints against those from the committed ones."""
    if not os.path.exists(reference_path):
        faults.append(f"{label}: no reference slacks {reference_path}")
        return
    reference = read_slacks(reference_path)
    handoff = read_slacks(handoff_path)
    worst = 0.0
    compared = 0
    for port in sorted(set(reference) | set(handoff)):
        what = f"{port} period" if port.startswith("clock ") else f"port {port} slack"
        if port not in reference or port not in handoff:
            faults.append(f"{label}: {what} is in only one of the tables")
            continue
        for expected, found in zip(reference[port], handoff[port]):
            if expected == found:
                compared += 1
                continue
            try:
                difference = abs(float(expected) - float(found))
            except ValueError:
                faults.append(f"{label}: {what} {found}, the committed constraints give {expected}")
                continue
            compared += 1
            worst = max(worst, difference)
            if difference > SLACK_TOLERANCE_PS:
                faults.append(f"{label}: {what} {found} ps, the committed constraints give {expected} ps")
    print(f"check_views: {label}: {compared} clock periods and port slacks, largest difference from the committed "
          f"constraints {worst:.3f} ps")
    if not compared:
        faults.append(f"{label}: no port slack was compared")


def read_port_paths(path):
    """Clocks and port path ends written by write_port_paths."""
    clocks = {}
    ends = {}
    with open(path) as table:
        for line in table:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            words = [word.strip("{}") for word in words]
            if words[0] == "clock":
                clocks[words[1]] = (float(words[2]), words[3])
                continue
            port, direction, edge, side, clock, kind, target = words[:7]
            slack, arrival, start = (float(value) for value in words[7:10])
            ends[(port, direction, edge, side, clock)] = {"kind": kind, "target": target, "slack": slack,
                                                         "arrival": arrival, "start": start}
    return clocks, ends


ARC_NAMES = {("input", "max"): "setup", ("input", "min"): "hold",
             ("output", "max"): "clock-to-output late", ("output", "min"): "clock-to-output early"}


def arc_value(direction, side, end, period):
    """The arc as a model holds it: setup and hold against the clock edge at
    the block's clock pin, and clock-to-output from that edge."""
    if direction == "output":
        return end["arrival"]
    if side == "max":
        return period - end["slack"] - end["start"]
    return end["start"] - end["slack"]


def slack_difference(direction, side, block, model):
    """Slack through the model less the block's own, for the same port path."""
    if direction == "output" and side == "min":
        return model - block
    return block - model


def crossing_faults(ends, label, faults):
    for (port, direction, edge, side, clock), end in sorted(ends.items()):
        if end["kind"] not in ("check", "output") or end["target"] != clock:
            faults.append(f"{label}: {port} {edge} {side} runs from {clock} to {end['target']} ({end['kind']}), "
                          "a crossing that the model cannot hold")


def compare_arcs(block_ends, model_ends, clocks, label, limit, faults):
    """Every port arc of the model against the block's own timing of the path."""
    worst = {}
    for key in sorted(set(block_ends) | set(model_ends)):
        port, direction, edge, side, clock = key
        name = f"{ARC_NAMES[(direction, side)]} {clock}"
        if key not in model_ends:
            faults.append(f"{label}: the model has no {name} arc of {port} ({edge})")
            continue
        if key not in block_ends:
            faults.append(f"{label}: the model has a {name} arc of {port} ({edge}) that the block does not time")
            continue
        period = clocks[clock][0] if clock in clocks else 0.0
        block = arc_value(direction, side, block_ends[key], period)
        model = arc_value(direction, side, model_ends[key], period)
        difference = slack_difference(direction, side, block, model)
        if name not in worst or abs(difference) > abs(worst[name][0]):
            worst[name] = (difference, port, edge, block)
        if limit is not None and abs(difference) > limit:
            faults.append(f"{label}: {name} of {port} ({edge}) differs from the block's timing by "
                          f"{difference:+.2f} ps (block {block:.2f} ps, model {model:.2f} ps), limit {limit:g} ps")
    for name, (difference, port, edge, block) in sorted(worst.items()):
        print(f"check_views: {label}: {name}, largest difference {difference:+.2f} ps at {port} ({edge}), "
              f"arc {block:.2f} ps")
    if not worst:
        faults.append(f"{label}: no arc was compared")
    return worst


def wrapper_files(work, name, top, netlist_path, clocks, ends, environment):
    """A top that holds the block as one cell, with the clocks and the port
    environment of the block's session and every budget at 0."""
    declarations = []
    with open(netlist_path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            if line.startswith("endmodule"):
                break
    names = [declaration[2] for declaration in declarations]
    verilog = [f"module {top}_top ({', '.join(names)});"]
    verilog += ["  " + " ".join(word for word in declaration if word) + ";" for declaration in declarations]
    verilog += [f"  {top} u_{top} ({', '.join(f'.{port_name}({port_name})' for port_name in names)});", "endmodule"]
    sdc = []
    for clock, (period, source) in sorted(clocks.items()):
        sdc.append(f"create_clock -name {clock} -period {period} [get_ports {tcl_word(source)}]")
    sdc.append("set_propagated_clock [all_clocks]")
    sdc += environment
    port_clocks = {}
    for (port, direction, edge, side, clock) in ends:
        port_clocks[(port, direction)] = clock
    for (port, direction), clock in sorted(port_clocks.items()):
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        sdc.append(f"{command} 0 -clock {clock} [get_ports {tcl_word(port)}]")
    verilog_path = os.path.join(work, f"{name}.v")
    sdc_path = os.path.join(work, f"{name}.sdc")
    with open(verilog_path, "w") as out:
        out.write("\n".join(verilog) + "\n")
    with open(sdc_path, "w") as out:
        out.write("\n".join(sdc) + "\n")
    return verilog_path, sdc_path


def model_path(args, mode, corner):
    return os.path.join(args.views, f"{args.top}_{mode}_{corner}.lib")


def model_sessions(mode, corner, args, libraries, design, work, faults):
    """One mode's model at one corner against the block's own timing;
    returns the figures of the comparisons."""
    netlist = os.path.join(args.views, f"{args.top}.v")
    model = model_path(args, mode, corner)
    label = f"{mode} {corner}"

    # Time the block from the constraints that the model was written from, at
    # the comparison point, with the uncertainty left to the top
    model_sdc = args.model_sdc.replace("MODE", mode).replace("CORNER", corner)
    environment = [f"set_input_transition {COMPARE_TRANSITION_PS:g} [all_inputs]",
                   f"set_load {COMPARE_LOAD_FF:g} [all_outputs]"]
    name = f"block_{mode}_{corner}"
    script = design + f"read_constraints_logged {tcl_word(model_sdc)} {tcl_word(os.path.join(work, name + '.sdc.log'))}\n"
    script += "set_clock_uncertainty 0 [all_clocks]\n" + "\n".join(environment) + "\n"
    script += f"write_port_paths {tcl_word(os.path.join(work, name + '.paths'))}\n"
    problem = run_sta(name, script, work, args.threads)
    for line in sdc_problems(os.path.join(work, name + ".sdc.log")):
        faults.append(f"{label}: {os.path.basename(model_sdc)} does not resolve: {line}")
    if problem:
        faults.append(f"{label}: {problem}")
        return {}
    clocks, block_ends = read_port_paths(os.path.join(work, name + ".paths"))
    crossing_faults(block_ends, f"{label} block", faults)

    # Time the same port paths through the model in a top of its own
    name = f"model_{mode}_{corner}"
    verilog, sdc = wrapper_files(work, name, args.top, netlist, clocks, block_ends, environment)
    script = f"read_liberty {tcl_word(model)}\nread_verilog {tcl_word(verilog)}\nlink_design {args.top}_top\n"
    script += f"read_constraints_logged {tcl_word(sdc)} {tcl_word(os.path.join(work, name + '.sdc.log'))}\n"
    script += f"write_port_paths {tcl_word(os.path.join(work, name + '.paths'))}\n"
    problem = run_sta(name, script, work, 1)
    figures = {}
    if problem:
        faults.append(f"{label}: {problem}")
    else:
        _, model_ends = read_port_paths(os.path.join(work, name + ".paths"))
        figures["model"] = compare_arcs(block_ends, model_ends, clocks, f"{label} model", args.limit, faults)

    # Time the ports again with the driving cell of the hand-off constraints,
    # which the top's delay calculation sees with a lumped pin load
    paths = os.path.join(work, f"{mode}_{corner}.paths")
    if os.path.exists(paths):
        with open(os.path.join(args.views, f"{args.top}_{mode}_{corner}.sdc")) as handoff:
            environment = [line.strip() for line in handoff if re.match(r"\s*(set_driving_cell|set_load)\b", line)]
        clocks, driven_ends = read_port_paths(paths)
        driven = f"driven_{mode}_{corner}"
        verilog, sdc = wrapper_files(work, driven, args.top, netlist, clocks, driven_ends, environment)
        script = "".join(f"read_liberty {tcl_word(path)}\n" for path in libraries if "fakeram" not in path)
        script += f"read_liberty {tcl_word(model)}\nread_verilog {tcl_word(verilog)}\nlink_design {args.top}_top\n"
        script += f"read_constraints_logged {tcl_word(sdc)} {tcl_word(os.path.join(work, driven + '.sdc.log'))}\n"
        script += f"write_port_paths {tcl_word(os.path.join(work, driven + '.paths'))}\n"
        problem = run_sta(driven, script, work, 1)
        if problem:
            faults.append(f"{label}: {problem}")
        else:
            _, model_ends = read_port_paths(os.path.join(work, driven + ".paths"))
            figures["driven"] = compare_arcs(driven_ends, model_ends, clocks, f"{label} model with the driving cell",
                                             None, faults)
    return figures


def corner_sessions(corner, args, libraries, work, faults):
    """The hand-off constraints and the model of each mode at one corner;
    returns the figures of the comparisons by mode."""
    spef = os.path.join(args.views, f"{args.top}_{corner}.spef")
    netlist = os.path.join(args.views, f"{args.top}.v")
    design = design_script(libraries, netlist, args.top, spef)
    local = []

    # Read each mode's hand-off constraints with nothing but the views, and
    # time the ports; keep the port paths too, with the uncertainty left to
    # the top as in the models
    for mode in args.modes:
        name = f"{mode}_{corner}"
        sdc = os.path.join(args.views, f"{args.top}_{mode}_{corner}.sdc")
        script = design + f"read_constraints_logged {tcl_word(sdc)} {tcl_word(os.path.join(work, name + '.sdc.log'))}\n"
        script += f"worst_slack -max\nwrite_port_slacks {tcl_word(os.path.join(work, name + '.slacks'))}\n"
        script += "set_clock_uncertainty 0 [all_clocks]\n"
        script += f"write_port_paths {tcl_word(os.path.join(work, name + '.paths'))}\n"
        problem = run_sta(name, script, work, args.threads)
        unresolved = sdc_problems(os.path.join(work, name + ".sdc.log"))
        for line in unresolved:
            local.append(f"{mode} {corner}: {os.path.basename(sdc)} does not resolve: {line}")
        if problem:
            local.append(f"{mode} {corner}: {problem}")
        if problem or unresolved:
            # Leave the driven comparison out on constraints that did not resolve
            if os.path.exists(os.path.join(work, name + ".paths")):
                os.remove(os.path.join(work, name + ".paths"))
            continue
        compare_slacks(os.path.join(args.reference, f"{mode}_{corner}.txt"), os.path.join(work, name + ".slacks"),
                       f"{mode} {corner}", local)

    # Compare each mode's model with the block
    figures = {mode: model_sessions(mode, corner, args, libraries, design, work, local) for mode in args.modes}
    faults.extend(local)
    return figures


def check_handoff(args, faults):
    """Every file of the hand-off list, and nothing else, in the views folder."""
    present = set(os.listdir(args.views)) if os.path.isdir(args.views) else set()
    for name in args.handoff:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            faults.append(f"hand-off file {name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"hand-off file {name} is empty")
    for name in sorted(present - set(args.handoff)):
        faults.append(f"{name} in the views is not on the hand-off list")
    print(f"check_views: hand-off list of {len(args.handoff)} files, {len(present & set(args.handoff))} present")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True, help="name of the block")
    parser.add_argument("--handoff", nargs="+", required=True, help="files that the hand-off holds")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="layout settings, for the corners' process names")
    parser.add_argument("--libs", nargs="+", required=True, help="cells' libraries of the slow corner")
    parser.add_argument("--corners", nargs="+", default=list(CORNER_ORDER))
    parser.add_argument("--modes", nargs="+", required=True,
                        help="modes, with the grade in the name where the constraints follow one (func_base)")
    parser.add_argument("--reference", required=True, help="port slacks from the committed constraints")
    parser.add_argument("--model-sdc", required=True,
                        help="constraints the models were written from, MODE and CORNER for the mode and corner")
    parser.add_argument("--limit", type=float, required=True, help="largest difference of a model arc, ps")
    parser.add_argument("--allowances", help="sign-off configuration listing unread inputs and constant outputs")
    parser.add_argument("--work", help="folder for the sessions' scripts and logs")
    parser.add_argument("--threads", type=int, default=1, help="threads of each timing session")
    args = parser.parse_args()
    faults = []

    check_handoff(args, faults)

    # Compare the abstract's size with the die
    die = die_size(args.def_file)
    abstract = os.path.join(args.views, f"{args.top}.lef")
    size, lef_pins = lef_macro(abstract) if os.path.isfile(abstract) else (None, {})
    print(f"check_views: die {die}, abstract {size}")
    if die is None or size is None or any(abs(a - b) > 0.0005 for a, b in zip(die, size)):
        faults.append(f"abstract size {size} is not the die {die}")

    # Match every port with a pin of the abstract and of each model
    netlist = os.path.join(args.views, f"{args.top}.v")
    ports = netlist_ports(netlist) if os.path.isfile(netlist) else {}
    models = {}
    for mode in args.modes:
        for corner in args.corners:
            path = model_path(args, mode, corner)
            if os.path.isfile(path):
                models[(mode, corner)] = liberty_pins(path)
    print(f"check_views: {len(ports)} ports, {len(lef_pins)} abstract pins, "
          + ", ".join(f"{mode} {corner} model {len(pins)} pins" for (mode, corner), pins in models.items()))
    if not ports:
        faults.append("the netlist has no ports")
    for port, direction in sorted(ports.items()):
        pin = lef_pins.get(port)
        if pin is None:
            faults.append(f"port {port} has no abstract pin")
        elif pin["direction"] != direction:
            faults.append(f"port {port} is {direction} in the netlist and {pin['direction']} in the abstract")
        for (mode, corner), pins in models.items():
            if port not in pins:
                faults.append(f"port {port} has no pin in the {mode} {corner} model")
            elif pins[port]["direction"] != direction:
                faults.append(f"port {port} is {direction} in the netlist and {pins[port]['direction']} "
                              f"in the {mode} {corner} model")
    for name, pin in sorted(lef_pins.items()):
        if name not in ports and pin["use"] not in SUPPLY_USES:
            faults.append(f"abstract pin {name} is no port of the netlist")
    for (mode, corner), pins in models.items():
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{mode} {corner} model pin {name} is no port of the netlist")

    # Require arcs on every port that a clock times in the model's mode
    for mode in args.modes:
        exempt = untimed_ports(os.path.join(args.views, f"{args.top}_{mode}_{args.corners[0]}.sdc"), args.allowances)
        for corner in args.corners:
            pins = models.get((mode, corner))
            if pins is None:
                continue
            clocks = {name for name, pin in pins.items() if pin["clock"]}
            if not clocks:
                faults.append(f"the {mode} {corner} model has no clock pin")
            for name, pin in sorted(pins.items()):
                if name in clocks or name in exempt:
                    continue
                if not any(arc["related"] in clocks for arc in pin["arcs"]):
                    faults.append(f"port {name} has no clocked arc in the {mode} {corner} model")
            print(f"check_views: {mode} {corner} model, clocks {sorted(clocks)}, "
                  f"{sum(bool(pin['arcs']) for pin in pins.values())} pins with arcs, untimed ports {len(exempt)}")

    # Compare clock-to-output across the corners in each mode, late arcs at
    # the first table entry
    for mode in args.modes:
        corners = [corner for corner in CORNER_ORDER if (mode, corner) in models]
        if corners != list(CORNER_ORDER):
            faults.append(f"{mode} models for {list(CORNER_ORDER)} are needed, given {corners}")
            continue
        compared = 0
        worst = {}
        for name, pin in sorted(models[(mode, "slow")].items()):
            if pin["direction"] != "output":
                continue
            delays = []
            for corner in corners:
                arcs = [arc["rise"] for arc in models[(mode, corner)].get(name, {}).get("arcs", [])
                        if arc["type"].endswith("_edge") and not arc["early"] and arc["rise"] is not None]
                delays.append(max(arcs) if arcs else None)
            if None in delays:
                continue
            compared += 1
            for corner, delay in zip(corners, delays):
                worst[corner] = max(worst.get(corner, 0.0), delay)
            if not delays[0] > delays[1] > delays[2]:
                faults.append(f"{mode} clock-to-output of {name} is not slow > typical > fast: "
                              + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in zip(corners, delays)))
        print(f"check_views: {mode} clock-to-output of {compared} outputs, largest "
              + ", ".join(f"{corner} {worst.get(corner, 0.0):.1f} ps" for corner in corners))
        if not compared:
            faults.append(f"no output has a clock-to-output arc in every {mode} model")

    # Time the hand-off constraints and the models, one session a corner and
    # the corners side by side
    settings = tcl_settings(args.settings)
    processes = dict(zip(*[iter(settings.get("corners", "").split())] * 2))
    if args.work:
        work = args.work
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
    else:
        work = tempfile.mkdtemp(prefix="check_views_")
    print(f"check_views: timing sessions in {work}")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        jobs = {}
        for corner in args.corners:
            if corner not in processes:
                faults.append(f"corner {corner} is not among the settings' corners {sorted(processes)}")
                continue
            corner_faults = []
            jobs[corner] = (pool.submit(corner_sessions, corner, args, corner_libraries(args.libs, processes[corner]),
                                        work, corner_faults), corner_faults)
        for corner, (job, corner_faults) in jobs.items():
            try:
                results[corner] = job.result()
            except Exception as error:
                corner_faults.append(f"{corner}: the timing sessions failed: {error!r}")
            faults.extend(corner_faults)
    for mode in args.modes:
        for corner in args.corners:
            model = results.get(corner, {}).get(mode, {}).get("model")
            if model:
                largest = max(abs(difference) for difference, *_ in model.values())
                print(f"check_views: {mode} {corner} model, largest difference from the block {largest:.2f} ps "
                      f"(limit {args.limit:g} ps)")

    for fault in faults:
        print(f"check_views: {fault}")
    if faults:
        print(f"check_views: FAIL, {len(faults)} faults")
        return 1
    print("check_views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
