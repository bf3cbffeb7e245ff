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
