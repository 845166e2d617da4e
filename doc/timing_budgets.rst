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
Port or pin buffer with its 5 fF load                    40 ps
Flip-flop setup                                          30 ps
Buffer tree to 128 loads (3 levels)                      75 ps
Buffer tree to 578 loads (4 levels)                      100 ps
Repeated wire on M6 and M7, per 100 um                   50 ps
=======================================================  =========

The distances come from the floorplan: an outline of 660 x 310 um, slices of
72 x 250 um on a pitch of 82 um in one row across the north, and the band
under them. The table gives the longest wire from a slice's pins to each
unit of the band.

============================================  ================  ============
Unit                                          Position          Longest wire
============================================  ================  ============
Top pins of the parser streams                above each slice  10 um
Group merge and page distributor of a group   middle of group   150 um
Completion merge                              centre            320 um
Register block                                east end          610 um
Reset copy of each slice and band unit        beside the unit   30 um
============================================  ================  ============

3 Top-level ports
=================

The top's port budgets are the specification's and are listed below with
the share that the top keeps for its own path to or from its registers.

=====================  ======  ========  =====================================
Ports                  Clock   Budget    Top's own path
=====================  ======  ========  =====================================
``rx*``                core    40%       Straight to the slice's pins (7%)
``host*``              core    55%       Master register to the pin (22%);
                                         ready to the write register's
                                         enable (31%)
``cpl_*``, ``page*``   core    45%       Output register to the pin; pin to
                                         the input queue
``tx_*``               core    50%       220 um of wire to or from the
                                         stage at one or two thirds of the
                                         width (24 to 34%)
``csr_*``              reg     40%       Register port block at the east end
other ports            core    40%       Test ports and scan chains
=====================  ======  ========  =====================================

Scan chain 30 and the register port are timed against ``reg_clk``. Both
resets are asynchronous in function and are bounded to one core period from
their pins to the synchronizers. In scan shift every clock runs at 5000 ps
and every port of the top has 40%.

4 Slice port budgets
====================

4.1 Derivation
--------------

For a slice output, the top's path runs from the slice's pin to a register
of the top, and the output delay is that path's estimate plus a margin of
about 10% of P for wire detours and repair. For a slice input, the path runs
from a register or pin of the top to the slice's pin, and the input delay is
its estimate plus the same margin. The slice keeps the rest of the period,
less its uncertainty. No path of the top starts at a slice's output and
ends at a slice's input in the same cycle.

The top's paths and their estimates are listed below.

=============================  =====================================================  ========  ========
Slice ports                    Top's path                                             Estimate  Budget
=============================  =====================================================  ========  ========
``in_*`` (in)                  Top pin at 40%, pin buffer, 10 um                      47%       50%
``in_tready`` (out)            10 um, pin buffer, top pin at 40%                      47%       50%
``wr_valid`` (out)             150 um, two-grant allocator for each state of the      44%       55%
                               masters, grant register
``wr_ready``, ``wr_master``    Grant registers, tree to the 636-bit selects, 150 um   37%       45%
(in)
``wr_addr``, ``wr_data``,      150 um, select by a grant register, second-entry OR,   26%       35%
``wr_strb`` (out)              write register
``wr_ack``, ``wr_err`` (in)    Response register, 150 um                              23%       35%
``cpl_valid``, ``cpl_data``    320 um, holding register                               31%       45%
(out)
``cpl_ready`` (in)             Holding register's empty flag, tree to the load        50%       60%
                               enables, reset copy, 320 um
``page_valid``, ``page_addr``  Offer and entry registers, two-way select, 150 um      37%       45%
(in)
``page_ready`` (out)           150 um, take, move, enable tree, queue registers       43%       55%
``page_count`` (out)           150 um, count and compare, target, move, enable        64%       75%
                               tree, queue registers
``ctl_*`` (in)                 Register block's registers, 610 um                     56%       65%
``ctl_ack``, ``ctl_rdata``     610 um, eight-way read select, read register           65%       75%
(out)
``core_rst_n`` (in)            One-stage reset copy beside the slice, 30 um           20%       30%
``test_mode``, ``scan_en``,    Adjacent slice's chain or top pin, 20 um               --        50%
``scan_in`` (in)
``scan_out`` (out)             20 um to the next slice's chain or top pin             --        60%
=============================  =====================================================  ========  ========

4.2 Write handshake
-------------------

The group merge registers its grants and its ready outputs, so no path runs
from one slice's ``wr_valid`` back to a slice's ``wr_ready`` in the same
cycle, and each side of the handshake is budgeted on its own. The table
shows how the period is shared on both paths.

==============================================================  ========  =====
Part                                                            Estimate  Share
==============================================================  ========  =====
Slice register to ``wr_valid`` (clock to output, pin buffer)    125 ps    45%
Top: 150 um, allocator (200 ps), grant register setup           305 ps    55%
Top: grant register, tree to the selects, 150 um to the slice   260 ps    45%
Slice: ``wr_ready`` pin to its registers                        204 ps    55%
==============================================================  ========  =====

On each path the capturing side's share includes its 3% of setup
uncertainty, and the two shares add up to the period. The first synthesis
of the slice takes 204 ps from ``wr_ready`` to the hold of its 640-bit write
register without wires, which its share of 55% (361 ps after the
uncertainty) covers.

4.3 Rules for the slice
-----------------------

The budgets above hold only if the slice drives ``page_count``, ``ctl_ack``
and ``ctl_rdata`` straight from registers, drives ``wr_valid`` from a
register through little logic, and takes ``ctl_*``, ``cpl_ready`` and
``wr_ready`` into registers or into their enables with little logic. ``ctl_enable`` in particular must be registered before it
reaches the acceptance of ``in_tready``, since the two budgets add up to
115% of the period.

``core_rst_n`` comes from a one-stage copy of the synchronized reset beside
each slice, so it arrives at about 20% of the period, with a budget of 30%.
The slice may gate an output with it through one or two gates only where
the output's budget is 55% or less (``wr_valid``, ``cpl_*``, ``page_ready``,
``in_tready``). ``page_count``, ``ctl_ack`` and ``ctl_rdata`` must come from
registers alone, since their budgets and the reset's add up to 105%.

``wr_ready`` should reach few registers, such as the select of a two-entry
output stage. The synthesis estimate of the first slice netlist, which uses
it to hold the 640-bit write register, takes about 390 ps from the pin with
wires, against the slice's 361 ps.

4.4 Scan shift
--------------

In scan shift every clock runs at 5000 ps. The slice's inputs then have 50%
and its outputs 60%, so a chain leaves one slice by 40% of the period and
reaches the next by 50%, with 10% for the top's wire between them. A top pin
at 40% reaches a slice at 50%, and a slice output at 40% reaches a top pin
with 20% to spare.
