Verification
============

The top-level testbench (module ``ilr_tb``) drives the resampler as the base
cores, the two enhancement cores and the fabric's AHB master would, and
checks every output beat bit for bit. It was written from :doc:`interface` and
:doc:`spec` alone and looks only at the block's ports. It reads the case
folders of ``tests/cases/`` (see :doc:`model`) and also makes its own traffic,
whose expected beats come from its own copy of the arithmetic of
:doc:`spec`.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/ilr_tb.sv``
     - Clocks and resets, the base core, the enhancement cores, the AHB
       master, the scoreboards, the figures and the runs
   * - ``tb/ilr_tb_pkg.sv``
     - Positions, filter tables, served-size rules, generated base samples
       and the output sample of the bench's own model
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
       ``errors``, ``ahb``, ``resets``, ``bands`` or ``random``
   * - ``+cases=A,B``
     - Case folders to run, in order, with a core reset and a new
       configuration between them (``workload`` defaults to the case
       ``workload``)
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
either half reached. The enhancement cores present their requests in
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
   * - Core reset
     - From the fifth edge after ``core_rst_n`` falls to the second edge
       after it rises, ``bl_tready``, ``elN_req_ready``, ``elN_tvalid`` or a
       credit is not 0
   * - Credits
     - The base core holds more than 21 luma or 9 chroma credits, fewer than
       21 and 9 pulses arrive within 80 cycles of a core reset, or, once
       every beat of a segment has arrived, fewer than all rows are
       credited back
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
       one before). Last, each core twice stopped in mid-block in the second
       of three pictures, the second cut short after 12 luma rows, while the
       other core must receive its blocks of the third picture within 6,000
       cycles.
     - 2.4
   * - ``test=pictures``, ``cases=two_pictures,one_core``
     - Two pictures of different ratio with the second commit during the
       first picture; one core alone over six bands, then the other. Then
       three pictures of the bench's own: in the first, core 0 leaves after
       its first band and presents the next picture's requests at once while
       core 1 works down twelve bands; the second picture starts with no new
       commit and must reuse the first one's configuration; in the third,
       LUMA_Y of -128 puts every window row of the top requests above the
       picture.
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
       of row 3, the row that last used its buffer row. Then three pictures cut
       short by the next picture start, two with nine Cb and six Cr rows and
       one with six Cb and nine Cr rows, whose requests read only rows that
       were sent, and a full picture after them. Every chroma row that either
       half reached must come back as a credit. Last, a clean picture.
     - R3
   * - ``test=ahb``
     - Reset values, read-back with unused bits 0, ID, ignored writes,
       ERROR for bad sizes and unmapped addresses, a write stalled behind
       COMMIT while a read is not, the commit keeping the values from before
       the stalled write, a write started in every cycle of the handshake
       (it must end no earlier than the handshake, and one started two
       cycles after it must not wait), STATUS read in each of the 16 cycles
       after a COMMIT (COMMIT_BUSY must be 1 in every one), back-to-back
       commits, a write in the first cycle after ``hresetn`` and a read
       right behind a write.
     - R6, R7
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
       its right edge in every plane; then a core whose
       stream stops for 3,000 cycles
       after its block is accepted while its next request is four bands
       down. No more than 21 luma and 9 chroma rows of that picture may be
       written until the block has read its rows. Last, the base core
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

All eleven runs pass on the RTL, in Verilator as the sign-off command builds
the bench and in the simulator (``make -f tools/sim.mk sim``). Times are
wall-clock seconds for the run alone, without the build, on a machine shared
with other jobs. The Verilator times are those of the sign-off bench check,
5.0 s for all runs together against the limit of 40 s in ``design.json``.
The tests added for the fabric reset and for the mutant draws of seeds 1 and
2 raised the core cycles of all runs from 268,696 to 332,309.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14 22

   * - Run
     - Verilator
     - Simulator
     - Core cycles
     - Figures
   * - ``test=workload``
     - 0.17
     - 0.6
     - 26,088
     - latency 21, block 96
   * - ``test=cases``, luma and straddle
     - 0.05
     - 0.2
     - 7,868
     -
   * - ``test=cases``, chroma and error cases
     - 0.06
     - 0.2
     - 8,630
     -
   * - ``test=stalls``
     - 0.84
     - 1.0
     - 38,415
     -
   * - ``test=pictures``
     - 0.31
     - 0.4
     - 18,032
     -
   * - ``test=errors``
     - 0.41
     - 0.7
     - 37,529
     -
   * - ``test=ahb``
     - 0.05
     - 0.1
     - 4,223
     -
   * - ``test=resets``
     - 1.10
     - 1.2
     - 67,995
     -
   * - ``test=bands``
     - 1.05
     - 1.3
     - 73,384
     -
   * - ``test=random``, seed 1
     - 0.63
     - 0.7
     - 33,587
     -
   * - ``test=random``, seed 2
     - 0.36
     - 0.4
     - 16,558
     -
   * - Total
     - 5.0
     - 6.8
     - 332,309
     -

``sim-random`` (``test=resets`` from three random start states) and
``sim-x`` (``test=ahb`` in four states) pass. The sign-off coverage check
gives 99.4% of the RTL's lines and 99.1% of its branches.

Mutants
~~~~~~~

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. Besides the default draw (seed 0), which CI runs, two more
draws were run with ``signoff run signoff/ilr.toml --only mutants --seed N``,
first on the bench as it stood and then again on the present bench. The
table gives the counts of each run. A mutant that the sign-off command
proves equivalent, or sets aside by its rules, is replaced by another draw:
one or two in each control draw, and one set aside over all modules in the
seed-0 run on the present bench.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 14 40

   * - Seed
     - Draw
     - Drawn
     - Caught, first run
     - Caught, present bench
     - Survivors of the first run and their outcome
   * - 0
     - all modules
     - 30
     - 28
     - 28
     - ``ilr_req`` and ``ilr_packer`` (table below)
   * - 0
     - control logic
     - 20
     - 19
     - 19
     - ``ilr_rowtrack`` (table below)
   * - 1
     - all modules
     - 30
     - 26
     - 28
     - 1 caught by ``test=errors``, 9 by ``test=ahb``; 13 and 17 listed
       below
   * - 1
     - control logic
     - 20
     - 15
     - 19
     - 98 caught by ``test=errors``, 99 and 107 by ``test=stalls``, 108 by
       ``test=resets``; 105 listed below
   * - 2
     - all modules
     - 30
     - 27
     - 29
     - 18 caught by ``test=errors``, 21 by ``test=stalls`` and
       ``test=bands``; 19 listed below
   * - 2
     - control logic
     - 20
     - 17
     - 18
     - 99 caught by ``test=stalls``; 93 and 95 listed below

The first-run figures of seed 0 are those recorded before the present
tests were added, and the seed-0 draw was run again with ``--seed 0`` on the
present bench, with the same three survivors. The survivors of seeds 1 and 2
that the present bench catches, and the test that catches each:

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Seed, number
     - Mutant
     - Test
   * - 1, 1
     - ``ilr_posgen``, bit 0 of the row position product held at 0
     - The band crossing at output row 2048 of ``test=errors``. Only there
       does the walk's row position land exactly on a multiple of 4096
       after an odd first product, so the phase of row 2048 slips by one.
   * - 1, 9
     - ``ilr_cdc``, acknowledge inverted where the sent state is cleared
     - STATUS in each of the 16 cycles after a COMMIT (``test=ahb``): the
       sent state falls before the pending flag has crossed, and
       COMMIT_BUSY reads 0 for a cycle or two.
   * - 1, 98
     - ``ilr_packer``, write register test held off when a cut row closes
     - The row cut after its first word (``test=errors``): the row never
       closes and the base stream stops.
   * - 1, 99
     - ``ilr_out`` of el1, entry 23 loaded in every cycle with the write
       pointer on it
     - The full FIFO at each of 32 offsets (``test=stalls``): a held beat
       takes the other core's beat.
   * - 1, 107
     - ``ilr_sched``, the turn passed on from the next request's width
       rather than the block's
     - Round robin (``test=stalls``): a core keeps the turn, or loses it in
       mid-block.
   * - 1, 108
     - ``ilr_rowtrack``, luma release allowed while the reset's credits are
       sent
     - Rows released right after a core reset (``test=resets``): a release
       merges into one of the 21 pulses, and a credit is missing at the end.
   * - 2, 18
     - ``ilr_packer``, a row start with an unusable plane dropped in
       mid-row
     - Row 24 cut after its first word by a plane-3 row (``test=errors``):
       the plane-3 beats fill the missing second word, which must keep the
       samples of row 3.
   * - 2, 21
     - ``ilr_packer``, bit 1 of the Cb rows in use cleared at a picture
       start
     - The base core ignoring its credits (``test=bands``): the next
       picture's Cb rows overwrite two rows that a waiting block still
       needs. ``test=stalls`` also catches it.
   * - 2, 99
     - ``ilr_rowtrack``, a context freed only when core 0 has no block in
       service in either context
     - A core stopped across a picture start (``test=stalls``): the third
       picture cannot start and the other core waits.

Nine survivors are left over the three draws. Each changes nothing at the
ports for any input that :doc:`interface` allows, or changes only what it
leaves undefined, so no test that follows it can catch them. The reasons
below are argued from the RTL, not proved. Copies of the RTL with each of
them pass every run of the bench.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no test can catch it
   * - Seed 0, 18: ``ilr_req``, last window row test ``s3_row < 0`` made
       ``s3_row < 1``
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
   * - Seed 0, 109: ``ilr_rowtrack``, picture number test of
       ``next_started`` held at 1
     - Take a core disabled in picture P while the other context still holds
       P-1. The core moves on to P+1 at once instead of when P+1 starts. At a
       picture that has not started it holds no rows and none of its
       requests can be accepted, as at the picture that disables it. P+1 is
       then allocated in the context that P-1 leaves, and from the cycle
       after that start the core's picture agrees with the design's. The
       rows it holds in P+1 settle a cycle or two earlier than in the design,
       still before the first row of P+1 can be written, which takes 15
       cycles or more at the narrowest WIDTH. The context of P may now be freed
       before P+1 starts, but contexts are allocated in turn, so P+1 and P+2
       go to the same contexts as in the design.
   * - Seed 1, 13: ``ilr_rst``, ``hrst_q`` held at 0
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
   * - Seed 1, 17: ``ilr_rowtrack``, the write of 0 to ``hold_chroma`` for a
       cleared entry or a window above row 0 dropped
     - The register keeps its value instead. Every allocation of a context
       writes 0 into it, and within one allocation the band of each core
       never decreases, so a band whose chroma window starts above row 0
       comes only while the register still holds that 0. A cleared entry
       belongs to a context that is not allocated, whose rows are not
       released, and its next allocation writes 0 again.
   * - Seed 1, 105: ``ilr_aligner``, ``st07_valid`` reset to 1
     - ``st07_valid`` and ``st08_valid`` only enable the clocks of the
       aligner's shift and window registers, which carry no reset, so the
       mutant loads them once more at the end of a core reset. Every walk
       loads them again from its own reads before a lane takes its window,
       and the lanes take windows only when the position generator's read
       pipeline, which resets to idle, says so.
   * - Seed 2, 19: ``ilr_out`` of el0, output register loaded in every free
       cycle
     - The register also loads with nothing to send, so ``el0_tdata``
       changes while ``el0_tvalid`` is 0. A beat is always loaded again as
       ``el0_tvalid`` rises, so every transfer carries the right data.
       :doc:`interface` defines ``elN_tdata`` only with ``elN_tvalid`` high,
       and the bench checks it only at transfers.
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
       partly filled word it waits until the write register is free, and at
       a word boundary it counts as written while its last word still waits
       for its bank. The words reach the banks as in the design, and the
       count moves by at most the four cycles that a write can wait for its
       bank. A request on that row is accepted only after the count, and
       the pipeline of :doc:`spec` reads the row in cycle 5 after the
       accept at the earliest, after the write.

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
- One picture, in ``test=errors``, is 1032 rows tall; every other picture
  has a HEIGHT of 96 or less.
- ``elN_tdata`` is checked only at transfers, because :doc:`interface`
  defines it only with ``elN_tvalid`` high.
- The time from a request's presentation, with its rows written, to its
  accept is not checked, because :doc:`spec` does not bound it.
- The random runs draw chroma row offsets near half the luma ones. Offsets
  far apart can stop the credits by the release rule, which no run
  exercises.
