Metal-only fix: ERR_ZERO
========================

Release 1.5 adds STATUS[12], ERR_ZERO, which tells software that a crossing
request was answered with a zero block (:doc:`spec`, Errors). The bit is built
from spare cells of release 1.4 and new wires, as it would be on silicon that
already exists. Every cell of release 1.4, fill and taps included, keeps its
master, place and orientation, and the power grid is untouched. Thirteen
spares of three groups are used, and only route shapes of M1 to M7 and vias V1 to V6
change. This page is the plan of the fix; :doc:`spares` gives the rules that it
follows and :doc:`integration` what the SoC sees.

Logic
-----

The RTL patch widens the core domain's sticky error register to five bits and
the STATUS synchronizer to seven. The netlist of release 1.4 has only the
inverted outputs (``QN``) of its scan flops, so the gates work on those:

::

    set    = (err_band[0] & block_zero[0]) | (err_band[1] & block_zero[1])
           = OAI22(err_band_n[0], zero_q_n[0], err_band_n[1], zero_q_n[1])
    next   = rst_n & (set | (err_zero & err_clear_n))
    read   = NOR2(status_zero_n, u_ahb._035_)
    D[12]  = D_1.4[12] | read

``err_band[N]`` is the intake's registered ERR_BAND pulse, high two core
cycles after the accept. ``block_zero[N]`` is the scheduler's zero flag of the
block that the accept loaded (``u_sched.g_block[N].zero_q``), loaded one cycle
after the accept and held for the whole block, so in the pulse's cycle it
tells exactly whether this request is answered with zeros. Both registers end
paths with more than 490 ps of setup slack at the fast grade. The request path
toward ``head_zero``, which is among the latest at the fast grade, is neither
loaded nor changed. ``rst_n`` and ``err_clear_n`` are the nets that the four
error bits of release 1.4 already use (``rebuffer565/Y`` and
``u_cdc.err_clear``'s ``QN``). ``u_ahb._035_`` is the net driven by
``u_ahb._285_/Y``, the decoded STATUS read term that bits 8 to 11 use: it is 0
only for a read of STATUS outside reset, so ``read`` is ERR_ZERO on such a
read and 0 on any other, and the other registers' bit 12 (SCALE_X[12],
LUMA_Y[4] of OFFSET and ID's 1) pass through ``D_1.4[12]`` unchanged. The RTL
patch writes the same set term from the same registers,
``(err_band[0] && block_zero[0]) || (err_band[1] && block_zero[1])``, so that
the proof compares like with like.

Spares used
-----------

The connection list ``eco/metal_connections.txt`` is the patch. Each spare is
renamed to the fix's name, so that a later query for ``spare_*`` finds only free
spares.

.. list-table::
   :header-rows: 1
   :widths: 24 9 36 31

   * - Spare
     - Group
     - Fix name
     - Pins
   * - ``spare_band4_oai22x1_0``
     - band4
     - ``metal_err_zero_set_gate``
     - A1 ``_1663_`` (``u_req_0.err_band`` QN), A2
       ``u_sched_g_block_0_zero_q__DFF_P__qn``, B1 ``_1662_``
       (``u_req_1.err_band`` QN), B2 ``u_sched_g_block_1_zero_q__DFF_P__qn``, Y
       ``metal_err_zero_set``
   * - ``spare_band4_sdfhx1_1``
     - band4
     - ``err_flags[4]$_DFF_P_``
     - CLK ``clknet_leaf_79_core_clk``, D ``metal_err_zero_next``, QN
       ``metal_err_zero_n``, SE ``metal_scan_en_band4``, SI ``_1661_``
       (``u_req_0.err_chroma_height`` QN)
   * - ``spare_band4_invx2_0``
     - band4
     - ``metal_err_zero_inverter``
     - A ``metal_err_zero_n``, Y ``metal_err_zero``
   * - ``spare_band4_ao21x1_0``
     - band4
     - ``metal_err_zero_keep_gate``
     - A1 ``metal_err_zero``, A2 ``_1659_`` (``u_cdc.err_clear`` QN), B
       ``metal_err_zero_set``, Y ``metal_err_zero_kept``
   * - ``spare_band4_and2x2_0``
     - band4
     - ``metal_err_zero_reset_gate``
     - A ``metal_err_zero_kept``, B ``net565`` (core reset, inverted), Y
       ``metal_err_zero_next``
   * - ``spare_band4_bufx4_0``
     - band4
     - ``metal_scan_en_buffer_band4``
     - A ``scan_en_128``, Y ``metal_scan_en_band4``
   * - ``spare_band5_sdfhx1_0``
     - band5
     - ``u_cdc.u_sync_status.meta_q[6]$_DFF_P_``
     - CLK ``clknet_leaf_3_hclk``, D ``metal_err_zero``, QN
       ``metal_status_zero_meta_n``, SE ``metal_scan_en_band5``, SI ``_0124_``
       (``sync_q[3]`` QN)
   * - ``spare_band5_invx2_0``
     - band5
     - ``metal_status_zero_inverter``
     - A ``metal_status_zero_meta_n``, Y ``metal_status_zero_meta``
   * - ``spare_band5_bufx4_0``
     - band5
     - ``metal_scan_en_buffer_band5``
     - A ``scan_en_117``, Y ``metal_scan_en_band5``
   * - ``spare_open3_sdfhx1_0``
     - open3
     - ``u_cdc.u_sync_status.sync_q[6]$_DFF_P_``
     - CLK ``clknet_leaf_6_hclk``, D ``metal_status_zero_meta``, QN
       ``metal_status_zero_n``, SE ``metal_scan_en_open3``, SI ``u_cdc._093_``
       (``u_cdc.request`` QN)
   * - ``spare_open3_bufx4_0``
     - open3
     - ``metal_scan_en_buffer_open3``
     - A ``scan_en_63``, Y ``metal_scan_en_open3``
   * - ``spare_open3_nor2x1_0``
     - open3
     - ``metal_status_zero_read_gate``
     - A ``metal_status_zero_n``, B ``u_ahb._035_``, Y
       ``metal_status_zero_read``
   * - ``spare_open3_or2x2_0``
     - open3
     - ``metal_hrdata_12_gate``
     - A ``u_ahb._095_`` (bit 12's read data of release 1.4), B
       ``metal_status_zero_read``, Y ``metal_hrdata_12``

Every pin of a used spare is joined, so none keeps a tie. Each of the six tie
cells that lose loads keeps at least eight, so no tie is left driving nothing.
A fix's cell and a net must not share a name in a netlist, so the gates are
named ``metal_*_gate``, ``metal_*_inverter`` and ``metal_*_buffer_*`` and their
nets after the signal.
The register names are those that synthesis gives the 1.5 RTL, so that the
equivalence check and sign-off match them by name.

These start pins move to a new net:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Pin
     - From
     - To
   * - ``u_ahb.hrdata_q[12]$_SDFFE_PP0P_/D``
     - ``u_ahb._095_``
     - ``metal_hrdata_12``
   * - ``err_flags[0]$_DFF_P_/SI``
     - ``_1661_``
     - ``metal_err_zero_n``
   * - ``u_cdc.u_sync_status.sync_q[0]$_DFF_P_/SI``
     - ``_0124_``
     - ``metal_status_zero_meta_n``
   * - ``u_cdc.u_sync_status.sync_q[4]$_DFF_P_/SI``
     - ``u_cdc._093_``
     - ``metal_status_zero_n``
   * - ``u_req_1.s2_high[11]$_DFF_P_/SE``
     - ``scan_en_128``
     - ``metal_scan_en_band4``
   * - ``u_aligner.st08_shift[54]$_DFF_P_/SE``
     - ``scan_en_117``
     - ``metal_scan_en_band5``
   * - ``u_ahb.hreadyout_q$_SDFF_PP1_/SE``
     - ``scan_en_63``
     - ``metal_scan_en_open3``

Each group keeps a free flop, so the free spares still reach every register
within 33.5 um (flop) and 29.8 um (gate), as in release 1.4. The first
choice took both flops of band5, which left 23 registers between band4, band5
and open3 up to 41.7 um from a free flop. The synchronizer's second stage was
moved to open3 for that reason.

Clocks, chains and scan enable
------------------------------

Each new register takes a leaf of a free-running clock, chosen by its
function as the spares page requires:

- ``err_flags[4]`` has a reset and is a sticky state bit, so it goes on
  ``clknet_leaf_79_core_clk``, the ungated core leaf of ``err_flags[3:0]``. No
  clock gate lies between it and the root, so the reset is never missed.
- The two synchronizer stages go on ungated ``hclk`` leaves, as every stage of
  the STATUS synchronizer of release 1.4 does (leaves 3, 4 and 6 of the fabric
  tree). ``meta_q[6]`` takes leaf 3, which clocks ``sync_q[0]`` to ``sync_q[3]``,
  and ``sync_q[6]`` takes leaf 6, which clocks ``sync_q[4]``, ``sync_q[5]`` and
  ``meta_q[5]``, each the nearer leaf of its group.

Each register goes into a chain between two consecutive flops of its own
leaf, so that both links are timed as the chain's links of that leaf:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Register
     - Chain
     - Between
   * - ``err_flags[4]``
     - 6
     - ``u_req_0.err_chroma_height`` and ``err_flags[0]`` (leaf 79)
   * - ``u_cdc.u_sync_status.meta_q[6]``
     - 15
     - ``u_cdc.u_sync_status.sync_q[3]`` and ``sync_q[0]`` (leaf 3)
   * - ``u_cdc.u_sync_status.sync_q[6]``
     - 15
     - ``u_cdc.request`` and ``u_cdc.u_sync_status.sync_q[4]`` (leaf 6)

Chain 6 grows from 546 to 547 flops and chain 15 from 234 to 236. Chain 15
neither starts nor ends on a synchronizer stage.

Every branch of the scan enable tree near the groups drives 24 loads. Each
group's ``BUFx4`` therefore takes the branch's net on its input and one of the
branch's loads, the flop nearest the buffer, on its output, so that the branch
still drives 24. ``metal_scan_en_band4`` drives ``err_flags[4]`` and
``u_req_1.s2_high[11]``, ``metal_scan_en_band5`` drives ``meta_q[6]`` and
``u_aligner.st08_shift[54]``, and ``metal_scan_en_open3`` drives ``sync_q[6]``
and ``u_ahb.hreadyout_q``. The first layout hung ``sync_q[6]`` on band5's
buffer through a 47 um net; it now takes open3's own. Both buffers are on the enable's shift
path only, and functional mode holds ``scan_en`` at 0.

Crossing into hclk
------------------

``err_flags[4]`` crosses to ``hclk`` through ``meta_q[6]`` and ``sync_q[6]``, as
the other error bits do, with the same lag of two to three ``hclk`` edges.
Each bit has its own synchronizer, so ERR_BAND and ERR_ZERO of one zero answer
can reach STATUS one ``hclk`` cycle apart when one first stage resolves late.
Software that reads ERR_BAND without ERR_ZERO must read STATUS again at least
three ``hclk`` cycles later before it takes the block as served, and before it
writes CLEAR_ERRORS (:doc:`interface`, Registers). The
functional constraints already bound every path between the two clocks to one
core period, ignoring clock latency, and make hold between them false, so the
new path is constrained without a change to them. The sign-off crossing list
already names ``err_flags*`` as sources of the two-flop synchronizer scheme.
The data path from ``err_flags[4]`` to ``meta_q[6]`` passes one inverter, as
those of the other error bits do.

Wires and slack
---------------

The stage reports every net of the connection list, with its routed length
and the worst slack through its driver at both grades. Figures from run 40
(setup at the slow corner, hold at the worst corner, picoseconds; the scan
enable nets are untimed, since ``scan_en`` is a constant in both modes):

.. list-table::
   :header-rows: 1
   :widths: 30 30 9 11 11 9

   * - Net
     - Carries
     - Wire (um)
     - Setup, fast
     - Setup, base
     - Hold
   * - ``_1663_``
     - ``u_req_0.err_band`` QN
     - 25.9
     - 493.0
     - 565.5
     - 28.9
   * - ``_1662_``
     - ``u_req_1.err_band`` QN
     - 23.4
     - 496.6
     - 569.1
     - 27.9
   * - ``u_sched_g_block_0_zero_q__DFF_P__qn``
     - zero flag of block 0, QN
     - 37.1
     - 496.4
     - 568.9
     - 23.1
   * - ``u_sched_g_block_1_zero_q__DFF_P__qn``
     - zero flag of block 1, QN
     - 36.4
     - 499.1
     - 571.6
     - 29.4
   * - ``metal_err_zero_set``
     - set term
     - 0.6
     - 496.4
     - 568.9
     - 37.0
   * - ``metal_err_zero_kept``
     - set or kept
     - 0.5
     - 496.4
     - 568.9
     - 37.0
   * - ``metal_err_zero_next``
     - ``err_flags[4]`` D
     - 2.9
     - 271.7
     - 344.2
     - 37.0
   * - ``metal_err_zero_n``
     - ``err_flags[4]`` QN, scan link to ``err_flags[0]``
     - 21.1
     - 535.8
     - 608.3
     - 27.1
   * - ``metal_err_zero``
     - to ``meta_q[6]`` D (crossing)
     - 38.3
     - 535.8
     - 608.3
     - 68.4
   * - ``_1659_``
     - clear, inverted
     - 31.4
     - 551.1
     - 623.6
     - 35.0
   * - ``net565``
     - core reset, inverted
     - 52.2
     - 128.3
     - 200.9
     - 150.1
   * - ``_1661_``
     - scan link into ``err_flags[4]``
     - 28.2
     - 570.3
     - 642.8
     - 27.3
   * - ``clknet_leaf_79_core_clk``
     - core clock leaf 79
     - 59.6
     - 92.1
     - 164.6
     - 16.0
   * - ``clknet_leaf_3_hclk``
     - ``hclk`` leaf 3
     - 34.2
     - 3074.3
     - 3074.3
     - 25.6
   * - ``clknet_leaf_6_hclk``
     - ``hclk`` leaf 6
     - 23.4
     - 642.7
     - 715.2
     - 14.4
   * - ``_0124_``
     - scan link into ``meta_q[6]``
     - 51.7
     - 3099.3
     - 3099.3
     - 32.9
   * - ``metal_status_zero_meta_n``
     - ``meta_q[6]`` QN, scan link to ``sync_q[0]``
     - 30.6
     - 3154.5
     - 3154.5
     - 30.9
   * - ``metal_status_zero_meta``
     - ``sync_q[6]`` D
     - 43.2
     - 3154.5
     - 3154.5
     - 39.8
   * - ``u_cdc._093_``
     - scan link into ``sync_q[6]``
     - 5.6
     - 642.7
     - 715.2
     - 20.7
   * - ``metal_status_zero_n``
     - ``sync_q[6]`` QN, scan link to ``sync_q[4]``
     - 15.2
     - 3173.2
     - 3173.2
     - 20.6
   * - ``u_ahb._035_``
     - STATUS read select (low to select)
     - 23.0
     - 1390.6
     - 1390.6
     - 47.1
   * - ``metal_status_zero_read``
     - ERR_ZERO read term
     - 4.8
     - 1458.2
     - 1458.2
     - 42.3
   * - ``u_ahb._095_``
     - bit 12 read data of 1.4
     - 13.2
     - 1329.8
     - 1329.8
     - 48.8
   * - ``metal_hrdata_12``
     - ``hrdata_q[12]`` D
     - 11.5
     - 1329.8
     - 1329.8
     - 42.3
   * - ``scan_en_128``
     - scan enable branch
     - 15.7
     - untimed
     - untimed
     - untimed
   * - ``scan_en_117``
     - scan enable branch
     - 11.5
     - untimed
     - untimed
     - untimed
   * - ``scan_en_63``
     - scan enable branch
     - 61.0
     - untimed
     - untimed
     - untimed
   * - ``metal_scan_en_band4``
     - band4 buffer
     - 2.8
     - untimed
     - untimed
     - untimed
   * - ``metal_scan_en_band5``
     - band5 buffer
     - 7.4
     - untimed
     - untimed
     - untimed
   * - ``metal_scan_en_open3``
     - open3 buffer
     - 6.9
     - untimed
     - untimed
     - untimed

The setup figure of ``net565``, of the clock leaves and of ``u_cdc._093_`` is
the worst path through those nets, which the fix does not end (on leaf 6 and
``u_cdc._093_``, a crossing path bounded by one core period). The crossing
from ``err_flags[4]`` to ``meta_q[6]`` has 596 ps of its 769 ps bound at the
fast grade. In shift mode the six new chain links hold 20.6 ps or more. The
fix leaves the worst setup and hold slacks of both grades unchanged; of the
900 worst setup ends, those under 200 ps lost at most 0.86 ps through
rerouted neighbours, and of the 800 worst hold ends none lost more than
2.88 ps (the moved scan link into ``sync_q[4]``, at 20.6 ps).

Masks
-----

A metal-only fix re-cuts only the masks of the layers whose shapes change.
In run 41 they are V1 to V6 and M2 to M7, twelve masks; M1's merged geometry
is unchanged, and every other layer is identical.
``make metal-masks`` compares ``14_spare.gds`` with ``15_metal.gds`` layer by
layer and lists them; the release notes give its list. It fails if a cell
instance moves or a layer outside M1 to M7 and V1 to V6 changes. The power
grid and the port pins lie partly on those layers, so ``make metal-layout``
holds them at the DEF level: the outline, rows and tracks, every pin shape of
the ports and every shape of the power grid's special nets must equal release
1.4's, and every cell must keep its master, place and orientation with only
the fix's spares renamed. Sign-off's DRC and LVS then judge the merged GDS.

Routing layers of the fix
-------------------------

The spares page allowed a fix M2 to M7 with V1 to V6 and forbade M1. That is
not what the router does: it reaches a pin from M1, and 47,292 of the nets in
the NETS section of ``14_spare.def`` carry M1 wires. Every one of the thirteen new
nets of this fix has M1 route shapes too. A fix may therefore add M1 route
shapes of its own nets and remove those of the nets that it reroutes. It never
changes an M1 shape of a cell (pins, rails, the cell's own wiring), which is
what the mask comparison holds it to at the cell level: every instance keeps
its master, place and orientation, and the cells' layout is part of the
instance. In this fix every new M1 shape is a via landing inside a cell's M1
pin, so the merged M1 geometry, and with it the M1 mask, is unchanged (run
41, ``make metal-masks``). A fix whose M1 route shapes leave the pins must
re-cut M1 as well. The spares page now says so.

What the fix does not cover
---------------------------

- ERR_ZERO is set only by a zero answer. A crossing request that is served
  in full sets ERR_BAND alone.
- ID is unchanged. It has no revision field, and its value names the design
  and its lanes, which the fix does not change, so software that must know
  whether STATUS[12] exists tells release 1.5 from its own records of the
  part. On release 1.4 the bit reads 0.
- No other register bit changes.
