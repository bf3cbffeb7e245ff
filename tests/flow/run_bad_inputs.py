#!/usr/bin/env python3
"""Each layout check, run on a bad input, must fail and say why."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef")]
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
TINY_LIBS = [os.path.join(LIB_DIR, name) for name in (
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")]
CORNERS = ("slow", "typical", "fast")
MODES = ("func_base", "func_fast", "shift")
WORK = os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "test-checks"))


def case(path):
    return os.path.join(HERE, path)


CASES = [
    ("SLVT share over the limit",
     ["check_slvt.py", "--def", case("bad_cells.def")],
     ["SLVT (50.0%, limit 28%)", "FAIL"]),
    ("slice register moved, register unfixed, lane cell outside its slice",
     ["check_slices.py", "--def", case("bad_slices.def"), "--slots", case("bad_slices.tsv"), "--lef"] + LEFS,
     ["stands at", "not FIXED", "u_lane_0.sum_0 lies outside lane_0", "FAIL"]),
    ("square outline, turned macro, keep-out, pin on the wrong edge, no chains",
     ["check_floorplan.py", "--def", case("bad_floorplan.def"), "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
      "--regions", case("bad_regions.tcl"), "--pin-order", case("bad_pin_order.cfg"), "--lef"] + LEFS,
     ["is not 1.3:1", "stands S, not N or FN", "lies in a macro keep-out", "row ROW_0 is 5.40 um long",
      "port bl_tvalid is not on the middle of the west edge", "chain 0 does not run", "FAIL"]),
    ("signal net routed on M8, supply without its M8 and M9 mesh",
     ["check_floorplan.py", "--def", case("bad_routing.def"), "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
      "--regions", case("bad_regions.tcl"), "--pin-order", case("bad_pin_order.cfg"), "--lef"] + LEFS,
     ["net bl_tvalid is routed on ['M8']", "VDD has no mesh on M8 and M9", "VSS has no mesh on M8 and M9", "FAIL"]),
    ("spare group taken out, spare input floating, spare gate on a design net",
     ["check_spares.py", "--def", case("bad_spares.def"), "--lef"] + LEFS,
     ["u_core.last_q$_DFF_P_ at (110.7, 50.1) lies 97.8 um from the nearest spare flop",
      "u_core.last_q$_DFF_P_ at (110.7, 50.1) lies 96.6 um from the nearest spare gate",
      "spare_band1_nand2x1_0 input B is floating",
      "spare_band1_invx2_0 input A is on net u_core.count, which no tie drives",
      "spare net u_core.count reaches design cell u_core.sum_0 pin A", "FAIL, 7 faults"]),
    ("abstract taller than the die, pin turned round, pin missing, arc missing, fast corner slower than typical, "
     "hand-off file missing, constraints that do not resolve or that read the grade from the environment, "
     "a slack off the committed constraints, a model arc over the limit, a shift model without an arc and one with "
     "an arc over the limit, constraints of the fast grade written from those of the base grade",
     ["check_views.py", "--views", case("bad_views"), "--top", "tiny", "--def", case("bad_cells.def"),
      "--handoff", "tiny.gds", "tiny.lef", "tiny.v"] + [f"tiny_{corner}.spef" for corner in CORNERS]
     + [f"tiny_{mode}_{corner}.{kind}" for mode in MODES for corner in CORNERS for kind in ("lib", "sdc")]
     + ["--settings", os.path.join(ROOT, "flow", "settings.tcl"), "--libs"] + TINY_LIBS + ["--modes"] + list(MODES)
     + ["--reference", case("bad_views_reference"), "--model-sdc", case("bad_views_model_MODE_CORNER.sdc"),
        "--limit", "2", "--work", os.path.join(WORK, "bad_views")],
     ["hand-off file tiny.gds is missing", "abstract size (20.0, 16.0) is not the die (20.0, 15.0)",
      "port d is input in the netlist and output in the abstract", "port rdy has no abstract pin",
      "port en[1] has no clocked arc in the func_base fast model",
      "func_base clock-to-output of q is not slow > typical > fast",
      "tiny_func_base_slow.sdc does not resolve: Warning", "tiny_shift_typical.sdc does not resolve: Error",
      "tiny_func_base_fast.sdc does not resolve: Error", "tiny_func_base_typical.sdc does not resolve: Error",
      "shift slow: port q slack 284.116730 ps",
      "func_base slow model: setup clk of d (rise) differs from the block's timing by -3.",
      "func_base fast model: the model has no setup clk arc of en[1]",
      "shift typical model: the model has no hold clk arc of d (rise)",
      "shift fast model: clock-to-output early clk of rdy (rise) differs from the block's timing by -5.",
      "func_fast slow: clock clk period 500.000000 ps, the committed constraints give 450.000000 ps",
      "func_fast slow: port d slack 339.784943 ps, the committed constraints give 289.784973 ps", "FAIL"]),
    ("flow 30 ps off sign-off at the slow corner, a corner without hold endpoints",
     ["correlation.py", case("bad_correlation.tsv")],
     ["slow setup: worst slack 52.0 in the flow and 82.0 at sign-off, more than 15 ps apart",
      "fast hold: a timer has no endpoints", "FAIL"]),
    ("hold cell on a net that nothing drives",
     ["hold_cells.py", case("bad_hold.v")],
     ["hold cell hold2 reads net e, which nothing drives", "FAIL"]),
    ("more hold cells than the most allowed, one on a scan-in link and one on a data input",
     ["hold_cells.py", case("hold_count.v"), "--max", "1"],
     ["scan-in link       1", "data input         1", "2 over the most of 1", "FAIL"]),
    ("register clock driven by nothing, register clocked by a logic gate, gated share below the least",
     ["check_gating.py", case("bad_gating.v"), "--min-share", "60"],
     ["u_other.value[0]$_DFF_P_: clock traces to net floating, which nothing drives",
      "u_other.value[1]$_DFF_P_: clock traces to net mixed, driven by AND2x2_ASAP7_75t_L",
      "(25.0%, least 60.0%)", "total share is below the least share", "FAIL"]),
]


def main():
    failures = 0
    for title, command, expected in CASES:
        print(f"test-checks: {title}")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", command[0])] + command[1:],
                                capture_output=True, text=True)
        missing = [text for text in expected if text not in result.stdout]
        if result.returncode == 0 or missing:
            print(result.stdout)
            print(f"test-checks: the check should have failed with {missing or 'a non-zero exit'}")
            failures += 1
        else:
            print(f"test-checks: failed as expected ({result.stdout.strip().splitlines()[-1]})")
    print("test-checks: pass" if not failures else f"test-checks: {failures} cases did not fail as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
