Reference model and test cases
==============================

The reference model (``model/ilr_model.py``) computes, bit for bit, every
output beat that the resampler sends for a request, from the base picture and
the picture's configuration. It follows the arithmetic of :doc:`spec`
(positions, filters, edge clamping, truncation of the horizontal sums, rounding
and clipping) and the request and stream rules of :doc:`interface`. It is
plain Python 3.11 with no other package, and it is used as a library by the
case generator and by its own tests.

Running it
----------

You regenerate every case and check the committed ones with::

    python3 model/gen_cases.py            # rewrite tests/cases/
    python3 model/gen_cases.py --check    # fail if tests/cases/ is out of date
    python3 -m pytest -q tests/test_model.py

The generator prints one line per case with its sizes and finishes in under
two seconds. Its seeds are fixed, so the same files come out on every run. With
``--check`` it writes the cases into a temporary folder, compares every file
with ``tests/cases/`` and exits 1 on any difference, missing or extra file.
Never edit a case file by hand: change the generator and run it again.

The model library contains:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Result
   * - ``reference``, ``column_reference``, ``row_reference``
     - Reference sample and phase of an enhancement column or row
   * - ``LUMA_FILTER``, ``CHROMA_FILTER``
     - The 16-phase coefficient tables of Rec. ITU-T H.265, Annex H,
       resampling process
   * - ``sample_detail``, ``output_sample``
     - One output sample, with its intermediates and vertical sum
   * - ``serve``
     - The block as served and the STATUS error bits that the request sets
   * - ``request_beats``
     - The output beats (``tdata``, ``tlast``) of a request for a given lane
       count, or of its zero block
   * - ``core_beats``
     - The output beats of every request of one core, with a zero block
       wherever the zero rule applies
   * - ``base_beats``, ``pictures_from_base``
     - The base stream of a picture, and the picture rebuilt from a stream
   * - ``held_rows``, ``window_bottom``, ``window_last_row``
     - The first luma and chroma row that a core at a band holds, the last
       window row of a request before clamping, and the last row that a
       request waits for
   * - ``row_ends``, ``row_end``
     - From release 1.3 on, the first luma and chroma row that the base can
       never send while a core holds a band, and the end row of a plane,
       which also takes the other plane's end in the base order
   * - ``progress_bands``, ``zero_answer``, ``zero_answers``
     - From release 1.3 on, the progress band of each request of a core,
       whether a served request gets zeros at a band, and the same for each
       request of a core
   * - ``request_errors``
     - The sticky error bits that one core's request sequence sets
   * - ``replay_credits``
     - A replay of a case at the level of rows, credits and requests, which
       raises ``Stall`` when the case cannot finish

The replay sends base rows in stream order against the 21 luma and 9 chroma
credits, finishes a request as soon as its window rows are written, and
releases rows by the band rule of :doc:`spec`. A request that gets zeros
finishes as soon as its picture has started. With ``answer_zeros=False`` no
request gets zeros, as up to release 1.2. The replay has no cycle timing. The
generator runs it on every case, so a case that would stall the block under
the release rule is never written.

Zero answer
-----------

From release 1.3 on, the model answers a crossing request with a zero block
by the rule of :doc:`spec` (Zero answer). The progress band ``b`` of a
request is the highest band that its core has presented in the picture, the
request included. ``held_rows`` gives the core's first held rows at ``b``,
``F`` for luma and ``Fc`` for chroma, and ``row_ends`` gives ``F + 21`` and
``Fc + 9``, the first rows that the base can never send while the core holds
``b``. ``row_end`` takes for a luma request the smaller of ``F + 21`` and
``2 (Fc + 9) + 2``, and for a chroma request the smaller of ``Fc + 9`` and
``(F + 21) >> 1``, because in the base order luma row ``2c + 2`` follows
chroma row ``c`` and chroma row ``c`` follows luma row ``2c + 1``. Call that
row ``E``. ``zero_answer`` gives zeros when the request crosses a band edge,
its last window row before clamping (``window_bottom``) is ``E`` or more and
its plane has more than ``E`` rows. The served size and plane are used, so
plane 3 counts as luma. A zero block keeps the beats and ``tlast`` of the
served size with every sample 0.

Which end binds depends on the offsets. For luma, the plane's own end and
the chroma rows' end each come first at both ratios. For chroma, the luma
rows' end never comes first at 2x. At 1.5x it comes first only for row
offsets near the limit of :doc:`spec` (LUMA_Y -118 with CHROMA_Y -43, for
example), and there every crossing request of the band already reaches it,
so no request can be one row short of it.

Case files
----------

Each case is a folder ``tests/cases/NAME/``. Every data file holds one
hexadecimal word per line for ``$readmemh`` and ends with a line of all F
digits of its width. No real word can equal that marker, because the top bits
of every word are zero.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - File
     - Digits
     - Word
   * - ``config.hex``
     - 16
     - ``{addr[31:0], data[31:0]}``, one AHB write. Each configuration is
       CTRL, BASE_SIZE, SCALE, OFFSET, then COMMIT with data 1, one for each
       picture in picture order.
   * - ``base.hex``
     - 18
     - ``{3'b0, tuser[3:0], tlast, tdata[63:0]}``, every base beat of every
       picture in stream order (two luma rows, then a Cb row and a Cr row).
       The plane field is set on every beat of a row.
   * - ``req0.hex``, ``req1.hex``
     - 10
     - ``{3'b0, x[11:0], y[11:0], w[4:0], h[4:0], plane[1:0], last}``, so
       ``last`` is bit 0, ``plane`` bits 2:1, ``h`` bits 7:3, ``w`` bits
       12:8, ``y`` bits 24:13 and ``x`` bits 36:25. A core with no requests
       has a file with the marker alone.
   * - ``exp0.hex``, ``exp1.hex``
     - 17
     - ``{3'b0, tlast, tdata[63:0]}``, the expected beats of core 0 and core 1
       for four lanes, in order.
   * - ``case.txt``
     - text
     - ``key value`` lines: ``pictures``, ``lanes``, ``description``,
       ``errors`` and ``generator``.

``errors`` is the STATUS value (eight hexadecimal digits, bits 11:8 only) that
the case leaves in the sticky error bits. ``generator`` names the script that
wrote the folder.

Where a case is marked noisy, bits 15:10 of every sample container and the
unused samples of each row's last beat are random, and the block must ignore
them.

A core's requests belong to the next picture whose configuration enables the
core, and a core moves on after its request with ``last`` set. Every enabled
core ends each picture with such a request. Commit the configuration of a
picture after the previous picture has taken its own (COMMIT_BUSY reads 0)
and before the picture's first base beat. The requests of a later picture can
be presented at once, because the block holds them until their picture
starts.

Cases
-----

Sizes are as printed by the generator. Requests and output beats are given
for core 0 plus core 1. Walk cycles are 24 for each walk of both cores
together, which is the time that the lanes are busy.

.. list-table::
   :header-rows: 1
   :widths: 13 6 9 10 12 9 41

   * - Case
     - Pictures
     - Base beats
     - Requests
     - Output beats
     - Walk cycles
     - Purpose
   * - ``luma_2x``
     - 1
     - 1216
     - 18 + 0
     - 364 + 0
     - 1080
     - Luma at 2x, WIDTH 100, luma offsets 3 and -5, core 1 disabled. Every
       width from 1 to 16, blocks at x = 0 and at the right edge in every
       band, the top and bottom rows of the picture.
   * - ``luma_1p5x``
     - 1
     - 1632
     - 10 + 10
     - 155 + 160
     - 1032
     - Luma at 1.5x, WIDTH 134, luma offsets -6 and 7, each core on its own
       half of the columns. Noisy.
   * - ``chroma_2x``
     - 1
     - 1344
     - 25 + 0
     - 323 + 0
     - 1296
     - Cb and Cr at 2x with chroma offsets -2 and -4, core 0 alone, the luma
       request of each band first. Full-height chroma blocks at both edges
       and single-row blocks.
   * - ``chroma_1p5x``
     - 1
     - 1696
     - 12 + 13
     - 180 + 206
     - 1536
     - Cb and Cr at 1.5x with chroma offsets 3 and -6, both cores, fills the
       nine chroma rows. Noisy.
   * - ``straddle``
     - 1
     - 2304
     - 36 + 28
     - 1024 + 224
     - 2208
     - WIDTH 192 at 2x. Away from the picture edges, every walk's windows
       cross a 24-sample word boundary over full bands, so every pair of adjacent luma banks (core 0) and
       chroma banks (core 1) is read across a boundary. Design review R9.
   * - ``tall_chroma``
     - 1
     - 1152
     - 17 + 0
     - 426 + 0
     - 1008
     - Chroma requests 16 and 20 rows tall served as 8, w and h of 0 and
       above 16, plane 3 served as luma, each followed by normal requests.
       Ends with STATUS errors 0x900. Design review R3. Noisy.
   * - ``band_edge``
     - 1
     - 1152
     - 7 + 8
     - 230 + 141
     - 960
     - A luma and a chroma request of core 0 that cross a band edge and are
       served in full, with normal traffic on core 1. Ends with STATUS errors
       0x200.
   * - ``two_pictures``
     - 2
     - 2952
     - 20 + 17
     - 389 + 366
     - 2544
     - Picture 1 at 2x (WIDTH 96), picture 2 at 1.5x (WIDTH 120, HEIGHT 40)
       with other offsets, both cores in both pictures. Design review R5 and
       2.2. Noisy.
   * - ``one_core``
     - 2
     - 2880
     - 18 + 12
     - 576 + 384
     - 1920
     - Picture 1 (HEIGHT 48, six bands) with core 0 alone, picture 2 with
       core 1 alone, both past the 21 luma and 9 chroma rows of the buffer.
       Design review R2 and 2.3.
   * - ``workload``
     - 1
     - 3072
     - 128 + 128
     - 6144 + 6144
     - 24576
     - Sustained 2x traffic on WIDTH 256, HEIGHT 32: 16x16 luma blocks, then
       16x8 Cb and Cr blocks, in every band, each core on its own half of the
       columns. Gives the latency and block time. Design review R1 and R8.
   * - ``band_1p5x``
     - 2
     - 3456
     - 38 + 19
     - 1152 + 576
     - 5472
     - 1.5x over five bands (HEIGHT 48, the last band partial), two 16x8 luma
       blocks and 16x8 Cb and Cr blocks per band. Both cores in picture 1,
       core 0 alone in picture 2, so base writes are limited by the chroma
       credits. Design review R4 and 2.5. Noisy.
   * - ``zero_luma_2x``
     - 1
     - 2304
     - 33 + 32
     - 612 + 504
     - 4152
     - From release 1.3. Luma at 2x with CHROMA_Y -16. Core 0 opens band 3
       with a request (20, 60, 10x13) whose last window row is luma row 40.
       Chroma row 10 is held, so chroma row 19 and after it luma row 40 can
       never be sent, and the request gets zeros, although the luma buffer
       alone would reach row 41. Core 1 works through all eight bands. Ends
       with STATUS errors 0x200.
   * - ``zero_chroma_1p5x``
     - 1
     - 2880
     - 24 + 25
     - 303 + 466
     - 2832
     - From release 1.3. Chroma at 1.5x with LUMA_Y -118 and CHROMA_Y -43.
       Core 1 opens band 2 with a Cb request (50, 17, 13x8) whose last window
       row is chroma row 15. Luma row 10 is held, so luma row 31 and after it
       chroma row 15 can never be sent, and the request gets zeros, although
       the chroma buffer alone would reach row 15. Core 0 works through all
       six bands. Ends with STATUS errors 0x200. Noisy.
   * - ``zero_edges``
     - 3
     - 6912
     - 100 + 88
     - 1904 + 1446
     - 11688
     - From release 1.3. Three pictures (2x with CHROMA_Y 16, 2x with
       CHROMA_Y -16, 1.5x with LUMA_Y -2), in which core 0 opens some bands
       with a pair of crossing requests, one a row short of the end row
       (served) and one on it (zeros). The pairs cover luma with its own end
       and with the chroma rows' end, and chroma with its own end, at both
       ratios. Core 1 works through all three pictures. Ends with STATUS
       errors 0x200.

Each case stays well under 20,000 core cycles of traffic except
``workload``, which keeps the lanes busy for 24,576 cycles. The three zero
cases give eight zero blocks in all, one each in the first two and six in
``zero_edges``, and the model's tests check which requests they are.

A request that crosses a band edge is served in full, but its window can
reach more rows than the buffer keeps beyond its band's first held row. At 2x
with a chroma offset of -4, a Cb request at y = 12 with h = 8 needs chroma
rows 2 to 11, ten rows against nine, so the request would wait for ever. The
replay finds this, so ``band_edge`` uses a Cb request of three rows, which
needs eight. From release 1.3 on, the request of ten rows gets zeros instead,
and ``band_edge`` keeps its short request, so its beats are those of release
1.2.

Tests
-----

``tests/test_model.py`` checks the model against figures worked out by hand
and typed in as numbers: samples of an impulse picture at 2x and 1.5x for
luma and chroma, with and without offsets, a left-edge ramp, a bottom-edge
ramp and a step that clips at both ends. It also checks the coefficient sums,
the mirror symmetry of the tables and the identity of phase 0, that every
intermediate fits 16 bits signed for the extreme inputs of every phase and
for random pictures, clamping against an explicitly padded picture, the
served-size rules, the band errors, the rows held, beat and word packing, the
base stream with random unused bits, and the replay. Every case folder is read
back, its pictures are rebuilt from ``base.hex`` and its expected beats and
errors are recomputed, and ``gen_cases.py --check`` must pass and must fail
on an altered file.

Each test was seen to fail on a deliberately wrong model (a coefficient, the
position rounding, truncation toward zero in place of floor, the rounding
constant, a missing lower clip, wrapped or mirrored edges, the served-size
rules, the band size, the rows held, the window, the lane order, the tlast
rule, the picture start bit, the unused-bit mask, the word layouts and the
replay's release rule) before it was kept. The bench runs every case against
the RTL (:doc:`verification`).

From release 1.3 on, the tests also cover the zero rule. Each term of the
rule is tested where it can bind, with a crossing request on the end row
(zeros) and one a row short of it (served). Both sides are also replayed
without zeros, where the zero side must stall and the served side finish.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 8 20 20

   * - End row
     - Ratio
     - LUMA_Y, CHROMA_Y
     - Band
     - Zero side (y, h)
     - Served side (y, h)
   * - Luma, its own
     - 2x
     - 0, 16
     - 1
     - 29, 16
     - 29, 15
   * - Luma, the chroma rows'
     - 2x
     - 0, -16
     - 1
     - 25, 16
     - 25, 15
   * - Luma, its own
     - 1.5x
     - 0, 16
     - 1
     - 21, 16
     - 21, 15
   * - Luma, the chroma rows'
     - 1.5x
     - 0, 0
     - 2
     - 36, 16
     - 36, 15
   * - Chroma, its own
     - 2x
     - 0, 0
     - 1
     - 13, 8 (Cb)
     - 13, 7
   * - Chroma, its own
     - 1.5x
     - 0, 0
     - 1
     - 10, 8 (Cr)
     - 10, 7
   * - Chroma, the luma rows'
     - 1.5x
     - -118, -43
     - 2
     - 17, 8 (Cb)
     - none

A further test goes through every legal pair of row offsets over bands 0 to
23 and checks where the luma rows' end comes first for chroma (never at 2x,
64 pairs and bands at 1.5x, none with a crossing request one row short).
Others check the plane height (a plane of exactly ``E`` rows serves the
request from its last rows), that a request within one band never gets
zeros, that the progress band is the highest band presented, plane 3, and
that ``zero_edges`` holds both sides of every term that can bind.

The rule is also checked against the replay. In a picture of 64 rows, every
crossing request of every band goes after a request of its own band, at both
ratios, with no row offsets and with CHROMA_Y 16 above and below half of
LUMA_Y for LUMA_Y of -128, -118, -48, 48 and 126. Each one is replayed
without zeros and with them. A request must get zeros exactly when the
replay without zeros stalls, and the replay with zeros must always finish.
The test prints its counts:

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 14 24 20

   * - Ratio
     - Plane
     - Crossing requests
     - Zeros
     - Zeros by the other plane's end alone
     - Differing from the replay
   * - 2x
     - Luma
     - 10,560
     - 1,392
     - 958
     - 0
   * - 2x
     - Chroma
     - 2,464
     - 518
     - 0
     - 0
   * - 1.5x
     - Luma
     - 7,920
     - 3,947
     - 980
     - 0
   * - 1.5x
     - Chroma
     - 1,848
     - 1,202
     - 35
     - 0

The model's tests, 181 in all with those of the offset bound, take about 13
seconds. They fail on each of these wrong rules: the plane's own end alone
(13 tests), ``2 (Fc + 9) + 3`` or ``+ 1`` for the luma request's other end
(13 and 11), ``(F + 22) >> 1`` for the chroma request's (6), and ``>`` in
place of ``>=`` (19).
