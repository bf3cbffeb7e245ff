Configuration, crossing and resets
==================================

The configuration registers live on ``hclk`` in ``ilr_ahb``. A COMMIT write
hands them to the core domain through ``ilr_cdc``, which carries one
configuration and two flags (commit, clear errors) by a toggle handshake and
returns the status bits through synchronizers. ``ilr_rst`` synchronizes and
distributes the resets, ``ilr_sync`` is the only synchronizer and
``ilr_icg`` the only clock gate. The register map is in :doc:`interface`.

Register access
---------------

``ilr_ahb`` samples the address phase at the edge where ``hready`` is high
and answers in the next cycle. Every response output comes from a register,
so the response to an address phase is decided from the address phase
inputs at that edge. A read returns its data with no wait state, and the
value read is the one that the register holds after that edge. A read that
follows a write to the same register back to back therefore returns the new
value. A write is taken at the edge that ends its data phase.

HADDR[1:0] is ignored, so every access works on the whole word. A read of
any size is served. A write of a size other than a word, and any transfer
to 0x1C or above, gets the two-cycle ERROR response (HREADYOUT low with
HRESP high, then HREADYOUT and HRESP high) and changes nothing. Word writes
to STATUS and ID complete with OKAY and change nothing. IDLE and BUSY
transfers, and transfers with HSEL low, are answered with OKAY and no wait.

A write to CTRL, BASE_SIZE, SCALE, OFFSET or COMMIT waits with HREADYOUT low
(HRESP stays OKAY) while a commit is stored or in flight, and also when it
follows a COMMIT write back to back. Reads and word writes to STATUS and ID
never wait.

Commit handshake
----------------

A COMMIT write with bit 0 or bit 1 set loads the shadow register of
``ilr_cdc`` with CTRL, BASE_SIZE, SCALE, OFFSET and the two flags. The
shadow is not reset and changes only at such a write, which cannot complete
while an earlier commit is in flight. The core domain therefore samples a
word that has been stable since at least one ``hclk`` cycle before the
toggle that qualifies it. The crossing paths from the shadow are bounded to
one core period.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Step
     - Clock
     - What happens
   * - 1
     - ``hclk``
     - The COMMIT write completes. The shadow loads, and the commit is
       stored. COMMIT_BUSY reads 1 from a STATUS read sampled at this edge
       on.
   * - 2
     - ``hclk``
     - One edge later, if the fabric side sees neither reset, the request
       toggle flips and the commit counts as sent.
   * - 3
     - core
     - The toggle passes a two-flop synchronizer. At the next edge the core
       side captures the shadow: with COMMIT set, it becomes the pending
       configuration (``cfg_pending_valid`` rises, replacing any pending
       one), and with CLEAR_ERRORS set, ``err_clear`` pulses for one cycle.
       The core side's copy of the toggle follows at the same edge and is
       the acknowledge.
   * - 4
     - ``hclk``
     - The acknowledge and the pending flag pass a two-flop synchronizer
       side by side. One edge after the acknowledge matches the toggle, the
       commit is no longer sent and waiting writes are released.
   * - 5
     - core
     - A base picture start pulses ``cfg_take`` and the pending flag falls,
       unless a commit is captured in the cycle of the take. That commit
       stays pending for the next picture start. COMMIT_BUSY falls when the
       fabric side sees the flag fall, two or three ``hclk`` edges later.

The core side captures within one ``hclk`` cycle of the toggle. For a write
queued directly behind a COMMIT, HREADYOUT rises five ``hclk`` edges after
the write's address phase, one edge later for each synchronizer that
resolves late, and the write completes at the next edge.

COMMIT_BUSY is the OR of the stored and sent states and the synchronized
pending flag. The pending flag leaves the core domain in the same cycle as
the acknowledge and arrives at most one ``hclk`` cycle after it, which is
the cycle in which the sent state falls, so COMMIT_BUSY does not drop
between them. A commit with CLEAR_ERRORS alone keeps COMMIT_BUSY set only
while it is stored or sent. The error bits of STATUS are the core domain's
sticky flags, each through its own synchronizer stage, so one read can mix
bits from two neighbouring core cycles. ERR_ZERO (release 1.5) takes the
synchronizer's seventh bit, above the acknowledge, so that the bits of
release 1.4 keep their places.

Resets
------

``core_rst_n`` passes a two-flop synchronizer and one register stage that
drives ``COPIES`` copies of the core reset, so the core reset starts and
ends three core cycles after the port. ``hresetn`` is inverted and used
directly as ``hrst``, so the fabric registers reset at the edges where the
port is low and the first address phase after it is served. A registered
copy of ``hrst`` (``hrst_delayed``) clears the request toggle one cycle
after the registers and is the signal that crosses into the core domain as
``hrst_core``. The core reset crosses into the fabric domain from a copy of
the distributed core reset as ``core_rst_hclk``.

The core side's copy of the toggle follows the synchronized toggle in every
cycle, in reset too, and the core side captures only when it is out of reset
and does not see the fabric reset. A toggle that either reset changes is
therefore followed without a capture, and no reset value can be copied.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect on the configuration path
   * - ``core_rst_n`` alone
     - Drops the pending configuration, the error clear and the sticky
       errors. A commit whose toggle reaches the core side during the reset
       is acknowledged without a capture, so it is dropped like a pending
       configuration. The fabric registers, the AHB port and the shadow keep
       working: a commit written while the fabric side sees the core reset
       is stored (COMMIT_BUSY reads 1) and is sent once ``core_rst_hclk``
       falls, by which time the core reset has ended.
   * - ``hresetn`` alone
     - Clears CTRL, BASE_SIZE, SCALE and OFFSET, the stored and sent states
       and the response registers. The toggle is cleared at the second reset
       edge, when the core domain already sees the fabric reset, so the core
       side follows it without a capture. A commit in flight is lost unless
       its toggle has reached the core side before the fabric reset did; it
       then arrives once, and shows in COMMIT_BUSY only when its pending
       flag has crossed, a few cycles after the reset. The pending
       configuration, the sticky errors and the core domain's streams are
       untouched, so COMMIT_BUSY and the error bits of STATUS can read 1
       right after ``hresetn``.
   * - Both
     - Each acts as above. The order and overlap are free.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 16 core cycles (13.5 ns). The core
reset then lasts at least 15 core cycles (12.6 ns), because the synchronizer
can add or lose one cycle at each end. That spans three ``hclk`` edges
(10.1 ns) with room for a setup window, so the fabric side's synchronizer
sees the core reset for certain, even where the first of those edges goes
metastable, and holds a commit written during it.

``hresetn`` must stay low for at least two ``hclk`` cycles. The toggle is
cleared at the second reset edge from ``hrst_delayed``, which rose one
``hclk`` cycle earlier and so has reached the core domain first. With two
reset cycles, ``hrst_delayed`` falls one ``hclk`` cycle (four core cycles)
after the toggle is cleared, and ``hrst_core`` falls at least two core
cycles after that. The core side follows the cleared toggle within four core
cycles (one core period for the crossing, two synchronizer flops and its own
copy), so it still sees the fabric reset when it does. With one reset cycle
the toggle and ``hrst_delayed`` would change at the same edge. A commit
written in the first cycle after ``hresetn`` completes one cycle later and
is sent one cycle after that, when the acknowledge of the cleared toggle has
crossed back.

Ports
-----

Every port of the units below is named as it is at the top. ``cfg_t`` is the
packed configuration of ``ilr_pkg``.

ilr_ahb
~~~~~~~

Parameter ``LANES`` (3 or 4) is returned in ID[7:0].

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hrst``
     - in
     - 1
     - ``hclk``
     - Fabric reset (``!hresetn``), used directly
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of the register clock gate
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite slave outputs, each from a register
   * - ``cfg``
     - out
     - ``cfg_t``
     - ``hclk``
     - CTRL, BASE_SIZE, SCALE and OFFSET as written
   * - ``commit_valid``
     - out
     - 1
     - ``hclk``
     - A COMMIT write with bit 0 or bit 1 set completes at this edge
   * - ``commit_flags``
     - out
     - 2
     - ``hclk``
     - [0] COMMIT, [1] CLEAR_ERRORS of that write (valid with
       ``commit_valid``)
   * - ``handshake_busy``
     - in
     - 1
     - ``hclk``
     - A commit is stored or in flight; writes to CTRL to COMMIT wait
   * - ``status_busy``
     - in
     - 1
     - ``hclk``
     - COMMIT_BUSY before this edge's write
   * - ``status_errors``
     - in
     - 5
     - ``hclk``
     - STATUS[12:8], synchronized

ilr_cdc
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hrst``
     - in
     - 1
     - ``hclk``
     - Fabric reset
   * - ``hrst_delayed``
     - in
     - 1
     - ``hclk``
     - Fabric reset one ``hclk`` cycle later; clears the request toggle
   * - ``core_rst_hclk``
     - in
     - 1
     - ``hclk``
     - Core reset as seen on ``hclk``; holds a stored commit
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of the clock gates
   * - ``commit_valid``, ``commit_flags``, ``cfg``
     - in
     - 1, 2, ``cfg_t``
     - ``hclk``
     - Commit from ``ilr_ahb``
   * - ``handshake_busy``, ``status_busy``, ``status_errors``
     - out
     - 1, 1, 4
     - ``hclk``
     - Status to ``ilr_ahb``
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst``
     - in
     - 1
     - core
     - Core reset (one copy from ``ilr_rst``)
   * - ``hrst_core``
     - in
     - 1
     - core
     - Fabric reset as seen on ``core_clk``
   * - ``cfg_pending_valid``
     - out
     - 1
     - core
     - A committed configuration waits for a picture start
   * - ``cfg_pending``
     - out
     - ``cfg_t``
     - core
     - That configuration (valid with ``cfg_pending_valid``)
   * - ``cfg_take``
     - in
     - 1
     - core
     - Pulse: a picture start takes the pending configuration
   * - ``err_clear``
     - out
     - 1
     - core
     - One-cycle pulse: clear the sticky error bits
   * - ``err_flags``
     - in
     - 5
     - core
     - Sticky error bits, in the order of ``ilr_pkg``'s ``ERR_*`` indices,
       each from a register

ilr_rst
~~~~~~~

Parameter ``COPIES`` (default 4) sets the number of distributed core reset
copies.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset port
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset port
   * - ``core_rst``
     - out
     - ``COPIES``
     - core
     - Core reset, active high, three core cycles after the port; bit ``k``
       for one group of units
   * - ``hrst``
     - out
     - 1
     - ``hclk``
     - ``!hresetn``, unregistered
   * - ``hrst_delayed``
     - out
     - 1
     - ``hclk``
     - ``hrst`` registered once
   * - ``core_rst_hclk``
     - out
     - 1
     - ``hclk``
     - Core reset through a synchronizer on ``hclk``
   * - ``hrst_core``
     - out
     - 1
     - core
     - ``hrst_delayed`` through a synchronizer on ``core_clk``

ilr_sync
~~~~~~~~

Parameter ``WIDTH`` (default 1). Two flip-flops per bit (``meta_q``, then
``sync_q``), no reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Destination clock
   * - ``d``
     - in
     - ``WIDTH``
     - async
     - Input, driven from a register of the source domain
   * - ``q``
     - out
     - ``WIDTH``
     - ``clk``
     - Synchronized output, two ``clk`` edges later

ilr_icg
~~~~~~~

Instantiates ``ICGx1_ASAP7_75t_L`` (ENA, SE, CLK, GCLK).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Clock
   * - ``en``
     - in
     - 1
     - ``clk``
     - Enable, latched while ``clk`` is low
   * - ``test_en``
     - in
     - 1
     -
     - Scan enable (the top's ``scan_en``); opens the gate
   * - ``gclk``
     - out
     - 1
     -
     - Gated clock

Verification
------------

The unit bench ``tests/unit/ilr_config_tb.sv`` drives ``ilr_rst``,
``ilr_ahb`` and ``ilr_cdc`` together with ``core_clk`` at 841.75 ps and
``hclk`` at a mean of 3367 ps whose phase sweeps over a full core period and
back every 240 ``hclk`` cycles. A pipelined AHB master checks every
response against a register model, and a scoreboard checks that every commit
reaches the core side once, in order, with the configuration and flags that
were written, that none arrives that was not sent, and that only a reset
can lose one. The bench also checks the stall of every write, COMMIT_BUSY
in every ``hclk`` cycle and in every STATUS read, the error bits, the
stability of the shadow at each capture, and the three-cycle delay of the
core reset. You run it with ``make -f tools/unit_config.mk unit-config``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Covers
   * - Reset values
     - Both resets together at their minimum lengths, then every register
   * - Registers
     - Write and read-back of every register, back to back, byte and
       halfword reads, transfers to another slave
   * - Errors
     - Byte and halfword writes to every address, reads and writes from
       0x1C to 0xFFC, writes to STATUS and ID, a byte-sized COMMIT
   * - Commit
     - COMMIT_BUSY read right after a COMMIT, held until the take, cleared
       after it; a CLEAR_ERRORS-only commit; a COMMIT of zero
   * - Back to back
     - Four commits and register writes queued behind each other, with and
       without takes in between
   * - Error clear
     - Sticky errors seen in STATUS and cleared by CLEAR_ERRORS alone and
       with COMMIT
   * - ``hresetn`` sweep
     - ``hresetn`` for two cycles at 16 offsets from a pair of commits,
       three times, with a COMMIT, a register write and its read-back in
       the first cycles after the reset
   * - ``core_rst_n`` sweep
     - ``core_rst_n`` for 16 core cycles at 48 core-cycle offsets from a
       commit, twice, with commits and STATUS reads queued during it
   * - Commit in core reset
     - Commits written while the fabric side sees the core reset and in the
       ``hclk`` cycles after the port rises
   * - Both resets
     - Both at their minimum lengths, together and apart by up to 24 core
       cycles, during commits
   * - Random
     - 3000 random operations: transfers of every kind, commits, takes,
       error flags and resets of either domain

Each step runs in three forms: with the RTL synchronizers in four states
from unknown registers; with a synchronizer model in which every change
reaches the first flop after a random delay of up to one core period plus
50 ps, for several seeds; and from a random start state of every register
of the units, for several seeds.

