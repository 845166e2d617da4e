====================================
Senigallia-RXC Integration Notes
====================================

1 Design
========

Senigallia-RXC (``rxc_top``) is delivered as one hard block in ASAP7 that
holds eight placements of the hardened slice (``rxc_slice``). Its ports,
registers and behaviour are given in the Senigallia-RXC Interface
Specification. This document lists what chip integration must provide and
what it can rely on. Which checks the block has passed is stated in the
project's README with the run that gave each figure.

2 Clocks and resets
===================

The block takes the two clocks below. They are asynchronous to each other,
and every path between them passes a synchronizer inside the block.

=============  ===============  =======================================
Clock          Frequency        Pin
=============  ===============  =======================================
``core_clk``   1.44 GHz (A0)    South edge, centre
``reg_clk``    250 MHz          East edge, beside the register port
=============  ===============  =======================================

Each reset is active low and is synchronized inside the block, so it may be
asserted and released at any time. Each must stay low for at least 40 ns with
both clocks running. ``core_rst_n`` must also reset the host's AXI4 write
slaves and the partners on the completion and page links, because a write
response that arrives after a core reset for a write issued before it would
be counted against new writes (Interface Specification, section 7.1).

In test mode (``test_mode`` high) the reset synchronizers are bypassed and
the reset pins assert the resets directly. ``scan_en`` shifts the 31 chains
of section 2.1 of the Interface Specification, at 200 MHz on both clocks.

3 Port timing
=============

Every port is timed against the mean clock arrival at the block's own
registers, with the input and output delays below as a share of the period of
the port's clock. The block was built for a driver of ``BUFx4_ASAP7_75t_R``
and a load of 5 fF on every port.

=========================  =================  ===========  ==================================
Interface                  Edge               Clock        Budget outside the block
=========================  =================  ===========  ==================================
Parser streams ``rx*``     North              core         40% in and out
Host masters ``host*``     South              core         55% in and out
Completions ``cpl_*``      South              core         45% in and out
Page links ``page*``       South              core         45% in and out
Transmit ``tx_*``          West in, east out  core         50% in and out
Register port ``csr_*``    East               reg          40% in and out
Test ports                 South              core, reg    40% in and out
=========================  =================  ===========  ==================================

``tx_out`` carries ``tx_in`` of exactly two ``core_clk`` cycles earlier.
The transmit schedule may rely on that latency.

4 Pins by edge
==============

The pins follow the data flow. The top's outline is 767.232 x 386.64 um,
with the eight slices in one row along the north and the top's logic in a
band along the south edge.

=====================================  =====  ============================================
Pins                                   Edge   Place
=====================================  =====  ============================================
``rxN_*`` (parser streams)             North  Right above slice N
``host0_*``, ``host1_*``               South  Under group 0's merge, each master in 70 um,
                                              in the order of its write word, the
                                              handshake and response pins in the middle
``host2_*``, ``host3_*``               South  Under group 1's merge, likewise
``page0_*``, ``page1_*``               South  Beside each group's page distributor
``cpl_*``                              South  West of the centre
``core_clk``                           South  Centre
``core_rst_n`` and the test ports      South  The rest of the south edge
``tx_in``                              West   Band height (0 to 90.72 um)
``tx_out``                             East   Band height
``csr_*``, ``reg_clk``, ``reg_rst_n``  East   Above ``tx_out``
=====================================  =====  ============================================

Pins lie on M3 and M5 on the north and south edges and on M4 and M6 on the
west and east edges. The block routes up to M7; M8 and M9 carry only its
power mesh.

5 Slice
=======

The slice (``rxc_slice``) is placed eight times in the top and is not an
integration unit of its own. Its abstract and timing views are handed over
with the top's for timing the top in hierarchy. Its ports were closed to the
budgets below, counted like the top's from the mean clock arrival at its
registers, as a share of the ``core_clk`` period.

======================================================  ========  =======
Ports                                                   Input     Output
======================================================  ========  =======
``in_*`` stream from the parser                         50%       55%
``wr_valid``                                            \         55%
``wr_addr``, ``wr_data``, ``wr_strb``                   \         45%
``wr_ready``, ``wr_master``, ``wr_ack``, ``wr_err``     45%       \
``cpl_valid``, ``cpl_data``, ``page_count``             \         25%
``cpl_ready``                                           35%       \
``page_valid``                                          50%       \
``page_addr``                                           60%       \
``page_ready``                                          \         55%
``ctl_*``                                               55%       55%
``core_rst_n``                                          30%       \
``test_mode``, ``scan_en``, ``scan_in``                 50%       \
``scan_out``                                            \         60%
======================================================  ========  =======

6 Power
=======

The block's static IR-drop share is 2.5% a rail, split as 0.5% inside each
slice and 2.0% in the top's grid. The top's grid ends in an M8 and M9 mesh
of 2.0 um straps, the rails alternating every 5 um, meant to be fed from
bumps of 16 um on a 50 um grid for each rail: VSS bumps at x = 5 + 50i,
y = 5 + 50j um and VDD bumps at x = 30 + 50i, y = 20 + 50j um from the
die's origin (120 VDD and 128 VSS bumps on the die of 767.232 by
386.640 um). The slices draw about 1.15 W of the block's 1.26 W at the
workload (A0). The macros are counted at 1.2 mW for each of the 64 two-port
register files and 2 mW for each of the 16 single-port SRAMs, 108.8 mW in
all. Sign-off feeds each rail at five points on the M9 strap under each
bump pad. The slice's abstract describes each of its M5 supply straps as
one rectangle for each rail that it crosses (0.54 um), so that a parent's
static-drop analysis takes the slice's current along the strap rather
than at its middle; the top's own abstract writes its M9 supply straps the
same way, one rectangle for each 0.54 um of rail pitch. The measured drops are given in the README with the
run that made them.

7 A0 closing and B0 stepping
============================

The A0 top is the layout flow's routed top after a closing ECO at A0's
own period (694.44 ps): the same rounds as B0's below, with the same
settings, which time the extracted wires afresh and fix what the flow's
repairs, pricing the wires apart from the final extraction, left a few ps
short at sign-off. Its views come from ``build/a0/rxc_top``. The slice
needs none.

B0 raises ``core_clk`` to 1.5 GHz (666.67 ps, 20.0 ps of setup
uncertainty) by a timing ECO on A0's routed databases (the slice's and the
closed top's). It resizes cells,
swaps their threshold voltage, adds buffers and moves standard cells, at
most 5% of each level's instances touched and 1% added in each round. It
keeps A0's function, floorplan and outline, macros, pins and pin order,
power grid, clock tree (cells, sizes and places) and scan order, so the
integration of A0 serves B0 unchanged except for the clock and the port
budgets, which stay the same shares of the shorter period. One slice ECO
serves all eight placements. The change counts of each round are given in
the project's run records.

Each B0 round extracts its layout from the DEF as sign-off does and reads
its setup slack with sign-off's timer as well as with the layout flow's;
a round that loses slack by sign-off's reading is not kept. Sign-off's
reading also proposes the moves and sizes of cells on the paths that it
fails, and the rounds move cells of failing paths (the top's first round
moved 323 cells in the eleventh pass), so the B0 top's placement differs
from A0's in those cells; its clock tree, pins and outline do not. The B0
top's repair also aims 30 ps further on group merge 1's host outputs,
whose budgets the flat check takes from a reference register in group
merge 0. The flow's own extraction and timer read the same layout
otherwise: long wires up to
19 ps earlier on one 150 um hop, and port budgets some 55 ps apart on the
host data outputs, since they price the reference register's clock from
its early rather than its late arrival. Timing of the hand-off views
should therefore extract the DEF afresh and resolve the port budgets as
sign-off does (section 3).

8 Hand-off views
================

``make handoff`` builds both levels of both steppings and collects their
views into ``build/handoff/<stepping>/<level>/`` (``a0`` and ``b0``), with a
list of checksums (``SHA256SUMS``). The files are listed below.

=================================  ============================  =====================================
View                               File                          Source
=================================  ============================  =====================================
GDS                                ``<level>.gds``               Merged, the slices' and cells' GDS in
                                                                 the top's; the memories are empty
Abstract                           ``<level>.lef``               Routed layout, with pin openings
Timing views                       ``<level>_SS/TT/FF.lib``      Routed and extracted, one corner a
                                                                 session, no driving cells
Netlist                            ``<level>.v``                 Routed, with fill and taps
Parasitics                         ``<level>.spef``              The flow's extraction (section 7)
DEF                                ``<level>.def``               Routed layout
Constraints                        ``<level>_func.sdc``,         Committed, by mode, with the
                                   ``<level>_shift.sdc``         stepping's period set ahead
Register map                       Interface Specification, 6    Committed
=================================  ============================  =====================================

The constraints count port delays from the mean clock arrival with a
helper of the sign-off tool (``at_mean_arrival``), which a timer outside
the project must provide or replace by a fixed latency.
