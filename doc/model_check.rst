==========================================
Senigallia-RXC Model Checks
==========================================

1 Models
========

The page and completion protocol and the context pipeline are checked with
two Murphi models before their RTL is written. The page protocol model works
at the level of messages. The pipeline model steps the context pipeline of the
Senigallia-RXC Design Specification, section 2.3, one clock cycle at a time.
A Python reference model of one slice gives the expected memory image, writes
and completions for the benches. ``make model`` runs the Murphi checks (outside
CI), and ``make model-test`` runs the reference model's test suite.

2 Page protocol model
=====================

2.1 Content
-----------

The model (``murphi/page_protocol.m``) holds one group. Pages leave the host
ring through the page distributor into the slices' queues, are opened by
flows, are closed by a full page, the segment limit, an out-of-sequence
segment, the idle sweep or ``FLOW_INIT``, and come back to the ring after the
host has taken their completion. Writes leave the egress queue in order, are
granted to either master, and are answered per master and slice ID in order,
with any latency and optionally with an error. A completion that reaches the
egress head records each master's outstanding writes and is released when
each count has drained. A core reset, once in any state, clears the block,
the host's write slaves and the link partners together. A state that receives
a message it does not expect (a response with no write outstanding, a page
offered to a full queue, a completion of a page the host holds) is an error.

2.2 Sizes
---------

The model runs at two sizes, listed below. Both have 2 masters, an egress
queue of 2 entries, one write per master and slice held by the host plus the
master's output register, a segment limit of 2 and a page of 1 payload line.

=====================  =======  =====  =====  ======  =========  ========  ======
Run                    Slices   Flows  Pages  Queue   Pending    States    Time
=====================  =======  =====  =====  ======  =========  ========  ======
``page_protocol``      2        1      3      1       1          331,063   14 s
``..._two_flows``      1        2      3      1       1          329,163   11 s
=====================  =======  =====  =====  ======  =========  ========  ======

Times were measured on 2 threads. Larger sizes (two slices of two flows, four
pages, queues and pending completions of 2) ran past five minutes and were cut.

2.3 Properties
--------------

The following properties are checked.

===========================================  ================================
Property                                     Form
===========================================  ================================
Every page has exactly one holder: ring,     Invariant
queue, open page, completion in the egress
queue, pending completion, completion link
or host
A completion leaves only after every         Assertion at release
response to its page's writes
Its error flag is set exactly when a write   Assertion at release
of its own page failed
No header slot is written twice before its   Assertion when the host takes W
page's completion
Completions of one flow in page order        Assertion when the host takes it
Every page can return to the ring            Liveness, and no deadlock
===========================================  ================================

A mutant that releases a completion on master 0's count alone fails the
release assertion in 212 states, so the check is not vacuous.

2.4 Left out
------------

The model leaves out payload bytes and offsets, header lines (a header is one
write), the group merge's arbitration order, the completion merge, and the
register block. AW and W are taken in one step, because their order changes
nothing that a slice sees. Two responses in one cycle are taken one after the
other. At most one error response occurs in a run, and the host's ring is a
set, so its return order is free. The page link threshold is scaled to one
page.

3 Context pipeline model
========================

3.1 Content
-----------

The model (``murphi/context_pipeline.m``) steps the context pipeline of the
Senigallia-RXC Design Specification, section 2.3, one clock cycle at a time,
with the cycle timing of its RTL (``rxc_flow_ctx``). It holds stages A, D and
U, the update register, the write-back registers W1 and W2, the context
table, the sweep and ``FLOW_INIT`` reads, and the page pops. The environment
chooses in every cycle between no lead beat, the lead beat of a segment
(flow, in or out of sequence, payload, last) and the last beat of the open
segment, and whether the sweep finds its flow idle. ``FLOW_INIT`` requests
arrive at any time.

The model takes the following timing from the RTL:

- The beat on which the header ends (the lead beat) reads the context. Header
  beats before it read and write nothing and would only add to the sweep's
  exclusions, so the model leaves them out.
- The macros are read at the edge that ends A and written from W1 at the edge
  that ends W1's cycle. A read at the edge of a write returns the old word,
  as the macro model does.
- The bypass is chosen in D against the last beat in U (whose state the
  update register holds in the next cycle), W1 and W2, newest first, and is
  registered into U.
- The sweep and ``FLOW_INIT`` read in every cycle with no lead beat in A. An
  init takes the slot while none is in D or U and no segment is open at the
  ingress. The sweep's pointer moves on only in its own slots.
- The sweep's and init's test is made in D and registered into U. It passes
  when their flow has no beat in A, D or U, no write-back in W1 or W2, no
  segment whose lead beat has left U and whose last beat has not, and no
  sweep or init in U. In U they act only when U's beat makes no write-back.
- A carry pops the next page only when more payload of the segment follows.
  A beat that fills the page exactly closes it, and the next beat with
  payload opens the next page.

Each copy of a context in flight carries one bit that says whether it still
equals the context of one-at-a-time processing, which the model keeps as its
reference. The reads and write-backs also carry the open flag, because the
sweep and ``FLOW_INIT`` decide on it, so a stale read that shows an open page
is caught even after the page has been closed.

3.2 Sizes
---------

The model has 2 flows, 2 pages, a page of 2 units, lead beats of 0 or 1 unit,
last beats of 1 or 2 units, segments of one or two beats and a segment limit
of 2. A lead beat is kept shorter than a page, as 32 bytes are shorter than
4,096.

3.3 Properties
--------------

Every lead beat in U, every later beat, every sweep close and every
``FLOW_INIT`` must see the reference context. A ``FLOW_INIT`` on a stale read
passes only when both the read and the reference show no open page. Pages are
never opened or closed twice, and a close is always of the flow's own open
page. A flow with nothing in flight has its reference context in the table.

3.4 Runs
--------

The runs of the pipeline model are listed below. ``context_pipeline`` is the
pipeline as built. The others change one rule back to an earlier form and
must find their counterexample. ``make model`` runs them all.

================================  ===============================  =========  ======
Run                               Result                           States     Time
================================  ===============================  =========  ======
``context_pipeline``              No error                         850,418    120 s
``pipeline_bypass``               Stale lead beat                  58,928     1 s
``pipeline_sweep_window``         Stale ``FLOW_INIT``              187,191    9 s
``pipeline_paused_segment``       Stale sweep close                352,286    18 s
``pipeline_operation_u``          Stale sweep close                669,663    64 s
================================  ===============================  =========  ======

``pipeline_bypass`` writes the macros from W2 and compares in U, with the sweep
off. ``pipeline_sweep_window`` makes the sweep's test in U.
``pipeline_paused_segment`` drops the exclusion of the segment in progress,
and ``pipeline_operation_u`` that of a sweep or init in U. Times were measured
on one thread.

3.5 Left out
------------

The sequence number, time stamp and idle timeout are not modeled as values.
The environment decides whether a segment is in sequence and whether the
sweep finds a flow idle. The data path behind U, credits and the room in the
side queue (taken as always there), ``CTRL.ENABLE`` (only as a pause between
beats), dropped segments, and the page queue's threshold are left out, and a
closed page is free again at once. The ingress holds back new segments while
an init is pending, which the model does not, so it allows more than the RTL.
With two flows the sweep returns to a flow every other slot, far sooner than
with 256.

4 Findings and decisions
========================

4.1 Findings
------------

The findings are listed below with their directed test cases in
``tests/cases``, which the slice testbench runs. Findings 1 to 3 were found
against the first text of the Senigallia-RXC Design Specification, section
2.3, which wrote the macros from W2, compared the bypass in U against U's
previous cycle, W1 and W2, and tested the sweep in step with U. Finding 4
was found against the RTL.

=====  ========================================  ========================================  ============================
No.    Case                                      Fix                                       Test
=====  ========================================  ========================================  ============================
1      A one-beat segment of flow 0 is in A in   The macros are written from W1 a cycle    ``model_bypass_gap.txt``
       cycle 1, nothing in cycles 2 and 3, and   earlier, and the bypass is chosen in D
       the next segment of flow 0 in cycle 4.    against U's last beat, W1 and W2. A lead
       Its read at the end of cycle 4 misses     beat three or more empty cycles after
       the write landing at the end of cycle 5,  the last beat of its flow reads the
       and in U at cycle 6 nothing matches, so   macro one edge or more after the write.
       the update is lost. A gap of three
       cycles fails too (the write lands at the
       edge of the read).
2      The same window for the sweep and         The test is made in D, where the          ``model_sweep_window.txt``
       ``FLOW_INIT``. A read latched one or two  flow's write-back is still in W1 or W2,
       edges before a write-back lands is        and registered into U.
       tested in U when the flow is in none of
       A, D, U, W1 and W2, so it acts on an
       old context and writes it back.
3      A segment's lead beat has passed U and    The sweep and ``FLOW_INIT`` pass over     ``model_paused_segment.txt``
       its last beat is not yet taken (the       the flow of a segment whose lead beat
       parser pauses or ``CTRL.ENABLE`` is       has left U and whose last beat has not.
       cleared). The flow is in no stage, its    An init also waits at the ingress for
       state lives only in the update register,  the open segment's end.
       and the sweep or ``FLOW_INIT`` acts on
       the table's old context.
4      ``FLOW_INIT`` of flow 0 reads in cycle 1  The sweep's and init's test also          ``model_init_sweep.txt``
       and the sweep, whose pointer is at flow   compares with a sweep or init in U.
       0, reads in cycle 2. In cycle 3 the init
       closes the page in U, while the sweep's
       test in D finds flow 0 in no stage,
       since U holds no beat. In cycle 4 the
       sweep acts on its read of cycle 2, which
       shows the page open, and closes it a
       second time. The sweep in cycle 1 and
       the init in cycle 2 fail the same way.
=====  ========================================  ========================================  ============================

Each case is part of a run of the slice testbench and prints its name and
error count. Each was also run against a copy of the RTL with its rule taken
out, with the results below.

=============================  ==================================  =====================================
Case (run)                     Rule taken out                      Result
=============================  ==================================  =====================================
``model_bypass_gap`` (errors)  none                                Passes. Gaps 0 to 3 were traced to
                                                                   U, W1, W2 and the macro read
``model_sweep_window`` (idle)  W1 and W2 in the sweep's test       Page completed early, bytes lost
``model_paused_segment``       Segment in progress in the test     Second completion of the full page
(idle, init)                                                       in both sweep cases. The init cases
                                                                   wait at the ingress and pass
``model_init_sweep`` (init)    Sweep or init in U in the test      Second completion at three phases
``model_exact_fill`` (idle)    none                                Passes
=============================  ==================================  =====================================

The RTL follows every fix. The Senigallia-RXC Design Specification, section
2.3, states fixes 1 to 3 but not yet fix 4 or that the test is made in D.
The first version of finding 1's fix in the model kept two more write-back
registers after W2. Writing from W1 and choosing the bypass in D took their
place instead. Finding 4 was seen in the RTL before its fix: the case
``model_init_sweep`` gave a second completion of the page at three phases
(two with reason IDLE after INIT, one with INIT after IDLE). The page
protocol model found no error at either size.

4.2 Decisions
-------------

The decisions taken while writing the models are listed below.

=====  ===========================================================================
No.    Decision
=====  ===========================================================================
1      The carry pops the next page only when more payload of the segment
       follows (bytes left in the beat, or a later beat). Otherwise an exact fill
       at a segment's end would open an empty page, and a later close would send
       a completion with no bytes and no headers (``model_exact_fill.txt``).
2      A pending completion keeps, for each master, the number of writes still
       unanswered when it reached the egress head, and each response of that
       master counts it down to zero. This equals comparing response counts with
       the issue counts recorded there, without a wrap of the counters.
3      A write's error is kept against the page of that write, from the master's
       in-order queue of pages, until the page's completion is released. All
       responses of the page arrive before that release, so the flag is complete.
4      Completions wait in a queue behind the egress head, so that later writes
       are issued while a completion waits for its responses.
=====  ===========================================================================

5 Reference model
=================

The reference model (``model/rxc_model.py``) follows the Senigallia-RXC
Interface Specification, sections 3 to 5. A ``Slice`` takes pages
(``add_page``), segments (``segment`` with flow, header length, sequence and
the segment's bytes), ticks (``advance``), ``flow_init``, write issues
(``issue`` on a master) and responses (``respond``, with an error flag). It
gives the writes (64-byte lines with strobes and their page), the memory image
(``memory_bytes``), the completions with every field of the record, and the
counters. A payload produces one write for each line of each segment, and a
header one for each line of its slot. ``choose_slice`` and ``Group`` give the
page hand-out rule of section 4. Idle time is counted in ticks without the
16-bit wrap of the time stamp.

The test suite has 28 cases: the design review cases (sixteen segments a page,
200 and 64-byte payloads of one flow, 101-byte payloads, an idle flow,
out-of-sequence segments, a page boundary, header errors, errors of the right
page), the release rule, the page hand-out and one case for each finding and
decision above. It runs in under a second.
