=====================================
Run record: slice placement
=====================================

1 Result
========

The slice was placed at 1.44 GHz from its synthesized netlist, with the
outline derived from that netlist's area for 62% utilization (79.92 x
311.04 um at the last run), scan flip-flops swapped in after the floorplan
and 20 chains stitched after global placement. The runs that decided
something are listed below, with ideal clocks.

=====  ======================================================  ========  =========
Run    Change                                                  WNS (ps)  TNS (ns)
=====  ======================================================  ========  =========
1      First real netlist                                      -245.4    -12.9
2      Register block held in the south band by its pins       -159.4    -4.1
3      Outputs from flip-flops, inputs registered (RTL)        -54.4     -0.523
4      Budgets for the top's links and relays, chains in       +32.8     0
       columns ending at the south pins, setup repair
       after detailed placement, late selects split (RTL)
=====  ======================================================  ========  =========

Two changes were tried and reverted: a maximum fan-out of 24 before repair
(-159.2 ps, TNS -39.0 ns) and chains in vertical strips (-209.3 ps). A
repair after detailed placement first read +8.3 ps, but had used cells that
the flow bars, and a run in the shared folder then read -10.8 ps on a barred
delay cell at ``in_tdata[20]``. Barring them again before the repair gave
+34.2 ps, and +32.8 ps with the final write-port budgets.

2 Causes and fixes
==================

In run 2 the handshake outputs were gated by the reset pin, whose buffer
tree cost up to 209 ps on ``in_tready``, ``ctl_ack``, ``cpl_valid`` and
``page_ready``, and ``page_count``, ``ctl_enable`` and ``page_valid`` went
straight into deep logic. The RTL then drove every output from its own
flip-flop, cleared by the synchronous reset, and registered those inputs.
In run 3 the late page select of the flow-context loop drove 104 flops and
the sweep's tests ran through the read-slot choice. The RTL split them (both
candidate pages kept, per-bank sweep tests), and the flow ordered the chains
so that each starts and ends at the south pins rather than 300 um away.

The flow gate (``make check-flow-slice``) read -143.4 ps on an intermediate
placement and failed, since no pending row named it, and passes at run 4
with +34.2 ps.

3 Clock tree
============

Hanging each macro's clock pins directly on a leaf net clocked the macros
100 to 200 ps late, because each pin loads 25 fF, and took 6,500 to 9,400
hold buffers. Hanging them through a ``BUFx12f`` one level above the nearest
flip-flops' leaf put the macros at about 378 ps against the flip-flops' 360
to 380 ps. After the tree setup is +2.2 ps and hold +34.2 ps at the slow
corner, and hold +19.6 ps at the fast corner, with 446 clock buffers and
4,120 hold buffers.

4 Not checked
=============

Routing, extraction and sign-off timing were not run on this placement.
The clock slew, port-register skew and the hold margin of 20 ps are not yet
met or measured everywhere (the worst hold is +19.6 ps at the fast corner).
