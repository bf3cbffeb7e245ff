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

The generator prints one line per case with its sizes and finishes in about a
second. Its seeds are fixed, so the same files come out on every run. With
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
       count
   * - ``base_beats``, ``pictures_from_base``
     - The base stream of a picture, and the picture rebuilt from a stream
   * - ``held_rows``, ``window_last_row``
     - The first luma and chroma row that a core at a band holds, and the
       last row that a request waits for
   * - ``request_errors``
     - The sticky error bits that one core's request sequence sets
   * - ``replay_credits``
     - A replay of a case at the level of rows, credits and requests, which
       raises ``Stall`` when the case cannot finish

The replay sends base rows in stream order against the 21 luma and 9 chroma
credits, finishes a request as soon as its window rows are written, and
releases rows by the band rule of :doc:`spec`. It has no cycle timing. The
generator runs it on every case, so a case that would stall the block under
the release rule is never written.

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

Each case stays well under 20,000 core cycles of traffic except
``workload``, which keeps the lanes busy for 24,576 cycles.

A request that crosses a band edge is served in full, but its window can
reach more rows than the buffer keeps beyond its band's first held row. At 2x
with a chroma offset of -4, a Cb request at y = 12 with h = 8 needs chroma
rows 2 to 11, ten rows against nine, so the request would wait for ever. The
replay finds this, so ``band_edge`` uses a Cb request of three rows, which
needs eight.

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
replay's release rule) before it was kept. The cases have not yet been run
against the RTL.
