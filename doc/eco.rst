Zero answer to an unservable request
====================================

Release 1.3 changes one outcome at the request ports. A request across a band
edge whose filter window needs more rows than the buffer keeps beyond the
top row of its core's band used to wait for ever, and with it the core's
later requests, the row releases and in the end the base stream. From 1.3 on
such a request is answered with a zero block. The change is made as an ECO on
the signed-off 1.2 database. This page is the plan of the change; the
interface and the specification describe the behavior itself.

Outcome
-------

A request is answered with zeros when it crosses a band edge and its window
cannot be held in the buffer together with the top row of its core's band
(the rule below). It is accepted when its turn comes, without waiting for
base rows, and gives exactly the beats of a normal block of its size and
plane: its walks, one beat per row, ``elN_tlast`` on the last beat, with every
sample of every lane 0. ERR_BAND is set, as for every crossing request. Its
latency and block time are those of a normal block (21 cycles to the first
beat, 96 cycles for 16 columns of 16 rows).

Everything else is unchanged. A crossing request that the buffer can hold is
still served in full once its rows are written, and every other request is
served as in release 1.2. The core's next request moves the core's progress on
as before, so its rows are released and the credits flow again.

Rule
----

For a request of plane ``P`` (luma, or chroma for Cb and Cr; plane 3 is
served as luma) with first line ``y`` and served height ``h`` (chroma at most
8), let

- ``R`` be the last window row before clamping: ``ref(y + h - 1) + 4`` for luma
  and ``ref(y + h - 1) + 2`` for chroma, as the intake already computes it;
- ``H`` be the plane's height in rows (HEIGHT, or HEIGHT/2 for chroma), so that
  the clamped last window row is ``L = min(R, H - 1)``;
- ``F`` and ``Fc`` be the first luma and chroma rows that the core holds in the
  picture: ``clampR(ref(16b) - 3)`` and ``clampR(ref(8b) - 1)``, where ``b`` is the
  core's progress band once the request is presented. For requests in band
  order ``b`` is the request's own band.

While the core holds band ``b``, the base can write luma rows below
``F + 21`` and chroma rows below ``Fc + 9``, and no further. In the base order
of the interface (two luma rows, then one Cb and one Cr row), luma row
``2c + 2`` follows chroma row ``c`` and chroma row ``c`` follows luma row ``2c + 1``, so
the first row of the request's plane that the base cannot deliver is

::

    luma:    E = min(F + 21, 2 * (Fc + 9) + 2)
    chroma:  E = min(Fc + 9, (F + 21) >> 1)

The request is answered with zeros when it crosses a band edge and ``L >= E``,
that is when ``R >= E`` and ``H > E``.

Derivation. Row ``F`` of the plane stays held by this core until its progress
passes band ``b``, and the progress can pass ``b`` only after this request is
accepted, since requests of one core are served in order. So no luma row from
``F + 21`` on and no chroma row from ``Fc + 9`` on can be written while the
request waits, and in the base order nothing behind such a row either. The
request becomes ready when ``L`` is written, so it can become ready exactly when
``L < E``. The other core can only hold a lower row, which delays the request
but never stops it, because that core can always proceed. A request within
one band needs at most 19 luma rows at 1.5x and 9 chroma rows, and the legal
offsets keep the two planes within one chroma row of each other, so only a
crossing request can meet the rule at the supported scales, and the rule is
applied to crossing requests only. The sums need 12 bits (``F + 21`` reaches
2068).

The second term follows the base order that the interface gives. A base core
that sends the rows of one plane ahead of the other, as its credits allow, can
write every row of a request that meets only the second term. Such a request
becomes startable as soon as its rows are written, while the rule is applied
only after ten quiet cycles (see below). A crossing request whose rows are all
written may therefore be served in full (ERR_BAND alone) or answered with
zeros (ERR_ZERO), and which of the two it gets is free.

Where it is computed
--------------------

The row tracker already holds, for each core and picture context, the first
held row of each plane, computed from the core's progress band by a pipeline
that serves the four entries in turn. The intake already computes ``R``, ``H``
and the crossing flag while the request is presented. The rule is evaluated
in the intake's fourth stage, beside the rows-written check, with the row
tracker's entry for the request's context (``s3_ctx``), and its result is
registered beside the head registers (``head_zero``).

An entry lags the progress band by at most nine cycles: the band takes the
presented request's band one cycle after the core has no block reading, and
an entry is refreshed every four cycles through a three-stage pipeline. A
four-bit count in each intake therefore counts the cycles in which the
request is presented (its context allocated, its core enabled, its stages
full) and the core has no block reading, neither a block in its walks nor one
whose last reads are in flight. The rule is applied once the count reaches
ten, which leaves one cycle of margin. The count clears in any cycle without
a presented request, and the port gate that clocks it runs in the cycle
before a request is presented, so each request starts from zero, after a
core reset as well. A request that meets the rule becomes startable two
cycles after the count reaches ten, about 13 cycles after it is presented or
after its core's last block has finished reading, where a request whose rows
are written becomes startable after three. A zero block that follows a block
of the same core therefore starts up to about 40 cycles after that block's
last walk, where a normal block follows at once.

Path to the ports
-----------------

The registered flag makes the request startable as if its rows were written.
It is captured with the head registers in every cycle of the request, so at
the accept it holds the decision that made the request startable. The
scheduler keeps the flag with the block it loads and passes it with each
walk. The position generator hands the lanes a walk's active-lane count at
its first output row; for a zero walk that count is 0, so every lane's output
register takes 0, as it already does for lanes beyond the block's width.
Beat count, order, ``tlast``, FIFO reservation and bank reads are those of a
normal walk, so the stream and the scheduler see no difference. The banks are
read as for a normal block; the data is discarded.

The flag meets these cases:

- A core reset in mid-block drops the block's walks and beats like any
  other; the flag registers have no reset and are loaded before each use
  (at the head capture, the block load, the walk start).
- A zero block whose stream is stopped waits for FIFO room like any other,
  and the other core's walks interleave; the flag follows each walk.
- Both cores keep their own flag, count and head, and may each have a zero
  block at once.
- A commit between pictures changes nothing: ``F``, ``Fc`` and ``R`` are all taken
  with the configuration of the request's picture context.

Registers and cells
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Clock
   * - ``u_req_N.settle``
     - 4 each
     - the intake's port gate, which runs while a request is presented
   * - ``u_req_N.head_zero``
     - 1 each
     - the intake's head gate
   * - ``u_sched.g_block[N].zero_q``
     - 1 each
     - the block load gate
   * - ``u_sched.walk_zero``
     - 1
     - the walk gate

Thirteen registers are added, each a scan flop behind an existing clock gate,
put on the chain of a register that shares its gate. The rule takes about 170
cells in each intake (selection of the context's held rows, the two limits,
four comparisons) and the count about 15; the scheduler adds one multiplexer
and two inverters, and the position generator three gates on the active-lane
count. About 400 cells are expected, and with repair buffers about 430,
against the change's limit of 500. No cell is removed.

Tests
-----

New cases send, from one core in mid-picture, a request that meets the rule
and then legal requests, while the other core works on; luma at 2x and
chroma at 1.5x. The reference model gives their outputs. Its own tests place
a request one row inside each term of the rule and one row beyond it, at 1.5x
and 2x, luma and chroma, and a sweep of crossing requests through the model's
replay of rows and credits in the base order checks that exactly the requests
that the rule answers with zeros would stop the stream. The bench compares every beat with the model, so a zero answer
given or withheld by mistake fails, and it asserts that each array index of the line buffer's read-busy check and the aligner's
shift selection stays in range.
