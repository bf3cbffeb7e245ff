Interface
=========

This page gives everything that is seen at the block's ports and registers,
fully enough to verify the block from it. The design behind it is in
:doc:`spec`.

Ports
-----

The top module is ``ilr`` with parameter ``LANES`` (4; 3 is allowed). Every
output comes from a register, and every input is registered at the block's
edge before it is used.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 841.75 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, may be asserted at any time
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 3367 ps, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, asserted and released on ``hclk`` edges
   * - ``bl_tdata``
     - in
     - 64
     - core
     - Base stream, four samples in 16-bit containers, sample ``s`` in bits
       ``16s+9:16s``; bits ``16s+15:16s+10`` are ignored
   * - ``bl_tuser``
     - in
     - 4
     - core
     - [0] row start, [2:1] plane (0 Y, 1 Cb, 2 Cr), [3] picture start
   * - ``bl_tlast``
     - in
     - 1
     - core
     - Last beat of a row
   * - ``bl_tvalid``, ``bl_tready``
     - in, out
     - 1, 1
     - core
     - Stream handshake
   * - ``bl_credit_luma``
     - out
     - 1
     - core
     - One-cycle pulse: one luma row may be sent
   * - ``bl_credit_chroma``
     - out
     - 1
     - core
     - One-cycle pulse: one Cb row and one Cr row may be sent
   * - ``elN_req_valid``, ``elN_req_ready``
     - in, out
     - 1, 1
     - core
     - Request handshake (N = 0, 1); ready is high only in the cycle of an
       accept
   * - ``elN_req_x``, ``elN_req_y``
     - in
     - 12, 12
     - core
     - Top-left sample of the block, in the plane's enhancement samples
   * - ``elN_req_w``, ``elN_req_h``
     - in
     - 5, 5
     - core
     - Block width (1 to 16) and height (1 to 16 luma, 1 to 8 chroma)
   * - ``elN_req_plane``
     - in
     - 2
     - core
     - 0 Y, 1 Cb, 2 Cr
   * - ``elN_req_last``
     - in
     - 1
     - core
     - Last request of this core for the picture
   * - ``elN_tdata``
     - out
     - 64
     - core
     - Output beat: lane ``i`` in bits ``16i+9:16i``, all other bits 0
   * - ``elN_tlast``
     - out
     - 1
     - core
     - Last beat of a block
   * - ``elN_tvalid``, ``elN_tready``
     - out, in
     - 1, 1
     - core
     - Stream handshake
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs; ``hresp`` 0 is OKAY, 1 is ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Scan chains 0 to 15 (chain 15 on ``hclk``)

Streams follow the AXI4-Stream rules: a transfer happens at a rising edge with
valid and ready high, and valid, once high, stays high with stable data until
the transfer. The request channel follows the same rule; a presented request
cannot be withdrawn.

Registers
---------

32-bit registers on AHB-Lite, byte addresses within a 4 KB window.

.. list-table::
   :header-rows: 1
   :widths: 9 14 47 10 20

   * - Address
     - Name
     - Fields
     - Access
     - Reset
   * - 0x00
     - CTRL
     - [0] EL0_EN, [1] EL1_EN
     - RW
     - 0
   * - 0x04
     - BASE_SIZE
     - [10:0] WIDTH, [26:16] HEIGHT: base luma size in samples, both even;
       WIDTH 48 to 1920, HEIGHT 32 to 2046
     - RW
     - 0
   * - 0x08
     - SCALE
     - [15:0] SCALE_X, [31:16] SCALE_Y: base samples per enhancement sample
       in units of 2\ :sup:`-16`, 32768 (2x) to 43691 (1.5x)
     - RW
     - 0
   * - 0x0C
     - OFFSET
     - [7:0] LUMA_X, [15:8] LUMA_Y, [23:16] CHROMA_X, [31:24] CHROMA_Y:
       signed, in 1/16 base sample; CHROMA_Y must lie within 16 of
       LUMA_Y / 2
     - RW
     - 0
   * - 0x10
     - COMMIT
     - [0] COMMIT, [1] CLEAR_ERRORS; write 1 to act, reads 0
     - W
     - 0
   * - 0x14
     - STATUS
     - [0] COMMIT_BUSY, [8] ERR_CHROMA_HEIGHT, [9] ERR_BAND,
       [10] ERR_BASE_ROW, [11] ERR_REQUEST, [12] ERR_ZERO
     - RO
     - 0
   * - 0x18
     - ID
     - [31:8] 0x494C52, [7:0] LANES
     - RO
     - 0x494C5204

Unused bits read 0. A write with HSIZE other than a word, or any transfer to
an address above 0x18, gets the two-cycle ERROR response and changes nothing.
Reads of any size return the whole word; HADDR[1:0] is ignored. Word writes
to STATUS and ID are ignored with OKAY.

The error bits of STATUS are set in the core domain and each reaches STATUS
through its own two-flop synchronizer, two or three ``hclk`` cycles later. Bits
that one event sets in the same core cycle, such as ERR_BAND and ERR_ZERO of a
zero answer, can therefore appear one ``hclk`` cycle apart. If you read
ERR_BAND without ERR_ZERO, read STATUS again at least three ``hclk`` cycles
later before you take the block as served in full, and before you write
CLEAR_ERRORS, which would otherwise clear an ERR_ZERO still on its way.

A write of COMMIT with bit 0 set sends CTRL, BASE_SIZE, SCALE and OFFSET to
the core domain as one configuration; bit 1 clears the error bits. Both
travel by one handshake. From that write until the handshake's acknowledge
(a few ``hclk`` cycles), a write to CTRL, BASE_SIZE, SCALE, OFFSET or COMMIT
is stalled with HREADYOUT low. Reads are never stalled. COMMIT_BUSY reads 1
from the COMMIT write until a base picture start has taken the configuration,
plus a few ``hclk`` cycles for the synchronizer. A write with only
CLEAR_ERRORS set shows COMMIT_BUSY for the few cycles of its handshake.

Requests and output
-------------------

A request (x, y, w, h, plane, last) asks for the block of ``w`` columns and
``h`` rows at (x, y) of its plane, and x + w and y + h must not exceed 4096.
Its beats come in walks of ``LANES`` columns: walk ``n`` covers columns
``x + LANES*n`` to ``x + LANES*n + LANES - 1``, and gives one beat for each
row ``y`` to ``y + h - 1``, in order. Lanes whose column is at or beyond ``x + w`` carry 0.
The last beat of the block has ``elN_tlast`` set. Each sample is the one that
the arithmetic in :doc:`spec` gives, bit for bit, with the picture's
configuration.

The first beat of a block is presented 21 cycles after the edge at which the
request was accepted (24 at most) when the stream is ready, the rows are
written and no other block is in service. Walks take 24 cycles each and
follow each other without gaps while work waits, so two 16x16 luma blocks
served back to back have their first beats 96 cycles apart at four lanes.

From release 1.3 on, a request across a band edge whose window reaches a row
that the base cannot deliver while the core holds its band is answered with a
zero block (:doc:`spec`, Zero answer). It has exactly the beats of a normal
block of its size and plane, ``elN_tlast`` on the last beat, and every sample of
every lane is 0. ERR_BAND is set, and from release 1.5 on ERR_ZERO with it, in
the same core cycle, two cycles after the accept. A crossing request that is
served in full sets ERR_BAND alone. It is accepted when its turn comes, without
waiting for base rows, and its first beat follows the accept by 21 cycles as
for any block. The decision needs ten cycles in which the request is
presented and no earlier block of the core is still reading, so such a
request is accepted about 13 cycles after it is presented, or after the
core's previous block has finished its reads, and a zero block does not
follow the core's previous block without a gap.

Base stream and credits
-----------------------

A row of a plane of width ``Wp`` (WIDTH for luma, WIDTH/2 for Cb and Cr)
takes ``ceil(Wp/4)`` beats; samples past ``Wp`` in the last beat are ignored.
A picture sends luma rows, Cb rows and Cr rows, each plane in row order; the
three may interleave as the credits allow, usually two luma rows, then one Cb
and one Cr row. The first beat of a picture carries picture start and row
start and is luma row 0. The zero answer of a crossing request assumes that
usual order.

After a core reset the block sends 21 luma and 9 chroma credit pulses. It
then sends one pulse for each released row, and one for each luma or chroma
row that it takes and drops (see Outcomes where requests meet). A base core
sends a luma row only when it holds a luma credit, and a Cb row and a Cr row
for each chroma credit. The block also holds the first beat of a row while
that row would overwrite a row that is not released. It takes that beat and
the one after it, and ``bl_tready`` is low from the third beat until the
older row is released.

Rows are released as the cores' progress passes them (see :doc:`spec`, Row
tracking and credits). A core must present the requests of a picture in
non-decreasing band order (bands of 16 luma or 8 chroma lines), all planes of
a band before the next band, and must not cross a band edge within one
request.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write and a read on one bank in one cycle
     - The read is done; the write waits, at most four cycles. Nothing is
       seen at the ports unless both word buffers are full, when
       ``bl_tready`` drops, or a picture start waits for the write, which
       lengthens the ``bl_tready`` drop after the picture-start beat.
   * - Both cores present a ready request in one cycle
     - Round robin by block: the core that was not served last goes first;
       after a reset, core 0. The other is accepted when the first block's
       last walk is about to end.
   * - A core's stream is stopped in mid-block
     - Its next walk waits for FIFO room, and the other core's requests are
       served meanwhile. The stopped block resumes when room returns.
   * - A request above a released row (band lower than an earlier request of
       the same picture)
     - Served at once from whatever the buffer holds, which may be rows of a
       later picture position; ERR_BAND is set.
   * - A request across a band edge
     - ERR_BAND is set when it is accepted. The band rules use the served
       height and plane, so a Cb request at y 0 with h 12, served as 8 rows,
       does not cross. A crossing request is served in full once its
       rows are written, with its progress counted from its first line's
       band, unless its window reaches a row that the base cannot deliver
       while the core holds that band (more than 21 luma or 9 chroma rows
       from the band's first held row, or a row behind the other plane's
       limit in the usual base order). Such a request is answered with a
       zero block of its size without waiting for rows, ERR_ZERO is set with
       ERR_BAND (release 1.5), and the core's later requests, the other core
       and the credits go on (release 1.3; up to release 1.2 it never became
       ready). A crossing request whose rows are all written may be served
       in full (ERR_BAND alone) or answered with zeros (ERR_ZERO), and
       which of the two it gets is free.
   * - A core reset during a zero block
     - As for any block: its walks and beats are dropped.
   * - A zero block whose stream is stopped
     - As for any block: its next walk waits for FIFO room, and the other
       core's walks are served meanwhile.
   * - A commit during a picture
     - The configuration waits as pending and applies from the next picture
       start, for the base side and both cores. A second commit before that
       replaces it.
   * - A commit close to a picture start
     - The picture takes the old or the new configuration, whole, and which
       of the two is free. A commit that it does not take applies from the
       next picture start, and COMMIT_BUSY stays 1 until then.
   * - A chroma request with h above 8
     - Served as 8 rows; ERR_CHROMA_HEIGHT is set.
   * - w or h of 0 or above 16, or plane 3
     - w and h served as 1 or 16, plane 3 served as luma; ERR_REQUEST is set.
   * - A request of a core that its picture disables
     - Not accepted (``elN_req_ready`` stays low) until a picture that enables
       the core.
   * - A base row ending early (``bl_tlast`` before the expected beat)
     - The row counts as written; its missing words keep old content;
       ERR_BASE_ROW.
   * - A base row ending late
     - Beats past the expected count are taken and dropped up to
       ``bl_tlast``; ERR_BASE_ROW.
   * - Row start in mid-row, or a row's first beat without row start
     - The current row is closed as an early-ending row and the beat starts a
       new row; ERR_BASE_ROW.
   * - Plane 3, more rows than the picture has, or beats before the first
       picture start
     - Taken and dropped; ERR_BASE_ROW. A dropped luma row returns its luma
       credit, and a dropped chroma row returns one chroma credit, whether
       its Cb row, its Cr row or both were sent. A plane-3 row returns
       none.
   * - Picture start before all rows of the previous picture
     - The previous picture is closed and ERR_BASE_ROW is set. Its missing
       rows count as written, with undefined content, for its requests. They
       take no place in the buffer and return no credit, and the next
       picture's rows follow the last row sent. A chroma row of which only
       the Cb row or only the Cr row was sent returns its credit.
   * - A picture start with no configuration committed since the core reset
     - The beat and the one after it are taken, and ``bl_tready`` is low
       from the third beat until a commit arrives.
   * - A picture start while both picture contexts are in use
     - The beat and the one after it are taken, and ``bl_tready`` is low
       from the third beat until a core leaves the older picture.
   * - A base row that would overwrite a row that is not released
     - The beat and the one after it are taken, and ``bl_tready`` is low
       from the third beat until the older row is released.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Reset
     - Effect
     - Minimum length
   * - ``core_rst_n``
     - Clears the core domain: no rows written, configurations dropped,
       blocks and beats in flight dropped, errors cleared. ``bl_tready``,
       ``elN_req_ready``, ``elN_tvalid`` and the credits are 0 from the
       fourth ``core_clk`` edge after the port falls until the fourth edge
       after it rises, and a transfer at the fourth edge after the fall is
       dropped. The 21 luma and 9 chroma credits follow that last edge, and
       requests wait for a commit and a picture start. AHB stays usable. A
       commit that reaches the core side during the reset is dropped; a
       commit written while the fabric side still sees the core reset is
       stored (COMMIT_BUSY reads 1) and sent once it sees the reset end.
     - 16 core cycles
   * - ``hresetn``
     - Clears the registers to their reset values and the fabric end of the
       handshake. A commit in flight is lost unless its toggle had already
       reached the core side, in which case it arrives once. The first
       transfer whose address phase is in the first cycle after ``hresetn``
       rises is served. The core domain is untouched, so STATUS can show
       COMMIT_BUSY and error bits right after ``hresetn``.
     - 2 ``hclk`` cycles

The resets may be asserted together or apart, in any cycle. A reset of one
domain alone never makes the other copy a reset value.
