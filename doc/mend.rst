Metal-only mend: dropped rows' credits and the commit at a take
===============================================================

Release 1.6 is release 1.5's layout with two faults of function mended in the
metal layers alone, with spare cells of release 1.4 and new wires, as on
silicon that already exists. Every cell of release 1.5, fill and taps
included, keeps its master, place and orientation, and the power grid is
untouched. The mend is made of two metal-only changes, each a run of release
1.5's own stage ``flow/metal.tcl`` on the database before it:

- The first change (``16_mend`` from ``15_metal``) uses 77 spares of eight
  groups and moves one start register's data input to a constant. Its
  connection list is ``eco/mend_connections.txt``, and ``eco/mend_rtl.patch``
  is the same change in the RTL.
- The second change (``17_count`` from ``16_mend``) widens the first
  change's count of dropped chroma rows from 5 to 12 bits with 60 spares of
  eight more groups (``eco/count_connections.txt``, ``eco/count_rtl.patch``).

Only route shapes of M2 to M7 and vias V1 to V6 change. :doc:`spares` gives
the rules that the mend follows and :doc:`release` the sign-off.

The two faults
--------------

- **A dropped base row kept its credit.** The packer takes and drops a row of
  plane 3, a row past the picture's height and a row sent before the first
  picture start after a core reset, without counting it, and the row tracker
  returned credits only for the grant after a reset and for released rows.
  The base core pays a credit for a luma row and for a Cb/Cr pair, so each
  such row lost one, and later legal traffic could stop.
- **A commit captured at a picture's take was lost.** The row tracker loads
  the new picture's configuration at the allocation edge and registered the
  take one cycle later, and the crossing clears its pending flag on the take.
  A commit captured at the allocation edge itself set the flag, and the late
  take cleared it, so COMMIT_BUSY read 0 and every later picture kept the
  older configuration.

The same pattern of a flag cleared a cycle after the edge that it answers was
looked for in release 1.5 as it was for release 2.1: the picture grant, the
band record, the sticky errors, and the fabric side's stored and sent states
do not have it.

Logic
-----

The packer registers each dropped row start by plane: ``return_luma`` for a
luma row, ``drop_cb`` and ``drop_cr`` for a Cb and a Cr row, cleared by the
packer's reset. A plane-3 row sets none. A count of dropped Cb rows ahead of
dropped Cr rows, ``drop_lead`` (12 bits, two's complement), clears at the
packer's reset and at each picture grant. A dropped Cb row returns a chroma
credit when the count is not negative, and a dropped Cr row when it is not
positive, so a Cb/Cr pair returns one credit whichever half comes first, and
a lone half returns one. Only rows past the height or before the first
picture start are dropped, so the dropped rows alone decide which half opens
an index. Release 2.1 counts every Cb and Cr row of the picture in 12 bits,
and the two counts give the same answer for every dropped row while either
plane leads by at most 2047 rows. A count of 4 bits returned a ninth credit
for a band's 8 Cb rows and then its 8 Cr rows (found by the review of the
plan, :doc:`design_review`, V1), and the first change's 5 bits returned a
second credit for the Cr row that followed 16 Cb rows; the bench's
dropped-rows part sends both orders.

The row tracker's counts of initial credits still to send
(``luma_init``, ``chroma_init``) take the returned credits: a returned credit
holds the count, which would otherwise fall by one as a credit is sent, or
sets it to 1 from zero. Releases wait while the count is not zero, as they do
after a reset, so each plane still sends at most one credit pulse a cycle.
The reset keeps its priority over a returned credit. A credit comes back
three cycles or more after the transfer of the dropped row's first beat.

::

    return_luma  <= drop && new_row && plane == Y            (and likewise Cb, Cr)
    drop_lead    <= 0 at a reset or picture grant, +1 on drop_cb, -1 on drop_cr (12 bits)
    return_chroma = drop_cb && drop_lead >= 0 || drop_cr && drop_lead <= 0
    luma_init    <= luma_init - (luma_init != 0) + return_luma
    cfg_take      = allocate && cfg_pending_valid

The take is the allocation's AND itself, which release 1.5 already computed
as the take register's input (``u_rowtrack._5089_``): one inverter drives the
crossing's pending flag gate in place of the register's output. The register
stays on its scan chain and drives nothing else, and its data input moves to
the scan enable behind band4's buffer, which is 0 in functional mode, so that
it holds 0. Left on the AND, it was a near copy of the picture grant, and
sign-off's comparison with the RTL paired the two and failed on
``u_rowtrack.allocated`` (run 62). The two counts keep release 1.5's enable
in the RTL (``if (luma_init != 0 || return_luma)``), so that synthesis names
their registers as the layout does and the proof pairs them.

The netlist has only the inverted outputs of its scan flops, so the gates
work on those. The start nets were found by simulating the netlist's logic
between registers on random values and matching each net's values against
the RTL's term, and the proof (``make equiv-count``) checks the result:

======================= ============================================
Start net (driver)      Term
======================= ============================================
``u_packer._2866_/Y``   inverted ``drop``
``u_packer._1985_/Y``   inverted ``new_row``
``u_packer._2016_/Y``   plane bit 0 of the head beat
``u_packer._2048_/Y``   plane bit 1 of the head beat
``u_rowtrack._3859_/Y`` ``luma_init`` at zero
``u_rowtrack._4036_/Y`` ``chroma_init`` at zero
``u_rowtrack._5089_/Y`` ``allocate && cfg_pending_valid``
======================= ============================================

Random values find a net's term only where the term's rare cases are hit.
``u_packer._2066_/Y`` matched the head beat's Cr plane on every drawn value,
but it also holds the Cr row count's compare with the height, which is
almost never equal on random counts and always equal for a Cr row past the
height; sign-off's proof found it (run 60), and the Cr plane is now decoded
from the two plane bits.

The next-state nets of the two counts (the outputs of ``u_rowtrack._3861_``
to ``_3871_`` and ``_4524_`` to ``_4529_``) keep their gates, and a new mux in
front of each register's D selects between them and the held count.

Spares of the first change
--------------------------

.. image:: layout_mend_detail.png
   :width: 640
   :alt: Middle band of the routed layout with the first change's spares
         boxed in red and its new wires in yellow

The picture shows the middle band and a south channel of ``16_mend`` (run 63, ``make
doc/layout_mend.png``): the first change's spares are boxed in red, its new
wires are yellow and rerouted start nets are cyan. ``layout_mend.png`` shows
the whole die.

The dropped rows' terms arrive late in the packer (``drop`` had 56 ps of setup
slack at the fast grade), so they are registered beside the packer, and
everything after the three registers has most of a cycle. A first layout
that kept them unregistered, with the count's carry chain and the credit
muxes behind them, missed setup by 537 ps (run 57).

============ ========== ===================================================
Group        Cells      Use
============ ========== ===================================================
band9        16         dropped row start, plane decode, ``drop_cb`` and
                        ``drop_cr``, the count's step, the chroma credit,
                        the chroma count's bit 0
band3        12         ``return_luma`` and the luma count's bits 0 to 2
band8        6          count bit 0
band2        16         count bit 1 and the chroma count's bits 1 to 3
channel7     10         count bit 2, luma count bits 3 and 4
band10       7          count bit 3, the low bits at zero
band11       7          count bit 4, bits 0 to 4 at zero, and an OR2 that
                        drives nothing since the second change
band4        3          count clear, the take's inverter
============ ========== ===================================================

The mend takes both flops of band9 and one flop of each of band3, band8,
band2, channel7, band10 and band11, so every register still lies within 40
um of a free spare flop (``make check-spares``: the farthest is 35.0 um). The second layout took both flops of band3, band9 and band10 and
band4's last one, and left 1,135 registers beyond the reach (run 58); a trial
of the check with only the flops of band3 and band9 marked as used still left
40. Every tie keeps at least one load.

Each new register takes an ungated core clock leaf near its group and goes
into a chain between two consecutive flops of that leaf. One load of a full
scan enable branch moves to the group's ``BUFx4`` with them; bit 3 joins the
buffer that release 1.5 put in band4.

================================ ========= ====================================================
Register                         Leaf      Between
================================ ========= ====================================================
``u_packer.drop_cb``             36        ``u_posgen.second_row[4]`` and ``second_row[3]``
``u_packer.drop_cr``             36        ``u_posgen.second_row[3]`` and ``second_read``
``u_packer.return_luma``         31        ``u_rowtrack.luma_init[3]`` and ``u_linebuf.u_bank_8.second_q``
``u_packer.drop_lead[0]``        35        ``u_packer.ready_seen`` and ``skid_count[0]``
``u_packer.drop_lead[1]``        35        ``u_packer.skid_count[0]`` and ``skid_count[1]``
``u_packer.drop_lead[2]``        74        ``u_linebuf.u_bank_5.first_q`` and ``u_bank_7.first_q``
``u_packer.drop_lead[3]``        80        ``u_req_0.stale`` and ``u_posgen.seq_slot[3]``
``u_packer.drop_lead[4]``        67        ``u_posgen.copy_at[6]`` and ``hload_q``
================================ ========= ====================================================

Chains 3, 8 and 11 grow by one flop, chain 9 by two and chain 10 by three.

Slack of the first change
-------------------------

Figures from the stage's log of run 63 (setup at the slow corner, hold at the
worst corner, picoseconds):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - End
     - Setup, fast
     - Setup, base
     - Hold
   * - ``drop_cb``, ``drop_cr``, ``return_luma`` D
     - 162.6
     - 235.1
     - 57.1
   * - ``drop_lead[4:0]`` D
     - 55.3
     - 127.8
     - 52.6
   * - ``luma_init`` D
     - 112.0
     - 184.6
     - 48.8
   * - ``chroma_init`` D
     - 34.0
     - 106.6
     - 74.8
   * - ``cfg_pending_valid`` gate input
     - 201.9
     - 274.4
     - 94.2
   * - The 16 moved or new scan links, shift mode
     - 9,757 or more
     - 9,757 or more
     - 16.4

Loading the drop and plane nets cost the packer's own paths up to 34 ps
(``u_packer.word_addr[6]`` to 30.9 ps at the fast grade); the worst slack of
each grade does not move. Each plane bit is taken from its start net into
the spare cells once or twice, and spare NOR2 and OAI22 cells with their
inputs joined make the inverses: taking the inverse of bit 0 from the
design's own inverter (``rebuffer9259``) as well cost ``u_packer.luma_used[4]``
41 ps, to 10.8 ps. A spare tie may not drive a design cell, so no gate of the
mend uses one. The count's clear reaches all five bits from one ``INVx4``:
run 59 took it from an ``AND4x1`` over about 200 um of wire, and sign-off's
slew check failed at the bits' gates (0.3335 ns against 0.32 ns). The mend
adds no cell area.

The count's second change
-------------------------

Bits 5 to 11 of ``drop_lead`` are added beside bits 0 to 4 of the first
change, which keep their gates. A bit from 5 up toggles when a carry or a
borrow reaches it. A carry reaches it on a dropped Cb row while bits 0 to 4
and every bit from 5 up to the one below it are one, and a borrow on a
dropped Cr row alone (no Cb row in the same cycle) while those bits are all
zero. The runs of ones and zeros from bit 5 up are formed from the flops
alone, so only the carry and the borrow arrive late, each on an ``INVx4``,
and the next state passes an ``XNOR2`` and a ``NOR2`` with the clear. The
count is not positive when bit 11 is set or every bit is zero, and that term
and bit 11's inverse now drive the chroma credit's ``AO22`` in band9 on
strong drivers.

::

    carry = drop_cb && drop_lead[4:0] == 5'b11111
    borrow = drop_cr && !drop_cb && drop_lead[4:0] == 5'b00000
    bit i toggles (i >= 5) = carry && drop_lead[i-1:5] all one || borrow && drop_lead[i-1:5] all zero
    not positive = drop_lead[11] || drop_lead == 0

.. image:: layout_count_detail.png
   :width: 640
   :alt: West half of the middle band with the second change's spares boxed
         in red and its new wires in yellow

The picture shows the west half of the middle band of ``17_count`` (run 68,
``make doc/layout_count.png``), marked in the same way: the four groups of
the seven flops on the left, band8, band9 and band10 to the right.
``layout_count.png`` shows the whole die.

============ ========== ===================================================
Group        Cells      Use
============ ========== ===================================================
band8        5          bits 0 to 4 all one, the carry and the borrow
band10       1          bits 2 and 3 all one
band1        15         bits 5 and 6, the carry's inverter, bits 5 to 8 all
                        zero, bit 11 east
band0        15         bits 7 and 8, the borrow's inverter, the clock
                        buffer
band6        8          bit 9, the clear's inverter
band7        15         bits 10 and 11, the upper bits' zero east, bit
                        11's inverse east
band9        1          not positive
============ ========== ===================================================

Only groups band0, band1, band6 and band7 still had flops whose use leaves a
free flop within 40 um of every register (the farthest is now 37.4 um). No
ungated clock leaf runs at the west end of the middle band, where they lie.
Leaf 23 does pass there, on its way to the port registers' clock gate at
(27.5, 110.0) um, so band0's ``BUFx4`` takes it to the seven flops
(``metal_lead_clock``, 91 um of wire). That is one buffer stage below leaf
23, as leaf 35 is below leaf 26, and leaves 23 and 26 are both children of
leaf 15, so the seven flops are clocked about as late as leaf 35's sinks.
The seven flops follow one another in the scan chain after bit 1 and ahead
of ``u_packer.skid_count[1]``, on the scan enable behind band8's buffer.

The first change's OR2 of bit 4 and the low bits' zero
(``metal_lead_not_positive_gate``) drives nothing now. A metal-only change
cannot take a cell out, and the OR2 stays on its two input nets.

Figures from the stage's log of run 68 (setup at the slow corner, hold at the
worst corner, picoseconds):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - End
     - Setup, fast
     - Setup, base
     - Hold
   * - ``drop_lead[11:5]`` D
     - 51.7
     - 124.2
     - 48.6
   * - Chroma credit gate, not positive
     - 50.5
     - 123.0
     - 129.7
   * - The eight new or moved scan links, shift mode
     - 9,711 or more
     - 9,711 or more
     - 10.6

The chroma credits still to send keep 30.5 ps at the fast grade
(``u_rowtrack.chroma_init[1]``, 3.6 ps less than before the change), and
the layout's worst slack does not move (22.0 ps at the fast grade in the
stage's own timing). The change adds no cell area.
