#!/usr/bin/env python3
"""Split a sign-off power run's figures into the parts that the power plan uses.

The banks' part is sign-off's macro figure: the fixed estimate for each bank,
its clock pin (the macro's energy for each edge of clk, from the view that the
power run read, times the pin's transitions on the workload) and its other
pins (the rest). The clock tree, the registers and the other logic are
sign-off's clock, sequential and combinational figures.
"""

import argparse
import json
import os
import re
import sys

MACRO = "fakeram7_256x256"
BANKS = 10


def clock_edge_energy_pj(lib_file):
    """Energy of one edge of the macro's clock pin, in pJ, from its Liberty."""
    text = open(lib_file).read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n", text, re.S)
    if not pin:
        sys.exit(f"power_parts: no clk pin in {lib_file}")
    values = re.findall(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
    if not values:
        sys.exit(f"power_parts: no rise_power on the clk pin in {lib_file}")
    energies = {float(value) for value in values[0].split(",")}
    if len(energies) != 1:
        sys.exit(f"power_parts: the clk pin's energy depends on the slew in {lib_file}")
    if re.search(r"fall_power", pin.group(1)):
        sys.exit(f"power_parts: the clk pin has a fall_power table in {lib_file}, which this split does not read")
    return energies.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder with power and activity")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="fixed estimate of each bank (mW)")
    parser.add_argument("--label", default=None)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.run, "report.json")))
    figures = report["figures"]
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "ir_drop_pct"):
        if name not in figures:
            sys.exit(f"power_parts: {args.run} has no figure {name}")

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(os.path.join(args.run, "activity", "activity.tcl")) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if "core_clk" not in activity:
        sys.exit("power_parts: no activity of core_clk")
    clock_rate = activity["core_clk"][0]

    energy = clock_edge_energy_pj(os.path.join(args.run, "power", "macro0.lib"))
    clock_pins_mw = 0.0
    rows = []
    for bank in range(BANKS):
        name = f"u_linebuf.u_bank_{bank}.u_ram"
        for pin in ("clk", "ce_in"):
            if f"{name}.{pin}" not in activity:
                sys.exit(f"power_parts: no activity of {name}.{pin}")
        edges, _ = activity[f"{name}.clk"]
        _, enabled = activity[f"{name}.ce_in"]
        clock_pins_mw += energy * 1e-12 * edges * 1e3
        rows.append((bank, enabled, edges / clock_rate))

    fixed_mw = args.macro_mw * BANKS
    other_pins_mw = figures["macro_power_mw"] - fixed_mw - clock_pins_mw
    parts = [
        (f"The ten banks' fixed estimate ({args.macro_mw:g} mW each)", fixed_mw),
        ("The banks' clock pins", clock_pins_mw),
        ("The banks' other pins", other_pins_mw),
        ("The clock tree", figures["clock_power_mw"]),
        ("The registers", figures["sequential_power_mw"]),
        ("The other logic", figures["combinational_power_mw"]),
    ]
    total = sum(value for _, value in parts)
    if abs(total - figures["power_mw"]) > 0.02:
        sys.exit(f"power_parts: the parts sum to {total:.2f} mW, sign-off gives {figures['power_mw']:.2f} mW")

    label = args.label or report.get("name", args.run)
    print(f"power parts of {label}: {figures['power_mw']:.2f} mW, core clock at {clock_rate / 2e9:.4f} GHz, "
          f"{energy:g} pJ an edge of the banks' clock")
    for name, value in parts:
        print(f"  {name:48s} {value:7.2f}")
    print(f"  {'IR drop (worst rail)':48s} {figures['ir_drop_pct']:7.2f} %")
    print("  bank  ce_in high  clock edges per core edge")
    for bank, enabled, share in rows:
        print(f"  {bank:4d}  {enabled:10.3f}  {share:10.3f}")


if __name__ == "__main__":
    main()
