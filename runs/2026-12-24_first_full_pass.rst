=================================================
Run record: first full pass of both levels
=================================================

1 Result
========

Both levels were taken from synthesis to GDS and abstract views, and the
sign-off command was run whole on each. The slice passes every check but its
IR drop, which is 0.51% and 0.53% against 0.5%. The top reaches GDS with
2,496 router violations left and misses setup at its ports, and its
sign-off run fails (section 4). Neither level is signed off.

==========================  ====================  ======================
Figure                      Slice                 Top
==========================  ====================  ======================
Outline                     82.08 x 300.24 um     739.584 x 371.52 um
Standard cells, synthesis   60,138                27,984
Setup, sign-off (SS)        +18.9 ps              -206.3 ps
Hold, sign-off              +8.9 ps               +9.4 ps
Router violations           0                     2,496
Power, bench workload       142.9 mW              1,222.5 mW (slices in)
Static IR drop              0.513% / 0.534%       36.6% / 31.6%
Checks passed               27                    16
==========================  ====================  ======================

2 Slice
=======

The first sign-off run of the routed slice failed on four checks. The
fixes below were each run through the whole flow and a new sign-off run.

================================  ============================  ================================
Sign-off line                     Cause                         Fix
================================  ============================  ================================
41 unread inputs not listed       Descriptor bits 63 to 48,     Listed with reasons under
                                  FLOW_INIT's upper bits and    [[allow]]
                                  test_mode are not read
drop/VDD 0.94971 % at the         The egress queue's M4 bars    Three more M5 pairs over the
egress queue's macros             met two strap pairs           west column, one by the east
                                                                edge (0.44% in a trial)
slew/func/SS: 46 pins over,       The timer gives a constant    Repair with the case analysis
0.4657 ns on the scan_en tree     net no slew, so repair left   lifted and a 35% slew margin
                                  the tree as it was            (20% left 12 pins 1.6 ps over)
port_buffers: in_tvalid           Setup repair removed its      Every input gets a held buffer
                                  input buffer                  after placement
================================  ============================  ================================

The top's band grew from 45.36 to 64.80 um (section 3), and the slice's
outline, which follows the top's aspect, became 82.08 x 300.24 um. On that
outline the drop rose again to 0.512% and 0.552%, at a macro's clock buffer
in the top row, whose rail has no vias to the straps. The macros' clock
buffers are now held four rows inside the die. The last run reads::

    FAIL  ir           0 of 2 items passed, 1002 s
          fail drop/VDD: 0.51343 % (at most 0.5), 3.59 mV at clkbuf_6_13__f_core_clk (68.364, 20.25)
          fail drop/VSS: 0.53414 % (at most 0.5), 3.74 mV at macro_clock_buffer_u_hdr_pack_g_bank_0__u_stage_u_macro (46.224, 299.7)
    SIGNOFF FAIL rxc_slice (not signed off): 27 passed; failed: ir, record

Both worst points are strong clock buffers, one between two strap pairs
and one in the fourth row from the edge, which the legalizer moved back up.
The record check failed only on a pending row that the run's own record
(``runs/signoff.csv``, written with ``--record``) made stale. The routed
netlist proves equal to the RTL in 14 s.

3 Top
=====

3.1 Routing
-----------

The top had only been placed before. Its first global routing stopped
because the slice's abstract covered its pins with the obstruction of every
layer (``DRT-0073``, 6,600 pins without an access point). Openings are now
cut around each pin of the abstract. Global routing then failed in the band:

::

    [WARNING GRT-1285] 5262 nets must cross the edge of the area from (121.4, 0.0)
    to (189.8, 45.6) um, but at these settings the router counts 4413 tracks across it

The band was raised to 64.80 um and a strip of 4.32 um under the slices'
halo was cleared of rows for the slices' south pins. Global routing still
reported 9.7% of the die over 100%, and twelve iterations of detailed
routing left 110,532 violations, 78,000 of them under group 0's merge and
28,000 under group 1's. The placement density of the top was then lowered
from 0.60 to 0.35, which spreads the merges over their regions. The table
gives the two runs.

========================  =================  =================
Figure                    Density 0.60       Density 0.35
========================  =================  =================
Placed setup (ideal)      -337.1 ps          +3.2 ps
Setup after the tree      -356.8 ps          -41.1 ps
Die over 100% at GRT      9.7%               7.4%
Congestion overflow       111,254            1,650
Router violations         110,532            2,496
========================  =================  =================

3.2 Timing
----------

The top's port paths lose about 10% of the clock's insertion delay to
on-chip variation, because each port delay counts from a register near the
mean clock arrival and shares no clock path with the port's register. The
top's registers are balanced against the slices' registers, about 600 ps
from the clock pin (the slice's own tree is 380 ps at SS), so about 60 ps
goes there. The clock gates of the group merges' output banks sit about
100 ps before their flip-flops, so the host ready inputs that enable them
missed setup by up to 53 ps after the tree. An RTL change that replaced
those gates by an enable at every flip-flop was tried and reverted: it read
-79.6 ps and -161 ns after the tree, since the ready then reached 1,272
multiplexers through two buffer levels.

The stream ready outputs were buffered through the band by repair, so the
path from a slice's ``in_tready`` to its ``rxN_tready`` crossed the slice
twice (-254 to -518 ps in four runs). The fenced gates and their nets are
now held in the north margin. One such path, of slice 6, still came out at
-337 ps at density 0.60, from buffers that global placement added before
the fence.

A trial that moved the transmit stages into the channels, with the bus on
M6 over the slices, was dropped: the rows added beside the slices drew
stray band cells, and the run had other changes that could not be told
apart.

4 Sign-off of the top
=====================

The run was started whole on the routed top at 06:14. Sixteen checks
passed (lock, size, design, equivalence, grid, RTL match, bench, coverage,
macros, corners, power, clocks, exceptions, constrained, SDC and mutants,
26 of 30 and 15 of 20). The DRC deck took 8,255 s, most of the run. The
failing checks read:

::

    FAIL  structure    4 of 6 items passed
          fail constant_output: 84 constant outputs not listed under [[allow]]
          fail unread_input: 32 unread inputs not listed under [[allow]]
    ERROR placement    3 of 4 items passed
          error legal: check_placement gave no verdict
    FAIL  crossings    9 of 10 items passed
          fail reset/core_rst_n: core_rst_n to u_cpl_reset_sync.stage: stage 1 of 2
          (u_cpl_reset_sync.stage) must feed one flip-flop of its own clock and nothing else
    FAIL  parasitics   0 of 3 items passed
          fail SS: 1 of 81915 loaded nets have no or partial parasitics: net16635
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 144 pins over; worst load_slew32484/A 0.6594 ns (at most 0.32)
    FAIL  slack        43 of 48 items passed
          fail setup/func/SS: -0.20631 ns, host2_wready to
          u_group_merge1.gen_master[0].gen_bank[2].u_gate.u_icg/ENA; 1776 of 23731 endpoints miss
          fail output_setup/func/SS: -0.13409 ns; 593 of 3336 endpoints miss
          fail removal/shift/FF: -0.001955 ns, core_rst_n to u_core_reset_sync.stage[0]
    FAIL  lvs          5 of 7 items passed
          fail shorts: 376 shorts
          fail opens: 1 of 81973 nets open: net16635
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 36.582 % (at most 2), 256 mV at u_slice3
          fail drop/VSS: 31.585 % (at most 2), 221 mV at u_slice5
    FAIL  routing      2 of 40 items passed
    FAIL  gatesim      0 of 20 items passed
          fail synth/test=workload,seed=1: ... [csr_protocol] csr_ack without a request
    FAIL  drc          3 of 12 items passed, 8255 s
          fail M2.S.6 corner spacing, e.g. at (588.81, 20.38) and (653.50, 19.23)
          fail M3.S.6 corner spacing, e.g. at (167.39, 22.55)
    SIGNOFF FAIL rxc_top: 16 passed; failed: gatesim, structure, crossings,
          placement, routing, ir, drc, lvs, parasitics, slack, electrical,
          levels, record

Structure failed on the top's fixed burst fields and unused response and
page offset bits, which are now listed with their reasons. Crossings failed
because the synthesized test bypass of each reset synchronizer keeps a
consensus term on the raw pin, through which the raw reset reaches the
local reset stages; those are now listed as such. Gate-level simulation
started from random flip-flop states and the bench checked the register
port before the power-on reset; the bench now starts that check after it.
Run alone, structure, crossings and gate-level simulation (20 of 20) pass.
The placement check is a fault of the check: OpenROAD's check_placement
stops with a vector range error on the top's rows, which stop beside the
slices. The rest is the congested band: the one open net, 376 shorts, 38
failing rule items, the DRC deck's corner spacing markers on M2 and M3 (the three places
that the report excerpt gives lie in the band, 19 to 23 um above the south
edge), the slew misses on
its repair buffers and the setup misses of section 3.2. The run reads the
top's power as 1,222.5 mW at the bench workload, with each slice's own
142.9 mW in it.

The IR drop is read from the check's own node voltages. Each slice's
142.9 mW enters at mid-height of each of its M5 pins, 8 um from the nearest
M6 strap of the top, so the slices' nodes read 0.444 V. The top's own cells
read at worst 0.673 V on VDD (3.85%) and 0.020 V on VSS (2.86%), both over
the top's 2.0%.

5 Project checks and what was not checked
==========================================

The transmit bus check passes on the routed top (576 of 576 bits through
exactly two register stages). Flat timing and the port register clocks
across the levels need the routed top's parasitics, which extraction
refuses because of its router faults, so both fail on the missing input.
Run on the global-route estimate of the routed top, flat timing reads
-233.3 ps setup at SS and -7.7 ps hold at FF in the functional mode, and
+487.1 ps setup in scan shift, and 4,466 port registers at SS lie more than
30 ps from the flat mean clock arrival (worst -62.4 ps, the group merges'
output banks). The IR drop of the two levels added fails on the top's own
figure. The hand-off views of the top lack the SPEF for the same reason as
flat timing. The IR drop of the two levels added was not run in that session; it ran
on the next rebuild (run record of the second pass).
