======================================
Senigallia-RXC Design Specification
======================================

Release 1.2. Steppings A0 (1.44 GHz) and B0 (1.5 GHz by ECO).

1 Design
========

Senigallia-RXC is the header-data split receive coalescer of a 2x400G
SmartNIC, built in ASAP7. The parser hashes flows to eight identical slices.
Each slice strips the header of every TCP segment, writes the payload into
the flow's 4 KB host page at its write offset, writes the header into a
128-byte slot of the page's header block, and issues 64-byte masked host
writes. A closed page produces a completion. The top merges the writes of
each group of four slices onto two 512-bit AXI4 write masters, merges the
completions onto one link, hands out free pages from one host ring per group,
holds the register port, and carries the 576-bit transmit bus through two
register stages. What is seen at the ports is given in the Senigallia-RXC
Interface Specification.

The block has two levels. The slice (``rxc_slice``) is hardened once and
placed eight times, and the top (``rxc_top``) holds the slices and its own
logic.

2 Slice
=======

2.1 Units
---------

The data flow runs north to south through the units listed below.

==================  ==========================================================
Unit                Job
==================  ==========================================================
``rxc_ingress``     Skid register, segment framing, header and payload byte
                    ranges of each beat, header checks, acceptance
``rxc_flow_ctx``    Flow contexts and page-fill descriptors, sequence check,
                    the same-flow update, page flips, idle sweep, flow init
``rxc_page_queue``  Eight prefetched pages in flip-flops
``rxc_rotate``      Rotation of the payload to the write offset, residue
``rxc_hdr_pack``    Header staging in 32 slots of 128 bytes
``rxc_egress``      Egress queue, 64-byte write assembly, response counting,
                    completion release
==================  ==========================================================

2.2 Memories
------------

Each slice holds the ten macros below, each behind an ``rxc_ram_*`` wrapper.

==================================  =====  ===================================
Macro                               Count  Content
==================================  =====  ===================================
``fakeregfile_128x64`` (1R1W)       2      Flow contexts, flows 0-127, 128-255
``fakeregfile_128x64`` (1R1W)       2      Page-fill descriptors, same split
``fakeram7_64x256`` (single port)   2      Header staging, 32-byte words
``fakeregfile_64x64`` (1R1W)        4      Egress queue, 256 bits wide
==================================  =====  ===================================

A flow context holds the expected sequence (32 bits), the page's byte count
(12 bits), the time stamp (16 bits), and the flags ``synced`` and ``open``. A
page-fill descriptor holds the page number (52 bits) and the page's segment
count (5 bits). A page never stays open at 4,096 bytes, so 12 bits of byte
count serve.

Two flip-flops a flow beside the macros count the wraps of the 16-bit tick
since the flow's time stamp was written, up to two. They advance for every
flow at once, so the idle test reads a flow's true age whenever the sweep
comes. A flow is idle for a timeout T when the tick less its stamp, modulo
2^16, is at least T, when the tick has wrapped twice, or when it has wrapped
once and the tick is not below the stamp.

2.3 Context pipeline
--------------------

The ingress holds a two-entry skid register loaded from the pins and a
frame register in which each beat's header and payload byte ranges are
worked out. A segment's context is read and updated at its lead beat, the
beat in which its header ends (its first beat for headers of up to 32
bytes). The header checks are decided in the ingress by then, so a dropped
segment never enters the context pipeline.

The context pipeline has no stall. Back-pressure acts only at the ingress.
It takes a beat from the pins while ``ctl_enable`` is set and the page queue
has room, and moves a taken beat into A when every unit behind it has room
for all beats in flight (by credit). The page room holds back one page for
each segment that has a beat taken and not yet past U, since a segment pops
at most one page in the six beats that the ingress and A to U hold. A
segment's first beat needs 4 pages beyond those held back and a later beat
one, so every pop finds a page and a taken beat never waits for one. The
room is kept as flags registered a cycle ahead, and ``in_tready`` picks one
of them by the current handshake. Beats already taken move on whatever
``ctl_enable`` is.

A beat moves through three stages, and a segment's state is written back
through two more:

- **A** (accept). On a segment's lead beat the flow index addresses both
  tables, whose macros are read at the end of the cycle.
- **D** (read). The macros drive their data, which is registered at the end of
  the cycle. The macro's clock-to-output (218 ps, 240 ps with its derate) is
  spent here and never in the loop. The bypass is chosen here.
- **U** (update). The running state of the beat's flow (byte count, page
  number, segment count, expected sequence, flags) is held in the update
  register. A lead beat loads it from the registered read, or by bypass, and
  later beats of the segment update it in place.
- **W1** and **W2** (write-back). A segment's last beat in U writes its state
  into W1, and the macros are written from W1 at the end of the next cycle.
  W2 holds W1's word for one more cycle, for the bypass alone.

The bypass serves the state that the macro read may have missed. A read at
the end of A sees every write made from W1 up to the cycle before. When a
lead beat is in D, its flow is compared with the last beat in U (a
back-to-back segment of one flow), with W1 and with W2. The newest match
wins, and with no match the registered read is used. A lead beat in A after
its flow has left W1 needs no bypass, because its read follows the write. Sweep and init write-backs pass through W1 and W2 in the same way.

The same-flow update is one cycle. In U the byte count, taken from the update
register or the bypass, is added to the beat's payload bytes in a 13-bit add.
Its carry (a sum of 4,096 or more) marks the page boundary. When more payload
of the segment follows, the carry selects the queue's head page as the next
page and pops the queue. A page filled to exactly 4,096 bytes at the end of a
segment is closed without a pop, so that no empty page is ever opened. The
sequence check (S against the expected sequence) and the open-page test act
on a lead beat in the same cycle. A page is closed in U by a carry, an
out-of-sequence lead beat, or the sixteenth segment's last beat, and a close
passes a completion request down the data pipeline behind the page's last
data.

The sweep uses the read port in cycles when A holds no lead beat. Its read
comes back in step with D, where its test is made and registered, and it
acts in U. It closes a page only when its flow is in none of A, D, U, W1 and
W2, has no beat in the skid or frame register, is not the flow of a segment
whose lead beat has passed U and whose last beat has not, is not the flow of
a sweep or init already in U, and U makes no write-back in that cycle. Otherwise it moves on and returns in its next
round. A ``FLOW_INIT`` request takes the sweep's place and waits for the same
conditions. The ingress holds back new segments while an init is pending and
lets it take its slot only when no segment is open, so an init of a flow
whose segment is paused between beats waits for that segment's end. ``ctl_ack`` is raised once the init has been written.
An init that meets a segment stopped by a cleared ``ENABLE``, with none of
its taken beats left, is refused instead: ``ctl_ack`` rises with bit 0 of
``ctl_rdata`` set, and the register block answers ``csr_error``.

2.4 Data path
-------------

The header of a segment occupies its first beats and needs no rotation:
byte ``b`` of the segment is byte ``b`` of the slot. Header staging is a
circular buffer of 32 slots of 128 bytes, taken at the lead beat and freed
when the egress takes the header's last line. Header words alternate between
the two macros along the whole header stream, and each slot records which
macro holds its first word. A one-word write buffer lets a read use a macro
while the write waits. Alternating header-only segments of 54 and 66 bytes
keep the staging fully busy at one beat a cycle. Each page close takes an
egress cycle and one of the completion release's four places, which it keeps
until the host has answered the writes ahead of it. The rate of header-only
segments therefore depends on the host's response latency when many pages
close together. With eight flows whose pages close every 16 segments of each,
the 54- and 66-byte load (800 segments on flows 0 to 7 in turn) runs from its
first beat to its last at 1,000 beats per 1,000 cycles when every write is
answered after 4 cycles, 968 after 16 and 931 after 32. With the slice
testbench's random latencies (4 to 20 cycles on master 0, 10 to 40 on
master 1) it runs at 917 to 943 over 16 seeds (run record, header-only rate
against response latency). A dropped segment's words are abandoned.

The payload is rotated by ``(o - H) mod 32`` bytes, where ``o`` is the flow's
byte count at the segment's start, in two stages (16 bytes, then bytes). The
rotation is the same on both sides of a page boundary, because 4,096 is a
multiple of 32. The residue of each beat completes the next half-line, and
the last residue of a segment is flushed at its end, so no segment's bytes
wait for another segment. Each 32-byte half-line with its byte mask enters the
egress queue.

2.5 Egress and completions
--------------------------

The egress queue uses 32 of the 64 rows of its macros, with the metadata
of each entry (page, line, byte range, pairing and flow) in flip-flops. The
egress issues at most one 64-byte write a cycle on ``wr_*``. It reads one
32-byte half-line of payload from its queue a cycle and merges the two
half-lines of one line into one write, so a full payload line takes two
cycles. Header lines come from staging at one a cycle.
Header lines and completion requests carry a tag, the number of half-lines
made before them, and leave in that order. A close for an out-of-sequence
segment leaves before the new segment's header, a ``FULL`` close after the
half-line that filled the page, and the others last, so a flow's completion
always passes the egress before any write of the flow's next page.

A completion records, for each master, how many writes are still
unanswered ahead of it, counting those that the host takes after it has
passed the egress, and is released when both counts reach zero. A slice has
at most 32 writes outstanding on each master. Each master keeps an in-order
queue of the flow of every outstanding write and of the number of
completions ahead of it, so an error response marks the completion of that
write's page alone.

3 Top
=====

The top's units are listed below.

=====================  =======================================================
Unit                   Job
=====================  =======================================================
``rxc_group_merge``    One allocator a group grants up to two different slices
                       a cycle, one to each master
``rxc_cpl_merge``      Round-robin merge of eight completion streams
``rxc_page_dist``      Hands each page of a ring to the emptiest slice
``rxc_csr``            Register port, its crossing to ``core_clk``, core
                       registers
``rxc_tx_pipe``        Two register stages on the transmit bus
``rxc_reset_sync``     Reset synchronizers
=====================  =======================================================

The group merge grants one candidate slice to each master a cycle ahead,
from the requests of the cycle before, and registers the grants. Each
master keeps the writes that it has taken in a queue of two 636-bit
entries, loaded through one clock gate for each 64-bit bank, and drives its
AW and W ports from the entries through one 2:1 multiplexer a bit. Each
host ready passes one multiplexer and lands in the selects of these
multiplexers, one register for every 32 bits of the port and one for the
queue's state. A select moves to the next entry in the cycle after its
channel's handshake and keeps its entry while the channel waits. Every
other use of the handshake, such as the queue's state, the clock gate
enables and the slices' ``wr_ready``, reads these registers, so no clock
gate enable and no register but the selects takes a host ready.

A write taken from a slice is offered on its master in the next cycle when
the queue is empty, and a master offers a new write in every cycle while
the host holds both readies high, unless a passed slice waits (see below). A grant is made whatever its master's
queue holds, because the queue learns of a handshake only one cycle after
it. A slice's ``wr_ready`` is its grant gated by the room of the queue, so a
grant that meets two held entries is withdrawn in its own cycle and the
slice keeps its write.

The grants follow a round that starts at a pointer. The first and the
second request in the round are granted, one on each master. The round of
the next grants starts where the pointer stands after the writes of the
current cycle, so the allocator forms them from its registers, the room and
the requests of that cycle. The round's start is chosen first, from the
registers and the room, and the requests meet a mask of the slices ahead of
each slice in the last few gates before the grant registers. The pointer
stays at the first granted slice when that grant was withdrawn, so a
withdrawn write keeps its turn, and else
moves past the last slice whose write was taken. A slice whose write was
just taken therefore comes late in the next round. If it is granted again
in the next cycle and then holds no write, its master takes none in that
cycle.

A master that has room and holds no grant in the current cycle still has
room in the next, whatever the host does, because the queue gains no write.
The first grant goes to such a master. Where neither or both masters are
sure of their room, it goes to the master that is expected to have room when
the grant arrives. That room follows the host readies of the current cycle,
which the allocator does not read, so it is taken from the allocator's
copies of the room in the current and the previous cycle:

- a master with room in both cycles, when the other has not, gets the first;
- else a master with room in the previous cycle alone gets it, which is
  right for a master that is held, always ready, or ready on alternate
  cycles;
- else the first changes masters every cycle, so a slice alone uses both.

The second grant goes to the other master. When the first grant is withdrawn
in a cycle in which the second grant's write is taken, the first slice has
been passed. It is then granted alone, on a master sure of its room if there
is one, until its write is taken, and the pointer then moves past the slice
that passed it, which has had its turn. Meanwhile the other master gets no
grant, so it can have no write to offer for one cycle, also in the second
cycle after the host releases a group whose masters it held full while a
passed slice waited. A second grant in that state would let the same slice
be passed again under a suited pattern of readies. The allocator reads the
room through its own copy of the queue's full flags, which adds no load to
``wr_ready`` and the clock gate enables.

These rules bound the wait under every pattern of host readies. No other
write of the group is taken before a passed slice's write, and that write is
taken at the latest in the cycle after the next one in which a master of the
group has room. The writes of slices that always request therefore follow
the round, except that a slice may pass the one just before it, and no
slice is passed twice in a round. With n such slices, at most n + 1 writes
of other slices of the group are taken between two writes of one slice.
A cycle in which a master has room and takes no write is followed by one
that takes a write, so between two writes of one slice there are at most
2n + 3 cycles in which a master of the group has room, which is 11 with
four slices.

A busy slice holds a write in every cycle, while every write is eventually
taken. Its share is counted over every 1,000 writes of the group, and its
wait between two of its writes at their AW handshakes on the host ports.
Over every ready pattern that the top bench drives (``fair_share``,
``fair_held``, ``fair_anti`` and the cyclic patterns of ``fair_cyclic``, with
two, three and four busy slices), each busy slice got within 0.8% of an
equal share (248 to 252 of 1,000 with four, 332 to 334 with three, 499 to
501 with two) and waited at most 9 cycles between two writes (runs
``ready_stall+fair_share+fair_held``, ``group+ready_rate+fair_anti`` and
``one_slice+lone_slice+fair_cyclic`` at commit 3614676).

The register block crosses a request to ``core_clk`` by a toggle handshake
through two-stage synchronizers and answers it after the core side has
applied it. Each reset is also synchronized into the other domain and read
there through one register of that domain's clock, and while either is
asserted both ends of the handshake are held cleared. A slice access cut by a
register reset keeps its group's control relay until the slice answers, and
only accesses to that group are refused meanwhile.

4 Clocks and modes
==================

The block has two clocks and two modes, listed below. The targets are at the
slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on cells and nets,
and 10% on the macros, which have only a typical timing view. Hold is also
checked at the fast corner.

=============  ======  ==========  =================  ==============  ========
Clock          Mode    Period      Setup uncertainty  Hold uncert.    Relation
=============  ======  ==========  =================  ==============  ========
``core_clk``   func    694.44 ps   20.9 ps (3%)       8 ps            --
``reg_clk``    func    4,000 ps    120 ps (3%)        8 ps            async
every clock    shift   5,000 ps    150 ps (3%)        8 ps            --
=============  ======  ==========  =================  ==============  ========

B0 raises ``core_clk`` to 1.5 GHz (666.67 ps, 20.0 ps of setup uncertainty).
The RTL is pipelined for 666.67 ps so that B0 needs only sizing, threshold
swaps and buffers.

``core_clk`` enters at the centre of the south edge and runs along the band
under the slices to each slice's clock pin and to the band's registers. The
top's tree is balanced against the slices' insertion delay as their timing
views give it. The macros' clock pins are on the register tree.

5 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain (``rxc_reset_sync``). The core reset then
reaches each slice and each unit of the band through a local reset stage,
cleared by the synchronizer and released one cycle after it. The logic
behind it uses the reset as a synchronous reset, because the library's scan
flip-flops have no asynchronous clear.

At the top every ready and valid port is gated by the reset stage of the
logic behind it, so that no port takes a transfer while its logic is in
reset. Inside a slice, whose reset is synchronous, each handshake output
comes from its own flip-flop, cleared at the first clock edge of the reset.
In test mode the synchronizers are bypassed, so the reset pins assert the
resets directly, and the local stages release one cycle after the pin.

The minimum reset length of 40 ns covers two ``reg_clk`` cycles of the
synchronizers in the register clock domain, the synchronizers of each reset
into the other domain, and the slices' own reset pipeline, with margin.

6 Scan
======

Every flip-flop but the synchronizers is replaced by its scan twin. The
chains are per clock domain. A slice has 20 chains of at most 1,000
flip-flops, stitched by location after the first global placement. The top
joins chain ``i`` of the eight slices in series between ``scan_in[i]`` and
``scan_out[i]`` (``i`` from 0 to 19), holds its own ``core_clk`` registers in
chains 20 to 29 and its ``reg_clk`` registers in chain 30. Clock gates take
``test_mode`` as their test enable. No chain ends on a synchronizer's first
stage. The scan order is written by the flow and is frozen for the ECO.

7 Power
=======

The static IR-drop limit of 2.5% a rail is shared as 0.5% in the slice and
2.0% in the top, since the drops of the two levels add. The macros are
counted at 1.2 mW for each 1R1W macro and 2 mW for each single-port macro,
which is 13.6 mW for the ten macros of a slice and 108.8 mW for the block.

The slice has M1 rails and M5 straps, and its supply pins are on M5. The top
adds an M6 and M7 mesh over the slices and an M8 and M9 mesh fed from bumps.
Each rail has its own bump grid at a 50 um pitch, and each bump is modelled
as several feed points on the M9 straps under its 16 um pad.

8 ECO
=====

A0 tapes out at 1.44 GHz. B0 is a script on A0's routed databases that raises
``core_clk`` to 1.5 GHz by resizing, threshold swaps, buffers and moved
standard cells. It touches at most 5% of the instances of each level and adds
at most 1%, keeps A0's clock-tree cells, their sizes and places, and leaves
function, floorplan, macros, pins, power grid and scan order as they are. One
slice ECO serves all eight placements.

9 Throughput
============

The rates below were measured by the testbenches with the write port or the
masters always ready: the sustained workload and the group in the sign-off
runs ``workload`` and ``group+ready_rate+fair_anti``, the short segments over
long windows of the runs ``short`` (slice) and ``lone_slice`` (top), at
commit 3614676.

=================================================  ==========================
Case                                               Rate
=================================================  ==========================
Sustained workload, one slice                      1000 beats per 1,000 cycles
Short segments, one slice at its own port          761 beats per 1,000 cycles
Short segments, one busy slice at the top          684 beats per 1,000 cycles
One busy group, four slices                        2000 writes per 1,000 cycles
Every slice busy with the sustained workload       942 beats per 1,000 cycles
                                                   per slice
=================================================  ==========================

The sustained workload draws header and payload lengths uniformly from 54
to 128 and from 512 to 1,460 bytes, uses 64 flows with no two consecutive
segments of one flow, and puts 1% of segments out of sequence. It is
measured over 4,000 cycles from 1,000 cycles after the first beat. The
short segments have 66-byte headers and 30-byte payloads, on 48 flows with
no two consecutive segments of one flow. At the slice they are measured
over 100,000 cycles of 40,000 segments (``+short_segments=40000
+window=100000``; the sign-off run's 800 cycles right after the start give
807), and at the top over 100,000 cycles of the both-ready phase of
``lone_slice`` (``+lone_window=100000``). They need more writes than beats,
so the slice's single write port sets their rate. The top is lower because
the group merge grants from the request of the cycle before, so each cycle
in which the slice holds no write also costs the next one. With every slice
busy the two masters of each group carry at most two writes a cycle, which
is less than four slices of the sustained workload need.

10 RTL freeze
=============

The RTL of both levels is frozen at commit ff182dd, the state that the first
full layout pass of both levels (clock trees, routing, GDS and sign-off runs)
was built from. Every later change to ``rtl/`` names, in its commit message,
the sign-off report line, review finding or failing test that needs it.

The Design Review lists the changes made since, with the findings and tests
that needed them (sections 4 to 7).
