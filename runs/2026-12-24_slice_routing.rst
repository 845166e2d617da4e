=====================================
Run record: slice routing and sign-off
=====================================

1 Result
========

The slice was taken from placement through its clock tree, global and
detailed routing, fill, extraction and GDS, and the sign-off command was run
once on the result. The slice is not signed off.

=================  =========  ========  ===================  =========  =====
Stage              WNS (ps)   TNS (ps)  Hold slow/fast (ps)  Overflow   DRC
=================  =========  ========  ===================  =========  =====
Placement          +36.2      0         --                   --         --
Clock tree         -1.1       -1.1      +24.1 / +19.8        --         --
Global route       -4.0       -10.2     +21.8 / +7.8         17         --
Detailed route     --         --        --                   --         0
Final, extracted   +19.3      0         +11.0 / +5.2         --         0
Sign-off           +24.6      --        +4.7                 --         --
=================  =========  ========  ===================  =========  =====

The standard cells take 11,605 um2 and the die 24,686 um2 (79.92 x
308.88 um). Sign-off reads 143 mW on the bench's workload.

2 Cause and fix
===============

On the first floorplan global routing overflowed by 19,154 to 22,372 tracks,
with setup at -182 ps. The congestion map showed the channel between the
header staging (south-west) and the egress queue (south-east): 36 um wide, it
had to carry the egress datapath to the south pins and about 1,500 header
macro pins. Layer adjustments, a region and a blockage at the channel's mouth
all still overflowed. The header staging was moved to the east edge in the
north half, and the context and page-fill macros now share the west column
(Floorplan and Scan Plan, section 2.2). Four M4 spacing markers at the joints
of stacked macros were removed by a 0.096 um gap between them. Setup repair
at global routing keeps 15 ps in hand, since a run without it ended at
-7.8 ps on the parser inputs.

3 Sign-off
==========

The run ended ``SIGNOFF FAIL rxc_slice (not signed off): 25 passed; failed:
structure, ir, electrical, record``. The failing lines were:

::

    fail unread_input: 41 unread inputs not listed under [[allow]] what =
         "unread_input": ctl_wdata[10], ctl_wdata[11], ... and 36 more
    fail drop/VDD: 0.94971 % (at most 0.5), 6.65 mV at
         u_egress.g_queue[0].u_queue.u_macro (4.18, 30.24)
    fail drop/VSS: 0.87286 % (at most 0.5), 6.11 mV
    fail slew/func/SS: 46 pins over; worst load_slew14322/A 0.4657 ns
         (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between:
         in_tvalid
    error run: runs/signoff.csv has no row for rxc_slice

Timing (setup, hold, clocks), routing, DRC, LVS, equivalence with the
synthesized netlist and the RTL, crossings, gate-level simulation, coverage
and mutants passed. The slew misses are all on the ``scan_en`` buffer tree:
the layout tool's timer reads 71 to 178 ps on those pins, where OpenROAD and
sign-off read 433 to 497 ps, so the flow's repair does not see them. The IR
drop is at the egress queue's column, and the slice's grid has not been
studied for it. The top has not been placed against the routed slice's
abstract, and the hold margin at the fast corner (+5.2 ps) is thin.
