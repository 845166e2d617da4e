==================================
Senigallia-RXC Timing Budgets
==================================

1 Design
========

Senigallia-RXC is timed at two levels. The top (``rxc_top``) holds eight
copies of the hardened slice (``rxc_slice``) and its own logic in the band
along the south edge. Every port of either level has an input or output
delay, given as a share of the period of its clock and measured from the
mean clock arrival at the level's registers. The top's port budgets are the
specification's. The slice's budgets are derived here from what the top
spends between its own registers or pins and the slice's pins, so that a
slice that meets its budgets leaves the top a path that fits in its share.

The budgets hold in the functional mode at 1.44 GHz (``core_clk`` period
P = 694.44 ps) and are kept as shares of P, so that they follow the period
of the ECO (666.67 ps). Both levels take 3% of the period as setup
uncertainty, 8 ps as hold uncertainty and 5% of on-chip variation on cells
and nets, and every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF. Every ``-min`` delay is zero.

2 Planning figures
==================

The estimates below use the figures in the following table, at the SS
corner (0.63 V, 100 C). The cell delays are those that the first
synthesis of the top reports for the same cells.

=======================================================  =========
Item                                                     Delay
=======================================================  =========
Flip-flop clock to output, DFFHQN with its inverter      85 ps
One gate level                                           25 ps
Port or pin driver with its 5 fF load                    40 ps
Flip-flop setup                                          30 ps
Buffer tree to 32 to 64 loads (2 levels)                 50 ps
Repeated wire on M6 and M7, per 100 um                   50 ps
=======================================================  =========

The distances come from the floorplan: an outline of about 722 x 361 um,
slices of 79.920 x 308.880 um on a pitch of 87.696 um in one row across the
north, and the band of 45.36 um under them. Slice k spans 14.256 + 87.696k
to 94.176 + 87.696k um, and its south pins may lie anywhere along that
edge. The table gives the longest wire from a slice's pins to each unit
that it meets, as the horizontal distance from the far end of the farthest
slice of the group to the far edge of the unit's region, plus 25 um down
into the band.

=======================================  =========================  ============
Unit                                     Position                   Longest wire
=======================================  =========================  ============
Top pins of the parser streams           above each slice           10 um
Link of each slice (reset copy,          under its own slice        50 um
completion stage, page count)
Group merge                              0.25 and 0.75 of the       270 um
                                         width, 140 um wide
Page distributor                         0.13 and 0.87 of the       300 um
                                         width, 24 um wide
Control relay                            0.44 and 0.58 of the       340 um
                                         width, 20 um wide
=======================================  =========================  ============

The group merge's region is wide enough for a bank register to stand
above either end of the group, so its figure is taken from slice 0's west
end to the region's east edge. The control relays stand between their group
and the register block, so that neither hop of the control port is over
about 340 um. These figures are longer than the hops of section 3, which
are measured along the band between regions, because they run to the far
end of a slice's edge and down into the band.

3 Top-level ports
=================

The top's port budgets are the specification's and are listed below with
the share that the top keeps for its own path to or from its registers.

=====================  ======  ========  =====================================
Ports                  Clock   Budget    Top's own path
=====================  ======  ========  =====================================
``rx*``                core    40%       Straight to the slice's pins (7%),
                                         ``tready`` through the link's reset
                                         gate
``host*``              core    55%       Port select register, tree of 64
                                         loads, 2:1 multiplexer and pin
                                         (29%); ready through one
                                         multiplexer to the select
                                         registers (17%)
``cpl_*``, ``page*``   core    45%       Output register to the pin; pin to
                                         the input queue
``tx_*``               core    50%       About 70 um of wire to or from
                                         the stage at 0.09 or 0.91 of the
                                         width (10 to 15%)
``csr_*``              reg     40%       Register port block at the east end
other ports            core    40%       Test ports and scan chains
=====================  ======  ========  =====================================

Scan chain 30 and the register port are timed against ``reg_clk``. Both
resets are asynchronous in function and are bounded to one core period from
their pins to the synchronizers. In scan shift every clock runs at 5000 ps
and every port of the top has 40%.

Inside the top, every path between registers of the band crosses at most
about 340 um, except the transmit bus between its two stages (about 630 um,
a whole period, +16.7 ps at SS in the fourth pass's routed top at A0 and
+5.1 ps after the B0 ECO), measured along the band between the near edge of one region
and the far edge of the other. The completion and page count of each slice
are registered in its link, right under the slice, before they cross to
the completion merge and the page distributor. The control port reaches
each group through a relay between the group and the register block, which
holds the broadcast registers, answers the block one cycle after the
slice's acknowledge and forwards the slice's read data with it. The group
merges give each 64-bit bank its own copy of the grant registers, and each
32 bits of a host port its own copy of the port select. The table below
gives the longest hop of each of these paths.

=========================================  ==========  =======================
Path                                       Hop         Registers at the ends
=========================================  ==========  =======================
Link of slice 0 to completion merge        324 um      Link stage, merge input
Link of slice 3 to page distributor 0      251 um      Link count, distributor
Register block to relay of group 0         340 um      Block fields, relay
Relay of group 0 to slice 0                295 um      Relay, slice pins
Relay of group 1 to slice 7                297 um      Relay, slice pins
Slice 3 to group merge 0                   106 um      Slice, merge banks
First to second transmit stage             630 um      Stage registers
=========================================  ==========  =======================

4 Slice port budgets
====================

4.1 Derivation
--------------

Every port of the slice meets a register of the top within one period. For
a slice input, the top's path runs from that register, or from the top's
pin, to the slice's pin and ends in the driver of the pin. For a slice
output, it runs from the slice's pin to the top's register and ends with the
register's setup. The budget is the estimate of that path plus a margin for
wire detours, placement and repair, which is about 10% of P wherever the
period allows it. The slice keeps the rest of the period, less its 3% of
uncertainty. The top registers every signal that it passes between a slice
and a unit of the band, so no path of the top runs from a slice's output to
a slice's input in one cycle.

The top's paths, their estimates and the budgets are listed below. The
estimate and the budget are shares of P, and the last column gives what
the slice keeps for its own path between the pin and its register.

=============================  =============================================  ========  ========  ========
Slice ports                    Top's path                                     Estimate  Budget    Slice
=============================  =============================================  ========  ========  ========
``in_*`` (in)                  Top pin at 40%, input buffer, 10 um            46.5%     50%       327 ps
``in_tready`` (out)            10 um, reset gate of the link, output          50.1%     55%       292 ps
                               buffer, top pin at 40%
``core_rst_n`` (in)            Reset copy in the link, 50 um                  21.6%     30%       465 ps
``wr_ready``, ``wr_master``    Grant register of the merge, two gates with    44.6%     45%       361 ps
(in)                           the queue's room for ``wr_ready``, 270 um
``wr_valid`` (out)             270 um, allocator of six gate levels, grant    45.4%     55%       292 ps
                               register
``wr_addr``, ``wr_data``,      270 um, AND-OR by a grant copy, entry          31.0%     45%       361 ps
``wr_strb`` (out)              register
``wr_ack``, ``wr_err`` (in)    Response register of the merge, 270 um         37.4%     45%       361 ps
``cpl_valid``, ``cpl_data``,   50 um, next-state select, completion stage or  11.5%     25%       500 ps
``page_count`` (out)           count register of the link
``cpl_ready`` (in)             Empty flag of the link's stage, reset gate,    25.2%     35%       431 ps
                               50 um
``page_valid`` (in)            Offer register of the distributor, 300 um      39.6%     50%       326 ps
``page_addr`` (in)             Read select register, tree to the 52 selects,  50.4%     60%       257 ps
                               AND-OR, 300 um
``page_ready`` (out)           300 um, take AND-OR, ready compare, select,    47.5%     55%       292 ps
                               ready register
``ctl_*`` (in)                 Relay register, 340 um                         42.5%     55%       292 ps
``ctl_ack``, ``ctl_rdata``     340 um, answer AND-OR, tree to the 32 read     46.8%     55%       292 ps
(out)                          enables, enable select, relay register
``test_mode``, ``scan_en``,    Adjacent slice's chain or top pin, 20 um       --        50%       --
``scan_in`` (in)
``scan_out`` (out)             20 um to the next slice's chain or top pin     --        60%       --
=============================  =============================================  ========  ========  ========

The parser stream and ``in_tready`` keep margins of 3.5% and 4.9% only.
Their top path is pinned, since the top's stream pins stand right above the
slice's, and the specification fixes the 40% at the top's pins.
``wr_ready`` keeps 0.4% only, since the room of the merge's queue gates it
with the registered host ready. The slice's own path from the pin is
shorter than its budget allows for: in top synthesis at commit 00f323f
(``make synth-top``) the path arrives at 308 ps, and the slice's timing
view requires it by 409.5 ps.

4.2 Write handshake
-------------------

The group merge registers its grants, and a slice's ``wr_ready`` is its
grant gated by the room of the master's queue, which is read from
registers. No path runs from one slice's ``wr_valid`` back to a slice's
``wr_ready`` in the same cycle, and each side of the handshake is budgeted
on its own. The table shows how the period is shared on both paths.

==============================================================  ========  =====
Part                                                            Estimate  Share
==============================================================  ========  =====
Slice register to ``wr_valid`` (clock to output, pin driver)    125 ps    45%
Top: 270 um, allocator (150 ps), grant register setup           315 ps    55%
Top: grant register, two gates, 270 um to the slice             310 ps    45%
Slice: ``wr_ready`` pin to its registers                        204 ps    55%
==============================================================  ========  =====

On each path the capturing side's share includes its 3% of setup
uncertainty, and the two shares add up to the period. The first synthesis
of the slice takes 204 ps from ``wr_ready`` to the hold of its 640-bit write
register without wires, which its 361 ps cover only if the register stands
near the south pins.

4.3 Rules for the slice
-----------------------

The budgets above hold only if the slice keeps to the following rules.

* ``in_tready``, ``wr_valid``, ``page_ready``, ``ctl_ack`` and ``ctl_rdata``
  come from registers through one or two gates, since the slice keeps
  292 ps for them.
* ``ctl_*`` inputs go into registers by the south pins before any decode,
  and ``page_addr`` into one register stage or straight into the page
  queue's entries with no more than a select in front of them.
* ``wr_ready`` reaches few registers, such as the select of a two-entry
  output stage by the south pins.
* No output is gated with the ``core_rst_n`` pin. The reset arrives at 30%,
  and with an output budget of 55% that leaves 83 ps for the gate and the
  wires across the slice. The top already gates the stream's ready with the
  same reset copy, and its link holds ``cpl_ready`` low while that copy is
  asserted.

4.4 Scan shift
--------------

In scan shift every clock runs at 5000 ps. The slice's inputs then have 50%
and its outputs 60%, so a chain leaves one slice by 40% of the period and
reaches the next by 50%, with 10% for the top's wire between them. A top pin
at 40% reaches a slice at 50%, and a slice output at 40% reaches a top pin
with 20% to spare.

5 Clock insertion
=================

5.1 Budget
----------

Port delays count from the mean clock arrival of the level's registers, and
the constraints apply their 5% of on-chip variation to the clock paths as
well. An input's external delay rides on the late arrival of the reference
register while the capturing register is clocked early, and an output's
launch is late while its external delay rides on the early arrival, with no
common path credited between them. Every port path therefore loses about
10% of the insertion delay L in setup, and the same in hold, where the
inputs make it up with hold buffers whose delay the same paths then carry
in setup.

The port budgets of sections 3 and 4.1 leave about 10% of the period
beyond their estimates for wire detours, placement and repair (69 ps at
1.44 GHz, 67 ps at 1.5 GHz). The budget below keeps the loss within about
two thirds of that at the top and under half of it in the slice. The top's
insertion counts from ``core_clk`` to its registers and includes the
slices' own trees, since the top's registers are balanced against the
slices' registers. The tree is frozen for the ECO to 1.5 GHz, so the
budget holds for both periods, and the ports' skew from the mean (up to
30 ps) comes on top of it.

==================  ===========  =============  ==============================
Level               Insertion    Loss (10%)     Share
==================  ===========  =============  ==============================
Slice               250 ps       25 ps          The slice's own tree
Top                 450 ps       45 ps          200 ps from ``core_clk`` to
                                                the slices' clock pins, and
                                                the slice's tree
==================  ===========  =============  ==============================

At FF the trees are about 0.65 times as long. The registers of each level
are to stay within 30 ps of its mean, which the tree builder's skew limit
aims at and the sign-off's check of the port registers holds.

5.2 Trees
---------

Both trees are built of SLVT buffers (``BUFx12f``, ``BUFx16f`` and
``BUFx24``), and the clock wires are estimated on the layers they are
routed on, M5 in the slice and M6 and M7 at the top. Each macro of the
slice takes its clock from an SLVT ``BUFx12f`` of its own, hung one level
above the leaf of the nearest flip-flop. The tree builder clusters the
sinks and sizes the buffers by their load, within its skew limit of 30 ps.
The clock gates are the library's RVT ``ICGx1``.

The SLVT tree costs the slice its share of static drop by a hair (0.510%
on VSS against 0.5%). An LVT tree passes the drop (0.470%) at 286.5 ps of
insertion, over the budget, and with its timing views the top's global
routing overflowed by 973 to 2,039 tracks against 23 (run record of the
third pass), so the SLVT tree stands and the drop is open.

5.3 Figures
-----------

The table below gives the registers' insertion (midway between early and
late), its spread and the worst port slack in the flow's final report of
each level, on extracted parasitics. The figures before the change are
those of commit 2bf43bc, whose trees were of RVT buffers, and those after
it come from the layouts of the third pass (run record of the third pass),
whose top has the changed group merge.

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
Slice insertion, SS (spread)       325.3 ps (34.6)     234.2 ps (22.2)
Slice insertion, FF (spread)       186.2 ps (27.7)     154.5 ps (16.7)
Slice input setup slack, SS        +5.2 ps             +30.2 ps
Slice input hold slack, FF         +8.5 ps             +18.3 ps
Top insertion, SS (spread)         505.3 ps (43.7)     434.1 ps (45.5)
Top insertion, FF (spread)         317.8 ps (27.4)     296.5 ps (44.6)
Top input setup slack, SS          -78.6 ps            -21.7 ps
Top output setup slack, SS         -63.6 ps            -16.6 ps
Top input hold slack, FF           +4.3 ps             +9.2 ps
=================================  ==================  ==================

The top's spread of 45.5 ps at SS is over the 30 ps that the tree builder
aims at. The tree is balanced at its stage, and the routed clock wires put
the east half of the band about 30 ps after the west half (run record of
the third pass). This is open, and it is the larger part of the top's
remaining setup misses.
