Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan added cases 2.1 to 2.6. Each row gives the failing case, its severity,
the fix taken into :doc:`spec`, and the bench run (see :doc:`verification`)
or flow run that covers it. Every bench run named here passes on the RTL
and on both netlists (sign-off run 8), and the floorplan check and the
sign-off tap rule pass on the routed design, so every row is covered and
holds.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A two-entry intake queue accepted block B at edge 1 while block A ran;
       B's first sample came 116 cycles after its accept.
     - Serious
     - No queue. A presented request is accepted only when its first walk can
       start within three cycles (in the design, one cycle before).
     - ``test=workload``: ``latency_cycles`` over back-to-back requests from
       one core and from both
   * - R2
     - With core 1 idle, chroma band 1 needs a row whose credit waits for
       core 1, which never sends a request: deadlock.
     - Serious
     - Per-core enable in the configuration; a disabled core holds no row.
     - ``test=pictures``, case ``one_core``
   * - R3
     - A 16-row chroma request needs 12 to 14 chroma rows against 9.
     - Serious
     - Chroma height at most 8; taller requests are served as 8 rows and
       flagged.
     - ``test=errors``
   * - R4
     - Releasing rows plane by plane deadlocks at 1.5x with the base order of
       two luma rows then one chroma row.
     - Serious
     - One progress value per core, in bands, releasing both planes.
     - ``test=bands``, case ``band_1p5x``, credit-limited, one and two cores
   * - R5
     - One active configuration cannot serve three picture boundaries: picture
       N's last bands are computed with picture N+1's scale.
     - Serious
     - Configuration bound to each picture at its base start; two picture
       contexts (see also 2.2).
     - ``test=pictures``, case ``two_pictures``
   * - R6
     - A one-sided reset copied reset values through the handshake, and a
       write just after a commit changed data being sampled.
     - Serious
     - Registers held from commit to acknowledge with writes stalled; each
       reset synchronized into the other domain to clear both ends.
     - ``test=resets``, ``test=ahb``
   * - R7
     - A synchronized and pipelined ``hresetn`` lost the first AHB transfer.
     - Moderate
     - ``hresetn`` used directly as the synchronous fabric reset.
     - ``test=ahb``, first-cycle write and read-back
   * - R8
     - The row check at edge 1 needed a product formed only at edges 2 and 3.
     - Moderate
     - The intake computes the window rows while the request is presented.
     - ``test=workload`` latency figure
   * - R9
     - One OR tree per bank row could not separate the first and second words
       read from two banks of one row.
     - Serious
     - Two selects per bank and two OR trees per row.
     - ``test=cases``, case ``straddle``
   * - R10
     - 10 um channels left rows under 14 um with no tap cells.
     - Serious
     - Shared channels of at least 18 um between facing macros; the fifth
       macro of a row faces open rows.
     - Floorplan check in CI and the early sign-off tap rule

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.1
     - Progress followed the newest presented request, so rows were credited
       while an accepted block still had walks to read them; with its stream
       stopped, the block later read overwritten rows.
     - Serious
     - Progress advances to a new request's band only after the core's
       earlier requests have finished their last bank read.
     - ``test=bands``, stalled-stream case
   * - 2.2
     - One commit could apply to different pictures on the base side and in
       each core, or to the same picture with different scales in the two
       cores.
     - Serious
     - The configuration is taken only at the base picture start and is
       bound to that picture for all users.
     - ``test=pictures``, case ``two_pictures`` with the commit in mid-picture
   * - 2.3
     - A disabled core never takes a commit, so it can never be enabled again,
       and the first commit after reset waits for an event that never comes.
     - Serious
     - Fixed by 2.2: no per-core take; a disabled core moves with the pictures.
     - ``test=pictures``, case ``one_core``
   * - 2.4
     - A stalled stream of one core blocked the other core, which had work
       and idle lanes.
     - Serious
     - A core whose next walk cannot reserve FIFO room gives the slot to the
       other core.
     - ``test=stalls``
   * - 2.5
     - Progress could go backwards within a block row (16x8 luma requests,
       then chroma), releasing chroma rows still needed.
     - Serious
     - Bands of 16 luma or 8 chroma lines that no request crosses; progress
       is a band and never decreases.
     - ``test=bands``, case ``band_1p5x``
   * - 2.6
     - A commit written during or just after a core reset was lost, and the
       block waited for ever.
     - Serious
     - The fabric side stores such a commit, shows it busy and sends it once
       both ends are out of reset.
     - ``test=resets``

Release 1.3 change
------------------

The plan of the zero answer (:doc:`eco`) was read by one reviewer who had
only the interface, the specification and the plan, and who worked the
cases by hand and with a scratch model of the base order and the credits.
The plan was then fixed. Rows Z2, Z3 and Z6 describe faults of the plan's
text that the RTL of the change did not have; they are kept as found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - In the base order (two luma rows, then one Cb and one Cr row) a
       crossing request just inside the plane's own limit still stopped the
       stream: at 1.5x, luma y = 36, h = 16 needs luma row 38 with F = 18,
       but row 38 follows chroma row 18, which would overwrite the held
       chroma row 9. Over bands 2 to 59 at 1.5x, 460 crossing luma requests
       still hung.
     - Serious
     - A second term: the first row that the base cannot deliver is the
       lower of the plane's own limit and the limit that the other plane's
       held row sets in the base order.
     - The model's sweep through its replay in the base order; cases
       ``zero_edges``, ``zero_luma_2x``, ``zero_chroma_1p5x``
   * - Z2
     - A settle count not tied to the request could reach its limit before
       the request's picture context existed, or carry over from an earlier
       request or a reset, and apply a stale held row: at 2x the first
       request of a picture at y = 95, h = 8 would be answered with zeros
       against F = 0 instead of 37.
     - Serious
     - The count runs only while the request is presented, which needs its
       context allocated and its core enabled, clears in any other cycle,
       and is clocked in the cycle before each request is presented; the
       limit is ten cycles against a lag of nine.
     - The bench's freshness assertion in every run; ``test=zero``
   * - Z3
     - A zero flag loaded once at the head capture would be 0, so a request
       that meets the rule would be served from unwritten rows.
     - Moderate
     - The flag is registered with the head registers in every cycle of the
       request, and startable takes the registered flag.
     - Cases ``zero_edges``, ``zero_luma_2x``; ``test=zero``
   * - Z4
     - A zero request right after a block of the same core waits for that
       block's reads and the count, so it starts later than a normal block
       would.
     - Minor
     - Stated in :doc:`interface`; latency from the accept and block time are
       unchanged.
     - ``test=zero``
   * - Z5
     - An 11-bit ``F + 21`` wraps at HEIGHT 2046 with LUMA_Y +127 and would
       answer a servable request with zeros.
     - Minor
     - Sums and comparisons of 12 bits.
     - The model's edge tests; equivalence of the RTL
   * - Z6
     - Plane 3 selected by the raw plane field would take the chroma rows.
     - Minor
     - The rule takes the served plane, so plane 3 is luma.
     - ``test=errors``; equivalence of the RTL
   * - Z7
     - Software cannot tell a zero answer from a served block: ERR_BAND is
       also set for crossing requests that are served, and ID reads as in
       release 1.2.
     - Minor
     - Closed in release 1.5: STATUS[12], ERR_ZERO, set with ERR_BAND by a
       zero answer alone, made from spare cells (:doc:`metal`).
     - The bench's zeros run on the 1.5 RTL and netlist, and ``make
       test-metal-bench``, which fails on the 1.4 RTL
   * - Z8
     - At 1.5x chroma band 2 has no crossing request one row inside the
       limit.
     - Minor
     - The edge tests use band 3.
     - The model's edge tests

Release 1.4 spare cells
-----------------------

The plan of the spare cells (:doc:`spares`) was read by one reviewer who had
only the specification with its floorplan, the integration notes and the
plan, and who recomputed its counts and reach by hand. The plan, the stage
and the spare check were then fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop joined to the nearest leaf of its unit's clock gate can
       take a gate whose enable does not cover its own load condition: a new
       valid bit in ``u_req_0`` next to the stage 3 gate (enable
       ``s2_valid``) would miss every edge, and its reset, while the gate is
       closed.
     - Serious
     - The plan chooses the leaf by function: valid and state bits, counters
       and registers with a reset go on a free-running leaf, and a gated leaf
       only serves a register whose every load condition, reset included,
       opens that gate.
     - Release 1.5's fix (run 40): its three registers take ungated leaves
       (:doc:`metal`), and ``make equiv-metal`` and the bench on the final
       netlist cover their reset.
   * - S2
     - The tied spare flops fail the project's checks as they stood: the
       gating check traces 86 clocks to a tie cell and fails, and the
       floorplan check finds 86 scan flops on no chain and out of reach of
       the scan enable. Sign-off could read them as unclocked registers and
       their gates as constant outputs.
     - Serious
     - Both checks take the spares' name prefix and count the spare flops on
       a line of their own, requiring each one's clock on a tie cell; every
       other register is judged as before. Sign-off's structure, frozen,
       equivalence and timing checks pass on the spares with no allowance.
     - Runs 35 and 36: ``make check-routed``, and sign-off at both grades
   * - S3
     - A spare flop clocked from another leaf than its chain neighbour can
       break hold on the scan link, which no spare can repair (the fast
       corner's insertion spans 33 ps and internal hold closes at +4.2 ps),
       and the scan enable tree has only 3 of its 374 branches below the
       fanout of 24.
     - Serious
     - The plan inserts a spare flop between two consecutive flops of one
       leaf and clocks it from that leaf, and splits a full scan enable
       branch through the group's BUFx4. The spare check gives each group's
       distance to the nearest scan enable branch.
     - ``make check-spares`` (branches); release 1.5's fix (run 40) joins
       three flops this way, with shift-mode hold of 20.6 ps or more on its
       six links, and splits three branches
   * - S4
     - The reach was measured to the nearest site of any region, but a
       lane's logic may only use the spares in its own fence: a lane 0
       register at (216.3, 20.3) is 33.4 um from its lane's site and 22.8 um
       from a corner site.
     - Moderate
     - The stage and the spare check measure a lane's registers only to
       their own fence's spares and every other register only to spares
       outside the fences, on the placed cells.
     - ``make check-spares`` in runs 36 and 37
   * - S5
     - The start database and the fill were not pinned down: with the fill
       in place and every start cell locked there is no free site, and the
       decap lost was not stated.
     - Moderate
     - The stage starts from the rebuilt ``13_zero``, whose DEF a clean
       checkout rebuilt identical to the signed-off one, takes the fill out,
       places the groups, and refills; it reports the decap area before and
       after.
     - The stage's log in runs 36 and 37
   * - S6
     - "No start net is touched" was assumed: the router's incremental
       mode can reroute start nets next to a tie wire, which moves the
       extraction and the hand-off figures.
     - Moderate
     - The plan states that start nets keep their connections and may be
       rerouted. The spare check counts the start nets with other wires,
       sign-off bounds them by its goal, the stage compares the worst ends'
       slack, and the views are written again from the new database.
     - ``make check-spares``, sign-off's frozen check and ``make views``
   * - S7
     - A used spare keeps its ``spare_`` name, so a later fix's query can take
       it again, and the spare check fails on it.
     - Moderate
     - A fix renames every spare that it uses.
     - Release 1.5's stage renames its 13 spares, and ``make check-spares``
       counts them apart (run 40)
   * - S8
     - A fix's sign-off was given as timing at both grades only, and the plan
       allowed M1 changes although signals route on M2 to M7.
     - Moderate
     - The plan lists a fix's sign-off (the whole run of a configuration of
       its own, with base layers kept) and limited its wires to M2 to M7 with
       V1 to V6, which S10 corrects.
     - Release 1.5's configuration ``signoff/ilr_metal.toml`` (run 40)
   * - S9
     - Names and counts did not add up: ties named ``tielo`` against the
       rule's ``tielox1``, the open rows' groups named as channels, and the
       share's base not stated.
     - Minor
     - Ties are ``spare_<group>_tielox1_<index>``, the open rows' groups
       ``open0`` to ``open3``, and the shares are given of the placed cells
       with the spares.
     - ``make check-spares`` in runs 36 and 37
   * - S10
     - The plan allowed a fix M2 to M7 with V1 to V6 and forbade M1, but the
       router reaches every pin from M1: 47,292 nets in the NETS section of
       a clean rebuild of ``14_spare.def`` carry M1 wires, and every net that
       joins a spare's pin gets M1 route shapes too (all 13 new nets of
       release 1.5). Wafers held after M1 on the plan's word could not take
       such a fix.
     - Moderate
     - A fix may add M1 route shapes of its own nets and remove those of the
       nets that it reroutes, and never changes a cell's shapes. The spares
       page and :doc:`metal` say so. M1 is re-cut when those shapes leave
       the cells' pins; in release 1.5 they do not, and the M1 mask is
       unchanged.
     - Runs 40 and 41: the 13 new nets' M1 wires, ``make metal-masks`` and
       ``make metal-layout``

Release 1.5 metal fix
---------------------

The plan of the fix (:doc:`metal`) was read by one reviewer who had only the
specification, the interface page, the spares page, the integration notes
and the plan, and who worked every order of events of the set, clear and
reset through the plan's gates. The reviewer found the gate-level logic
right. The findings below were fixed before the fix's sign-off run, except
where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ERR_BAND and ERR_ZERO of one zero answer pass separate
       synchronizers, so a read can see bit 9 without bit 12 for one
       ``hclk`` cycle. Software that takes that as a served block and writes
       CLEAR_ERRORS clears ERR_ZERO before it was ever read.
     - Moderate
     - The interface page tells software to read STATUS again three
       ``hclk`` cycles later before it takes ERR_BAND alone as a served block
       and before it clears. The bits of release 1.4 behave the same.
     - Documentation only. No simulation shows it, since the RTL and the
       netlist models resolve both first stages in the same edge
   * - M2
     - The integration notes and the specification still gave release 1.3's
       chain lengths (546 and 234), 86 free spare flops and four error bits:
       a test program would unload chains 6 and 15 one and two flops short.
     - Moderate
     - Chain 6 is 547 flops and chain 15 is 236; 83 spare flops and 850
       spare gates are left; ``err_flags`` has five bits. Both pages say so.
     - ``make scan-shift`` at the new lengths and ``make check-spares``
       (run 40)
   * - M3
     - The integration notes still said that a fix uses M2 to M7 alone, that
       STATUS cannot tell a zero answer, and that the hand-off figures are
       those of release 1.4, although three clock leaves gain a load.
     - Moderate
     - The notes give STATUS[12], the spares used and left, the masks
       re-cut from M1 to M7, and the views written again from the 1.5
       database.
     - ``make views`` on the 1.5 database
   * - M4
     - The mask comparison cannot show the power grid or the port pins
       untouched: both lie partly on M1 to M7 and V1 to V6, which the fix
       may change, so a notched rail or a lost grid via gives the same layer
       list as a clean fix.
     - Minor
     - ``make metal-layout`` requires every power grid shape, port pin,
       row and track of the DEF equal to release 1.4's and every cell in its
       place, and ``make test-metal-layout`` shows it failing on a copy with
       one grid shape and one cell moved. Sign-off's DRC and LVS judge the
       merged GDS.
     - Run 40
   * - M5
     - The plan gave 14 of the nets that the fix adds or loads; the scan
       links ``_1661_`` and ``u_cdc._093_`` (a crossing source), the scan
       enable nets and three gate outputs were missing.
     - Minor
     - The plan's table gives all 30 nets of the connection list with
       wire, setup at both grades and hold, and the shift-mode hold of the
       six chain links.
     - The stage's log, run 40
   * - M6
     - ``sync_q[6]`` in open3 took its scan enable from band5's buffer
       through a 47 um net while open3's buffer stayed free.
     - Minor
     - ``sync_q[6]`` takes open3's buffer, which splits ``scan_en_63`` and
       takes ``u_ahb.hreadyout_q``'s enable with it (6.9 um).
     - Run 40
   * - M7
     - The plan called the STATUS select ``!u_ahb._035_`` and then gave it as
       ``u_ahb._285_/Y``, low for a read of STATUS, which read literally
       inverts bit 12; two zero flag nets had no name.
     - Minor
     - The plan names ``u_ahb._035_`` as the net that ``u_ahb._285_/Y``
       drives, 0 only for a read of STATUS, and names every net.
     - ``make equiv-metal`` proves the read path equal to the RTL in every
       state, other registers' bit 12 included

The reviewer raised two points without a failing case: no antenna figure
was given (the stage counts 0 nets against the router's antenna rules, and
the kit gives sign-off none), and the RTL's set term was not stated (the plan
now gives it).

Release 2.0 bank clock gates
----------------------------

The plan of the banks' clock gates (:doc:`power`) was read by one reviewer
who had only the specification, the interface page, the integration notes
and the plan. The reviewer worked a read and the aligner's capture after
it, back-to-back reads, a row's first and second words, a write then a
read, the busy cycles at a walk boundary, glitches, scan shift and reset
through the plan, and found no access that misses its edge, no write
dropped and no gate left closed where an edge is needed. The findings below
were fixed in the plan and the flow; the figures come from the sign-off of
the 2.0 layout (run 47).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The chain nearest the 45 ps aim can lead by less than release 1.5's
       48.5 to 61.6 ps, which costs hold slack at the bank's inputs and
       setup slack on its read path. Nothing kept the lead above the spec's
       floor of 32 ps, and a gate slower than the ranking's 30 ps guess
       could leave a bank under it with the chain kept from repair.
     - Moderate
     - The clock tree step fails if a bank's best chain leads by less than
       32 ps. The plan no longer claims release 1.5's margin; it names the
       two paths that pay for a smaller lead.
     - Leads 39.0 to 74.1 ps at the fast corner after routing; sign-off's
       hold at the banks' inputs at least 18.8 ps (FF) and setup from the
       banks' read data at least 315 ps (SS, fast grade), run 47
   * - P2
     - The enable's setup budget took the slow corner's insertion as twice
       the fast corner's (it is about 1.6 times), which would clock the gate
       before the clock port, and left out the uncertainty, the launch
       register's spread and the derates. The hold budget assumed the
       launch register at the mean.
     - Minor
     - The budget is redone from release 1.5's clock figures with those
       terms: about 170 to 290 ps of setup at the slow corner, fast grade,
       and about 60 ps or more of hold.
     - Sign-off's setup at the gates' enables at least 173.6 ps (SS, fast
       grade) and hold at least 188.4 ps (FF), run 47
   * - P3
     - The plan gave "port registers, which must see every edge" as a
       reason against more register gates, but the spec's gating table
       already gates the intake, packer and output port registers.
     - Minor
     - The reason now names the groups that the spec leaves ungated and
       rests on the 8.7 mW of registers and tree.
     - Documentation
   * - P4
     - The expected drop of about 1.1% scaled release 1.5's worst spot by
       the total power, although only bank current falls and the worst spot
       can move toward the lanes.
     - Minor
     - The plan gives release 1.5's drop as a bound and leaves the figure
       to sign-off's ir check; the integration notes take the SoC's share
       from that check.
     - Sign-off ir: 1.12% (base) and 1.22% (fast), run 47
   * - P5
     - "Drops into the SoC's floorplan in release 1.5's place" hid that a
       new layout changes every figure of the hand-off: clock insertion,
       skew and bank leads, timing models, power, drop and the SoC's share,
       and the spec's count of clock gates.
     - Minor
     - The plan lists what the SoC sees change, and the spec and the
       integration notes give the 2.0 figures.
     - Sign-off's frozen table against release 1.5's hand-off view (ports,
       pins, pin order, outline, M8, V8 and M9 unchanged), run 47

Release 1.6 metal mend
----------------------

The plan of release 1.6's mend (:doc:`mend`), its RTL patch and the
interface page were read by one reviewer who had no part in them. The
reviewer simulated the block's RTL with a bench of its own: every way a row
is dropped (plane 3, past the height, before the first picture start, a
picture closed early, back-to-back one-beat rows, a core reset in mid-row),
returns that meet the initial grant and releases, and a commit captured at
80 offsets around a picture's take, with release 1.5's RTL failing the take
at the allocation edge. It found no credit lost or doubled within the
count's range, never two pulses in a cycle, no deadlock, no commit lost or
taken twice, and no other flag cleared a cycle after the edge that it
answers. The finding below was fixed in the RTL and the connection list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With a 4-bit count of dropped Cb rows ahead of Cr rows, a base core
       that sends 8 one-beat Cb rows and then 8 Cr rows after a core reset,
       before the first picture start, got 9 chroma credits for 8 pairs,
       and 9 lone Cb rows before a picture start got 8. A band's 8 Cb rows
       before its Cr rows is an order that the credits allow, and the plan
       counted only rows past the height.
     - Moderate
     - The count had 5 bits, exact while either half leads by at most 15.
       A lead of 16 still miscounted: 16 Cb rows and a Cr row before the
       first picture start returned 26 chroma credits for 25, and 24 Cr
       rows and 5 Cb rows past the height returned 22 for 24 and stopped
       the base stream. The second metal-only change widens the count to
       12 bits, as release 2.1's.
     - The reviewer's cases on release 1.6's RTL: 8 then 8, 9 lone Cb rows
       then a picture start, and two bands of 8 then 8 past the height give
       the right counts (run 61). The bench's two inputs of a lead of 16 and
       of 24 fail on the first change's RTL (``make test-count-bench``) and
       pass in sign-off with the rest of the dropped-rows part (run 68)

Noted without a finding
-----------------------

- The middle band comes out near 55 to 70 um depending on the final outline;
  the floorplan script derives it.
- The bank clock pins need a driver strong enough for the 60 ps slew limit and
  must lead the register clock by about 32 ps at the fast corner to pay the
  macro's 50 ps input hold.
- Over a macro the only horizontal signal layer is M6, so the read, write and
  control buses are routed in the channels and the middle band.
- The drop figure depends on the bump pitch, which :doc:`spec` derives.
