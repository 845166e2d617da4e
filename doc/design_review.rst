=================================
Senigallia-RXC Design Review
=================================

1 Result
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan followed. Each
finding below is a failing case worked through the plan, with the fix that
was made to the specification and the test or run that covers it. Slice
bench runs are named ``slice:NAME`` and top bench runs ``top:NAME``, after
their ``+test=`` argument.

2 Findings of the first review
==============================

The first review found the ten faults listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With only slice 2 requesting, both masters' arbiters grant it in one
       cycle, so the write goes out twice and the extra response releases a
       completion early.
     - high
     - One allocator a group grants at most two different slices a cycle,
       one to each master.
     - ``top:one_slice``, ``top:group``: every host write is checked once
       against the expected image.
   * - 2
     - One acknowledge pulse cannot order completions behind writes on two
       masters. A write on master 1 is still open when master 0's responses
       reach the count, and two responses in one cycle lose a pulse. Errors
       pass as success.
     - high
     - ``wr_master`` on the write handshake, ``wr_ack`` and ``wr_err`` per
       master, per-master issue counts recorded at each completion, error
       flag and counter.
     - ``slice:responses``, ``top:bresp``, page-protocol model (``make model``).
   * - 3
     - Sixteen slots a flow wrap inside one page. Flow 7 with 66-byte headers
       and 200-byte payloads fits 20 segments in a page, and segment 17
       overwrites the header of segment 1.
     - high
     - A page closes at its sixteenth segment, with a 5-bit segment count.
       Header blocks are per page (finding 11).
     - ``slice:slots``, page-protocol model (``make model``).
   * - 4
     - A flow's last page never completes when the flow goes quiet, and every
       idle flow holds a page.
     - high
     - ``IDLE_TIMEOUT`` register and a sweep of the flow contexts in cycles
       with no segment start.
     - ``slice:idle``.
   * - 5
     - One write a cycle is too few for short segments. 66-byte headers and
       30-byte payloads of different flows need 4 writes in 3 beats. Four
       slices with MTU segments need 2.13 writes a cycle against the
       group's 2.
     - high
     - No second write port, because the group's two masters limit the
       block's rate anyway and a header port would add about 640 pins a
       slice. The sustained workload, the short-segment rate and the group
       limit are stated in the Interface Specification, section 8.
     - ``slice:workload`` (``beats_per_kcycle``), ``slice:short``,
       ``top:group``.
   * - 6
     - Header staging by slot parity stalls: alternating 66-byte and 54-byte
       header-only segments put every long header in one macro.
     - high
     - Word k of the header stream goes to macro k mod 2, with a one-word
       write buffer.
     - ``slice:hdr_alt``: ``in_tready`` never falls.
   * - 7
     - An empty page queue at a flip is seen too late, with up to three beats
       past the ingress.
     - medium
     - The ingress takes a beat only while the queue holds at least 4 pages.
     - ``slice:starve``.
   * - 8
     - A reset of one domain breaks the register handshake: after
       ``core_rst_n`` alone the core side repeats the last write, and a
       write issued during the reset is acknowledged and never applied.
     - high
     - Each reset is synchronized into the other domain and clears both ends
       of the handshake. A core register access during a core reset is
       answered with ``csr_error``. During ``reg_rst_n`` nothing is
       acknowledged. Minimum reset length of 40 ns.
     - ``top:core_reset``, ``top:reg_reset``, ``top:reset_cycles``,
       ``top:both_resets``.
   * - 9
     - A slice outline set at first synthesis ends at 74% once scan and hold
       buffers are added.
     - medium
     - Utilization is measured on the placed design and the outline is sized
       from the synthesized area with that growth.
     - The floorplan check in CI (``make check-floorplan``).
   * - 10
     - The top cannot hold its IR-drop share with one feed point a bump at a
       50 um pitch shared by both rails.
     - medium
     - Each rail has its own 50 um bump grid, each bump modelled as several
       feed points. The drop is shared as 0.5% in the slice and 2.0% in the
       top.
     - Sign-off ``ir`` at both levels, not run yet.

3 Findings of the second reading
================================

The second reading found the five cases listed below. All were settled in the
specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A flow at full rate with 54-byte headers and 1,460-byte payloads fills
       a page every 94 ns, so with two halves of 16 slots a flow, page C
       overwrites page A's headers while A's completion may still wait for
       its responses.
     - high
     - Each page has its own block of 16 slots, chosen by the low
       ``HDR_BITS`` bits of its page number, so a block is reused only
       after the host has returned its page.
     - ``slice:slots``, page-protocol model (``make model``).
   * - 12
     - The sweep reads flow 7 one cycle after a segment of flow 7 started,
       sees the old time stamp and closes the page that the segment goes on
       writing.
     - high
     - The sweep skips any flow in the pipeline or in write-back, and a
       segment start sees the sweep's write-back through the bypass.
     - ``slice:idle`` with the pipeline model's cases, pipeline model (``make model``).
   * - 13
     - The residue of a page closed at its sixteenth segment, or by the
       sweep, is lost when it is carried into the next segment.
     - high
     - The residue is flushed at every segment's end and never carried.
     - ``slice:slots`` (sixteen 101-byte payloads), ``slice:idle``.
   * - 14
     - A write error of flow A's open page is reported on flow B's
       completion, which happens to be the only one waiting.
     - high
     - Each master keeps an in-order queue of the page of every outstanding
       write, and an error marks that page's completion only.
     - ``slice:responses``, ``top:bresp``, page-protocol model (``make model``).
   * - 15
     - After a core reset in mid-traffic, old responses held at the host
       side are counted against new writes and release new completions
       early.
     - high
     - ``core_rst_n`` also resets the host's write slaves and the link
       partners (Interface Specification, section 7.1).
     - ``top:core_reset`` with responses pending at assertion.

4 Changes after the reviews
===========================

The floorplan change below was made after the reviews, from the slice's
first global routing. Section 5 gives its own review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - With the header staging in the slice's south-west and the egress
       queue in its south-east, as the plan placed them, the 36 um channel
       between the columns carries the egress datapath and about 1,500
       header macro pins, and global routing overflows by 19,154 to 22,372
       tracks.
     - high
     - The header staging stands on the east edge in the north half, and
       the context and page-fill macros share one west column.
     - ``make slice-route`` (no overflow left but 17 tracks in 1 to 2-track
       spots, no router violation), the floorplan check.

5 Reviews of the later changes
==============================

Four changes were each given to one reviewer who read only the
requirements, the original plan and the changed plan, and worked failing
cases through them: the slice's header staging in the north-east (finding
16), the group merges' host ports with the ready inputs taken into
registers (Design Specification, section 3), the clock insertion budget
(Timing Budgets, section 5), and the group merges' new allocator together
with the transmit stages near their pins (section 5.4). The tables give each fault as the
reviewer put it, and the run or test that answers it. A fault marked open
stands in the README's open items.

5.1 Header staging in the north-east
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 17
     - The 39.9 um gap between the west flow column and the east header
       column carries the header's pins and the ingress datapath over
       93.7 um, so the channel that overflowed moves north rather than
       going away.
     - high
     - Not a fault of the layout: the slice's global routing leaves 5
       tracks over, and detailed routing no violation. The floorplan's
       sentence that the channel is gone was wrong and now gives the gap.
     - ``make slice-final`` of the third pass (run record of the third
       pass)
   * - 18
     - The floorplan's text puts the egress queue in the south-east while
       its macro table puts it on the west edge, mirrored.
     - medium
     - The table is what the flow places. The text now says that the
       egress moved to the west edge's south end with the header's move.
       The slice's static drop at that column is measured at sign-off.
     - Floorplan, section 2.2; slice sign-off ``ir``
   * - 19
     - The north pin places (1,440), the area of macros and keep-out, and
       the scan figures of the floorplan come from earlier outlines.
     - low
     - Open: the figures are not yet recomputed for the current outline.
     - --

5.2 Host ports with registered ready
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 20
     - The slice's ``wr_ready`` is the grant ANDed with the queue's room,
       whose register feeds about 45 loads; with its tree and 5% OCV the
       path misses the 45% budget by up to 68 ps at 1.44 GHz.
     - high
     - Confirmed by the routed top: ``u_slice5/wr_ready`` misses by
       12.4 ps at SS. Open.
     - Flow's final report of the top, third pass
   * - 21
     - The host output estimate of 29% leaves out wire and OCV, and
       nothing keeps the port multiplexers near their pins.
     - medium
     - Confirmed: left free, the multiplexers were placed 30 to 100 um
       west of their merge. The regions now take the gates in front of the
       output pins. Host outputs still miss by up to 16.5 ps on the routed
       top. Open.
     - Flow's final report of the top, third pass
   * - 22
     - A withdrawn grant can starve a slice when one master's ready is
       high on odd cycles only and the round moves past the withdrawn
       slice.
     - medium
     - Confirmed by the bench case written from the plan (1/3 and 1/6 of
       the group's writes). Fixed: the round's pointer moves only on
       writes taken and stays at a withdrawn grant (Design Specification,
       section 3). Each slice now gets 248 to 252 of every 1,000 writes.
     - Top bench, run ``ready_stall+fair_share+fair_held``
   * - 23
     - A lone request can be granted to a full master while the other has
       room.
     - medium
     - Bench case written from the plan, with the rate measured.
     - Top bench, run ``ready_stall`` chain
   * - 24
     - Nothing states that a channel offers no new write until the other
       channel has taken the last one (interface, host ports).
     - low
     - Bench assertion of the rule with AW and W ready on alternate cycles.
     - Top bench, run ``ready_toggle`` chain
   * - 25
     - The throughput figures were measured before the change.
     - low
     - Measured again on the changed merge: 1993 writes per 1,000 cycles
       for the busy group, 940 beats per 1,000 cycles per slice with every
       slice busy. With the allocator changed for finding 22, 2000 writes
       and 942 beats in the sign-off runs.
     - Top bench, runs ``group`` and ``workload``

The top bench found two faults of the changed merge's allocator, which
the table below gives with their fix.

.. list-table::
   :header-rows: 1
   :widths: 40 8 34 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After every master is held for 100 cycles and released, a master
       offers no write on 1 of 256 cycles with both readies high. The
       grants come from a pointer one cycle behind, so a slice whose last
       write is taken can be granted again.
     - medium
     - Slices whose write is being taken go after the other requests when
       the next grants are formed. Fixed: no cycle without a write.
     - Top bench, run ``group+ready_rate+fair_anti`` (``release_bubble``)
   * - With master 0 ready on every other cycle, two busy slices get 1/3
       of the group's writes and two get 1/6 (finding 22).
     - medium
     - As for finding 22. Fixed.
     - Top bench, run ``ready_stall+fair_share+fair_held`` (``fair_share``)

5.3 Clock insertion budget
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 26
     - The top misses its port budgets at 1.44 GHz inside its insertion
       budget, and 1.5 GHz takes another 12 to 16 ps from each port path
       with the tree frozen.
     - high
     - Confirmed: the routed top misses by 21.7 ps on port paths. Open.
     - Flow's final report of the top; B0 margin record
   * - 27
     - The budget's arithmetic leaves out the skew of port registers from
       the mean (up to 30 ps) and the setup that hold buffers take, and
       the tightest margins (3.5% and 4.9% on the parser stream) are under
       the 10% it counts on.
     - high
     - Accepted: the budget bounds the on-chip variation only, and the
       port paths' own figures decide. Open.
     - --
   * - 28
     - The top's registers spread over 38.9 ps at SS, over the 30 ps that
       the plan claims.
     - medium
     - Confirmed: the east half of the band is clocked about 30 ps after
       the west half on the routed top. A tighter skew limit for the tree
       builder, and a repair of the routed tree, changed nothing. Open.
     - Run record of the third pass
   * - 29
     - Top input hold at FF is +0.6 ps, which any Vt swap of the ECO can
       break.
     - medium
     - The top's final hold at FF is +9.2 ps with the changed merge.
     - Flow's final report of the top, third pass
   * - 30
     - The slice's timing view is said to come from the placed slice,
       which has no clock tree.
     - medium
     - Not a fault: the views are written from the routed slice, one corner
       a session (floorplan, section 1, is out of date on this).
     - ``make slice-final``
   * - 31
     - The budget and the floorplan describe different macro clock
       buffers.
     - medium
     - The floorplan's text predates the change to SLVT buffers and is
       corrected.
     - Floorplan, section 2
   * - 32
     - The planning figures use an older outline, and the 200 ps share of
       the top's distribution is not derived from the current one.
     - low
     - Open: the measured share is 175 ps at SS.
     - --
   * - 33
     - The clock gates' Vt and level are not stated.
     - low
     - Open.
     - --

5.4 Group merge allocator and transmit stages near their pins
-------------------------------------------------------------

Two later changes were reviewed in the same way: the group merge's
allocator, whose grants are formed one cycle ahead with slices being taken
ordered last and a pointer that moves only on writes taken (Design
Specification, section 3), and the transmit stages moved to about 69 um
from ``tx_in`` and ``tx_out`` (Floorplan, section 3.2). The allocator was
driven alone by a scratch harness with a scoreboard of every write, over
every periodic host ready pattern of period 1 to 5 on master 0 and 1 to 3
on master 1 (AW and W in phase or split), with one to four busy slices, 600
cycles each, and over 1,104 more runs with uneven slice gaps and random
readiness. The failing cases were then repeated in a scratch copy of the top
bench with the real slices. Neither harness is committed. The faults found
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 34
     - Master 0 held (``awready`` and ``wready`` low), master 1 ready on
       alternate cycles, slices 0 to 3 busy. In the cycles where master 1
       has room, slice 0 is the first request and the lead puts it on
       master 0, where it is withdrawn; the pointer stays at slice 0, so
       slice 1 is always the second request and goes to master 1. In the
       other cycles master 1 has no room. Slice 1 then takes every write of
       the group and slices 0, 2 and 3 none. Top bench copy, master 0 held
       for 500 cycles: 250 of 250 writes to one slice, the others waiting
       500 cycles, in the two windows of one alignment of master 1's
       toggle.
     - high
     - Fixed. The candidates swapped masters every cycle whatever
       withdrew the last grant. The first request now goes to the master
       expected to have room, from the room registers of this and the
       last cycle (Design Specification, section 3); the case gives 248 to
       252 writes per 1,000 to each slice, longest wait 8 cycles.
     - Top bench case ``fair_held`` (run
       ``ready_stall+fair_share+fair_held``), each alignment
   * - 35
     - Master 0 ready on odd cycles and master 1 on even cycles (in phase
       per master, AW with W), slices 0 to 3 busy: two slices take 250
       writes each in 500 cycles and two none. With two busy slices one
       gets 2 of 601 writes. The unit sweep found a slice under 1% of the
       writes for 600 cycles in 79 of 1,364 patterns with two busy slices,
       24 with three and 61 with four, and none with one. Run
       ``ready_rate`` already drives group 0's masters in anti-phase but
       judges only the rate.
     - high
     - Fixed with finding 34: 250 per 1,000 to each slice, longest wait
       4 cycles. The unit sweep's patterns with a slice under 1% of the
       writes fell from 63 to none; 46 patterns that repeat every 3 or 4
       cycles still give a slice under half its share.
     - Top bench case ``fair_anti`` (run ``group+ready_rate+fair_anti``)
   * - 36
     - Slices 0 to 2 idle for one cycle after each write, slice 3 always
       busy, master 0 ready one cycle in three, master 1 always ready.
       Slice 1's write is taken on master 1 while slice 3's grant on
       master 0 is withdrawn; slice 3 is then the first request and goes
       to master 0 again, and slice 1, granted again as the only other
       request, holds no write, so master 1 has room and takes nothing
       while slice 3 waits. This happens on 96 of 600 cycles, and the
       group carries 704 writes where its readiness allows 800.
     - medium
     - Fixed with finding 34 for this case (800 writes, the full
       readiness). Idle cycles with a write waiting remain under other
       patterns (the unit sweep's count fell by a quarter; random
       readiness rose by 6%).
     - Unit harness only: the top bench does not see the slices'
       ``wr_valid``, so it cannot tell a waiting write from none
   * - 37
     - No fault found on lost, duplicated or mispaired writes, or two
       grants to one slice: the scoreboard saw none in 6,560 harness runs,
       and a write taken by ``wr_ready`` was always offered on its master
       with its own ``awid``. No fault found on reset: the grants, lead
       and pointer clear at the first edge, and ``slice_wr_ready`` is not
       gated by the reset, but the slices' reset copies assert with the
       group's, so a write handshaken in the assertion cycle is dropped on
       both sides.
     - --
     - --
     - Top bench, all 12 runs pass (``core_reset``, ``reset_cycles``,
       ``ready_stall+fair_share+fair_held`` among them); the harness did not reset
       in mid-traffic.
   * - 38
     - The hop between the transmit stages is now about 630 um in one
       period, which the Timing Budgets (section 3) still bound to about
       340 um for every path of the band, with the stages at 0.36 and
       0.64. Its slack is not derived or recorded. At the rate measured on
       the 276 um hop from ``tx_in`` (about 348 ps) it needs about 795 ps,
       and at the rate of the 215 um hop between the stages (495 ps) far
       more, against 673.5 ps in A0 and 646.7 ps in B0, where the tree is
       frozen and the wire gains nothing from Vt swaps.
     - medium
     - Answered: the routed top of commit 71646e0 gives +16.7 ps from
       ``stage_a`` to ``stage_b`` at SS in A0 and +5.1 ps after the B0
       ECO (run record of the fourth pass); the Timing Budgets give the
       new positions and the hop.
     - Not run: no routed top of the moved stages was in this review's
       build folder
   * - 39
     - No fault found on the exact two-stage latency (the RTL keeps its two
       registers and placement adds only buffers), the transmit schedule,
       or the port budgets (hops of 69 um for 50%). Hold at the short hops
       is helped by the skew: ``stage_a`` is at the west end of the band,
       whose clock arrives before the mean, and ``stage_b`` launches late
       into ``tx_out``. The comment in the transmit pipe still places each
       stage at a third of the width.
     - low
     - Comment to be corrected. Hold at FF on the routed top, skew at port
       registers and the scan shift through the moved stages were not
       checked.
     - Top bench ``tx_two_cycles`` check in every run (passes)

6 Defects of release 1.0
========================

The defects below were found in release 1.0 after its sign-off. Each was
mended in the RTL, with a test that fails on the release and passes on the
mended design, and both levels were laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The idle age was the 16-bit difference of the tick and the time
       stamp, so it wrapped every 2^16 ticks. With ``IDLE_TIMEOUT`` at
       65535 the page of an idle flow never closed, and a page idle for
       over 2^16 ticks, with the timeout off or the sweep kept away, was
       taken for young.
     - high
     - Two flip-flops a flow count the tick's wraps since the time stamp,
       up to two, for every flow at once (Design Specification, section
       2.2).
     - ``slice:idle_age``: the timeout at 65535, and pages idle for 2^16 +
       6 ticks with the timeout raised later
   * - 41
     - ``FLOW_INIT`` written while ``ENABLE`` held a segment half taken
       waited for the segment's end, and the taken beats could not move
       while ``ENABLE`` was clear. A register reset left the slice access
       running, and the core side took no further access, so the write of
       ``ENABLE`` that would end the segment was never served.
     - high
     - Taken beats move whatever ``ENABLE`` is. After a register reset the
       core side takes the next access, refuses with ``csr_error`` an access
       to the group still serving the old one, and drops the old answer
       (Interface Specification, section 7.2).
     - ``top:reg_reset`` (the register reset behind a waiting init)
   * - 42
     - The idle sweep closed a flow's page while the flow's next segment
       waited in the ingress's skid or frame register, so that segment then
       opened a new page.
     - medium
     - The sweep also passes over a flow with a beat in the skid or frame
       register.
     - ``slice:sweep_credit``: beats of an idle flow held in the ingress
       for want of credits; ``slice:sweep_wait``: the case with ``ENABLE``
   * - 43
     - Every taken beat waited for 4 pages, and the count behind
       ``in_tready`` left out the pages that taken beats would pop. With
       four pages reachable, a beat that needed no page waited for good,
       and its open segment kept its flow's page from the sweep.
     - high
     - Taken beats never wait for pages. One page is held back for each
       segment in flight, a segment's first beat needs 4 pages beyond those
       and a later beat one (Interface Specification, section 4).
     - ``slice:few_pages``, ``top:few_pages``
   * - 44
     - Under periodic host readies the group merge's pointer stayed at a
       withdrawn first grant whose master was full in every cycle, and one
       slice took every write (5,000 of 5,000 in one case; 2,000, 1,000 and
       2,000 in another).
     - high
     - A master with room and no grant is sure to keep its room, and gets
       the first grant. A first grant passed by another slice's write is
       granted alone until it is served, so at most n + 1 writes of other
       slices come between two of a busy slice (Design Specification,
       section 3).
     - ``top:fair_cyclic``: both cases and six random patterns of period 1
       to 6, each busy slice within 25% of an equal share and a bounded
       wait
   * - 45
     - Each clock domain read the other's reset pin through a synchronizer
       whose output fed several flip-flops through different logic, so a
       reset edge near the reading clock could leave them disagreeing (an
       acknowledge without ``csr_error`` for a write that never reached the
       core; fields of the previous access given to a slice).
     - high
     - Each side reads the other's reset through one register of its own
       clock, and every consumer reads that copy. The false paths and the
       crossing entries cover only what the test bypass reaches.
     - ``make check-reset-copies``, which fails on the release's RTL

7 Defects of release 1.1
========================

The defects below were found in release 1.1 after its layout. Each was
mended in the RTL or the layout flow, with a test or run that fails on the
release and passes on the mended design, and both levels were laid out
again.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - ``FLOW_INIT`` written while ``ENABLE`` held a segment half taken still
       waited for the segment's end, which could not come: the port took no
       other access meanwhile, so ``ENABLE`` could not be set again, and
       only a register reset freed the port.
     - high
     - Such a write is refused with ``csr_error`` and has no effect, for
       any flow (Interface Specification, section 3.6).
     - ``top:enable_init``, ``slice:enable_init``, ``slice:init``
   * - 47
     - The B0 top missed setup by 24.9 ps from the slices' ``wr_valid`` into
       the group merge's grant registers: the starvation mend had put about
       six gates between the requests and the grants.
     - high
     - The round's start is chosen from registers and the room before the
       requests are read, which leaves four gates after them. The new
       allocator is proven equivalent to the old one, so the bounded wait
       and the share are kept (Design Specification, section 3).
     - Sign-off of the B0 top; every ``fair_*`` run
   * - 48
     - Flat timing missed hold by 3.5 ps at the fast corner on parser inputs
       into slice 2's skid registers, which the top's sign-off passed by
       0.5 ps through the slices' Liberty models. The B0 ECO left one host
       ready input 0.46 ps short of hold at the fast corner. Flat setup at
       B0 missed by 24.8 ps on group merge 1's host outputs once the B0
       ECO had met sign-off's view.
     - medium
     - The top's repairs see the parser streams arrive 8 ps early, the B0
       ECO repairs hold up to 2 ps, and its repair takes group merge 1's
       host outputs at the flat check's budgets.
     - ``make check-flat-timing``, ``check-flat-timing-b0``; sign-off of the
       B0 top
   * - 49
     - The floorplan check held the slice's utilization within 2 points of
       64%, not of the 62% that the requirements set.
     - low
     - The check's target is 62% again, with its band of 2 points. The
       slice plans 64.3% in its frozen outline, which misses it, and the
       miss is listed as pending.
     - ``make check-floorplan``
