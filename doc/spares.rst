Spare cells
===========

Release 1.4 is the release 1.3 layout with groups of spare cells in its free
space, tied off, so that a later functional fix can be made in the metal
layers alone. Every cell of release 1.3 stays where it stands, no start net
gains a load, and the function is that of release 1.3. This page is the plan
of the spares. The stage that adds them is ``flow/spare.tcl``, which starts
from the rebuilt ``13_zero`` database and writes ``14_spare`` beside it.

Mix of a group
--------------

The mix follows the fixes that a block like this one meets after tape-out.
Each kind of fix, and the cells that it takes, is listed below. Every cell is
a master that the block's own netlist already uses, in the LVT flavour and at
a drive of x1 or more, so that it can drive a wire across a group's reach
(40 um, about 9 fF with two gate loads).

============================================ ==========================================
Fix                                          Cells
============================================ ==========================================
Register with enable and clear               scan flop, AO22 (hold or load), AND2 (clear)
Compare of a small field, or a count          XNOR2 or XOR2 per bit, AND4, FA, AO21
Term gated, forced or inverted               AND2, OR2, NAND2, NOR2, INV
Two-input mux into a read path               AO22 with an INV on the select, OAI22
Wire across the reach                        BUFx4, INVx4
============================================ ==========================================

One group holds two such registers, a two-bit compare or count and a few
terms:

======================== ===== ========== ====================================
Cell                     Count Area (um2) Use
======================== ===== ========== ====================================
SDFHx1_ASAP7_75t_L       2     0.729      registers (the design's scan flop)
AO22x1_ASAP7_75t_L       2     0.262      mux, enable hold
AO21x1_ASAP7_75t_L       1     0.087      clear or set term
OAI22x1_ASAP7_75t_L      1     0.146      inverted mux
AND2x2_ASAP7_75t_L       2     0.175      gated term, clear
OR2x2_ASAP7_75t_L        1     0.087      forced term
NAND2x1_ASAP7_75t_L      2     0.175      term
NOR2x1_ASAP7_75t_L       2     0.175      term
XNOR2x2_ASAP7_75t_L      2     0.321      compare
XOR2x2_ASAP7_75t_L       1     0.160      compare, count
AND4x1_ASAP7_75t_L       1     0.102      compare reduction
FAx1_ASAP7_75t_L         1     0.204      count
INVx2_ASAP7_75t_L        2     0.117      inversion, mux select
INVx4_ASAP7_75t_L        1     0.087      drive
BUFx4_ASAP7_75t_L        1     0.102      drive
TIELOx1_ASAP7_75t_L      3     0.131      ties
======================== ===== ========== ====================================

A group is 22 spares and 3 ties, 3.06 um2, with 54 inputs. A larger fix
takes cells of the next group too, at the cost of a longer wire.

Grid
----

The groups stand where the registers are, in the regions of the floorplan.
Their sites are computed from the floorplan by the stage: from the regions
that the floorplan stage records, the banks found by their master and the
lanes' fences found by query.

============================== ===== =====================================================
Region                         Sites Placement
============================== ===== =====================================================
Middle band                    12    two rows at a quarter and three quarters of its
                                     height, six columns 36.0 um apart across x 0 to 216 um
Channels between facing banks  8     two in each of the four channels, at a quarter and
                                     three quarters of the bank height
Open rows east of each row     4     two in the 14 um of rows east of each row's fifth bank,
                                     likewise
Lane quarter                   12    three columns across each lane's slice, at its middle
East strip                     5     along the strip's middle, 44.1 um apart
South-east corner              2     below lane 0, beside the AHB and crossing logic
============================== ===== =====================================================

The farthest point of each region from its nearest site is 30.6 um in the
band (18.0 across, 12.6 up), 30 um in a channel (9 and 21), 28 um in the open
rows, 33.4 um in a lane (8.4 and 25.0), 32 um in the strip (10 and 22) and
22.6 um in the corner. A lane's logic may only use the spares in its own
fence, and the rest of the logic only the spares outside the fences, so a
register is measured only to the sites that it may use. The stage checks the
grid against the registers of the start design before it places anything and
stops if one lies more than 34 um from a site. The 6 um left of the 40 um
reach takes the spread of a group about its site (a group lays out in about
three rows of 6 um).

Each site then moves to the emptiest window (6 um by three rows) within
6 um across and six rows up or down, so long as every register that it
serves stays within 34 um and the group stays 6 um clear of the die's edges.
A group in free rows needs short tie wires over its own cells, where one
squeezed between busy cells runs its tie wires beside the start design's
wires and makes the router move some of them. The move cut the start
design's worst ends that lost setup slack to the ties from 87 (run 35) to 24; the
largest loss stayed near 1 ps, on an end with 64 ps of slack (run 36,
``runs/run_035_spare.rst``).

The legalizer places the groups in free sites with every start cell locked.
It never places a cell over a bank or its halo, and the cells of a site in a
lane's fence join that lane's group, so that they stay inside the slice while
every other group stays out of the fences. The pins are on M4 and M5 at the
die's edges, and no group comes within 6 um of an edge.

Ties
----

Every input of a spare is tied low by a ``TIELOx1_ASAP7_75t_L`` of its group.
The group's inputs are sorted by place and shared out at most 18 to a tie,
and each tie starts at the mean place of its inputs. Outputs are left open.
A spare flop's clock, data, scan input and scan enable are tied like any
other input, so the clock trees and the 16 scan chains are those of release
1.3. The tie nets are new nets of the group, routed by the router's
incremental mode. No start net gains or loses a pin, but the router may
reroute a start net beside a new tie wire. The spare check counts those nets
and the stage compares the slack of the start design's 400 worst ends of
each kind before and after.

The stage takes the fill out before it places the groups and puts it back
after the ties, so the groups take the place of filler and decap cells. It
reports the decap area before and after.

Names
-----

Each spare is ``spare_<group>_<cell>_<index>``, where the group is ``band0``
to ``band11``, ``channel0`` to ``channel7``, ``open0`` to ``open3``,
``lane<N>_0`` to ``lane<N>_2``, ``strip0`` to ``strip4`` or ``corner0`` and
``corner1``, and the cell is the master's name before its flavour, in lower
case (``spare_band3_sdfhx1_0``). The ties follow the same rule
(``spare_band3_tielox1_0``) and drive the nets ``spare_<group>_tie_<index>``.
A fix finds every spare of a kind with a query such as ``spare_*_sdfhx1_*``,
and the groups near a place from the cells' locations. A fix renames every
spare that it uses, so that a later query finds only free spares.

Expected figures
----------------

============================= ===================================================
Figure                        Expected
============================= ===================================================
Groups                        43
Spares                        946, of which 86 flops
Tie cells                     129
Cells added                   1,075
Share of the placed cells     2.1% (spares), 2.4% (with ties), of the 44,437 placed
                              cells of release 1.4 (43,362 of release 1.3)
Area                          131.7 um2, cell area from 7,030.2 to 7,161.8 um2
Leakage                       34 nW a group at the typical corner, 1.5 uW in all
============================= ===================================================

Run 36 gave exactly these counts and area. Sign-off's leakage at the typical
corner rose by 1.3 uW, from 1.4339 to 1.4353 mW.

How a fix uses the spares
-------------------------

A metal-only fix keeps every cell where it stands, fill and taps included,
and changes only route shapes on M1 to M7 with V1 to V6. The router reaches
a pin from M1, so a fix adds M1 route shapes of its own nets and removes those
of the nets that it reroutes (47,292 nets of release 1.4 carry M1 wires). It
never changes a cell's own shapes, such as its M1 pins and rails, nor M8, V7,
V8 and M9, which carry the power grid, nor anything below M1. Where its M1
shapes stay inside the cells' pins, as the via landings of release 1.5's fix
do, the M1 mask itself is unchanged.

- It may take an input of a spare off its tie net and join it to a net of the
  design or of the fix, and join a spare's output to a new net. A tie whose
  inputs are all taken stays, with its output open.
- It may move a start cell's input pin to a new net driven by a spare, which
  is the usual way of changing a term.
- A spare flop's clock is chosen by the register's function. Valid and state
  bits, counters and registers with a reset go on a leaf of the free-running
  clock; a leaf of a clock gate serves only a register whose every load
  condition, reset included, opens that gate.
- A spare flop goes into a scan chain between two consecutive flops of the
  leaf that clocks it, so that the link's hold is that of the chain as it
  stood. Its scan enable joins the nearest branch of the scan enable tree.
  On release 1.4 and 1.5 almost every branch already drives 24 loads, so the
  fix moves one of the branch's loads onto the group's BUFx4 and hangs the
  spare flop on that buffer. From release 2.0 on every branch that drives
  flops keeps two of its 24 loads free, and ``make check-spares`` requires
  the branch nearest each group to have room for the group's flops, so the
  flop joins that branch directly. The spare check gives each group's
  distance to the nearest branch.
- A spare in a lane's fence serves that lane's logic, so that the slice rule
  still holds.

- A group that gives a flop keeps its other one wherever the check of the
  spares' reach needs it: release 1.6's first change takes both flops of
  band9 and one of each of six other groups, since a layout that took both
  flops of four groups left 1,135 registers beyond 40 um of a free flop, and
  its second change takes both flops of band0, band1 and band7 and one of
  band6, the only choice left in the middle band that keeps every register
  within reach (:doc:`mend`).
- A flop far from any free clock leaf takes a leaf through a spare
  ``BUFx4``, chosen so that the buffer stands one stage below a leaf's
  parent, as the leaves that serve flops do. Release 1.6's second change
  does this for its seven flops, from leaf 23.

The fix is then signed off like release 1.4, in a configuration of its own
whose ``[frozen]`` table starts from the 1.4 database and keeps
``base_layers``: both grades, both modes, every corner, the layout and deck
checks, and the project's own checks (the spare check, equivalence, scan
shift, gating, slices and the views).

What the spares do not allow
----------------------------

- A fix that needs a new clock gate, a hold cell, an SLVT cell or a cell
  that is not in the mix, or more than the cells of two or three groups.
- A fix whose joined flop misses hold on its scan link or its functional
  paths, since there are no hold cells among the spares.
- A fix on a path with little slack, such as the lanes' vertical trees,
  since spares are LVT and stand up to 40 um from the logic.
- A change of the banks, the ports, the pin order or the power grid.

Checks
------

``make check-spares`` reads the final database, lists each group with its
place and cells, counts the spares by master, gives the largest distance from
any register to the nearest spare flop and to the nearest spare gate, and fails
on a register beyond 40 um, on a spare input that floats, and on a spare that
drives or loads a net of the start design. It also counts the start nets
that the router rerouted and gives each group's distance to the nearest scan
enable branch. ``make test-check-spares`` runs it on a copy without the group
``strip2`` and requires it to fail. The sign-off configuration
``signoff/ilr_spare.toml`` keeps release 1.3's netlist, logic, placement and
clock trees, with only the spares' names excepted.

The floorplan and gating checks take the spares' name prefix. They count
the spare flops on a line of their own, leave them out of the chains, the
scan enable's reach and the gated share, and require each spare flop's clock
on a tie cell; every other register is judged as before. Sign-off's
structure, equivalence, gate simulation and timing checks pass on the tied
spares with no allowance.
