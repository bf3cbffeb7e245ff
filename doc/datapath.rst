Walk datapath
=============

The walk datapath turns one column walk from the scheduler into output beats.
The position generator (``ilr_posgen``) computes the reference positions and
runs the 24 read slots of the walk. The line buffer (``ilr_linebuf`` with ten
``ilr_bank`` wrappers) reads two adjacent words of every window row, the read
aligner (``ilr_aligner``) cuts one eight-sample window per lane out of them,
and each upsampler lane (``ilr_lane``) filters horizontally, keeps eight
intermediates and filters vertically. Edges in this page count from the edge at
which the request was accepted, as in the latency table of the specification.
A walk starts at edge 1 (``walk_start``), so its read slot ``s`` has its bank
address registered at edge ``4 + s`` and its output row ``j`` leaves the lanes
at edge ``20 + j``.

Ports
-----

Every module has ``clk``, ``rst`` (active high, synchronous, from the reset
unit) and ``scan_en`` (test enable of the clock gates). They are left out of
the tables below. Vectors of lanes and taps are packed arrays, lane or tap 0 in
the least significant position.

ilr_posgen
~~~~~~~~~~

Parameter ``LANES`` (3 or 4). The beat register is assembled here: its data
bits are the lanes' ``st20_out`` registers, and ``beat_valid``, ``beat.core``
and ``beat.last`` are registers of this module.

.. list-table::
   :header-rows: 1
   :widths: 20 6 18 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``walk_start``
     - in
     - 1
     - Pulse, the scheduler loaded ``walk`` at this edge (edge 1)
   * - ``walk``
     - in
     - ``walk_t``
     - The walk, held by the scheduler until its next ``walk_start``
   * - ``rd_first_sel``
     - out
     - 10
     - One-hot bank whose first word is read at the next edge (slot ``s``
       in the cycle ending at edge ``4 + s``), zero when the slot reads nothing
   * - ``rd_first_addr``
     - out
     - 8
     - Address of that first word
   * - ``rd_second_sel``
     - out
     - 10
     - One-hot bank whose second word is read at the next edge (the row of the
       previous slot)
   * - ``rd_second_addr``
     - out
     - 8
     - Address of that second word
   * - ``align_read``
     - out
     - 1
     - The first word of a window row is on the first-word buses in this cycle
       (high in the cycle ending at edge ``6 + s``)
   * - ``align_shift``
     - out
     - 5
     - ``c0 mod 24`` of the walk, loaded at edge 7
   * - ``align_index``
     - out
     - ``[LANES-1:0][7:0][3:0]``
     - Position of each lane's tap in the shifted samples, after edge
       replication, loaded at edge 8
   * - ``lane_hload``
     - out
     - 1
     - The lanes load ``lane_hphase`` and ``lane_hchroma`` at the next edge
       (edge 9)
   * - ``lane_hphase``
     - out
     - ``[LANES-1:0][3:0]``
     - Horizontal phase of each lane's column
   * - ``lane_hchroma``
     - out
     - 1
     - The walk is a chroma walk (4-tap horizontal filter)
   * - ``lane_hvalid``
     - out
     - 1
     - The lane windows hold a read row (edge ``9 + s``)
   * - ``lane_hcopy``
     - out
     - 1
     - Slot ``s`` pushes a copy of the newest intermediate (edge ``9 + s``)
   * - ``lane_rvalid``
     - out
     - 1
     - Output row ``j`` is filtered vertically next (edge ``17 + j``)
   * - ``lane_rphase``
     - out
     - 4
     - Vertical phase of row ``j``
   * - ``lane_rchroma``
     - out
     - 1
     - Row ``j`` belongs to a chroma walk (4-tap vertical filter)
   * - ``lane_rlanes``
     - out
     - 3
     - Active lanes of the walk; lane ``i`` outputs zero when ``i`` is not
       below it
   * - ``lane_sample``
     - in
     - ``[LANES-1:0][9:0]``
     - The lanes' ``st20_out`` registers
   * - ``beat_valid``
     - out
     - 1
     - ``beat`` holds output row ``j`` (edge ``20 + j``)
   * - ``beat``
     - out
     - ``beat_t``
     - Core, last beat of the block, and data with lane ``i`` in bits
       ``16i+9:16i``

ilr_linebuf
~~~~~~~~~~~

Parameter ``LANES``. The second word of a row only ever contributes its first
``LANES + 6`` samples to a lane window, because ``c0 mod 24`` is at most 23 and
the windows of all lanes span at most ``LANES + 7`` columns from ``c0``. The
second-word buses are that wide (100 bits at four lanes).

.. list-table::
   :header-rows: 1
   :widths: 20 6 18 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rd_first_sel``, ``rd_first_addr``
     - in
     - 10, 8
     - First-word read, from ``ilr_posgen``
   * - ``rd_second_sel``, ``rd_second_addr``
     - in
     - 10, 8
     - Second-word read, from ``ilr_posgen``
   * - ``wr_valid``
     - in
     - 1
     - The packer offers a word
   * - ``wr_bank``
     - in
     - 4
     - Bank of the word (0 to 9)
   * - ``wr_addr``
     - in
     - 8
     - Address of the word
   * - ``wr_data``
     - in
     - 240
     - The word, sample ``k`` in bits ``10k+9:10k``
   * - ``wr_ready``
     - out
     - 1
     - Combinational, low when ``wr_bank`` is read at the next edge
   * - ``rd_north_first``, ``rd_south_first``
     - out
     - 240 each
     - OR of the gated first words of banks 0 to 4 and 5 to 9
   * - ``rd_north_second``, ``rd_south_second``
     - out
     - ``(LANES+6)*10`` each
     - OR of the gated second words (samples 0 to ``LANES + 5``) of banks 0
       to 4 and 5 to 9

ilr_bank
~~~~~~~~

Parameter ``SECOND_SAMPLES`` (``LANES + 6``, set by ``ilr_linebuf``).

.. list-table::
   :header-rows: 1
   :widths: 20 6 18 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rd_first``, ``rd_second``
     - in
     - 1 each
     - Read this bank's first or second word at the next edge
   * - ``rd_first_addr``, ``rd_second_addr``
     - in
     - 8 each
     - Their addresses
   * - ``wr_en``
     - in
     - 1
     - Write at the next edge (only when neither read is asserted)
   * - ``wr_addr``
     - in
     - 8
     - Write address
   * - ``wr_data``
     - in
     - 256
     - Registered write data, shared by all banks
   * - ``first_data``
     - out
     - 240
     - ``rd_out[239:0]`` while the first-word select is set, else zero
   * - ``second_data``
     - out
     - ``SECOND_SAMPLES*10``
     - The first ``SECOND_SAMPLES`` samples of ``rd_out`` while the
       second-word select is set, else zero

ilr_aligner
~~~~~~~~~~~

Parameter ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 18 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rd_north_first``, ``rd_south_first``
     - in
     - 240 each
     - First-word buses from the line buffer
   * - ``rd_north_second``, ``rd_south_second``
     - in
     - ``(LANES+6)*10`` each
     - Second-word buses from the line buffer
   * - ``align_read``, ``align_shift``, ``align_index``
     - in
     - 1, 5, ``[LANES-1:0][7:0][3:0]``
     - Controls from ``ilr_posgen``
   * - ``window``
     - out
     - ``[LANES-1:0][7:0][9:0]``
     - The ``st09_window`` registers, eight edge-replicated samples for each
       lane, column ``ref - 3`` in tap 0

ilr_lane
~~~~~~~~

Parameter ``LANE`` (the lane's index).

.. list-table::
   :header-rows: 1
   :widths: 20 6 18 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``window``
     - in
     - ``[7:0][9:0]``
     - The lane's window from ``ilr_aligner``
   * - ``hload``, ``hphase``, ``hchroma``
     - in
     - 1, 4, 1
     - Horizontal phase and plane of the walk, taken at the edge after
       ``hload``
   * - ``hvalid``, ``hcopy``
     - in
     - 1, 1
     - Push control of the slot whose window is in ``window``
   * - ``rvalid``, ``rphase``, ``rchroma``, ``rlanes``
     - in
     - 1, 4, 1, 3
     - Vertical control of the next output row
   * - ``sample``
     - out
     - 10
     - The ``st20_out`` register, zero for an inactive lane

Position generator
------------------

The scheduler's ``walk_start`` pulse loads the two products at edge 2. Each is
one multiplier with its constants added in the same tree: the column product is
``x * scale_x + 2048 + (off_x << 12) - (3 << 16)``, so that bits 29:16 hold
``ref(x) - 3`` (the first window column) and bits 15:12 the phase. The row
product does the same with ``3 << 16`` for luma and ``1 << 16`` for chroma, so
that bits 29:16 hold ``T0``. The last column ``Wp - 1`` with its word split and
the physical row of the last row ``Hp - 1`` are registered beside the products,
because they only depend on the walk.

Edge 3 holds, for every lane, ``ref - 3`` and the horizontal phase (lane ``i``
adds ``i * scale_x`` to the column product), and the first window column
``c0``, clamped to the plane, split into its word ``c0 div 24`` and offset
``c0 mod 24``. The split divides ``c0 >> 3`` by 3. The first read row is
``clamp(T0, 0, Hp - 1)``, and its physical row ``(row_base + r) mod 21`` (luma)
or ``mod 9`` (chroma) is found without a divider: 64 is one more than a
multiple of 63, and 21 and 9 both divide 63, so ``r mod 21`` equals
``(r[10:6] + r[5:0]) mod 21``, a remainder of a 7-bit number.

The slot sequencer then decides one read slot per cycle, slot ``s`` while its
counter holds ``s``, and registers the decision at edge ``3 + s``. A slot
pushes a new row (a read), pushes a copy of the newest intermediate, or does
nothing:

* Luma slots 0 to 7 and chroma slots 4 to 7 fill the window. The first of them
  reads the clamped first row. Every later push reads the next row when that
  row lies inside the plane, and pushes a copy when it was clamped.
* Slot ``8 + j`` (up to slot 22) pushes when output row ``j + 1`` exists and its
  window starts one base row lower. The step is the carry out of the 16-bit row
  fraction, which an accumulator advances by ``scale_y`` from edge 9.
* Slot 23 does nothing.

Each read advances the physical row by one, with wrap at 21 or 9, so only the
first row needs the remainder above. In the cycle after the decision the row is
turned into a one-hot bank and an address (``slot * 80 + word``, plus 40 for
Cr) on ``rd_first_sel`` and ``rd_first_addr``. The same row is read again one
cycle later on ``rd_second_sel`` and ``rd_second_addr`` with ``word + 1``.

Per-walk values reach the aligner and the lanes on registers that are loaded
at the edge at which the walk's first slot needs them, so the next walk can
start 24 cycles later without disturbing the last slots of this one.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Register
     - Use
   * - 4
     - ``lane_start``, ``column_room``
     - Each lane's first column minus ``c0``, saturated to -8..11, and
       ``min(Wp - 1 - c0, 15)``
   * - 7
     - ``align_shift``
     - Common shift of the aligner, ``c0 mod 24``
   * - 8
     - ``align_index``
     - ``min(max(start + t, 0), room)`` for lane tap ``t``: the position of the
       tap's column in the shifted samples, with edge replication
   * - 8
     - ``lane_hload``
     - The lanes load their horizontal coefficients at edge 9
   * - 17 + j
     - ``lane_rvalid``, ``lane_rphase``
     - Output row ``j`` and its vertical phase, from a second accumulator
   * - 20 + j
     - ``beat_valid``, ``beat``
     - Core and last flag of the beat, with the lanes' ``st20_out``

Line buffer and banks
---------------------

Every bank registers its address, chip enable and write enable beside the
macro's pins. A read of the first or the second word always wins. The packer's
write is accepted (``wr_ready``) in a cycle in which its bank is not read, and
its data goes into one shared 240-bit register, so the macro writes one cycle
after the handshake. The two word selects of a bank are registered one cycle
after its address, so they are stable while ``rd_out`` is valid, and gate
``rd_out`` beside the pins. Two OR trees run along each bank row, one for first
words and one for second words, because two banks of one row can be read in
the same cycle (slot 1 of a luma walk reads banks 0 and 1). The second-word
trees carry only ``LANES + 6`` samples (see the ports above).

Read aligner
------------

The first word of a row is captured at edge 6 (``st06_first``), and at edge 7
it moves to ``st07_first`` while the second word is captured in
``st07_second``. Together they form the pair of samples from column
``24 * (c0 div 24)`` upward. At edge 8 a logarithmic shifter (steps of 16, 8,
4, 2 and 1 samples) moves column ``c0`` to position 0 and keeps the
``LANES + 7`` columns that any lane window can reach (``st08_shift``). A shift
by 16 is never followed by one by 8, because ``c0 mod 24`` is at most 23, so
the upper columns of the first step need no multiplexer. At edge 9 each lane
tap takes the sample at its ``align_index`` (``st09_window``). The index
already repeats the sample of column 0 or ``Wp - 1`` where the tap lies
outside the plane, so the window needs no further replication.

Upsampler lane
--------------

Both filters are sums of products of a sample and a constant coefficient of the
phase. The lane recodes each coefficient into radix-4 Booth digits and adds one
partial product row per digit, following the bit-triplet recoding of *Hardware
Mapping of Critical Paths of a GaAs Core Processor for Solid Modelling
Accelerator*, section 4.2.3 (Table 4.2). Taps 3 and 4 (coefficients up to 64)
need four digits, taps 2 and 5 three, taps 1 and 6 two and the outer taps one,
20 rows in all. The chroma taps take window positions 2 to 5 and fit the same
rows. Over both tables some digits only take -1 and 0 or 0 and 1, so they keep
one select bit instead of three. The digits of all 32 phases (16 for each
table) are tabulated at elaboration, and a phase selects them at edge 9
(``st09_hdigit``) or edge 18 (``st18_vdigit``).

A row holds the selected multiple, inverted when the digit is negative. The
``+1`` that completes each inversion, and the correction of the bits that the
inversion sets above the multiple, depend only on the phase, so they are summed
into one constant row (``st09_hconst``, ``st18_vconst``), which also carries the
rounding offset of 512 for the vertical filter. Vertical rows invert their sign
bit and the constant row removes it again, the usual way to sign-extend
partial products.

The 21 rows are reduced by carry-save adders (3:2 counters) to a sum and a
carry row, registered at edge 10 (``st10_hsum``, ``st10_hcarry``) and edge 19
(``st19_vsum``, ``st19_vcarry``). The adders take the oldest rows first, which
gives a Wallace tree of seven adder levels, the least that 3:2 counters allow
for 21 rows (*A GaAs IEEE Floating Point Standard Single Precision
Multiplier*, section 2.1, and *VLSI Principles, lecture 13*, Wallace-tree
multiplier). The last adder takes two carry rows, so bit 1 of its carry is
always zero and is not registered. The add follows in the next stage: the
horizontal sum is shifted right by 2 into a 16-bit intermediate and pushed into
the eight-entry window ``st11_inter`` at edge 11 (entry 7 newest), or the
newest entry is pushed again for a copy. The vertical sum is shifted right by
10 and clipped to 0..1023 into ``st20_out`` at edge 20. A chroma row takes its
four taps from the newest four intermediates through a 2:1 multiplexer in front
of taps 2 to 5.

The pipeline registers of the aligner and the lanes are named by their edge so
that the layout script can place them in bit-slice columns (*VLSI Principles,
lecture 13*, bit-sliced design):

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Registers
     - Contents
   * - 6
     - ``st06_first``, ``st06_valid``
     - First word of a row (240 bits)
   * - 7
     - ``st07_first``, ``st07_second``, ``st07_valid``
     - First word and the first ``LANES + 6`` samples of the second word
   * - 8
     - ``st08_shift``, ``st08_valid``
     - ``LANES + 7`` samples from column ``c0``
   * - 9
     - ``st09_window``; ``st09_hdigit``, ``st09_hconst``
     - Eight samples for each lane; horizontal digits and constant row
   * - 10
     - ``st10_hsum``, ``st10_hcarry``, ``st10_valid``, ``st10_copy``
     - Horizontal sum in carry-save form, push control
   * - 11
     - ``st11_inter``
     - Eight 16-bit intermediates
   * - 18
     - ``st18_vdigit``, ``st18_vconst``, ``st18_chroma``, ``st18_active``,
       ``st18_valid``
     - Vertical digits and constant row of the output row
   * - 19
     - ``st19_vsum``, ``st19_vcarry``, ``st19_active``, ``st19_valid``
     - Vertical sum in carry-save form
   * - 20
     - ``st20_out``
     - Output sample, zero for an inactive lane

Clock gates (``ilr_icg``) clock the product, walk, sequence and row registers
of the position generator, every bank's address register, the shared write
data, each aligner stage and each lane stage, enabled by the valid bit or load
pulse of that stage. The share of gated registers in each unit is given in
:doc:`spec`, under clock gating.

Size and stage depth
--------------------

Each unit was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with the
LVT cells, against the 841.75 ps clock, with 60 ps of input delay for the
registers of a neighbouring unit. The default build trades spare time for area
and meets the clock in every unit. The build for speed shows how much time the
deepest path of each stage leaves, before placement and wires.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 34 10 16

   * - Unit
     - Cells
     - Registers
     - Deepest stage (build for speed)
     - Levels
     - Arrival (ps)
   * - ``ilr_lane`` (each)
     - 2,748
     - 328
     - Vertical tree into ``st19_vsum``
     - 16
     - 639
   * - ``ilr_aligner``
     - 5,027
     - 1,013
     - Common shift into ``st08_shift``
     - 9
     - 498
   * - ``ilr_posgen``
     - 3,460
     - 457
     - Column product into ``column_pos``
     - 23
     - 696
   * - ``ilr_linebuf``
     - 2,327
     - 380
     - Read select into a bank's chip enable
     - 8
     - 478

The four units together with four lanes come to 21,828 cells (3,162
registers) and ten macros. Synthesized together for speed, the slowest stage is
the vertical tree of a lane, at 623 ps by the layout estimate. The SRAM output
stage (macro, select gate, OR trees, capture at edge 6) arrives at 346 ps with
the macro's 218 ps clock-to-output, which comes from the kit's abstract SRAM
model and is an estimate.

Unit tests
----------

You run the unit benches in the simulator with ``make -f tools/unit_datapath.mk
unit-datapath``.

* ``tests/unit/ilr_lane_tb.sv`` drives one lane with 3,000 random walks: random
  and extreme windows (every tap at the sign of its coefficient, so that both
  clipping limits are reached), all 16 phases of both tables in both
  directions, copies, pushes beside rows and inactive lanes. About 19,000
  outputs are compared bit-exact with the filter definition computed in the
  bench.
* ``tests/unit/ilr_walk_tb.sv`` connects the position generator, the line
  buffer with the macro model, the aligner and the lanes as the top level does.
  It writes the resident rows of six picture geometries through the write port
  (2x and 1.5x, luma, Cb and Cr, top and bottom of the picture, rows above 64,
  widths up to 1920 so that words 79 and 80 are read, offsets from -128 to 127)
  and runs walks every 24 cycles while rows are rewritten, so that writes wait
  for reads. Every beat (about 5,700 at four lanes) is compared with the
  functional definition and must come exactly 19 edges after its
  ``walk_start``. The bench also checks that two reads never meet on a bank and
  that no write is accepted on a bank that is read, and that a reset in the
  middle of a walk drops its beats. It runs at four and at three lanes.
