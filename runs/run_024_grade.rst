Runs 24 to 27: the fast grade at 1.30 GHz
=========================================

The block gains a second speed grade. The fast grade closes the core clock
at 769.23 ps (1.30 GHz), and the same routed database is still signed off at
the base grade of 841.75 ps (1.188 GHz). The uncertainty, the derates, the
port budgets in picoseconds and every other limit stay as they are.

Measurement on the release 1.1 layout (run 24)
----------------------------------------------

The routed database of release 1.1 was timed by sign-off alone at the fast
grade (``signoff run signoff/ilr.toml -D grade=fast --only timing``, 366 s):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 132 s
           fail setup/func/SS: -0.021834 ns (at least 0), u_sched.walk[97]$_DFF_P_/QN to u_posgen.column_pos[26]$_DFF_P_/D; 50 of 19497 endpoints miss, by 0.343 ns in all
   figures: period_ns=0.76923 setup_slack_ns=-0.021834 hold_slack_ns=0.004176

``make setup-report`` timed the same database with sign-off's slow-corner
extraction and listed every end under 30 ps (322 ends, 59 of them below 0;
the worst at -22.7 ps, 0.9 ps from sign-off's figure). For each failing
class, the worst path is given by its cells (SLVT among them), the delay in
cells and in wires from pin to pin, and the mean clock arrival at the launch
and the capture register:

.. list-table::
   :header-rows: 1

   * - Class (start to end register)
     - Ends
     - Worst (ps)
     - Cells (SLVT)
     - Cells / wires (ps)
     - Clock launch / capture (ps)
   * - ``u_sched.walk`` to ``u_posgen.column_pos``
     - 8
     - -22.7
     - 22 (15)
     - 603.7 / 3.7
     - 330.9 / 326.9
   * - ``u_req_0.s1_scale`` to ``s2_low``
     - 5
     - -18.8
     - 18 (13)
     - 593.9 / 4.8
     - 324.5 / 327.3
   * - ``u_posgen.row_pos`` to ``seq_row``
     - 4
     - -17.7
     - 23 (16)
     - 619.8 / 3.1
     - 328.4 / 325.6
   * - ``u_sched.walk`` to ``u_posgen.row_pos``
     - 8
     - -16.8
     - 18 (16)
     - 624.9 / 4.8
     - 330.2 / 328.3
   * - ``u_rowtrack.b_high`` to ``c_luma_row``
     - 2
     - -16.5
     - 27 (23)
     - 663.5 / 2.9
     - 319.7 / 321.1
   * - ``u_sched.walk`` to ``u_posgen.ref_q``
     - 5
     - -13.7
     - 22 (19)
     - 626.9 / 5.8
     - 330.4 / 322.2
   * - ``u_req_0.s1_line`` to ``s2_high``
     - 2
     - -12.3
     - 16 (14)
     - 601.8 / 3.5
     - 324.5 / 328.0
   * - ``u_aligner.st09_window`` to ``u_lane_2.st10_hsum``
     - 4
     - -11.2
     - 12 (9)
     - 570.3 / 3.9
     - 330.1 / 310.2
   * - ``u_posgen.column_q`` to ``lane_start``
     - 1
     - -10.9
     - 18 (3)
     - 611.5 / 2.6
     - 321.4 / 322.0
   * - ``u_lane_2.st18_chroma`` to ``st19_vsum``
     - 5
     - -10.7
     - 19 (13)
     - 614.2 / 5.4
     - 315.5 / 312.3
   * - ``u_req_1.s3_luma`` to ``startable``
     - 1
     - -10.2
     - 16 (1)
     - 624.3 / 4.1
     - 328.9 / 309.0
   * - ``u_sched.walk`` to ``u_posgen.bottom_row``
     - 3
     - -9.9
     - 25 (15)
     - 637.2 / 3.0
     - 329.3 / 328.5
   * - ``u_rowtrack`` ``b_high`` to ``c_chroma_row``, ``a_band`` to ``b_low``
     - 4
     - -6.4
     - 23 (20)
     - 654.1 / 3.0
     - 319.7 / 321.4
   * - ``u_aligner.st09_window`` to ``u_lane_0``/``u_lane_1`` ``st10_hsum``, ``st10_hcarry``
     - 4
     - -6.6
     - 16 (4)
     - 547.8 / 6.5
     - 330.1 / 320.3

Every class is cell delay. Wires from pin to pin add 3 to 13 ps to paths of
550 to 660 ps, and the largest fanout on any of them is 21. The worst path
shows the pattern (excerpt, slow corner, ps):

.. code-block:: text

     21   14.1  101.4  110.9  470.1 ^ u_sched.walk[97]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      3    1.9   19.6   34.3  504.7 ^ u_posgen._4637_/Y (OR2x2_ASAP7_75t_SL)
   ...
      1    1.5   61.7   34.7  628.2 ^ u_posgen._4652_/CON (FAx1_ASAP7_75t_L)
      1    1.9   53.6   39.4  667.7 v u_posgen._4660_/CON (FAx1_ASAP7_75t_L)
      1    1.9   75.0   46.0  713.8 ^ u_posgen._4680_/CON (FAx1_ASAP7_75t_L)
      1    2.0   62.1   37.9  751.8 v u_posgen._4692_/CON (FAx1_ASAP7_75t_L)
      1    2.0   79.2   48.5  800.5 ^ u_posgen._4726_/CON (FAx1_ASAP7_75t_L)
      1    1.9   54.7   28.3  829.0 v u_posgen._4727_/CON (FAx1_ASAP7_75t_SL)
      1    2.0   71.6   38.0  867.1 ^ u_posgen._4766_/CON (FAx1_ASAP7_75t_SL)
      2    1.9   58.2   28.0  895.2 v u_posgen._4767_/CON (FAx1_ASAP7_75t_SL)
   ...
                            1077.5   data arrival time
                      -25.0 1043.4   clock uncertainty
                       37.3 1080.6   clock reconvergence pessimism
                      -25.8 1054.8   library setup time
                             -22.7   slack (VIOLATED)

The launch flop drives 21 loads with a 101 ps slew, and eight full adders
then ripple the carry of the position product at 28 to 49 ps each, five of
them LVT. The paths of the request units and the row tracker are the same
products of a row by the scale (4 to 8 adders in a ripple), and the lanes'
paths are the carry-save trees (9 to 12 adders). None of it is wire, and
the macros are on none of these paths.

Two classes also lose about 20 ps to the clock: the lane registers of
``u_lane_2`` (310 ps) are clocked before the aligner's window (330 ps), and
``u_req_1.startable`` (309 ps) before ``s3_luma`` (329 ps). On the other
classes launch and capture lie within 8 ps. Both clock classes carry paths
of only 12 to 16 cells, so the logic alone closes them once it is mapped
for the new period.

So the cause is the timing aim. Synthesis and every repair of release 1.1
aimed at 841.75 ps, so these paths were left with LVT adders, ripple carries
and small drives wherever 841.75 ps was met with 50 ps to spare. The SLVT
share was 16.6% against a cap of 28%, and no path class needs a change of
placement, clock or RTL.

Fix and trial (run 25)
----------------------

The core period became one variable of the functional constraints, set by
the grade (base 841.75 ps, fast 769.23 ps), and the flow runs at the fast
grade, with synthesis, placement repair, the tree stage's repair and the
global route stage's repair all aiming at 769.23 ps. The SLVT return step
keeps its target of 25% and its 40 ps of slack, so SLVT is spent only where
a path needs it. Nothing else changed: the floorplan, slices, clock tree
settings, bank lead and hold margins are those of release 1.1.

Synthesis now meets 769 ps by its own estimate with 1 ps to spare (36,214
cells, area 33,092.8, against 36,134 and 33,090.2 at 842 ps). The stages at
the fast grade, against release 1.1's flow at the base grade:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1, base grade: setup / hold (ps)
     - Run 25, fast grade: setup / hold (ps)
   * - Placement
     - 55.1 / 1.8
     - 26.0 / 1.8
   * - Clock tree
     - 28.5 / 4.9
     - 23.1 / 5.1
   * - Global route
     - 37.4 / 5.3
     - 25.9 / 5.4
   * - Final
     - 43.9 / 5.4
     - 28.2 / 5.2

The slack held from placement on, so the design was routed without a
further trial. The tree stage's repair now sizes 13,625 cells and adds 2,787
buffers (6,150 and 1,292 in 1.1), which brings the block to 42,934 cells.

``make signoff`` on run 25 (36.5 minutes on 8 threads) passed every check
at the base grade but the record, which had no row for the new
configuration name yet. At the fast grade it passed every check but the
record, the power and the IR drop. The power check failed because the
workload still ran the core clock at 841.75 ps. The grade's configuration
now passes the testbench's own ``+period_ns`` argument with the grade's
period in ``power.workload``. The project's own checks all passed: slices,
floorplan, SLVT at 19.3%, 92.1% of registers gated, 529 hold cells, the
final netlist equal to the RTL, the scan shift of 16 chains, and the flow
within 15 ps of sign-off.

.. code-block:: text

   SIGNOFF FAIL ilr-base (not signed off): 28 passed; failed: record
   figures: ... cell_area_um2=6981.8 power_mw=87.161 period_ns=0.84175 setup_slack_ns=0.10639 hold_slack_ns=0.004181
   SIGNOFF FAIL ilr-fast (not signed off): 26 passed; failed: power, ir, record
   figures: ... cell_area_um2=6981.8 period_ns=0.76923 setup_slack_ns=0.033873 hold_slack_ns=0.004181

At the fast grade the nearest ends now have 31.7 ps (the ``el0_tready``
input into ``u_out_0``) and 33.5 ps (``u_sched.walk`` to
``u_posgen.row_pos``), and the classes above lie between 33.5 and 48.5 ps.

The figures by class, at the fast grade, before and after (ps; run 24 on the
release 1.1 layout, run 25 on the new one, both ``make setup-report`` with
sign-off's slow-corner extraction):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 24
     - Run 25
   * - Worst end of the design
     - -22.7 (``walk`` to ``column_pos``)
     - +31.7 (``el0_tready`` to ``u_out_0``)
   * - Worst of the classes above
     - -22.7
     - +33.5 (``walk`` to ``row_pos``)
   * - Ends below 0
     - 59
     - 0

Record and power by grade (run 26)
----------------------------------

On the run 25 layout, the base grade's whole sign-off with ``--record``
gave SIGNOFF PASS with 28 checks and wrote the grade's rows of
``runs/signoff.csv``. At the fast grade, power and IR were run alone
(``--only power,ir``), with the workload at 769.23 ps, and passed:

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - Base grade, 841.75 ps
     - Fast grade, 769.23 ps
   * - Power on the workload
     - 87.16 mW
     - 91.46 mW
   * - of it clock, sequential, combinational
     - 4.20, 4.50, 4.82 mW
     - 4.59, 4.93, 5.26 mW
   * - of it leakage
     - 1.43 mW
     - 1.43 mW
   * - of it the banks
     - 73.64 mW
     - 76.69 mW
   * - IR drop, worse rail
     - 1.58%
     - 1.64% (11.49 mV)

The fast grade's whole run with ``--record`` and the DRC draws were stopped
with the machine and did not finish; run 27 redid them.

Rebuild and record of the fast grade (run 27)
---------------------------------------------

The machine was replaced, and its build folder with it. The layout was
rebuilt from commit ``b82dba2``, whose layout inputs are those of run 25
(the commits since change only the views, documents and checks' tests).
Synthesis, the flow and sign-off gave the same figures as run 25 to the
last digit. The fast grade's whole sign-off with ``--record`` passed and
wrote the grade's rows (commit ``ef6a602``):

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=21 bench_block_cycles=96 synth_cells=36204 die_area_um2=63186 core_area_um2=63186 cell_area_um2=6981.8 wire_length_um=7.2692e+05 power_mw=91.464 period_ns=0.76923 setup_slack_ns=0.033873 hold_slack_ns=0.004181 timed_endpoints=39272 exceptions=10 excepted_endpoints=400 max_delays_ns=1.611
   SIGNOFF PASS ilr-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make views`` on the same build wrote the views of both grades and the
shift mode and was judged by the views check (see
``runs/views_scan_en.rst`` for the probe of its inputs without a path). Two
DRC draws (seeds 1 and 2) passed with 0 markers; the other six were stopped
because each draw took every core, and the Makefile now pins the cores of
each sign-off run. The draws were run again on the release build.
