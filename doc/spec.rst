Inter-layer reference resampler: specification
==============================================

The inter-layer reference resampler (level ``ilr``, top module ``ilr``) is the
block of a two-layer broadcast video decoder that turns reconstructed
base-layer pictures into upsampled reference blocks for the enhancement layer.
Base-layer cores write 10-bit 4:2:0 rows into a line buffer of ten SRAM banks.
Two enhancement-layer cores ask for blocks by position and size, and each
receives the upsampled samples on its own stream. The block is one flat ASAP7
macro clocked at 1.188 GHz (the base grade) or 1.30 GHz (the fast grade),
with about 50,000 placed cells and ten ``fakeram7_256x256`` SRAMs.

This document is the plan of record. The ports, registers and the outcome of
every collision are in the interface description (:doc:`interface`). The
project's review of this plan is in :doc:`design_review`.

Normal operation
----------------

Software writes the picture's sizes, scale factors and offsets over AHB-Lite
and commits them. The base cores send the rows of a picture, two luma rows and
then one Cb and one Cr row at a time, as credits allow. The write packer forms
24-sample words and writes them into the line buffer, which keeps the newest 21
luma rows and 9 chroma rows.

Each enhancement core presents block requests in raster order of block rows.
A request is accepted when the base rows under its filter window are written
and the scheduler can start its first column walk within three cycles. A walk
computes one output column for each of the ``LANES`` lanes, 16 output rows at
most, and always takes 24 cycles. The first output beat leaves 21 cycles after
the accept.

When both cores have passed a base row, the row is released and a credit goes
back to the base cores, so the buffer is refilled while the enhancement layer
works down the picture.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Module
     - Job
   * - Write packer
     - ``ilr_packer``
     - Registers the base stream in a two-beat skid buffer, packs four
       samples a beat into 24-sample (240-bit) words and writes each word to
       its bank and address. Holds two words, so a bank wait drops
       ``bl_tready`` only when both are full. ``bl_tready`` also drops after
       each picture-start beat while the start is processed, from the third
       beat for at most 11 cycles. The start waits for the previous row's
       last word to be written and then for a picture context, so the drop
       lasts 6 cycles when that word is written at once, one more when it
       holds a single beat and waits for the word before it, and up to four
       more while its bank is read.
   * - Line buffer
     - ``ilr_linebuf``, ``ilr_bank``
     - Ten banks, each a ``fakeram7_256x256`` behind ``ilr_bank``. Reads of
       the column walk always win over the packer's writes.
   * - Request intake
     - ``ilr_req`` (x2)
     - Holds the presented request, applies the served-size rules and
       computes its window rows while it waits.
   * - Row tracker
     - ``ilr_rowtrack``
     - Keeps two picture contexts, counts rows written, holds each core's
       progress and returns row credits.
   * - Scheduler
     - ``ilr_sched``
     - Accepts ready requests, serves blocks whole in round robin between the
       cores, starts a walk every 24 cycles and reserves output FIFO room.
   * - Position generator
     - ``ilr_posgen``
     - Reference positions and phases of each lane's column and each output
       row, and the read slots of the walk.
   * - Read aligner
     - ``ilr_aligner``
     - Joins the two words of each base row and cuts one eight-sample window
       for each lane, replicating edge samples.
   * - Upsampler lanes
     - ``ilr_lane`` (x ``LANES``)
     - Horizontal filter, window of intermediates, vertical filter, rounding
       and clipping.
   * - Output streams
     - ``ilr_out`` (x2)
     - A 32-beat FIFO and AXI4-Stream master for each enhancement core.
   * - Configuration
     - ``ilr_ahb``
     - AHB-Lite slave and registers on the fabric clock.
   * - Clock-domain crossing
     - ``ilr_cdc``
     - Moves a committed configuration into the core domain and status back.
   * - Infrastructure
     - ``ilr_rst``, ``ilr_icg``, ``ilr_sync``
     - Reset synchronizer and distribution, clock gate wrapper around the
       ASAP7 ICG cell, two-flop synchronizer.

``LANES`` is 3 or 4. It is set at the first full synthesis to the value that
comes nearest 50,000 placed cells; the count and the choice are recorded in
the runs record.

Arithmetic
----------

Positions
~~~~~~~~~

For an enhancement coordinate ``p`` of a plane, with scale ``S`` (SCALE_X for
columns, SCALE_Y for rows, base samples per enhancement sample in units of
2\ :sup:`-16`) and the plane's signed offset ``O`` in 1/16 base sample::

    pos16(p) = ((p * S + 2048) >> 12) + O
    ref(p)   = pos16(p) >> 4        (floor)
    phase(p) = pos16(p) & 15

Luma uses the LUMA offsets, Cb and Cr the CHROMA offsets. SCALE values of
32768 (2x) to 43691 (1.5x) are supported. CHROMA_Y must lie within 16 (one
chroma row) of LUMA_Y / 2. With a larger mismatch a band's chroma window
lies so far below or above its luma window that, in the base order of two
luma rows then one chroma row, one plane's buffer fills before the other
plane's needed row arrives, and the base stream stops. A replay of rows,
credits and requests in the reference model's tests stalls from a mismatch
of about 20 at 1.5x and holds within 16 at both ratios. Because ``p * S`` is exact, the row
positions of one walk can be formed by adding ``S`` once a row.

Filters
~~~~~~~

The lanes apply the 16-phase upsampling filters of the scalable extension of
HEVC (Rec. ITU-T H.265, Annex H, resampling process, luma and chroma
upsampling filter coefficient tables): eight taps for luma, four for chroma.
Every phase's coefficients sum to 64 and phase 0 is the identity. The
coefficient tables are typed in the reference model (``model/ilr_model.py``)
and in the lanes.

For output column ``x`` and row ``y`` of a plane of ``Wp`` x ``Hp`` base
samples, with columns and rows clamped to the picture (edge replication)::

    H_k = (sum_m fL[phase(x)][m] * B[clampR(ref(y) - 3 + k)][clampC(ref(x) - 3 + m)]) >> 2
    V   = sum_k fL[phase(y)][k] * H_k
    out = clip((V + 512) >> 10, 0, 1023)

with ``k, m = 0..7`` for luma. Chroma uses ``fC``, ``k, m = 0..3`` and
``ref - 1`` in place of ``ref - 3``. Shifts are arithmetic. Each ``H_k`` fits
a 16-bit signed intermediate: the largest positive sum of one phase's
coefficients is 88, so ``H`` lies within -6138 and 22506. ``V`` needs 23 bits.

Line buffer
-----------

A word holds 24 samples of one row (240 bits; macro bits 255:240 are written
as zero). A row of up to 1920 samples takes 80 words.

- Luma rows are numbered continuously from the first row after a core reset,
  across pictures. Physical row ``p`` (modulo 21) is in bank ``p mod 7``,
  slot ``p div 7``, at address ``slot * 80 + word``. Banks 0 to 6.
- Chroma rows likewise, modulo 9: bank ``7 + (p mod 3)``, slot ``p div 3``.
  Cb takes words 0 to 39 of the slot and Cr words 40 to 79, so that each
  half is laid out like a luma row. A chroma row counts as written when both
  its Cb and its Cr row are.
- Each picture records the physical row of its row 0 in each plane, so a
  picture can start at any point of the ring.

The macro has no write mask, so the packer writes whole words only. A partial
last word of a row is padded with zeros, which are never read, because the
aligner clamps every column to the picture.

Column walk
-----------

A served block is split into walks of ``LANES`` adjacent columns. Each walk
produces one beat per output row, 16 rows at most, one row of ``LANES``
samples a cycle. A walk takes exactly 24 cycles at any ratio, and walks follow
each other without a gap. A 16x16 luma block at four lanes therefore takes
96 cycles.

Read slots
~~~~~~~~~~

Each base row of the window is read as two adjacent words: the first word,
holding the leftmost window column of lane 0, in the row's slot, and the next
word in the following cycle. A window of four adjacent output columns at
1.5x or more spans at most 11 base columns, so the 48 samples of the two
words always hold it. In any cycle at most two banks are read, the first word
of this slot's row and the second word of the previous slot's row, and they
are always different banks.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Slots
     - Luma
     - Chroma
   * - 0 to 3
     - Rows T0 to T0+3 of output row 0's window
     - Nothing
   * - 4 to 7
     - Rows T0+4 to T0+7
     - Rows T0 to T0+3
   * - 8 + j (j = 0..14)
     - Row T(j+1)+7 if the window moves down one row, else nothing
     - Row T(j+1)+3 if the window moves down one row, else nothing
   * - 23
     - Nothing
     - Nothing

``T(j)`` is the top window row of output row ``j``: ``ref(y+j) - 3`` for
luma and ``ref(y+j) - 1`` for chroma. At ratios of 1.5x to 2x it moves down
by 0 or 1 between output rows. A window row above the first or below the last
row of the picture is not read again: the lane pushes a copy of its newest
intermediate instead. The vertical filter of output row ``j`` takes the newest
eight intermediates (four for chroma) after slot ``7 + j``.

Rows ``r`` and ``r + 7`` share a luma bank (``c`` and ``c + 3`` a chroma
bank). Within a walk they are read at least three slots apart, and across a
walk boundary a bank is busy for at most four cycles in a row, so a write
waits at most four cycles for its bank. The packer produces one word every
six beats, so two word buffers absorb the wait.

Read data path
~~~~~~~~~~~~~~

Each bank's read data is gated beside its pins by two registered selects, one
for the first word and one for the second. Two 240-bit OR trees run along
each bank row to the aligner, because two banks of one row can be read in
the same cycle. The aligner ORs the north and south trees into the first and
second word, holds the first word one cycle to pair it with its second word,
shifts the 48-sample pair by the first column's position in its word, and
cuts each lane's window.

Pipeline and latency
--------------------

Edges are counted from the clock edge at which a request is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - Request accepted; its window rows were computed and found written
       while it was presented
   * - 1
     - Scheduler registers the first walk
   * - 2, 3
     - Position generator: products, then positions and phases
   * - 4
     - Bank address and enables registered at the macro inputs (slot 0)
   * - 6
     - First word of row 0 captured in the aligner (SRAM read in cycle 5)
   * - 7
     - Second word of row 0 captured
   * - 8
     - Common shift of the 48-sample pair
   * - 9
     - Lane window registers, row 0
   * - 10, 11
     - Horizontal carry-save tree, then add and shift into the intermediate
       window
   * - 18
     - Eighth intermediate (row 7) in the window
   * - 19, 20
     - Vertical carry-save tree, then add, round and clip
   * - 21
     - Output register; ``elN_tvalid`` rises

The first beat leaves 21 cycles after the accept, against the requirement's
24. The three spare cycles are the margin of the intake: a request may be
accepted up to three cycles before its first walk can start. Nothing may be
added to this table without taking a stage out.

Output FIFO depth
~~~~~~~~~~~~~~~~~

A walk's beats leave the lanes 20 to 35 cycles after it starts, and the next
walk starts 24 cycles after it. With the stream ready, at most two walks
have beats reserved at once, so 32 beats (two walks of 16) give full rate
with no stall. The scheduler reserves a walk's beats before starting it.

Scheduling
----------

Blocks are served whole, in round robin between the two cores when both have
work. A presented request is accepted only one cycle before its first walk
starts, so every accepted request meets the latency. A core whose head request
is not ready (base rows not written, picture not started) never blocks the
other core. A core whose next walk cannot reserve room in its output FIFO,
because its consumer has stopped, gives the walk slot to the other core; its
block resumes when room returns. Beats of one core stay in request order.

Row tracking and credits
------------------------

Block rows
~~~~~~~~~~

A block row (band) is 16 luma lines or 8 chroma lines: band ``y >> 4`` for
luma and ``y >> 3`` for chroma. No request may cross a band edge. A core
presents the requests of one picture in non-decreasing band order, all planes
of a band before the next band. Requests that break these rules are served and
flagged (ERR_BAND). The band rules use the served height and plane. A request
across a band edge can need more rows than the buffer keeps beyond its band's
top row (a 16-row luma request starting on a band's last line needs about 23
rows at 2x). Up to release 1.2 such a request never became ready. From release
1.3 on it is answered with a zero block, as the next section gives.

Zero answer
~~~~~~~~~~~

A request that crosses a band edge is answered with zeros when its window
reaches a row that the base cannot deliver while the core holds its band.
With ``F`` and ``Fc`` the core's first held luma and chroma rows (see Progress),
the first such row of the request's plane is

::

    luma:    E = min(F + 21, 2 * (Fc + 9) + 2)
    chroma:  E = min(Fc + 9, (F + 21) >> 1)

The first term is the plane's own buffer. The second follows the base order
of two luma rows then one Cb and one Cr row, in which luma row ``2c + 2``
follows chroma row ``c`` and chroma row ``c`` follows luma row ``2c + 1``. The
request is answered with zeros when its clamped last window row
``min(ref(y + h - 1) + 4, H - 1)`` for luma (``+ 2`` for chroma, ``H`` the plane's
height) is ``E`` or more. Plane 3 counts as luma, and the served height is
used.

Such a request is accepted when its turn comes, without waiting for rows, and
gives the beats of a normal block of its size, every sample 0. Its walks read
the banks as usual, and the position generator gives the lanes an
active-lane count of 0, so each lane's output register takes 0. Because the
first held rows follow the core's band through a shared pipeline up to nine
cycles late, the intake applies the rule only after ten cycles in which the
request is presented and no block of its core is reading. A request whose
rows are written becomes startable before that, so a crossing request whose
rows are all written may be served in full (ERR_BAND alone) or answered with
zeros (ERR_ZERO), and which of the two it gets is free. The derivation and
the registers are in :doc:`eco`.

Progress
~~~~~~~~

Each core has one progress value in its current picture: the band of its
newest presented request, but only once every earlier accepted request of that
core has finished its last bank read; until then, the band of the oldest
request still reading. Before its first request of a picture, an enabled
core's progress is band 0. Progress never decreases within a picture. Because
a presented request cannot be withdrawn, it counts from the cycle it is
presented.

Band ``b`` holds, in its picture, the luma rows from
``clampR(ref_y(16b) - 3)`` and the chroma rows from ``clampR(ref_y(8b) - 1)``
downward. One progress value releases both planes, which is what keeps the
base order (two luma rows, then one chroma row) from deadlocking at 1.5x: a
luma request of the next band releases the chroma rows of the previous one.

A core holds no row of a picture in which it is disabled, after its request
with ``elN_req_last`` has been accepted and has finished reading, or while it
waits at a picture that the base stream has not started.

Release and credits
~~~~~~~~~~~~~~~~~~~

A base row is released when neither core holds it. Released rows return one
pulse each on ``bl_credit_luma`` or ``bl_credit_chroma``, in row order. Rows
that the packer takes and drops return the credits that the base spent on
them (see :doc:`interface`, Outcomes where requests meet). Credits leave at
most one pulse a cycle per plane. A chroma credit allows one chroma row, Cb
and Cr. After a core reset the block grants 21 luma and 9 chroma credits.

The packer also protects the buffer: it holds the first beat of a row while
that row would overwrite a row that is not yet released.

Buffer capacity
~~~~~~~~~~~~~~~

A band's requests need at most 19 luma rows at 1.5x (16 output rows span 10.7
base rows, plus seven for the taps and one for rounding) and 17 at 2x, against
21. Chroma bands need at most 9 rows at 1.5x and 7 at 2x, against 9. A chroma
request taller than 8 rows would need 12 rows at 2x and 14 at 1.5x, so it is
served as 8 rows and flagged (ERR_CHROMA_HEIGHT). A core whose rows are held
by the other core's lagging progress waits for that core, which can always
proceed, so the two cores cannot deadlock each other.

Pictures and configuration
--------------------------

The block keeps two picture contexts. A context is allocated when the base
stream starts a picture (the picture-start beat) and holds the picture's
configuration, the physical row of its row 0 in each plane and its rows
written. It is freed when both cores have left the picture and the base has
started a later one. The picture-start beat waits while both contexts are in
use. Pictures are at least 32 luma rows high, more than the buffer, so two
contexts are enough.

Configuration is written on the fabric clock and committed by a toggle
handshake. From the COMMIT write until its acknowledge, the registers are
held and AHB writes to them wait. The core domain keeps the committed
configuration as pending. The next base picture start takes it into its
context, and it then applies to the whole picture for the base side and both
cores, through the last walk of that picture's requests. A commit that comes
while another is still pending replaces it. COMMIT_BUSY reads 1 until a
picture start has taken the commit. A picture start with no new commit reuses
the previous picture's configuration. After a core reset, the first picture
start waits for a commit.

Binding the configuration to the picture at its base start means that a
disabled core needs no event of its own to take a commit, and that a commit
made while the cores are still finishing the previous picture cannot reach
that picture.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 841.75 ps (1.188 GHz) at the base grade, 769.23 ps (1.30 GHz) at the
       fast grade
     - everything but configuration
   * - ``hclk``
     - ``hclk``
     - 3367 ps (297 MHz)
     - ``ilr_ahb`` and the fabric side of ``ilr_cdc``

The clocks are asynchronous. Uncertainty is 25 ps for setup and 10 ps for
hold. The modes are ``func`` and ``shift``; in ``shift`` both clocks run at
10 ns and ``scan_en`` is 1. Crossing paths are bounded to one core period.

The block has two speed grades, ``base`` and ``fast``, built as one routed
database. The layout is closed at the fast grade and signed off at both. The
grade sets only the core period in the functional constraints (``GRADE``,
a Tcl or environment variable). The 40% budgets of the core reset and the
scan ports and the crossing bound follow that period, and the port budgets
given in picoseconds do not. The shift constraints are the same for both
grades.

Resets
~~~~~~

``core_rst_n`` is active low and may be asserted at any time. It passes a
two-flop synchronizer in the core domain and one distribution register stage,
so its effect starts and ends three core cycles after the port. Every
register resets synchronously. Datapath registers carry no reset; their valid
bits do.

``hresetn`` is the AHB reset, asserted and released on ``hclk`` edges, so it
is used directly as the synchronous reset of the small fabric domain. The
first AHB transfer after it is captured.

Each domain's reset is synchronized into the other and holds that side's end
of the configuration handshake clear, so both ends clear together and no
reset value is ever copied.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Effect
     - Minimum length
   * - ``core_rst_n`` alone
     - Clears the core domain: no rows written, pending and picture
       configurations dropped, blocks and beats in flight dropped, errors
       cleared. ``bl_tready``, ``elN_req_ready``, ``elN_tvalid`` and the
       credit outputs are 0 while it acts. Afterwards 21 luma and 9 chroma
       credits are granted, and requests wait for a commit and a picture
       start. The fabric registers and the AHB port keep working. A commit
       whose toggle reaches the core side during the reset is acknowledged
       without a capture and so dropped; a commit written while the fabric
       side sees the core reset is stored (COMMIT_BUSY reads 1) and sent once
       the fabric side sees the reset end.
     - 16 core cycles: the internal reset then lasts at least 15 cycles
       (12.6 ns), which spans three ``hclk`` edges, so the fabric side's
       synchronizer sees it for certain and holds back a commit written
       during it.
   * - ``hresetn`` alone
     - Clears the AHB registers and the fabric end of the handshake. A commit
       in flight is lost unless its toggle had reached the core side before
       the fabric reset did; it then arrives once. The core domain, its
       configurations, sticky errors and the streams are untouched, so
       COMMIT_BUSY and the error bits can read 1 right after ``hresetn``.
     - 2 ``hclk`` cycles: the toggle is cleared at the second reset edge by a
       registered copy of the reset, which reached the core domain one cycle
       earlier, so the core side follows the cleared toggle while it still
       sees the fabric reset and copies nothing.

The details of the handshake are in :doc:`config`.

Scan
~~~~

Every flip-flop is scanned, in 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``: chains 0 to 14 on ``core_clk`` and chain 15 on ``hclk``.
No chain mixes clocks, and none ends on a synchronizer's first stage. Clock
gates take ``scan_en`` on their test enable. The chains are stitched by
location after the first global placement, so the RTL ties ``scan_out`` low.
Once the clock tree stands they are stitched again in the order of the
tree's leaf buffers: the leaves' groups follow a serpentine of their centres,
and each group's flops follow one of their own. Consecutive flops then share
a leaf except where a chain passes from one group to the next, and a scan-in
link needs no hold delay, because the flop's clock-to-output alone exceeds
the hold requirement, the uncertainty and the margin. Chains 0 to 14 hold
546 flops each and chain 15 holds 234. From release 1.3 on, the change's 13
registers make chain 7 558 flops long and chain 11 547 (8,437 flops in all).
The 86 spare flops of release 1.4 are on no chain until a fix joins one
(:doc:`spares`). Release 1.5's fix joins three: chain 6 becomes 547 flops long
and chain 15 236 (8,440 flops in all, :doc:`metal`).

Clock gating
~~~~~~~~~~~~

Every group of eight or more registers that loads under an enable, or that
carries data only while a valid bit is set, is clocked through ``ilr_icg``.
A gated register keeps the load condition of its source, and its gate opens
in every cycle in which that condition can hold, so the gate only removes
edges at which the register would keep its value or take one that is never
read. The behaviour at the ports is the same as with a free-running clock.
Valid bits keep their synchronous reset on the free-running clock. Where a
gated group has a reset, the reset is part of the gate's enable.

The ICG needs its enable about 50 ps before its clock edge at the slow
corner, and it sits ahead of its registers in the clock tree. You should
therefore take each enable from a register or from a few gates after
registers. Three enables come from ports: ``elN_req_valid`` (340 ps
budget), ``bl_tvalid`` (420 ps) and the AHB address phase (1.5 ns of the
fabric period). Each still leaves the gate about 300 ps or more.

The gates below were added to the request intakes, the row tracker and the
scheduler, and to the groups of other units that had none.

.. list-table::
   :header-rows: 1
   :widths: 16 48 8 28

   * - Unit
     - Registers
     - Bits
     - Enable
   * - ``ilr_req``
     - Port registers
     - 37
     - ``req_valid`` or ``s3_valid``
   * - ``ilr_req``
     - Stage 1 and the presented request (``head_*``)
     - 101
     - ``port_valid`` or ``startable``
   * - ``ilr_req``
     - Stage 2, the product halves
     - 61
     - ``s1_valid``
   * - ``ilr_req``
     - Stage 3, the last window row
     - 28
     - ``s2_valid``
   * - ``ilr_req``
     - Highest band of the picture
     - 9
     - reset or ``req_ready``
   * - ``ilr_rowtrack``
     - Picture context: configuration, picture number, row bases
     - 99 each
     - allocation of the context
   * - ``ilr_rowtrack``
     - Rows written to a context, luma, Cb and Cr
     - 31 each
     - reset, allocation, or a row written to the context
   * - ``ilr_rowtrack``
     - Held rows of one core in one context
     - 22 each
     - reset, allocation, or the hold pipeline's turn of the entry
   * - ``ilr_sched``
     - Row, size, plane, context and band of a core's block
     - 29 each
     - load of the block
   * - ``ilr_sched``
     - Column, columns left and the tail of a core's block
     - 27 each
     - load or walk of the block
   * - ``ilr_sched``
     - Walk
     - 111
     - ``form_valid``
   * - ``ilr_posgen``
     - Window rows and row fraction of the walk
     - 37
     - ``seq_busy``
   * - ``ilr_posgen``
     - Output row step, plane, lanes, core and last flag
     - 22
     - slot 14 of the walk
   * - ``ilr_posgen``
     - Output rows left and row fraction
     - 20
     - slot 14 or ``row_valid``
   * - ``ilr_packer``
     - Port register
     - 45
     - ``bl_tvalid`` and ``bl_tready``
   * - ``ilr_packer``
     - Skid entries
     - 45 each
     - a transfer, and for the first entry also a full skid
   * - ``ilr_packer``
     - Row counts, ring positions and rows in use
     - 57
     - reset, grant, release, or a head beat outside a row
   * - ``ilr_packer``
     - Picture sizes
     - 39
     - ``pic_grant``
   * - ``ilr_packer``
     - Row in progress and word address
     - 24
     - a head beat or a word handed on
   * - ``ilr_out``
     - Output register
     - 40
     - a beat arrives or one is stored
   * - ``ilr_ahb``
     - Read data
     - 32
     - reset or a read transfer

The share of flip-flops behind a clock gate, counted in the synthesis
netlist before and after these gates, is given below. The final netlist of
the frozen RTL gives the same figures as its synthesis netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20

   * - Unit
     - Registers
     - Before
     - After
   * - ``u_req_0``, ``u_req_1``
     - 249 each
     - 0%
     - 94.8%
   * - ``u_rowtrack``
     - 729
     - 0%
     - 47.7%
   * - ``u_sched``
     - 254
     - 0%
     - 87.8%
   * - ``u_lane_0`` to ``u_lane_3``
     - 328 each
     - 98.8%
     - 98.8%
   * - ``u_aligner``
     - 1,013
     - 99.7%
     - 99.7%
   * - ``u_posgen``
     - 457
     - 73.7%
     - 91.0%
   * - ``u_packer``
     - 772
     - 64.2%
     - 97.3%
   * - ``u_linebuf``
     - 380
     - 84.2%
     - 84.2%
   * - ``u_out_0``, ``u_out_1``
     - 1,335 each
     - 95.2%
     - 98.2%
   * - ``u_ahb``
     - 126
     - 69.8%
     - 95.2%
   * - ``u_cdc``
     - 198
     - 89.9%
     - 89.9%
   * - ``u_rst``
     - 11
     - 0%
     - 0%
   * - Top level (``err_flags``)
     - 4
     - 0%
     - 0%
   * - Total
     - 8,424
     - 74.4% (115 gates)
     - 92.1% (150 gates)

From release 2.0 on, each bank's macro clock is gated as well (below), so
the block has 160 clock gates. The macros are not registers, so the shares
above do not count them.

``scripts/check_gating.py`` gives these figures from a synthesis or final
netlist. It traces each flip-flop's clock pin through buffers and inverters
to a gate or a port, and it fails on a clock that reaches neither and on a
total share below the least share of 90%.

The groups of eight or more left on the free-running clock are listed
below. The other ungated registers are valid bits, state bits, counters and
groups of fewer than eight.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Unit
     - Registers
     - Reason
   * - ``ilr_rowtrack``
     - Hold pipeline stages ``a_*``, ``b_*`` and ``c_*`` (206 bits)
     - They load in every cycle. A free-running counter passes the four
       core and context pairs through them in turn, and the held rows
       depend on its phase.
   * - ``ilr_rowtrack``
     - ``luma_limit``, ``chroma_limit``, ``ctx_chroma_rows``,
       ``chroma_units``
     - They load in every cycle, as the registered minimum or maximum of
       other registers.
   * - ``ilr_rowtrack``
     - ``luma_released``, ``chroma_released``
     - The enable is the release decision itself, two 11-bit comparisons
       after the context select. It arrives at 581 ps in synthesis's report.
   * - ``ilr_rowtrack``
     - ``band`` of each core
     - The enable is the result of the progress comparisons. It arrives at
       686 ps in synthesis's report.
   * - ``ilr_sched``
     - ``tail_count`` of each core
     - Counters that must see every cycle.
   * - ``ilr_cdc``, ``ilr_rst``
     - Synchronizers and the reset distribution
     - A synchronizer stage must see every edge, and a reset must act
       without an enable.

Bank clock gates
~~~~~~~~~~~~~~~~

The macro charges its clock energy on every edge, whether or not it is
accessed, and on the workload a bank is accessed in 7% to 9% of cycles. Each
``ilr_bank`` therefore clocks its macro through ``ilr_icg`` (``u_gate_ram``).
The gate's enable is ``ce_q``, the registered chip enable that the macro
samples at its next edge, and its test enable is ``scan_en``. The macro sees
an edge exactly in the cycles in which it reads or writes, and in every
cycle of the shift mode. Its read word holds between reads, so the aligner's
capture in the cycle after a read is unchanged. A reset clears ``ce_q``, so
the gates are closed during a reset; no bank needs an edge while idle.

The gate stands at the head of the bank's clock chain, so the chain's
buffers toggle only with their bank. Its enable must settle before the
gate's clock edge, which comes earlier than the registers' by the bank lead,
the gate's delay and the chain's. :doc:`power` derives that budget and the
saving.

Floorplan
---------

The outline is a rectangle of about 1.3:1, long west to east, sized from 54%
utilization (standard cells and macros over the core) of the netlist at RTL
freeze. With ``A`` the cell area after scan insertion and 27,930 um\ :sup:`2`
for the ten macros (33.25 x 84 um each), the core area is
``(A + 27930) / 0.54``, its width ``sqrt(1.3 * area)`` and its height the
width over 1.3. At RTL freeze ``A`` is 6,231 um\ :sup:`2` (ASAP7 cells after
the scan swap), so the core is 63,186 um\ :sup:`2`: 286.794 x 220.320 um,
die equal to core. Two bank rows of 84 um leave a middle band of about 50 um
between their halos. These figures are fixed from freeze on (see the runs
record of the freeze).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Place
     - Contents
   * - North bank row
     - West three quarters, on the north edge
     - Banks 0 to 4
   * - South bank row
     - West three quarters, on the south edge
     - Banks 5, 6 and the chroma banks 7 to 9
   * - Middle band
     - Between the rows
     - Packer at the west end, row tracker, scheduler, position generator,
       aligner at the east end
   * - Lane region
     - East quarter
     - Lane 0 in the south slice to lane 3 in the north, each slice a
       full-width band, fenced
   * - East strip
     - Along the east edge
     - Request intakes and output FIFOs, ``el0_`` in the north half,
       ``el1_`` in the south half
   * - South-east corner
     - Below lane 0
     - ``ilr_ahb``, ``ilr_cdc``, reset synchronizers, clock entry

Each macro keeps its pin edge vertical (orientation N or FN). In each row two
pairs of macros face each other across a shared channel of at least 18 um, so
that the channel's rows are wide enough for tap cells, and the fifth macro
faces east into open rows. Macros sit flush with the die edge, so no row
under 14 um is left beside them.

Pins: the base stream and credits on the west edge, both enhancement ports on
the east edge, AHB-Lite, clocks, resets and scan on the south edge. Signal
routing uses M1 to M7; M8 and M9 carry power.

Bit-slice placement
~~~~~~~~~~~~~~~~~~~

The pipeline registers of the aligner and the lanes (named ``stNN_*`` by
pipeline edge) are placed by a script in bit-slice columns before the rest
of the logic: one column per register, LSB at the south end, columns ordered
west to east by edge, the aligner's columns at the east end of the middle
band and each lane's columns in its slice. They are fixed before global
placement, and each lane's logic is fenced in its slice.

Clock tree
~~~~~~~~~~

The bank clock pins are balanced to arrive before the registers' clock by at
least 32 ps at the fast corner, which pays the macro's 50 ps input hold.
Each bank is fed by a chain of buffers from a net of the register tree, with
the bank's clock gate at the head of the chain (see Bank clock gates), and
the chain is chosen for a lead of 45 ps at the fast corner, measured at the
macro's pin. Clock slew stays within 60 ps at the typical corner.

Hold
~~~~

Hold is repaired at both corners to a margin above the 10 ps uncertainty:
10 ps on paths from and to ports, and 5 ps on paths inside the block. The
10 ps exceed what a timing model with a lumped driver reads better than the
block itself on a port path (up to 9.4 ps on the release 2.1 layout, 7.6 ps on that of release 2.0, 6.0 ps on that of release 1.2 and
8.9 ps on that of release 1.1, see :doc:`integration`). Inside the block no
margin beyond the flow's own error is needed. Whatever the chip's clock does ahead of the block's clock pins
(its slew, its source latency and their variation) is common to launch and
capture, and clock reconvergence pessimism removal takes it out of every
internal path. With a weaker driver on the clock ports, the registers'
clock moved by 19 ps and no internal hold slack moved by 0.01 ps. The 5 ps
cover the flow's timing against sign-off's. On paths between different clock
gates, whose clock paths part near the root, the flow reads hold up to 4 ps
better than sign-off at the fast corner.

Only hold repair may use the kit's hold cells (``HB1xp67`` to ``HB4xp67``),
which give about twice the delay of a buffer of the same width at the fast
corner. The synthesis and the other repairs keep the don't-use list, which
bars them with the other fractional drives.

Power grid
----------

M1 rails with via stacks to an M8 and M9 mesh carry the supply; straps cross
the macros' M4 supply pins. Power enters only at bump sites over the M9
straps.

The bump pitch follows from the drop limit of 3% per rail (21 mV at the
typical 0.7 V). The block's power is estimated at 40 mW for the ten banks
(4 mW each, an estimate) and about 100 mW for the logic, about 2 W/mm\
:sup:`2` over the core. Each rail's bumps sit on a 40 um square lattice, the
two rails offset by half a pitch in both directions (a checkerboard), so each
site feeds 1,600 um\ :sup:`2` and draws about 5 mA. Measured drops on M9
meshes of this kit at 50 um pitch and 1.6 W/mm\ :sup:`2` were 1.3% with
pad-sized feed points, and the drop scales with the current per site, which is
about 0.9 times that case here, so about 1.2% is expected, within 3%. The
sign-off IR check gives the figure; it rests on the SRAM power estimate and is
marked as an estimate.

Errors
------

Sticky error bits in STATUS report rule breaks without stopping traffic:
ERR_CHROMA_HEIGHT (a chroma request taller than 8 rows), ERR_BAND (a request
across a band edge or out of band order, served or answered with zeros),
ERR_BASE_ROW (a malformed base row),
ERR_REQUEST (a width or height of 0 or above 16, or plane 3) and, from release
1.5 on, ERR_ZERO (a crossing request answered with a zero block). ERR_ZERO is
set at the accept of such a request, in the same cycle as its ERR_BAND, so a
crossing request that is served in full leaves ERR_ZERO at 0 and sets ERR_BAND
alone. Every error bit is cleared by CLEAR_ERRORS, and a rule break in the
cycle of the clear is kept. The exact outcome of each is in :doc:`interface`.
