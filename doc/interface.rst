==========================================
Senigallia-RXC Interface Specification
==========================================

1 Design
========

Senigallia-RXC is the receive coalescer of a 2x400G SmartNIC. It takes TCP
segments from the parser on eight 256-bit streams, one for each slice, and
writes their payloads into 4 KB host pages and their headers into header
slots. It then reports each closed page to the host on a completion link.
This document gives what is seen at the ports and registers of the block
(``rxc_top``) and of one slice (``rxc_slice``), with the rules that a bench
must check. Times are in cycles of ``core_clk`` unless a port is on
``reg_clk``.

2 Ports of rxc_top
==================

2.1 Clocks, resets and test
---------------------------

The block has two clocks, two resets and the scan ports listed below.

=================  ====  =====  ==============================================
Port               Dir   Width  Function
=================  ====  =====  ==============================================
``core_clk``       in    1      Core clock, 1.44 GHz (A0), 1.5 GHz (B0)
``core_rst_n``     in    1      Core reset, active low, asynchronous assert
``reg_clk``        in    1      Register port clock, 250 MHz, asynchronous
``reg_rst_n``      in    1      Register port reset, active low
``test_mode``      in    1      High in every scan mode, low in function
``scan_en``        in    1      High while scan chains shift
``scan_in``        in    31     Scan chain inputs
``scan_out``       out   31     Scan chain outputs
=================  ====  =====  ==============================================

Chains 0 to 19 run through the slices in series, from slice 0 to slice 7.
Chains 20 to 29 hold the top's ``core_clk`` registers and chain 30 its
``reg_clk`` registers. In function mode ``test_mode`` and ``scan_en`` must be
low.

2.2 Parser streams
------------------

Each slice has one AXI4-Stream input, with the prefix ``rx0_`` to ``rx7_``.

==============  ====  =====  =================================================
Port            Dir   Width  Function
==============  ====  =====  =================================================
``rxN_tdata``   in    256    Segment bytes, byte 0 in bits 7 to 0
``rxN_tkeep``   in    32     Valid bytes of the beat
``rxN_tuser``   in    64     Segment descriptor, read on the first beat
``rxN_tlast``   in    1      Last beat of the segment
``rxN_tvalid``  in    1      Beat valid
``rxN_tready``  out   1      Beat taken when valid and ready are both high
==============  ====  =====  =================================================

A segment is a sequence of beats that ends with ``tlast``. Every beat but the
last carries 32 bytes. The last carries 1 to 32 bytes, and its ``tkeep`` is a
run of ones from bit 0. The first beat's ``tuser`` gives the segment's
descriptor, as the following table shows. It is ignored on later beats.

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
7 to 0     flow         Flow index, 0 to 255
15 to 8    hdr_len      Header length in bytes, 0 to 255
47 to 16   seq          TCP sequence number of the first payload byte
63 to 48   (zero)       Must be zero
=========  ===========  ======================================================

The segment's first ``hdr_len`` bytes are its header and the rest is its
payload, of ``len - hdr_len`` bytes for a segment of ``len`` bytes.

2.3 Host write masters
----------------------

Four AXI4 write masters carry the host writes. Masters 0 and 1 serve slices
0 to 3 (group 0), and masters 2 and 3 serve slices 4 to 7 (group 1). The
ports of master N have the prefix ``hostN_``.

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
``awvalid``       out   1      Write address valid
``awready``       in    1      Write address ready
``awaddr``        out   64     Byte address of a 64-byte line, bits 5 to 0 zero
``awlen``         out   8      Always 0: one beat
``awsize``        out   3      Always 6: 64 bytes
``awburst``       out   2      Always 1: INCR
``awid``          out   3      Number of the slice that made the write
``wvalid``        out   1      Write data valid
``wready``        in    1      Write data ready
``wdata``         out   512    Line data, byte 0 in bits 7 to 0
``wstrb``         out   64     Bytes written; never all zero
``wlast``         out   1      Always 1
``bvalid``        in    1      Write response valid
``bready``        out   1      Write response ready
``bid``           in    3      Slice of the write that is answered
``bresp``         in    2      OKAY (0) or EXOKAY (1) pass, SLVERR (2) or DECERR (3) fail
================  ====  =====  ===============================================

The AW and W channels of one write are offered in the same cycle and may be
taken in different cycles. A master offers its next write only when both
channels of the last one have been taken. The host must return exactly one
response for each write, with the write's ``awid``. Responses with one ID
come back in the order of their writes on that master, as AXI4 requires.
``bready`` is high outside reset.

2.4 Completion link
-------------------

The completion link is a valid/ready channel of 128 bits.

=============  ====  =====  ==================================================
Port           Dir   Width  Function
=============  ====  =====  ==================================================
``cpl_valid``  out   1      Completion valid
``cpl_ready``  in    1      Completion taken when valid and ready are high
``cpl_data``   out   128    Completion record (section 5)
=============  ====  =====  ==================================================

Once ``cpl_valid`` is high it stays high, with ``cpl_data`` unchanged, until
the completion is taken. The page links and every valid/ready channel of a
slice follow the same rule.

2.5 Page links
--------------

Each group has one page link, fed from its own host ring.

===============  ====  =====  ================================================
Port             Dir   Width  Function
===============  ====  =====  ================================================
``pageN_valid``  in    1      A free page is offered
``pageN_ready``  out   1      The page is taken when valid and ready are high
``pageN_addr``   in    64     Byte address of a 4 KB page; bits 11 to 0 ignored
===============  ====  =====  ================================================

2.6 Transmit pass-through
-------------------------

The transmit bus is carried from the west edge to the east edge.

============  ====  =====  ===================================================
Port          Dir   Width  Function
============  ====  =====  ===================================================
``tx_in``     in    576    Transmit bus in
``tx_out``    out   576    ``tx_in`` of two ``core_clk`` cycles earlier
============  ====  =====  ===================================================

The bus passes exactly two register stages and has no reset.

2.7 Register port
-----------------

The register port runs on ``reg_clk``.

===============  ====  =====  ================================================
Port             Dir   Width  Function
===============  ====  =====  ================================================
``csr_req``      in    1      Access request, held until acknowledged
``csr_write``    in    1      High for a write, low for a read
``csr_addr``     in    12     Byte address; bits 1 and 0 must be zero
``csr_wdata``    in    32     Write data
``csr_ack``      out   1      One-cycle acknowledge that ends the access
``csr_rdata``    out   32     Read data, valid with ``csr_ack``
``csr_error``    out   1      The access failed, valid with ``csr_ack``
===============  ====  =====  ================================================

An access completes in the cycle in which ``csr_req`` and ``csr_ack`` are both
high. ``csr_write``, ``csr_addr`` and ``csr_wdata`` must stay unchanged while
``csr_req`` is high. The next access may be presented in the cycle after the
acknowledge. The block never raises ``csr_ack`` without a request, and
``csr_rdata`` is zero for writes and failed accesses.

A write to a core register takes effect in the core domain before its
acknowledge is raised, and exactly once. An access to an unmapped address, a
misaligned address, or a write to a read-only register fails with
``csr_error`` and changes nothing.

3 Segment processing
====================

3.1 Flow state
--------------

Each slice keeps the state of 256 flows. A flow is either *unsynced* or
*synced*, and a synced flow has an expected sequence number. A flow may have
one *open page*, with its page number (page address bits 63 to 12), its byte
count (0 to 4,096) and its segment count (0 to 16). After a core reset every
flow is unsynced with no open page.

3.2 Processing of one segment
-----------------------------

A segment of flow F with header length H, payload length L and sequence S is
processed in these steps.

1. If H is over 128, or over the segment's length, the segment is dropped.
   Nothing is written, the flow's state is unchanged, and the slice's
   ``DROPPED`` counter is incremented.
2. If F is synced and S differs from its expected sequence, the segment is
   out of sequence. The slice's ``OUT_OF_SEQUENCE`` counter is incremented and
   F's open page, if any, is closed with reason ``OUT_OF_SEQUENCE``.
3. If F has no open page, the next page is taken from the slice's queue and
   opened with byte and segment counts of zero.
4. The header goes to slot ``k`` of the open page's header block, where ``k``
   is the page's segment count, which is then incremented. A header of zero
   bytes writes nothing but still takes its slot.
5. The payload is written at the page's byte count, which advances by each
   byte. When a page holds 4,096 bytes it is closed with reason ``FULL``, and
   the next payload byte, if any, opens the next page from the queue.
6. At the segment's end, F becomes synced with an expected sequence of
   ``S + L`` (modulo 2^32). If F's open page then holds 16 segments, it is
   closed with reason ``SEGMENTS``.

Every page therefore holds at least one byte or one header when it is closed.
A segment of flow F that is accepted after another of flow F is processed
after it, including back to back in consecutive cycles.

3.3 Host addresses
------------------

Payload byte ``o`` of page P (0 <= o < 4,096) is written at byte address
``P * 4096 + o``. Each page has a header block of 16 slots of 128 bytes. With
``B = min(HDR_BITS, 20)``, header byte ``b`` of slot ``k`` of page P is written
at::

    {HDR_BASE[63:11+B], P[B-1:0], 11'b0} + k * 128 + b

so the block of page P is chosen by the low B bits of its page number. The
host must give out pages whose low B bits differ while they are in use, or
their header blocks overlap. Header byte ``b`` lies at offset ``b`` of its
slot, so a header of over 64 bytes uses two lines of its slot.

The header address is formed as each header line leaves the slice.
``HDR_BASE`` and ``HDR_BITS`` are therefore written only while ``ENABLE`` is
clear and no page is open.

3.4 Host writes
---------------

Each write covers one 64-byte line and has a strobe bit for each byte that it
carries. A write carries only payload bytes of one page or only header bytes
of one slot. A byte of a page, and a byte of a header slot, is written at most
once while the page is in use, so the writes of one page never overlap and
the order in which the host applies them is free.

3.5 Idle timeout
----------------

Each slice counts ticks of 16 cycles. A flow's time stamp is the tick of its
last segment. A dropped segment leaves the time stamp unchanged. When
``IDLE_TIMEOUT`` is not zero, a sweep visits the flows in turn in cycles in
which no segment starts, and closes the open page of a flow that has been
idle for at least ``IDLE_TIMEOUT`` ticks, with reason ``IDLE``. A flow that
has been idle for 65,536 ticks or more counts as idle for every value, however
long the sweep was kept away. The flow stays synced. The sweep leaves alone
any flow that has a segment or a state update in flight, beats taken and
still waiting in the slice included, and visits it again in its next round.
With segments of at least two beats, every flow is visited within 512
cycles.

3.6 Flow initialization
-----------------------

A write of flow F to a slice's ``FLOW_INIT`` register closes F's open page,
if any, with reason ``INIT``, and makes F unsynced. The write is acknowledged
after it has taken effect. A segment of F whose first beat was taken before
``csr_req`` rose is processed with the old state. One taken after
``csr_ack`` is processed with the new state. For one taken in between, either
outcome is allowed. The init waits for the end of every segment already
taken, so a parser that stops in mid-segment delays the acknowledge until the
segment ends. A segment stopped by a cleared ``ENABLE`` cannot end before
``ENABLE`` is set, which the register port cannot do while the write waits.
A write of ``FLOW_INIT`` to a slice that holds such a segment, with none of
its taken beats left to process, is therefore acknowledged with
``csr_error`` and has no effect, whatever the flow. Section 7.2 gives how a
register reset ends a wait at the register port.

3.7 Enable
----------

A slice takes beats only while ``CTRL.ENABLE`` is set. Its ``in_tready``
falls at the first clock edge at which ``ctl_enable`` is low, so at most the
beat of that edge is taken. Clearing ``ENABLE`` stops the stream at a beat
boundary, also inside a segment, and setting it resumes the stream where it
stopped. Beats taken before ``ENABLE`` was cleared are processed while it is
clear. Pages are taken from the page links whatever its value.

4 Pages and flow control
========================

Each slice holds up to 8 free pages in a queue, and holds back one of them
for each segment that has beats taken and not yet processed. A beat that
starts a segment is taken only in a cycle in which ``page_count``, less the
pages held back, is at least 4. A later beat of a segment is taken while at
least one page is left beyond those held back. A page is therefore always
there when a taken beat needs one, and a taken beat never waits for a page.
A group's page link hands each page to exactly one slice of the group: the
one that holds the fewest pages, and of those the lowest numbered, among the
slices whose queue is not full. Pages are taken in the order of the ring.
``pageN_ready`` is low while every slice of the group holds 8 pages.

A core reset discards every page that the block holds, free or open, and
every completion that it has not sent. The host must reclaim them.

5 Completions
=============

5.1 Record
----------

A completion reports one closed page. Its fields are listed below; unused
bits are zero.

==========  =========  =======================================================
Bits        Field      Meaning
==========  =========  =======================================================
51 to 0     page       Page number, page address bits 63 to 12
64 to 52    bytes      Payload bytes in the page, 0 to 4,096
69 to 65    segments   Headers in the page's header block, 0 to 16
77 to 70    flow       Flow index
80 to 78    slice      Slice number, 0 to 7
83 to 81    reason     0 FULL, 1 SEGMENTS, 2 OUT_OF_SEQUENCE, 3 IDLE, 4 INIT
84          error      A write of the page had an error response
127 to 85   (zero)
==========  =========  =======================================================

5.2 Release
-----------

A completion is sent only after every write of its page, payload and headers,
has been issued and answered by a write response. It carries the error flag
when one of those responses failed, and only then. Each failed response also
increments the slice's ``WRITE_ERRORS`` counter. A slice sends its
completions in the order in which their pages closed, so those of one flow
come in the order of the flow's pages. The order between slices is free.

6 Registers
===========

6.1 Map
-------

The registers are 32 bits wide and are listed below by byte address. The
first three are kept in the ``reg_clk`` domain and answer also during a core
reset. The others are kept in the core domain.

===============  ==================  ======  ========  =======================
Address          Name                Access  Reset     Content
===============  ==================  ======  ========  =======================
0x000            ID                  RO      52584331  Block identifier
0x004            SCRATCH             RW      0         Free for software
0x008            STATUS              RO      --        Bit 0: core domain in reset
0x100            CTRL                RW      0         Bit 0: ENABLE
0x104            HDR_BASE_LO         RW      0         HDR_BASE bits 31 to 11
0x108            HDR_BASE_HI         RW      0         Bits 63 to 32 of HDR_BASE
0x10C            HDR_BITS            RW      0         Bits 4 to 0
0x110            IDLE_TIMEOUT        RW      0         Bits 15 to 0, ticks; 0 is off
0x200 + 0x40*S   SEGMENTS            RO      0         Segments taken by slice S
0x204 + 0x40*S   DROPPED             RO      0         Segments dropped
0x208 + 0x40*S   OUT_OF_SEQUENCE     RO      0         Segments out of sequence
0x20C + 0x40*S   WRITE_ERRORS        RO      0         Failed write responses
0x210 + 0x40*S   COMPLETIONS         RO      0         Completions passed on
0x214 + 0x40*S   PAGES               RO      0         Bits 3 to 0: pages held
0x218 + 0x40*S   FLOW_INIT           WO      --        Bits 7 to 0: flow; reads 0
===============  ==================  ======  ========  =======================

Bits that the table does not name read as zero and ignore writes.
``HDR_BASE_LO`` holds ``HDR_BASE`` bits 31 to 11 in its bits 31 to 11, and its
bits 10 to 0 read as zero. The counters are 32 bits, wrap, and are cleared
only by a core reset. ``SEGMENTS`` counts every segment taken, dropped ones
too. ``SEGMENTS``, ``DROPPED`` and ``OUT_OF_SEQUENCE`` count a segment when its
first beat leaves the slice's ingress, which is later than that beat's
handshake while the slice's write port is stalled. ``COMPLETIONS`` counts the
completions that slice S has passed on to the top, and up to four of them may
still wait there for ``cpl_ready``.

7 Resets
========

7.1 Core reset
--------------

``core_rst_n`` alone clears the slices, the merges, the page distributors and
the core side of the register block, and returns the core registers to their
reset values. While the core domain is in reset, ``rxN_tready``,
``hostN_awvalid``, ``hostN_wvalid``, ``hostN_bready``, ``cpl_valid`` and
``pageN_ready`` are low. A register access during a core reset completes: an
access to a ``reg_clk`` register behaves as usual, and an access to a core
register is acknowledged with ``csr_error`` and has no effect.

``STATUS`` bit 0 and the error answer to core registers last for up to 4
``reg_clk`` cycles after ``core_rst_n`` rises. After the release each slice
sets every flow to unsynced, which takes 128 cycles, and then takes beats
again once it holds 4 pages and ``CTRL.ENABLE`` is set. The next beat taken
after a core reset starts a segment, so the parser restarts at a segment
boundary. Responses to writes issued before a core reset must never arrive
after it, so the host's write slaves, and the partners on the completion and
page links, must be reset with ``core_rst_n``.

7.2 Register port reset
-----------------------

``reg_rst_n`` alone clears the ``reg_clk`` side of the register block.
``csr_ack`` is low while it is asserted, and the core domain goes on with its
traffic and keeps its registers. An access that was in progress when
``reg_rst_n`` was asserted is not acknowledged. An access to a core register
that was in progress when ``core_rst_n`` was asserted is acknowledged with
``csr_error``. In both cases a write has taken effect at most once.

A slice register access that was in progress when ``reg_rst_n`` was asserted
still runs to its end in the slice, and its answer is dropped. Until then an
access to any slice of the same group is acknowledged with ``csr_error`` and
has no effect, and every other access is served as usual.

7.3 Minimum length and timing
-----------------------------

Each reset must be held low for at least 40 ns with both clocks running. The
two resets may be asserted and released in any order and at any time. An
access may be presented in the first ``reg_clk`` cycle after ``reg_rst_n``
rises, and beats may be offered in the first ``core_clk`` cycle after
``core_rst_n`` rises. They are taken once the block is ready.

8 Throughput
============

A slice takes one beat a cycle on the sustained workload, with its write
port always ready. In that workload header and payload lengths are drawn
uniformly from 54 to 128 and from 512 to 1,460 bytes, 64 flows are used with
no two consecutive segments of one flow, and 1% of segments are out of
sequence. The rate is measured over 4,000 cycles that start 1,000 cycles
after the first beat. Short segments of interleaved flows need more writes
than beats and run slower, at the rates measured in the specification. A
group carries at most two writes a cycle, one on each master, so four busy
slices of a group share that rate.

The slice parameter ``LANES`` is 4 or 8. At 4 a slice takes at most one beat
every other cycle, and the rates of this section halve.

9 Slice ports
=============

A slice (``rxc_slice``) has the ports below. They are seen by the slice's own
bench and by the top.

======================  ====  =====  =========================================
Port                    Dir   Width  Function
======================  ====  =====  =========================================
``core_clk``            in    1      Core clock
``core_rst_n``          in    1      Reset synchronous to ``core_clk``
``in_tdata``            in    256    Parser stream, as in 2.2
``in_tkeep``            in    32
``in_tuser``            in    64
``in_tlast``            in    1
``in_tvalid``           in    1
``in_tready``           out   1
``wr_valid``            out   1      A write is offered
``wr_ready``            in    1      The write is taken
``wr_master``           in    1      Master of the group that took it
``wr_addr``             out   58     Line address, byte address bits 63 to 6
``wr_data``             out   512    Line data
``wr_strb``             out   64     Bytes written
``wr_ack``              in    2      A response from master 0 or 1
``wr_err``              in    2      With ``wr_ack``, the response failed
``cpl_valid``           out   1      Completion, with the slice field zero
``cpl_ready``           in    1
``cpl_data``            out   128
``page_valid``          in    1      A free page
``page_ready``          out   1
``page_addr``           in    52     Page number
``page_count``          out   4      Pages held, 0 to 8
``ctl_enable``          in    1      ``CTRL.ENABLE``
``ctl_hdr_base``        in    53     ``HDR_BASE`` bits 63 to 11
``ctl_hdr_bits``        in    5      ``HDR_BITS``
``ctl_idle_timeout``    in    16     ``IDLE_TIMEOUT``
``ctl_req``             in    1      Slice register access
``ctl_write``           in    1
``ctl_addr``            in    4      Register index: byte offset in 6.1 / 4
``ctl_wdata``           in    32
``ctl_ack``             out   1
``ctl_rdata``           out   32     Read data; for a write, bit 0 set if refused
``test_mode``           in    1
``scan_en``             in    1
``scan_in``             in    20
``scan_out``            out   20
======================  ====  =====  =========================================

``wr_ack`` and ``wr_err`` carry at most one response a cycle from each
master, and a response comes at least one cycle after its write was taken. The ``ctl_`` access follows the rules of the register port in 2.7, on
``core_clk``, without an error output: the register block sends a slice only
the indices 0 to 6. A write that the slice refuses (a ``FLOW_INIT`` as in
3.6) is acknowledged with bit 0 of ``ctl_rdata`` set, which the register
block answers with ``csr_error``. ``page_ready`` is high while the slice holds fewer than 8
pages and is out of reset.

10 Ordering
===========

The cases in which requests meet on one address or resource resolve as
follows.

===========================================  ==================================
Case                                         Outcome
===========================================  ==================================
``FLOW_INIT`` of a flow against its traffic  As in 3.6
Two slices write one host line               Only if the host gave one page to
                                             two slices or header blocks
                                             overlap (3.3); the result is then
                                             undefined
Two writes of one slice to one line          Disjoint strobes; order free
Page hand-out to four slices                 As in 4: one slice, fewest pages
Completions of one slice                     In close order
Completions of different slices              Order free
Register access during a core reset          As in 7.1
Register access during a register reset      Not acknowledged
Slice access while a register reset's cut    ``csr_error`` if in the same
access still runs in the slice               group (7.2)
Two resets together                          Both domains cleared; first access
                                             after both releases completes
===========================================  ==================================
