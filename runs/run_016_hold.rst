Runs 16 to 20: hold cells measured and cut back
===============================================

Release 1.0 (run 14) placed 49,287 cells, of which 9,673 were hold cells,
all ``BUFx2`` and ``BUFx4`` (777.5 um\ :sup:`2`, about a tenth of the
standard-cell area). This record traces where they sat and why, and the
fixes that took them to 1,000 with the RTL, the constraints, the uncertainty,
the derates and the bank clock lead unchanged.

Measurement on the release 1.0 layout
-------------------------------------

``scripts/hold_cells.py`` (run by ``make check-routed``) follows each hold
cell through the hold cells behind it to the pins that its chain ends on, and
classes it by those pins. On the final netlist of release 1.0:

.. code-block:: text

   hold cells: 9673 of 49297 cells, 777.5 um2
   hold cells: scan-in link    6737
   hold cells: data input      2192
   hold cells: port path        737
   hold cells: other              7
   hold cells: 194 scan-in link cells also delay logic beside the scan input
   hold cells: scan-in link  BUFx2_ASAP7_75t_L          5388
   hold cells: scan-in link  BUFx4_ASAP7_75t_L          1349
   hold cells: data input    BUFx2_ASAP7_75t_L          1453
   hold cells: data input    BUFx4_ASAP7_75t_L           739
   hold cells: port path     BUFx4_ASAP7_75t_L           392
   hold cells: port path     BUFx2_ASAP7_75t_L           345

The clock-tree stage of the release flow was run again from its placed
database with a report of every hold end under the 10 ps margin before
repair (``reports/8_cts_hold_before.tsv``, the same database as run 14's,
DEF identical), and the global route stage likewise. The flow times the
functional mode only, so every hold cell was set in that mode. The ends
under the margin at the tree stage, summarized by ``scripts/hold_links.py``
(``skew_ps`` is the mean of capture minus launch clock arrival, each midway
between its early and late arrival):

.. code-block:: text

   class  endpoints  fast_only  slow_only  both  need_ps  same_leaf  same_gate  skew_ps  pass_without_skew  need_without_skew_ps
   scan        3154       2812          0   342    22575          1         51      0.9                140                 20135
   data         636        633          0     3     3988          0          4      2.6                 83                  2830
   port         141         13          1   127     5292          0          0      0.0                  0                  5292

Only 1 of the 3,154 scan-in links under the margin joined two flops of one
leaf buffer, and 51 joined flops of one clock gate. The true skew between
the two ends was small (0.9 ps on average): removing it would have cleared
only 140 of those links and 11% of the delay needed. The rest came from the
derates on the part of the two clock paths below their last common pin
(5% early and late on up to 100 ps of gated branch) and from the 10 ps
margin on top of the 10 ps uncertainty. With the margins of the fix below
(5 ps inside, 8 ps on ports) but the old chain order, 1,957 scan-in links
and 421 data inputs would still have missed at the tree stage.

Of the 9,673 cells, 7,961 sit on ends that missed the margin at the tree
stage, 157 on ends that first missed at global route, and 1,555 on ends that
missed at neither report. Both reports come before their stage's first
repair, so those cells were set by a stage's second hold pass (after setup
repair and the return to LVT had shortened paths), by the padding of ends
that met the margin narrowly, or by the routed ECO. Paths through hold cells spread over the
netlist, at the fast corner (``make hold-report`` on the 1.0 build; clock
arrivals as timed, early launch and late capture; all in ps):

.. code-block:: text

   endpoint                                   launch  launch gate                      clk-to-QN  hold cells  capture  capture gate                       hold  CRPR  slack  set at
   u_out_1.g_entry[1].value[22]/SI             183.4  u_out_1.g_entry[0].u_icg           30.9        22.3     216.4  u_out_1.g_entry[1].u_icg             7.2  23.7   26.9  tree, fast
   u_out_1.g_entry[26].value[28]/SI            182.9  u_out_1.g_entry[25].u_icg          30.9        21.7     217.0  u_out_1.g_entry[26].u_icg            7.2  23.7   25.2  tree, fast
   u_lane_2.st11_inter[100]/SI                 184.2  (root leaf)                        31.2        26.5     205.0  u_lane_2.u_gate_inter                7.0  10.6   30.7  tree, fast
   u_rowtrack.ctx_chroma_rows[13]/SI           193.7  u_rowtrack.g_ctx[0].u_gate_rows    32.8        13.2     222.5  (root leaf)                          5.7  20.4   22.2  tree, fast
   u_req_1.band_high[0]/SI                     194.1  u_sched.g_block[1].u_gate_load     37.8        27.8     227.8  u_req_1.u_gate_band                  4.6  16.4   34.5  neither
   u_linebuf.write_word[203]/D                 191.9  u_packer.u_icg_write               33.3        33.8     231.7  u_linebuf.u_gate_write               6.5  16.4   32.6  tree, fast
   u_rowtrack.g_ctx[1].cfg_q[61]/D             190.5  u_cdc.u_icg_pending                33.4        24.7     234.0  u_rowtrack.g_ctx[1].u_gate_picture   6.2  16.4   33.6  tree, fast
   u_aligner.st07_first[217]/D                 189.8  u_aligner.u_gate_first             33.0        11.4     227.3  u_aligner.u_gate_pair                6.4  23.5   21.9  neither

Each link joined two flops under different gates, so the capture clock ran
21 to 44 ps later than the launch clock as timed, of which reconvergence
pessimism removal gave back 11 to 24 ps. A flop's clock-to-QN at the fast
corner is 31 to 38 ps and the scan input's hold requirement 4.6 to 7.2 ps, so a
link between flops of one leaf meets the margin without any delay. The
final slacks of 22 to 35 ps show the padding: the links were repaired on
the tree stage's estimates and padded again where they met the margin
narrowly.

Fixes
-----

All went into one trial (run 16), judged at the tree stage and at global
route before routing.

- The chains are stitched again in the clock-tree stage, in the order of the
  leaf buffers (``flow/scan_chains.tcl``, ``order_by_leaf``). The leaves'
  groups follow a serpentine of their centres, and each group's flops one of
  their own. The chain count, the clocks of each chain, the synchronizer rule
  and the lengths (546 flops on chains 0 to 14, 234 on chain 15) are those of
  release 1.0. The first stitch after global placement stays, so that
  detailed placement sees the scan inputs' loads.
- Hold repair alone may use ``HB1xp67`` to ``HB4xp67``. At the fast corner
  and light loads ``HB2xp67`` gives 15 to 20 ps and ``HB4xp67`` 29 to 34 ps,
  against 11 to 17 ps and 16 to 22 ps for ``BUFx2`` and ``BUFx4`` of the
  same widths. The don't-use list stays for synthesis and every other
  repair (its reasons are beside it in the Makefile).
- Hold is repaired to 8 ps on port paths, the margin that the integration
  notes of release 1.0 asked the top to keep at the boundary (10 ps from
  run 20 on, below), and to a small margin inside.
  For the inside, a weaker driver on the clock ports (``BUFx2`` and
  ``HB1xp67`` in place of ``BUFx4``) moved the registers' clock arrival by up
  to 19 ps and left every internal hold slack unchanged to 0.01 ps, and
  5% early and late source latency of up to 400 ps changed none either:
  whatever the chip does ahead of the clock pins is common to both ends and
  taken out again by reconvergence pessimism removal. So no case was found in
  which the chip's timing reads an internal path worse than the block's own,
  and the extra margin there was dropped to what the flow's timing needs
  against sign-off's.
- The router's hold repair pads no end that already meets its margin (the
  option is set in the tools' constraints hook).
- Where a flop's QN drives logic and the next scan input, hold repair already
  puts its cells on the scan input's branch: in release 1.0 only 194 of the
  6,737 scan-in link cells also delayed logic, and after the re-stitch 1 of
  78. A separate, slower tap for the link was therefore not built.

Run 16: 2 ps inside
~~~~~~~~~~~~~~~~~~~

With 2 ps inside, the flow ran to GDS in 2 minutes on 8 threads with 797
hold cells (63 scan-in link, 459 data input, 275 port path). The whole
sign-off passed every check but ``record`` (whose figures are those of
release 1.0): cell area 6,712.9 um\ :sup:`2`, setup +52.5 ps, but hold only
+0.06 ps at the fast corner. The flow had read that end at +3.2 ps:

.. code-block:: text

   fast hold: ten worst endpoints of each timer (ps)
     worst of     flow sign-off    gap  endpoint
     signoff       3.2      0.1    3.1  u_lane_1.st19_vsum[2]$_DFF_P_/SI
     signoff       3.9      1.0    2.9  u_lane_0.st10_hsum[7]$_DFF_P_/SI
     signoff       5.6      1.7    3.9  u_lane_1.st19_active$_DFF_P_/D
     worst slack: flow 2.1, sign-off 0.1, gap 2.0; largest gap at one endpoint 3.9

Both ends of these paths hang on different gates, so their clock paths part
just below the root. Sign-off's extraction makes both clock paths a few
picoseconds slower than the flow's, and the capture path, which is the
longer below the common pin, gains more (6.5 ps against 3.8 ps on the
first path). Release 1.0's 10 ps margin had hidden this.

Run 17: 5 ps inside
~~~~~~~~~~~~~~~~~~~

The internal margin was set to 5 ps, above the 3.9 ps found, and the flow
run again: 969 hold cells, and sign-off's slack check read hold at +4.0 ps
and setup at +52.0 ps (``signoff run signoff/ilr.toml --only slack``, 2
minutes). The flow against that run: hold within 1.3 ps at the worst end and
4.0 ps at any one end, setup within 6.8 ps.

.. code-block:: text

   hold cells: 969 of 40554 cells, 67.7 um2
   hold cells: scan-in link      78
   hold cells: data input       614
   hold cells: port path        275
   hold cells: other              2

   class  endpoints  fast_only  slow_only  both  need_ps  same_leaf  same_gate  skew_ps  pass_without_skew  need_without_skew_ps
   scan          55         50          0     5      298          0          0      5.4                 28                   107
   data         402        402          0     0     1256          0          1      2.6                131                   441
   port         136         14          3   119     5062          0          0      0.0                  0                  5062

The 55 scan-in links still under the margin at the tree stage are the
joins between two leaves' groups. Of the 969 cells, 753 sit on ends that
missed at the tree stage, 156 at global route and 60 at neither (the routed
ECO added 30). The port paths keep 275 cells: 136 registers fed by inputs,
whose minimum input delay of 0 leaves them 37 ps short of the 8 ps margin on
average, at both corners for most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 14)
     - Run 16 (2 ps inside)
     - Run 17 (5 ps inside)
     - Run 20 (and 10 ps on ports)
   * - Hold cells
     - 9,673
     - 797
     - 969
     - 1,000
   * - Placed cells (sign-off's count)
     - 49,287
     - 40,372
     - 40,544
     - 40,575
   * - Cell area (sign-off)
     - 7,429.0 um\ :sup:`2`
     - 6,712.9 um\ :sup:`2`
     - 6,725.0 um\ :sup:`2`
     - 6,722.9 um\ :sup:`2`
   * - Hold cell area
     - 777.5 um\ :sup:`2`
     - 57.8 um\ :sup:`2`
     - 67.7 um\ :sup:`2`
     - 68.7 um\ :sup:`2`
   * - Setup, SS (sign-off)
     - +46.6 ps
     - +52.5 ps
     - +52.0 ps
     - +50.7 ps
   * - Hold, FF (sign-off)
     - +11.1 ps
     - +0.06 ps
     - +4.0 ps
     - +4.2 ps
   * - Power on the workload (estimate)
     - 86.66 mW
     - 86.46 mW
     - 86.47 mW
     - 86.47 mW

Runs 19 and 20: 10 ps on port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial release of run 17's layout from a clean checkout (run 19) passed
``make signoff`` and ``signoff run signoff/ilr.toml --release``, but its
``make views`` showed that the functional model, timed with the lumped
driver of the hand-off constraints, read hold at ``scan_in[6]`` 9.05 ps
better than the block at the slow corner, more than the 8 ps that the block
kept on its port paths and that the integration notes asked the top to keep:

.. code-block:: text

   check_views: func slow model with the driving cell: hold core_clk, largest difference +9.05 ps at scan_in[6] (fall), arc 235.53 ps

The chains now begin wherever the leaf order puts them, so ``scan_in[6]``
runs from the south edge well into the die, and a lumped capacitance
differs most from its routed net there. The port margin was raised to
10 ps, and run 20 gave 1,000 hold cells (76 scan-in link, 629 data input,
292 port path, 3 other), a whole sign-off PASS with hold at +4.2 ps and
setup at +50.7 ps, and a largest lumped-driver hold difference of 8.89 ps.
That layout is release 1.1.

Power by group in run 16 against release 1.0: clock 3.91 against 3.92 mW,
sequential 4.55 against 4.53, combinational 4.36 against 4.58, leakage 1.41
against 1.43; run 20 reads the same to 0.01 mW in each group. The hold
cells drew little power, as expected, so the change is an area change.

Run 17 had only the slack check of sign-off at first; runs 18 (its whole
sign-off with ``--record``) and 19 then passed on it. The margin of 5 ps rests on the largest
flow-to-sign-off gap seen on these two layouts, not on a bound.
