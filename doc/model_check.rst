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

The model (``murphi/context_pipeline.m``) holds stages A, D and U, the
update register, the write-back stages W1 and W2, the context table (read at
the edge that ends A, written from W2, a read of a word written at the same
edge returning the old word, as the macro model does), the sweep's read in
cycles with no first beat in A and its test in step with U, ``FLOW_INIT`` in
the sweep's place, and the page pops. The environment chooses in every cycle
between no beat, a first beat (flow, in or out of sequence, payload, last) and
the second beat of the open segment, and whether the sweep finds its flow idle.

Each copy of a context in flight carries one bit that says whether it still
equals the context of one-at-a-time processing, which the model keeps as its
reference. A stale copy is an error when it is used, so no context data is
duplicated in the state.

3.2 Sizes
---------

The model has 2 flows, 2 pages, a page of 2 units, first beats of 0 or 1 unit,
second beats of 1 or 2 units, segments of one or two beats and a segment
limit of 2. A first beat is kept shorter than a page, as 32 bytes are shorter
than 4,096.

3.3 Properties
--------------

Every first beat in U, every later beat, every sweep close and every
``FLOW_INIT`` must see the reference context. Pages are never opened or closed
twice, and a close is always of the flow's own open page. A flow with nothing
in flight has its reference context in the table.

3.4 Runs
--------

The runs of the pipeline model are listed below. The last three take the
model as the specification first stated it and must find their
counterexample.

===============================  ========================  =========  ======
Run                              Result                    States     Time
===============================  ========================  =========  ======
``context_pipeline``             No error                  1,392,160  66 s
``pipeline_bypass``              Stale first beat          6,853      0 s
``pipeline_sweep_window``        Stale sweep close         3,237      0 s
``pipeline_paused_segment``      Stale sweep close         1,429      0 s
===============================  ========================  =========  ======

3.5 Left out
------------

The sequence number, time stamp and idle timeout are not modeled as values.
The environment decides whether a segment is in sequence and whether the sweep
finds a flow idle. The data path behind U, credits, ``CTRL.ENABLE`` (only as a
pause between beats), and the page queue's threshold are left out, and a
closed page is free again at once.

4 Findings and decisions
========================

4.1 Findings
------------

The findings are listed below with their directed test cases in
``tests/cases``. Each needs a change in the Senigallia-RXC Design
Specification, section 2.3.

=====  ========================================  ========================================  ===========================
No.    Case                                      Fix                                       Status
=====  ========================================  ========================================  ===========================
1      A one-beat segment of flow 0 is in A in   Keep two more write-back registers, W3    Fixed in the model;
       cycle 1, nothing in cycles 2 and 3, and   and W4, holding what W2 wrote in the      specification and RTL to
       the next segment of flow 0 in cycle 4.    last two cycles, and compare the first    follow
       Its read at the end of cycle 4 misses     beat in U with U's previous cycle, W1,
       the write landing at the end of cycle 5,  W2, W3 and W4, newest first. One extra
       and in U at cycle 6 nothing matches, so   register is not enough (three empty
       the update is lost. A gap of three        cycles then fail).
       cycles fails too (the write lands at the  (``model_bypass_gap.txt``)
       edge of the read).
2      The same window for the sweep. A read     The sweep and ``FLOW_INIT`` also pass     Fixed in the model;
       latched one or two edges before a         over a flow in W3 or W4.                  specification and RTL to
       write-back lands is tested when the flow  (``model_sweep_window.txt``)              follow
       is in none of A, D, U, W1, W2, so the
       sweep can close a page on an old
       context and write it back.
3      A segment's first beat has passed U and   The sweep and ``FLOW_INIT`` also pass     Fixed in the model;
       its last beat is not yet taken (the       over the flow of the segment in           specification and RTL to
       parser pauses or ``CTRL.ENABLE`` is       progress, from its first beat in A until  follow
       cleared). The flow is in no stage, its    its last beat has left U.
       state lives only in the update register,  (``model_paused_segment.txt``)
       and the sweep or ``FLOW_INIT`` acts on
       the table's old context. An init is then
       overwritten by the segment's write-back
       after its acknowledge, and the sweep can
       close a page that the segment's carry
       closed already.
=====  ========================================  ========================================  ===========================

The page protocol model found no error at either size.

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
