=================================================
Run record: second pass, a clean route of the top
=================================================

1 Result
========

The top now routes with no router violation, extracts, and is repaired on
its extracted parasitics. It misses setup by 78.6 ps at the slow corner
(flow's final report), against -235.9 ps on the global-route estimate of
the first full pass, whose router stopped at 2,496 markers. Four changes
did it, each found from the run before it (sections 2 to 5). The slice's
outline follows the top's, so both levels were built again. The figures of
the tables come from ``make top-final`` at commit 2bf43bc (eight router
threads), unless a row names another run.

============================  ====================  ======================
Figure                        Slice                 Top
============================  ====================  ======================
Outline                       85.536 x 289.44 um    767.232 x 386.64 um
Placed setup (ideal clocks)   +33.5 ps              -31.1 ps
Setup after the tree          +2.8 ps               -78.0 ps
Overflow at global route      10 tracks             23 tracks
Router violations             0                     0
Final setup, extracted        +5.2 ps               -78.6 ps (TNS -53.8 ns)
Final hold, slow / fast       +23.1 / +8.5 ps       +33.8 / +4.3 ps
============================  ====================  ======================

The experiments ran in scratch copies of the project with seven router
threads; the build at commit 2bf43bc with eight gave the same figures as
the last of them (``-78.6 ps``, ``+33.8 ps``, ``+4.3 ps``).

2 Band depth
============

The router's markers of the first full pass lay under the group merges.
The global router's guides, counted on a 10 x 4 um grid against the tracks
of each layer, showed M4 and M6 full over the whole depth of the band
under both merges (x = 110 to 310 um and 470 to 690 um), and M6 over the
slices' south edges crowded up to 30 um into the slices. The merges' write
buses need more horizontal tracks than that stretch of band holds.

==============================  ===========  ============  =============
Band                            Overflow     Die > 100%    Setup at GRT
==============================  ===========  ============  =============
64.80 um (first full pass)      1,650        7.4%          -236.7 ps
86.40 um                        stopped      --            --
90.72 um, slice as before       28           5.1%          -120.5 ps
90.72 um, slice re-derived      73           4.7%          -137.3 ps
==============================  ===========  ============  =============

At 86.40 um global routing stopped: the router found no access point for
2,280 pins of one of the
slices' placement patterns; 64.80 and 90.72 um put the slices' pins on the
top's tracks alike, and 90.72 um was kept. The slice's outline follows the
top's aspect (85.536 x 289.44 um); on that outline, with the short pins
of the time, its static drop passes at 0.417% (VDD) and 0.443% (VSS)
against 0.5% (``signoff run --only ir`` on that scratch build).

A trial that placed the host pins in the order of the slice pins behind
them, spread evenly over their stretch, was dropped: at a band of 64.80 um
it raised the global route's overflow from 1,650 to 5,504 tracks.

3 Slice pin length
==================

With the deeper band detailed routing stopped at 1,128 markers, all on M6
and V6 along the slices' south and north edges (384 end-of-line keep-out,
273 shorts, 148 cut spacing on V6). The slice's pins were 0.037 um (M3)
and 0.084 um (M5) long, so only one M6 track crossed an M5 pin and the
vias of neighbouring pins met on it; the router's clean-up command left
1,203 and warned that 262 slice pins had no wire ending inside them. With
0.3 um pins (``set_pin_length`` before the pin placer) the top's detailed
routing ended with 3 markers at two host pins in the scratch run and with
0 in the next.

4 North margin fence
====================

In that run ``rx0_tready`` missed by 334 ps after the clock tree. Timing-
driven global placement had put a buffer between the gate of the output
and its pin, and the fence, which followed the output back one level, held
the buffer and left the gate; its net from the slice was then buffered
through the band. Following every input back four levels then missed by
343 ps on ``rx7_tready``: it also pulled the buffers of the link's reset
copy, which comes from the band, into the margin, and the 300 um across
the slice were left without repeaters. The fence now follows only the
inputs that lead to a slice's pin. After the tree the worst path is then
-78.0 ps, a host ready input.

5 Repair after routing
======================

The routed top read -145.9 ps on extracted parasitics, with 39 pins at or
over their slew or load limits. One round of the router's repair on the
extracted layout brought it to -75.2 ps and 0 such pins; a second round was
undone for too little gain. The final report reads -78.6 ps.

The worst paths left run from ``host*_wready`` into the group merges' skid
flags and the enables of their output banks' clock gates. Each port delay
counts from the mean clock arrival (about 545 ps) and shares no clock path
with the capture register, so on-chip variation takes about 80 ps; the
inputs also carry two hold buffers (72 ps), since the input's hold delay is
0 and the capturing registers clock up to 20 ps after the mean. The clock
gates clock about 150 ps before the mean and have 70 ps of setup. Registers
of the top's core clock lie from 524 to 569 ps at the slow corner.

6 Static IR drop of the top
===========================

Run with ``signoff run --only ir`` on the routed top of the first full pass
at the new sign-off version, the slices no longer read a drop; the top's
own cells under the group merges read 3.84% (VDD) and 2.85% (VSS) against
2.0%. The drop rose from about 1.8% next to a bump to 3.8% at the south
edge, and varied by under 0.3% between cells within 3 um, so the mesh
above the rails carried most of it. M8 carries no signal; with its straps
at 25 um for each rail, the bumps kept on each rail's 50 um grid, the
scratch run of section 3 (same grid, and the bump feed points regenerated
from its DEF) read::

    PASS drop/VDD 1.9206 % (at most 2), 13.4 mV at clkbuf_leaf_1__16410_ (159.138, 41.85)
    PASS drop/VSS 1.7567 % (at most 2), 12.3 mV at clkbuf_leaf_2__16449_ (170.694, 39.42)

``make check-ir-sum`` on the two levels' reports reads::

    first full pass (sign-off 1.6d)        second pass, scratch builds
    FAIL VDD 0.51343 + 3.84000 = 4.35343   PASS VDD 0.41686 + 1.92060 = 2.33746
    FAIL VSS 0.53414 + 2.85090 = 3.38504   PASS VSS 0.44329 + 1.75670 = 2.19999

against 2.5%.
The routed top of commit 2bf43bc has the same grid but other cells; its own
sign-off run had not been made when this record was written.

7 Checks run on the layouts of commit 2bf43bc
=============================================

The floorplan check passes at both levels (slice utilization 59.3% placed,
62.4% with the planned clock and hold buffers; widest channel 7.776 um).
The flow gate passes on both placed and routed levels; the top's gate
lists setup -31.1 ps after placement, and -77.0 ps setup and -2.4 ps hold
after routing, as open. The early sign-off, the scan shift simulation and
the SLVT share pass on both placed levels, and equivalence of both routed
netlists and the transmit stage check (576 of 576 bits) on the routed ones. ``signoff run --only placement``, tried
again at sign-off version 1.6d on the routed top of the first full pass,
still stops in OpenROAD's ``check_placement`` with the same vector range
error.

8 Sign-off of the slice of the second pass
==========================================

``signoff run`` on the slice of commit 2bf43bc, whole::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 41 pins over; worst rebuffer1828/A 0.3707 ns (at most 0.32)
          fail slew/shift/SS: 41 pins over; worst rebuffer1828/A 0.3707 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row rxc_slice:ir: remove the row
    SIGNOFF FAIL rxc_slice (not signed off): 27 passed; failed: ir, electrical;
          not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, DRC, gate-level simulation and mutants among
them. Setup +9.1 ps, hold +9.8 ps, power 142.8 mW, die 24,758 um2. The
static drop passes: 0.469% on VDD (clkbuf_6_9__f_core_clk) and 0.448% on
VSS (clkbuf_6_10__f_core_clk) against 0.5%, and the stale row was removed
after the run. The slew misses are new and are listed.
