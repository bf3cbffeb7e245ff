Verification
============

The top-level testbench (module ``ilr_tb``) drives the resampler as the base
cores, the two enhancement cores and the fabric's AHB master would, and
checks every output beat bit for bit. It was written from :doc:`interface` and
:doc:`spec` alone and looks only at the block's ports; the probes described
below, which read signals inside the RTL, are a file of their own. It reads the case folders of
``tests/cases/`` (see :doc:`model`) and also makes its own traffic, whose
expected beats come from its own copy of the arithmetic of :doc:`spec`,
including from release 1.3 on the zero answer to a crossing request.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/ilr_tb.sv``
     - Clocks and resets, the base core, the enhancement cores, the AHB
       master, the scoreboards, the figures and the runs
   * - ``tb/ilr_tb_pkg.sv``
     - Positions, filter tables, served-size rules, the zero rule, generated
       base samples and the output sample of the bench's own model
   * - ``tb/ilr_tb_hold_check.sv``
     - The valid and ready hold rule of one stream
   * - ``tools/sim.mk``
     - Make targets that build and run the bench with the simulator

Running the bench
-----------------

Every run is one simulation of ``ilr_tb`` with plusargs. The sign-off
command builds the bench with Verilator (``--binary --timing``, timescale
1ns/1ps) from the project's root and runs it once for each ``plusargs``
entry of the ``bench`` section of ``design.json``, with
``+period_ns=0.84175`` added last. A run passes when its last line is
``BENCH PASS``. It fails at the first broken check with a line
``BENCH FAIL`` and the reason. For a beat that differs you also get the
request, the walk, the output row and both beats lane by lane.

You run the same set with the team's simulator (``tools/sim.mk``)::

    make -f tools/sim.mk sim          # every run, two-state
    make -f tools/sim.mk sim-random   # test=resets from random start states
    make -f tools/sim.mk sim-x        # test=ahb in four states

``sim`` prints one line a run with its result and time. ``sim-random`` lets
every register and memory of the block start from a random value (three
seeds), so the resets must bring the block into a known state by themselves.
``sim-x`` starts the block from unknown values and fails if ``bl_tready``,
the credits, ``elN_req_ready``, ``elN_tvalid``, ``elN_tlast``,
``hreadyout`` or ``hresp`` is unknown once the resets have acted.


The plusargs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run: ``workload``, ``cases``, ``pictures``, ``stalls``,
       ``errors``, ``ahb``, ``resets``, ``bands``, ``random``, ``zeros``
       (from release 1.3 on), ``dropped_rows`` or ``commit_race``
   * - ``+cases=A,B``
     - Case folders to run, in order, with a core reset and a new
       configuration between them (``workload`` defaults to the case
       ``workload``)
   * - ``+case_dir=PATH``
     - Folder that holds the case folders, absolute or relative to the
       folder in which the run starts, with or without the trailing slash.
       The default is ``tests/cases/``. From release 1.3 on, so that the
       bench can run from the project's root on cases kept in another
       folder, as the release 1.3 sign-off does.
   * - ``+seed=N``
     - Seed of the bench's own traffic and of the phase of ``hclk``
   * - ``+period_ns=T``
     - Period of ``core_clk`` (``hclk`` is fixed)

How the bench drives the block
------------------------------

``core_clk`` has the period of ``+period_ns``. ``hclk`` runs at 3.372 ns,
0.15% slower than 3.367 ns, so that its edges drift across ``core_clk``
and every phase of the two clocks is met. The bench drives the AHB inputs
50 ps after each ``hclk`` edge and samples the outputs at the falling edge.

Each run starts with both resets and is made of segments. A segment is one
case folder or one stretch of the bench's own traffic, and it ends when
every base beat has been sent, every request accepted and every expected
beat received. The base core counts the credit pulses
and sends a luma row only with a luma credit in hand, and a Cb and a Cr row
for each chroma credit. Of a picture's Cb and Cr rows of one number, the
first one sent takes the chroma credit, so a picture that ends with more
rows of one half than of the other has taken one credit for each row that
either half reached. A row that the block drops (past the picture's height,
or before the first picture start after a core reset) costs its credit in
the same way, and only a plane-3 row costs none. The enhancement cores present their requests in
order and keep each one presented until it is accepted. The bench writes a
picture's configuration once the previous picture has taken its own
(COMMIT_BUSY reads 0) and then writes CTRL again with the same value. That
write waits for the commit's handshake, so when it ends the configuration is
in the core domain. Only then is the picture's first base beat presented.

These checks run in every cycle of every run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Fails when
   * - Output beats
     - A beat's ``tdata`` or ``tlast`` differs from the expected beat, or a
       beat comes that is not expected
   * - Stream rules
     - Valid drops, or data changes, before ready on ``bl_``,
       ``elN_t*`` or the request channels (the bench's own inputs included)
   * - Request ready
     - ``elN_req_ready`` is high with no request presented, or a block's
       first beat comes before its request was accepted
   * - Request accept
     - A request is accepted before the last beat of the last base row of
       its window has been sent (for chroma, of both halves). From release
       1.3 on, a request that the zero rule answers must instead be accepted
       before that beat is sent, because it must not wait for rows. Pictures
       that the next picture start closed, and pictures with a row that ends
       late or is cut, are not checked, because their rows can count as
       written without that beat.
   * - Zero block start
     - From release 1.3 on, the first beat of a zero block comes more than
       24 cycles after its accept while its stream was ready throughout
   * - Core reset
     - From the fifth edge after ``core_rst_n`` falls to the second edge
       after it rises, ``bl_tready``, ``elN_req_ready``, ``elN_tvalid`` or a
       credit is not 0
   * - Credits
     - The base core holds more than 21 luma or 9 chroma credits, fewer than
       21 and 9 pulses arrive within 80 cycles of a core reset, or, once
       every beat of a segment has arrived, fewer than all rows, dropped
       rows included, are credited back
   * - STATUS
     - At the end of each segment the error bits differ from those the
       segment sets, or COMMIT_BUSY is still 1
   * - AHB
     - A response is not OKAY (or ERROR where expected), or an ERROR is not
       exactly one cycle with HREADYOUT low followed by one with it high
   * - Unknown outputs
     - A control output is unknown after the resets have acted (four-state
       runs only)
   * - Watchdog
     - Nothing moves for 20,000 core cycles, a segment runs past its budget,
       an AHB transfer waits 4,000 cycles, or a run passes 2,000,000 cycles

Probes
------

Four checks read signals inside the RTL. They are modules in
``tb/ilr_tb_probes.sv``, bound to the line buffer, its banks, the aligner,
the row tracker and the request intakes, modules that only the RTL has. Sign-off's
bench may not reach inside the design, so its runs leave the file out;
``make probes`` builds the bench with it and runs every run of the changed
design's ``design.json``, and CI and ``make signoff`` run that target. The
index probes are checked at the falling edge of ``core_clk``, from the first
core reset on, because ``sim-random`` starts the block from random contents.
The release 1.2 RTL has no zero decision: define ``ILR_NO_ZERO_ANSWER`` to
build the probes on it, which leaves the intakes' probe out.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Probe
     - Checked when
     - Fails when
   * - Bank index of the line buffer
     - ``u_linebuf.wr_valid`` is high, the only case in which
       ``read_busy[wr_bank]`` is used
     - ``u_linebuf.wr_bank`` is unknown or 10 or more (``read_busy`` has 10
       entries)
   * - Shift index of the aligner
     - ``u_aligner.st08_valid`` is high, for every lane and tap
     - An entry of ``u_aligner.align_index`` is unknown or 11 or more
       (``st08_shift`` has 11 entries)
   * - Freshness of the zero decision (release 1.3)
     - An intake (``u_req_0``, ``u_req_1``) presents a crossing request with
       ``settle`` at its limit ``SETTLE_CYCLES``, which is when it decides
       on zeros
     - The hold entry of the request's context (``s3_ctx``) and core was not
       computed from the core's progress band ``u_rowtrack.band[core]`` as it
       is in that cycle
   * - Clock edges of each bank (release 2.0)
     - Every falling edge of ``core_clk`` from the first core reset on, for
       the rising edge before it, while ``ce_q`` and ``scan_en`` are known
     - The macro's clock (``ram_clk``) rose without ``ce_q`` or ``scan_en``
       high in the low phase before that edge, or did not rise with one of
       them high

The bank probe passes on every run of the RTL of releases 2.0 and 2.1, and ``make
test-probes`` runs it on a copy whose gates take a constant 1 as enable
(release 1.5's free-running bank clocks), where every run that reaches a
bank fails.

Synthesis warns that each of the two indexes can pass the end of its array.
Neither probe fires on the release 1.2 or the release 1.3 RTL, and each fired
in a copy whose array size was set too small (3 banks, 5 shift entries).

The row tracker computes one hold entry a cycle. Stage a picks the band of a
pair of core and context (``a_band``, ``a_ctx``, ``a_core`` after ``pair``),
and the entry is written three edges later from stage c (``c_ctx``,
``c_core``, ``c_clear``, ``c_hold``). The bench carries each pair's band
through the stages and keeps, for each of the four entries, the band it was
last computed from, or that a reset or the allocation of its context cleared
it. It also fails if its own copy of the stages no longer matches stage c of
the row tracker. The intake's probe checks on the rising edge, from the
values of the cycle before, against the entries that the row tracker's probe
published on that cycle's falling edge. It covers every decision, whether it
gives zeros or not, and prints each one.

Figures
-------

The workload run prints two figures.

``FIGURE latency_cycles N`` is the largest latency over every accepted
request whose stream was ready at every edge from the accept to its first
beat. Latency is counted in core cycles from the edge at which the request
is accepted (valid and ready high) to the edge after which ``elN_tvalid``
is high with the block's first beat. With this count the pipeline of
:doc:`spec` gives 21. The run fails above 24.

``FIGURE block_cycles N`` is the largest spacing between the first beats of
two 16x16 luma blocks served back to back. Blocks of both streams are taken
in the order of their first beats. A pair counts when the second request
was presented, and every base row of its window written, by the time the
first block's first beat appeared, and when both streams were ready from
the first block's accept to the second block's first beat. The run fails
above 96, fails if no pair counts, and fails if any block of the run starts
less than 24 cycles a walk after the block before it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Run
     - What it does
     - Covers
   * - ``test=workload``
     - Case ``workload``: both cores present back to back, streams always
       ready, base rows as fast as credits allow. Bit-exact, and the two
       figures.
     - Requirements 3 and 4, R1, R8
   * - ``test=cases``, ``cases=luma_2x,luma_1p5x,straddle``
     - Luma at 2x and 1.5x, every width, both picture edges, and windows
       across every word boundary of adjacent banks.
     - Requirement 2, R9
   * - ``test=cases``, ``cases=chroma_2x,chroma_1p5x,tall_chroma,band_edge``
     - Chroma at both ratios, then the two cases that end with error bits
       set (STATUS must read 0x900 and 0x200 after them).
     - Requirement 2, R3
   * - ``test=stalls``, ``seed=1``
     - Two pictures with random back-pressure on both streams, random gaps
       in base beats and requests, and the rows of each group of two luma
       rows, a Cb and a Cr row in random order; then each stream stopped
       while the other core must still receive 256 beats within 6,000
       cycles. Then each stream stopped 32 times until its FIFO holds 32
       beats while two walks of the other core go by, with two beats passing
       through the FIFO between stops, so that the held beats start one
       entry further on each time. Then both cores with ready blocks of
       mixed widths, which must alternate between the cores and each be
       served whole (an accept no earlier than 24 cycles a walk after the
       one before). Then each core twice stopped in mid-block in the second
       of three pictures, the second cut short after 12 luma rows, while the
       other core must receive its blocks of the third picture within 6,000
       cycles. Last, the base core waits 40 cycles before each row while one
       core presents one-line luma requests and the other one-line chroma
       requests down two pictures (1.5x with LUMA_Y 6, and SCALE 36000 with
       LUMA_Y 10), so that every request waits for the last row of its
       window.
     - 2.4
   * - ``test=pictures``, ``cases=two_pictures,one_core``
     - Two pictures of different ratio with the second commit during the
       first picture; one core alone over six bands, then the other. Then
       three pictures of the bench's own: in the first, core 0 leaves after
       its first band and presents the next picture's requests at once while
       core 1 works down twelve bands; the second picture starts with no new
       commit and must reuse the first one's configuration; in the third,
       LUMA_Y of -128 puts every window row of the top requests above the
       picture, and one request of band 7 lies wholly below its last row.
     - R2, R5, 2.2, 2.3
   * - ``test=errors``
     - One rule break at a time, with its STATUS bit read and cleared:
       16 and 21-row chroma, w and h of 0 and above 16, plane 3, a band
       crossing. Then a request from output row 2047 across into band 128
       of a picture 1032 rows tall at SCALE_Y 32769: row 2048 is the one
       output row where ``p * S + 2048`` is a multiple of 4096 while the
       block's first row gives an odd product. Then, one picture each, a
       base row ending early, one ending late, a plane-3 row, a row beyond
       the picture's height and a row cut after its first word by the next
       row start, each far below the picture's request, and a luma row cut
       after 40 of its 48 samples by the next row start. The cut row lies in
       the windows of two requests, and the second one filters columns 25 to
       39, which the row left in its partly filled second word. Then luma
       row 24 cut after its first word by a plane-3 row: a request on rows
       40 to 47 filters columns 25 to 39 of it, which must hold the samples
       of row 3, the row that last used its buffer row. Then luma row 20
       sent without the row start flag on its first beat, which must still
       start a row, as a request on rows 32 to 47 reads back. Then three
       pictures cut short by the next picture start, two with nine Cb and
       six Cr rows and one with six Cb and nine Cr rows, whose requests read
       only rows that were sent, and a full picture after them. Every
       chroma row that either half reached must come back as a credit.
       Then a clean picture. Last, after both resets, the parts of
       ``test=dropped_rows``.
     - R3, outcomes of dropped rows
   * - ``test=ahb``
     - Reset values, read-back with unused bits 0, ID, ignored writes,
       ERROR for bad sizes and unmapped addresses, a write stalled behind
       COMMIT while a read is not, the commit keeping the values from before
       the stalled write, a write started in every cycle of the handshake
       (it must end no earlier than the handshake, and one started two
       cycles after it must not wait), STATUS read in each of the 16 cycles
       after a COMMIT (COMMIT_BUSY must be 1 in every one), back-to-back
       commits, a write in the first cycle after ``hresetn`` and a read
       right behind a write. Last, after both resets, the sweep of
       ``test=commit_race``.
     - R6, R7, a commit close to a picture start
   * - ``test=resets``
     - A long core reset in mid-traffic with a commit written during it and
       a request and a picture start presented in the first cycle after it;
       ``hresetn`` right after each of two commits and in mid-traffic; both
       resets together and the core reset alone at minimum length in
       mid-traffic; ``hresetn`` alone at minimum length while blocks stream,
       three times (see below); eight core resets, each with a commit
       written during it for a picture that disables both cores and whose
       rows are one beat each, so that rows can be released while the 21 luma
       and 9 chroma credits of the reset are still being sent, and every
       release must still add its credit; then each reset, and both, started
       in every cycle of one commit handshake, each followed by a picture.
     - R6, 2.6
   * - ``test=bands``, ``cases=band_1p5x``
     - The case, then 16x8 luma blocks at 1.5x over nine bands with two
       cores and with one; then a picture 1920 samples wide with blocks at
       its right edge in every plane. Then each core alone, stopped in
       mid-block in bands 0, 1 and 2 of four pictures at 1.5x with its next
       request presented: the base core must stop at exactly the first row
       that would overwrite a held row, which is the chroma limit in the two
       pictures sent in groups and the luma limit in the two that send luma
       four rows ahead. Then a picture 2046 rows tall, read in bands 0, 249
       and 255. Then the base core ignores its credits and sends the next
       picture start while a stopped block holds all 21 luma rows of a
       picture cut short, and no row of the next picture may be written
       until the block has read its rows. Last, the base core
       ignores its credits while a stopped core holds the last six chroma
       rows of its picture, with a Cr block in its full FIFO and a Cb block
       waiting, and the next picture starts. The block must hold the first
       beat of each row that would overwrite a held row, so the Cb block
       reads its rows intact when the stream resumes.
     - R4, 2.1, 2.5
   * - ``test=random``, ``seed=1`` and ``seed=2``
     - Two or three pictures of random size (WIDTH 48 to 112, HEIGHT 32 to
       80), ratio, offsets and core enables, random block sizes and order
       within bands over the first three bands, base rows in random order
       within each group, light random back-pressure and gaps. The chroma
       row offset stays within half a chroma row of half the luma row
       offset, inside the bound that :doc:`spec` sets.
     - Requirement 2
   * - ``test=zeros``, ``seed=1``, ``cases=zero_luma_2x,zero_chroma_1p5x,zero_edges``
     - From release 1.3. First the three zero cases: a luma request at 2x
       and a Cb request at 1.5x that get zeros only because of the other
       plane's rows, then pairs of crossing requests one row short of the
       end row and on it, for luma with either term binding and for chroma,
       at both ratios over three pictures (see :doc:`model`); each case ends
       with STATUS 0x200. Then zero blocks among the bench's own traffic, from
       crossing requests that it places one row short of the end row or on
       it. First each stream is stopped at the seventh beat of a zero block,
       and the other core must receive 96 beats within 6,000 cycles. Then
       both cores present a request that gets zeros in the same cycle (luma
       on el0 and Cb on el1, at 1.5x). Then a core reset comes at the
       twentieth beat of a zero block and is followed by a picture in which
       each core's zero block follows its own 16x16 luma block at once. Last,
       a picture at 2x and one at 1.5x with random back-pressure and gaps,
       eight zero blocks and four crossing requests that are served, one of
       the zero-answered requests with plane code 3. From release 1.5 each
       zero case ends with STATUS 0x1200 (ERR_ZERO with ERR_BAND) and a
       CLEAR_ERRORS, so that each core's term is seen alone; then single
       requests check that a core's zero answer gives 0x1200 and is cleared
       while its block is still the last one, that the other core's served
       crossing request right after gives 0x0200, both ways round, and that
       a zero answer accepted against a CLEAR_ERRORS sweep is lost only when
       it comes before the clear's cycle and kept from that cycle on.
     - Zero answer, STATUS[12]
   * - ``test=dropped_rows``
     - The last part of ``test=errors``, which this name runs alone. Before
       it the bench asserts ``hresetn`` and then ``core_rst_n``, waits for
       the credits, checks that STATUS reads 0 and restarts its draws from
       the seed, so the part sends the same traffic as when it runs alone.
       Dropped base rows and their credits, each part with ERR_BASE_ROW
       read, every block bit-exact and every credit back, and a stop of 4,000
       cycles failing the run. A Cr row past the height of a 68x32 picture,
       then a 48x96 picture at 1.5x in which el0's Cb block at (0, 24, 16x8)
       reads chroma rows 17 to 25, the whole chroma buffer, and el1 asks for
       a 4x4 luma block. The same with a dropped Cb row alone, and with a
       dropped Cb and Cr pair, which takes one credit. A luma row past the
       height, then a request across a band edge whose last window row is
       F + 20, served in full. Four and then three luma rows before the
       first picture start after a core reset, then a 16x16 luma request at
       1.5x whose window spans 18 rows.
     - Outcomes of dropped rows
   * - ``test=commit_race``
     - The last part of ``test=ahb``, which this name runs alone, after the
       same resets as in ``test=errors``. In ``test=ahb`` the sweep meets
       ``hclk`` at another phase, so a point can land one cycle from where
       it lands alone. A second commit against a picture start. With
       configuration A
       pending, the COMMIT of B (which differs in SCALE_X and the X offsets)
       starts 6 to 16 core edges before picture Q's start beat, one edge a
       point, so that Q's take falls from five cycles before B's capture to
       five after; the run fails unless offsets -1, 0 and 1 are met. At each
       point Q's blocks must equal A's or B's output whole, COMMIT_BUSY must
       read 1 after them if Q took A and 0 if it took B, and the next
       picture R must be resampled with B.
     - A commit close to a picture start

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``test=resets`` asserts ``hresetn`` alone for two ``hclk`` cycles while both
enhancement streams carry beats, in three cases:

- The next picture's commit has reached the core domain and waits there, and
  ERR_CHROMA_HEIGHT is set.
- ``hresetn`` is low from the edge after a COMMIT write, so the request toggle
  never flips. The commit must be lost, and the next picture must reuse the
  configuration of the one before.
- ``hresetn`` is low from one edge later. The toggle then leads the fabric
  reset into the core domain by one ``hclk`` cycle, and the core side
  captures within that cycle, so the commit must arrive once and apply to
  the next picture.

In each case a write to OFFSET has its address phase in the first ``hclk``
cycle after ``hresetn`` rises. It must complete without wait states and read
back at once, and CTRL, BASE_SIZE, SCALE and COMMIT must read 0. Eight STATUS
reads follow. They must show the error bits that the core domain holds, and
COMMIT_BUSY as follows: 1 in every read with the commit waiting, 0 in every
read with the commit lost, and with the commit arriving, 1 from some read on
and never falling again. The next picture starts only after these reads, and
every beat of both streams, the credits and STATUS at the end of the segment
are checked as in any other segment.

Results
-------

All twelve runs pass on the RTL, in Verilator as the sign-off command builds
the bench and in the simulator. Times are wall-clock seconds for the run
alone, without the build, on a machine shared with other jobs: the
Verilator times are those of the sign-off bench check of run 54 (16.0 s for
all runs together against the limit of 40 s in ``design.json``), and the
simulator times those of ``make probes`` in the same run, with the probes
bound.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14 22

   * - Run
     - Verilator
     - Simulator
     - Core cycles
     - Figures
   * - ``test=workload``
     - 0.24
     - 0.6
     - 26,088
     - latency 21, block 96
   * - ``test=cases``, luma and straddle
     - 0.07
     - 0.2
     - 7,868
     -
   * - ``test=cases``, chroma and error cases
     - 0.13
     - 0.4
     - 8,630
     -
   * - ``test=stalls``
     - 1.12
     - 1.2
     - 45,065
     -
   * - ``test=pictures``
     - 0.57
     - 0.5
     - 18,072
     -
   * - ``test=errors``, with the dropped rows
     - 1.19
     - 1.1
     - 52,059
     -
   * - ``test=ahb``, with the commit race
     - 4.99
     - 1.0
     - 25,086
     -
   * - ``test=resets``
     - 2.05
     - 2.6
     - 67,995
     -
   * - ``test=bands``
     - 2.65
     - 2.8
     - 123,824
     -
   * - ``test=random``, seed 1
     - 0.70
     - 0.9
     - 33,587
     -
   * - ``test=random``, seed 2
     - 0.39
     - 0.4
     - 16,558
     -
   * - ``test=zeros``
     - 1.96
     - 2.1
     - 78,047
     -
   * - Total
     - 16.0
     - 13.8
     - 502,879
     -

``sim-random`` (``test=resets`` from three random start states) and
``sim-x`` (``test=ahb`` in four states) pass. The sign-off coverage check
of run 54 gives 100% of the RTL's lines (1,043) and 98.7% of its branches
(469 of 475); on release 1.2's RTL it gave 100% of 1,017 lines and 452 of
458 branches, and 99.4% and 98.0% with the bench as it stood before the
tests for the mutant draws: the clamp of the rows that a band holds to the
picture's last row, and a row start without its flag, were never reached.
Of the six branches left, five are the last ``else`` of a register update
behind a clock gate that opens only for the conditions above it
(``ilr_ahb`` line 178, ``ilr_posgen`` lines 270 and 459, ``ilr_rowtrack``
lines 268 and 461), and one is the lower limit of a lane's window start in
``ilr_posgen`` (line 341), which no run reaches.

Mutants
~~~~~~~

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and passes with 85% and 70% of them caught. A mutant that the
sign-off command proves equivalent, or sets aside by its rules, is replaced
by another draw. CI runs the default draw (seed 0). The draws of seeds 0, 1
and 2 were made on the final RTL, with the clock gates in the control units,
first with the bench as it stood before the tests for their survivors were
added (output folders ``signoff-mut-f0`` to ``signoff-mut-f2``), and then
again with the present bench::

    signoff run signoff/ilr.toml --only bench,mutants --seed N --out build/signoff-mut-sN

(``signoff/ilr.toml`` is release 1.2's configuration, kept in its release
commit.)

Each draw is the same mutants in both runs. Seed 0 replaced one equivalent
and one set-aside mutant in the draw over all modules and one equivalent in
control logic, seed 1 none, and seed 2 two set aside over all modules and
one equivalent and one set aside in control logic.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 14 40

   * - Seed
     - Draw
     - Drawn
     - Caught, earlier bench
     - Caught, present bench
     - Survivors of the earlier bench and their outcome
   * - 0
     - all modules
     - 30
     - 26
     - 28
     - 27 and 29 caught by ``test=bands``; 17 and 22 listed below
   * - 0
     - control logic
     - 20
     - 20
     - 20
     -
   * - 1
     - all modules
     - 30
     - 25 (fails 85%)
     - 28
     - 18 and 19 caught by ``test=bands``, 29 by ``test=stalls``; 6 and 14
       listed below
   * - 1
     - control logic
     - 20
     - 18
     - 18
     - 98 and 106 listed below
   * - 2
     - all modules
     - 30
     - 30
     - 30
     -
   * - 2
     - control logic
     - 20
     - 18
     - 18
     - 93 and 95 listed below

On release 2.1's RTL and bench the default draw (run 54, both grades)
caught 28 of 30 over all modules, with one mutant proved equivalent and one
set aside and redrawn, and 20 of 20 in control logic, as on release 2.0's
(run 47). The survivors are 17 and 22, below.
No mutant of either draw lies in the banks' clock gates, and a gate that
always opens (release 1.5's free-running bank clock) would change nothing
at the ports, so the bench could not catch it; the bank probe in ``make
probes`` does (``make test-probes``).

The survivors that the present bench catches, and the test that catches
each:

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Seed, number
     - Mutant
     - Test
   * - 0, 27
     - ``ilr_packer``, ``pic_granted`` kept for one cycle after a grant
       instead of until the picture's first row starts
     - The picture start sent without a credit (``test=bands``). The start
       waits more than one cycle for a free luma row, so the packer loses
       the grant and asks for a context again, and the first request of the
       next picture is accepted before its rows are sent.
   * - 0, 29
     - ``ilr_rowtrack``, bit 8 of the last luma row held at 0 in the row
       that a band holds
     - The picture 2046 rows tall (``test=bands``). The first row that band
       249 holds, 1989, is clamped to row 1789, so the base core stops after
       row 1809 and the request of band 249 never becomes ready.
   * - 1, 18
     - ``ilr_rowtrack``, the clear of a negative or unallocated luma row
       dropped, in the entry of el1 in context 0
     - el1 stopped in band 0 at 1.5x (``test=bands``). The window's first
       row, ``ref(0) - 3``, is negative and wraps to 2045, so el1 holds no
       luma row, and 24 rows are written where 21 may be.
   * - 1, 19
     - ``ilr_rowtrack``, bit 1 of the held luma row held at 0 in the same
       entry
     - el1 stopped in band 1 at 1.5x (``test=bands``). The held row 7 becomes
       5, and the base core stops after 26 luma rows instead of 28.
   * - 1, 29
     - ``ilr_req`` of el0, bit 13 of the lower product inverted in the last
       window row
     - The rows one at a time (``test=stalls``). At 1.5x with LUMA_Y 6 the
       last window row of output line 1 comes out as row 4 instead of 5, and
       the request is accepted before row 5 is sent. At 2x the bit is always
       0, so the mutant only delays requests there.

Eight survivors are left over the three draws. Each changes nothing at the
ports for any input that :doc:`interface` allows, or changes only what it
leaves undefined, so no test that follows it can catch them. The reasons
below are argued from the RTL, not proved, and each mutant passes every run
of the present bench in the sign-off mutant check.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no test can catch it
   * - Seed 0, 17: ``ilr_req`` of el1, last window row test ``s3_row < 0``
       made ``s3_row < 1``
     - A last window row of 0 now takes the first branch, which gives
       ``written != 0``. The third branch gives ``0 < written`` for that row,
       the same result. The two differ only for a plane height of 0, and a
       legal HEIGHT gives plane heights of 16 rows or more.
   * - Seed 0, 22: ``ilr_packer``, bit 1 of ``start_beats`` held at 0 where
       it is compared with 1
     - A row of three beats would be taken as a row of one beat. Three beats
       carry 9 to 12 samples, which only a luma WIDTH of 9 to 12 or a WIDTH
       of 18 to 25 for chroma gives. A WIDTH of 48 or more gives at least 12
       luma and 6 chroma beats a row.
   * - Seed 1, 6: ``ilr_req`` of el0, the clear of ``band_seen`` at a
       change of picture dropped
     - Each accept sets ``band_seen`` to the inverse of the request's last
       flag, so the register is 1 only from the accept of a request that is
       not the core's last until the accept of its last request of that
       picture, which clears it at the edge where the core moves on. A core
       that its picture disables moves on without any accept, with the
       register at 0. The register is therefore already 0 whenever the
       picture changes, and ERR_BAND comes out as in the design.
   * - Seed 1, 14: ``ilr_rst``, ``hrst_q`` held at 0
     - ``hrst_delayed`` and ``hrst_core`` never rise, so ``hresetn`` no
       longer clears the request toggle and the core side never sees the
       fabric reset. The toggle then changes only when a commit is sent,
       which ``hresetn`` holds back, and the core side's copy follows it in
       every cycle, so each capture still answers one COMMIT write with the
       shadow that it loaded. After ``hresetn`` the acknowledge already
       equals the toggle that was kept, so the next commit is sent and
       acknowledged as in the design. From random start states the bench
       passes on it, because the toggle protocol works from either value.
       Only the four-state run ``sim-x`` fails on it, because no reset ever
       makes the toggle known, and the sign-off check simulates two states.
   * - Seed 1, 98: ``ilr_req`` of el1, ``stale`` dropped from the test of a
       presented request
     - In the cycle after an accept the port register still holds the
       accepted request, which now passes the intake once more: ``present``
       for one cycle, and ``startable`` for one cycle four cycles later. The
       block is then in service or finishing its reads, so the core's
       progress follows the block and not the presented request. The
       scheduler grants no walk slot for 23 cycles after a grant, so the
       extra ``startable`` cannot accept the next request, whose own pass
       starts in the same cycle as in the design.
   * - Seed 1, 106: ``ilr_aligner``, ``st07_valid`` reset to 1
     - ``st07_valid`` and ``st08_valid`` only enable the clocks of the
       aligner's shift and window registers, which carry no reset, so the
       mutant loads them once more at the end of a core reset. Every walk
       loads them again from its own reads before a lane takes its window,
       and the lanes take windows only when the position generator's read
       pipeline, which resets to idle, says so.
   * - Seed 2, 93: ``ilr_sched``, bit 1 of the walk slot counter inverted
     - From a grant the counter still reaches 0 after exactly 24 cycles, so
       walks follow each other every 24 cycles and the figures are
       unchanged (latency 21, block 96). While no work waits it cycles
       through 0, 2 and 3, so a request that becomes ready at an idle
       scheduler is accepted up to two cycles later. :doc:`spec` bounds the
       time from accept to first beat and the spacing of walks, but not the
       time from presentation to accept.
   * - Seed 2, 95: ``ilr_packer``, ``group != 0`` inverted where a cut row
       closes
     - Only a row cut by a new row start closes at another cycle. With a
       partly filled word it waits until the write register is free, one
       cycle longer than in the design, and at a word boundary it counts as
       written while its last word still waits for its bank. The words reach
       the banks as in the design, and the count moves by at most the four
       cycles that a write can wait for its bank. A request on that row is
       accepted only after the count, and the pipeline of :doc:`spec` reads
       the row in cycle 5 after the accept at the earliest, after the write.
       What changes at the ports is the timing of ``bl_tready``, of the
       credits and of that accept by a few cycles, which :doc:`interface`
       leaves open.

The earlier draws of these seeds, on the RTL before the control units had
clock gates, left three more reasoned survivors (a picture number test of
``ilr_rowtrack``, the clear of ``hold_chroma``, and the output register of
``ilr_out`` loaded in every free cycle). None of them is drawn on the final
RTL.

Release 1.3
~~~~~~~~~~~

The bench of release 1.3 was run with the simulator (``make -f tools/sim.mk
sim``) on the RTL of the change and on the release 1.2 RTL, and by the
sign-off of the change (run 32: ``bench`` 16 of 16, ``gatesim`` 24 of 24 on
the synthesized and the final netlist, coverage 100% of lines and 98.7% of
branches, 93.3% of the mutants and 100% of the control mutants caught).
``make probes`` ran every run with the probes bound in and passed. Times are
wall-clock seconds for the run alone on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Release 1.2 RTL
     - Release 1.3 RTL
     - Core cycles
   * - ``test=workload``
     - pass, 1.0
     - pass, 1.2
     - 26,088
   * - ``test=cases``, luma and straddle
     - pass, 0.3
     - pass, 0.4
     - 7,868
   * - ``test=cases``, chroma and error cases
     - pass, 0.4
     - pass, 0.4
     - 8,630
   * - ``test=stalls``
     - pass, 2.2
     - pass, 1.9
     - 45,065
   * - ``test=pictures``
     - pass, 1.4
     - pass, 0.8
     - 18,072
   * - ``test=errors``
     - pass, 1.4
     - pass, 1.8
     - 38,150
   * - ``test=ahb``
     - pass, 0.2
     - pass, 0.2
     - 4,223
   * - ``test=resets``
     - pass, 2.6
     - pass, 2.3
     - 67,995
   * - ``test=bands``
     - pass, 5.9
     - pass, 6.1
     - 123,824
   * - ``test=random``, seed 1
     - pass, 2.0
     - pass, 1.7
     - 33,587
   * - ``test=random``, seed 2
     - pass, 1.2
     - pass, 0.7
     - 16,558
   * - ``test=zeros``, with the three zero cases
     - stops at the first zero-answered request of each part
     - pass, 3.5
     - 75,487

The eleven runs of release 1.2 take the same core cycles on both RTLs, and the
workload figures stay at latency 21 and block 96. On the release 1.3 RTL every
zero block accepted with its stream ready starts at most 21 cycles after the
accept. ``sim-random`` and ``sim-x`` pass on it.

On the release 1.2 RTL each part of ``test=zeros``, run alone, stops at its
first request that gets zeros, which waits for ever, and the watchdog ends
the run::

    case zero_luma_2x: el0 request 12 (x 20 y 60 w 10 h 13 plane 0) answered with zeros
      base beat 1416 of 2304 (pictures started 1, credits 42/19, rows 40/19/19)
    BENCH FAIL case zero_luma_2x: traffic stopped (cycle 22379, 18838000)
    BENCH FAIL case zero_chroma_1p5x: traffic stopped (cycle 21681, 18250000)
    BENCH FAIL case zero_edges: traffic stopped (cycle 21363, 17983000)
    BENCH FAIL first beats of the zero block: not within 40000 cycles (cycle 40059, 33720000)

The base stops at luma row 40 and at chroma row 15, the rows after the other
plane's limit.

In ``make probes`` the freshness probe checked 33 decisions in the zero run
and never fired. With the settle limit lowered from 10 to 3 in a copy of the
RTL it fires at the first zero decision::

    BENCH FAIL el0 decision (zeros 1) at settle 3: hold entry of context 0 from band 2, progress band 3

An earlier form of the same check, inside the bench, still fired with limits
of 6 and 7 and not with 8 or 9, so the limit of 10 leaves two cycles over the
latest entry that the runs have met; that is what the runs showed, not a
bound.

In ``test=zeros`` a zero block that follows its own core's 16x16 luma block
starts 113 cycles after that block's first beat, against 96 between two
normal blocks, because the decision waits for the block's last reads.

Release 1.6
~~~~~~~~~~~

Release 1.6's RTL and bench are the frozen sources of release 1.2 with the
patches of ``eco/`` applied to a copy under ``build/count-1.6/src``. Its
sign-off runs the bench there, but outside CI. CI runs two targets on that
copy, so that a change to ``frozen/`` or to a patch is simulated on every
landing:

- ``make bench-1.6`` runs every run of the copy's ``design.json`` with the
  copy's probes bound in (about 15 s).
- ``make test-bench-1.6`` makes each one-line fault of
  ``tests/frozen_faults.py`` in a fresh copy of ``frozen/``, applies the
  patches and runs the same bench, which must fail on each. It fails when a
  fault's line no longer holds its text, since the fault would then not be
  made.

In run 76 each fault failed all 12 runs. The first failure of
``test=workload`` is listed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault in the frozen RTL
     - First failure
   * - ``ilr_posgen`` line 37, ``REF_BITS`` made ``POS_BITS + 16``
     - Beat 0, a luma block at the picture's top left corner, in which
       every lane gives ``0x33c``. The 14-bit reference columns and rows are
       widened to 46 bits without their sign, so a window column or row left
       of or above the picture counts as beyond its right or bottom edge.
   * - ``ilr_lane`` line 78, the first tap of chroma phase 8 made -5
     - Beat 1024, the first chroma block, in which lanes 1 and 3 come out
       5 below their expected samples.
   * - ``ilr_packer`` line 193, the first skid entry loaded when the skid
       is not empty instead of when it is
     - Beat 0, the first luma block. The first beat of every picture waits
       for the picture's grant, so the skid must take it as its first entry.
       With the fault that entry is not loaded from an empty skid and is
       overwritten in a full one, so beats are lost or repeated on their way
       to the line buffer.

The same three lines stand in the project's RTL (``rtl/ilr_posgen.sv`` line
38, ``rtl/ilr_lane.sv`` line 78 and ``rtl/ilr_packer.sv`` line 198), and the
present bench fails all 12 runs on each of them too (run 76), although the
sign-off mutant draw of CI holds none of them.

What is not covered
-------------------

- Requests out of band order, which the block serves from whatever the
  buffer holds, are not sent, because their output is not defined.
- Of the malformed base streams, beats before the first picture start are
  not sent. Requests into the rows that a picture cut short never sent
  are not made, because their content is not defined.
- Scan chains, which the layout stitches, are not simulated.
- ``LANES`` = 3 is not run. The bench expects the beat layout of four lanes,
  as the case files do.
- ``scan_en`` is held at 0 in every run.
- Two pictures are taller than 96 rows: one of 1032 rows in
  ``test=errors`` and one of 2046 rows in ``test=bands``.
- ``elN_tdata`` is checked only at transfers, because :doc:`interface`
  defines it only with ``elN_tvalid`` high.
- The time from a request's presentation, with its rows written, to its
  accept is not checked, because :doc:`spec` does not bound it.
- The random runs draw chroma row offsets near half the luma ones. Offsets
  far apart can stop the credits by the release rule, which no run
  exercises.
- The zero rule takes the usual base order of two luma rows, then a Cb and
  a Cr row. No run sends a crossing request with the rows in another order,
  in which a request that gets zeros could have been served.
- The gap before a zero block that follows its own core's block is printed
  but not bounded, because :doc:`interface` gives no bound for it.
- The settle count is checked only through the freshness probe, not
  against its limit of 10.
- The probes run only in ``make probes``, not in sign-off's bench, whose
  runs may not reach inside the design; they do not run on netlists.
- No zero answer is run in a picture taller than 64 rows, so the sums near
  row 2047 (HEIGHT 2046 with LUMA_Y 127) are not exercised.
