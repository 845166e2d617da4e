====================================
Senigallia-RXC Integration Notes
====================================

1 Design
========

Senigallia-RXC (``rxc_top``) is delivered as one hard block in ASAP7 that
holds eight placements of the hardened slice (``rxc_slice``). Its ports,
registers and behaviour are given in the Senigallia-RXC Interface
Specification. This document lists what chip integration must provide and
what it can rely on. The block is not signed off yet, and the views listed in
section 5 are not all built.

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

4 Power
=======

The block's static IR-drop share is 2.5% a rail, split as 0.5% inside each
slice and 2.0% in the top's grid. The top's grid ends in an M8 and M9 mesh
meant to be fed from bumps on a 50 um grid for each rail. The macros are
counted at 1.2 mW for each of the 64 two-port register files and 2 mW for
each of the 16 single-port SRAMs, 108.8 mW in all. Sign-off feeds each
rail at five points on the M9 strap under each bump pad. The measured drops
are given in the README with the run that made them.

5 Hand-off views
================

``make handoff`` builds both levels and collects their views into
``build/handoff/<level>/``, with a list of checksums (``SHA256SUMS``). The
files are listed below. None of them is signed off yet.

=================================  ============================  =====================================
View                               File                          Source
=================================  ============================  =====================================
GDS                                ``<level>.gds``               Merged, the slices' and cells' GDS in
                                                                 the top's; the memories are empty
Abstract                           ``<level>.lef``               Routed layout, with pin openings
Timing views                       ``<level>_SS/TT/FF.lib``      Routed and extracted, one corner a
                                                                 session, no driving cells
Netlist                            ``<level>.v``                 Routed, with fill and taps
Parasitics                         ``<level>.spef``              The flow's extraction
DEF                                ``<level>.def``               Routed layout
Constraints                        ``<level>_func.sdc``,         Committed, by mode
                                   ``<level>_shift.sdc``
Register map                       Interface Specification, 6    Committed
=================================  ============================  =====================================
