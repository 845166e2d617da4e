=====================================================
Run record: sixth pass, the top's grid and its closing
=====================================================

1 Result
========

The sixth pass takes the top's static drop from 31.2% to 1.30% on VDD and
1.25% on VSS (limit 2%), closes the top's timing at sign-off with a
closing ECO at A0's period on the routed database, and signs off the top
at 1.44 GHz: SIGNOFF PASS, 29 checks passed. Two causes stood behind
the drop. The slice's abstract wrote each M5 supply strap as one rectangle
of the slice's full height, and sign-off's analysis takes a hard block's
current at the center of each supply pin shape, so each slice's 203 mA
went into 20 points at mid-height (section 2). And the top's upper grid,
sized for the top's own 70 mW, carried the slices' 1.14 W on 1.6 um
straps of M8 and M9 (section 4). The slice's layout and timing views are
unchanged; its abstract now describes the same supply metal one rectangle
per rail (section 3). The B0 ECO ran again on the closed top (section 9).

Layout runs: run K on the grid with M6 also doubled over the slices
(tree of commit 5be1565 with that grid; not kept), run L on the kept grid
(commit 6be8f97; the same layout at commits 2336b8d and after, whose
changes to the top's scripts are comments). Both are ``make top-final``
with four placement and eight router threads, as CI runs it; run L's
layout was built in a second checkout at the same thread counts and its
results taken over by hash. The closed top is ``make close-top`` on run L
(commit 2336b8d).

===============================  =====================  =====================  =====================
Figure                           Run J (fifth pass)     Run K (M6 doubled)     Run L (kept)
===============================  =====================  =====================  =====================
Placed setup (ideal clocks)      -20.8 ps (-0.16 ns)    -26.3 ps (-0.35 ns)    -16.2 ps (-0.08 ns)
Setup after the tree             -42.2 ps               -116.4 ps              -20.2 ps
Setup at global route            -99.5 ps (-21.7 ns)    -172.8 ps (-10.5 ns)   -68.1 ps (-7.05 ns)
Overflow at global route         3 tracks               4 tracks               9 tracks
Router violations                0                      0                      0
Final setup, flow                -10.4 ps (-0.013 ns)   -102.0 ps (-7.42 ns)   -0.9 ps (-1.6 ps)
Final hold, slow / fast, flow    +24.9 / +6.3 ps        +34.5 / +8.0 ps        +18.3 / -0.2 ps
Mean insertion at SS / FF        413.0 / 277.4 ps       --                     445.4 / 299.4 ps
Skew of the registers, SS / FF   20.0 / --              --                     15.1 / 21.1 ps
Sign-off static drop VDD / VSS   31.2% / 32.0%          1.18% / 1.10%          1.30% / 1.25%
Sign-off setup / hold            +7.6 / +6.3 ps         not run                -1.6 / +0.4 ps
After the closing ECO            --                     --                     +1.2 / +1.7 ps
===============================  =====================  =====================  =====================

2 Where the drop stood
======================

Sign-off's static-drop script for run J (the one that its whole run of
the fifth pass wrote) was run again offline on run J's exported database,
with changes made in memory before the analysis. Setting the resistance
of some layers to almost nothing shows what each part of the grid takes
(VDD):

======================================  ===========
Layers set to almost no resistance      Drop
======================================  ===========
none                                    31.24%
M8, V8, M9                              21.56%
M7, V7, M8, V8, M9                      17.56%
M6 to M9 and their vias                 13.92%
V5 alone (M5 to M6)                     30.90%
======================================  ===========

With all of M6 to M9 ideal, 97 mV stayed. The analysis writes each
segment's current (``ir/VDD.current.csv``): inside slice 3 the M5 wires
carried their current along the slice's strap to one node at the strap's
center height (235.44 um, half of the slice's 289.44 um), from the M6
vias on either side, up to 7.9 mA a segment. The analysis takes a hard
block's current at the center of each shape of its supply pins; the
slice's 20 VDD straps, each written as one rectangle of its full height,
took the slice's 203 mA at 20 points, and the 3.5 um of 0.12 um strap
(3.86 ohm/um at 0.463 ohm a square) from the nearest via to each point
dropped tens of millivolts. In the slice, the strap meets a VDD rail every
0.54 um and draws its current there.

3 The slice's supply pins
=========================

``flow/common/abstract_pins.py`` now writes each supply strap on the
block's top supply layer as one rectangle for each rail of its net, from
halfway to the rail below to halfway to the rail above (0.54 um in the
slice), with the rails' pitch and place taken from the net's own M1 pin
shapes. The metal is the same; the slice's abstract grew from 5,885 to
27,345 pin rectangles. The slice's own sign-off already holds each strap
at the supply along its whole length, so the two levels now agree on
where the current enters. The top's abstract gets the same treatment on
its M9 pins.

The same offline script on run J with the slice master's pin shapes split
in memory:

===========================================  ===========
Pin shapes of a slice strap                  Drop, VDD
===========================================  ===========
one rectangle (as before)                    31.24%
10.8 um rectangles                           3.68%
0.54 um rectangles (one a rail, as kept)     3.23%
10.8 um, M8, V8 and M9 ideal                 1.84%
10.8 um, V6, M7 and V7 ideal                 2.26%
10.8 um, V5 and M6 ideal                     2.53%
10.8 um, M6 to M9 ideal                      0.60%
===========================================  ===========

With the pins split, the worst cells were no longer in the slices but in
the strip of rows along the die's north edge (input buffers of north
ports at 0.677 V): the M7 straps were cut across the slices' north edges
too (``flow/top/pdn_post.tcl``), and the pieces left in the strip reached
M6 only, which reached the grid through the channels' M5 straps.

A change of the stage cache came with this: a level's views were made
newer whenever its placement was unchanged, so a change to the abstract's
scripts left the old LEF in place. The views now have a hash of their
scripts, and an absent input counts by its path in the checkout.

4 The top's upper grid
======================

M8 and M9 carry no signal in the top (its routing stops at M7). The rule
deck flags M8 and M9 wider than 2 um, and the router's grid builder left
out straps of one net closer than about 3 um to each other, so the upper
layers gain by the number of straps. Each candidate below was built by
the grid script on run J's routed database in memory and analysed with
sign-off's script (pins split at 0.54 um; built on a routed database the
builder drops some vias where signal wires stand, and the old grid read
3.67% that way against 3.23% as built, so these figures lean high):

=====================================================  ===========
Grid (VDD)                                             Drop
=====================================================  ===========
M8, M9 2.0 um, 12.5 um a rail; M7 cut at both edges    2.80%
the same, M7 cut at the south edges only               1.64%
the same, M6 at 5.4 um a rail over the slices          1.45%
M8, M9 2.0 um, 10 um a rail; M7 south cut only         1.30%
the same, M6 at 5.4 um a rail over the slices          1.17%
=====================================================  ===========

The M6 over the slices carried 39 mm of signal wire against 631 mm in the
band (run J), so doubling its supply straps there looked free. Run K
built that grid: sign-off's drop was 1.18% on VDD and 1.10% on VSS, but
placement went another way (-26.3 ps), the tree came out 116 ps short,
and the routed top ended at -102 ps in the flow. A second checkout placed
the same tree of files twice more at the same thread count: with the old
grid and the split pins, placement read -20.8 ps (-0.164 ns), as run J
(-20.8 ps, -0.16 ns); with the new M8 and M9 and M6 as before, -16.2 ps.
The doubled M6 was dropped; run L is the latter.

Kept (``flow/top/pdn.tcl``): M8 and M9 straps of 2.0 um, the rails
alternating every 5 um, each rail on a 10 um pitch (20% of each layer a
rail); M6 and M7 as before; the M7 straps cut across the slices' south
edges only. The north pins had routed clean under whole straps in every
pass, and run L's router ended with no violation. The bumps stay on a
50 um grid for each rail on every fifth strap of the rail, VSS's from the
first VSS straps (5 um, 5 um) and VDD's 25 um east and 15 um north of
them, so that no two 16 um pads overlap and the top VDD row stays inside
the die; ``scripts/bump_sources.py`` writes sign-off's 600 VDD and 624 VSS
points from the routed DEF.

5 Run L
=======

Run L's flow figures are in the table of section 1. The clock tree's mean
insertion rose from 413.0 to 445.4 ps at SS (budget 450 ps), with a skew
of 15.1 ps. The flow's final report reads -0.9 ps on host0 data outputs
(``select[4]`` of group merge 0 to ``host0_wdata[128]``) and -0.2 ps of
hold at FF from ``host0_bid[1]`` into a response register.

Sign-off's timing, electrical and drop checks on run L as routed:

::

   PASS  electrical   13 of 13
   FAIL  slack        47 of 48
         fail setup/func/SS: -0.00162 ns, u_tx_pipe.stage_a[97]$_DFF_P_/QN
              to u_tx_pipe.stage_b[97]$_DFF_P_/D; 1 of 23975 endpoints miss
   FAIL  ir           2 of 3 (nothing fails under the pending row rxc_top:ir:drop/*)
   figures: setup_slack_ns=-0.00162 hold_slack_ns=0.000431

The drop passes, 1.30% on VDD and 1.25% on VSS; its pending row was
removed. The one miss is the transmit hop: ``stage_a[97]`` through four
repeaters, a ``BUFx3`` and a ``BUFx2`` of low threshold (106 and 112 ps
behind 28 and 20 fF) and an inverter into ``stage_b[97]``. The flow,
timing the same path on its own extraction, reads 0.00 ps: its repair
after routing, which aims 15 ps high because it prices most nets apart
from the final extraction, ended there with its fourth and fifth rounds
undone (each lost total slack).

6 The closing ECO
=================

The ECO rounds of B0 (``eco/eco_round.tcl``: a threshold swap on failing
paths, then sizing and buffering, each round extracted afresh, the clock
tree, macros and pins frozen) now also run on the routed top at A0's
period, 694.44 ps, into ``build/a0`` (``make close-top``, ``eco/eco.mk``).
The closed top is the A0 top from here on: sign-off, the hand-off, the
flat, port and transmit stage checks, the routed equivalence and the B0
ECO take it.

===============  ========  =====  =======  ===========  =====  =======  =============  ============================
Round            Touched   Added  Resized  Vt swapped   Moved  Removed  Nets rerouted  Setup / hold after (flow)
===============  ========  =====  =======  ===========  =====  =======  =============  ============================
1                660       313    157      190          3      0        937            -52.8 / +1.0 ps
2                95        0      0        95           0      0        3,053          -0.9 / +1.0 ps
3                11        3      0        8            0      0        3,040          -0.9 / +1.0 ps
===============  ========  =====  =======  ===========  =====  =======  =============  ============================

Limits a round: 2,875 touched and 575 added (5% and 1% of 57,518). The
rounds stop only when the ECO's own timing meets setup and hold; it ends
at -0.9 ps on the host0 data outputs, which sign-off times against the
top's own constraints and passes, so all three rounds ran. Round 1 took a
recovery path into ``u_link7.u_reset_sync`` to -52.8 ps by its own timing,
and round 2 brought it back; a round that loses slack is kept (listed
weakness). Sign-off's timing of the closed top passes: setup +1.2 ps,
hold +1.7 ps.

7 Sign-off of the closed top
============================

Whole, with ``--record``: **SIGNOFF PASS**, 29 checks passed (setup
+1.2 ps, hold +1.7 ps, drop 1.30% and 1.25%, LVS, DRC and routing clean,
power 1,207.2 mW). The lines are in the sign-off record of this pass,
with the project's own checks on the same layout: the port register
clock and IR sum checks and the transmit stage check pass; flat timing
fails on host data outputs (-29.3 ps), as in the fifth pass.

8 B0 on the closed top
======================

``make eco-top`` on the closed top, timed with the B0 slice's views (the
slice's ECO again changed nothing):

===============  ========  =====  =======  ===========  =====  =======  =============  ============================
Round            Touched   Added  Resized  Vt swapped   Moved  Removed  Nets rerouted  Setup after (flow), TNS
===============  ========  =====  =======  ===========  =====  =======  =============  ============================
1                1,464     1      18       1,445        1      0        4,333          -17.6 ps, -0.58 ns
2                1,449     1      3        1,445        0      0        3,807          -12.6 ps, -0.43 ns
3                709       1      121      587          21     0        290            -12.3 ps, -0.33 ns
===============  ========  =====  =======  ===========  =====  =======  =============  ============================

Before the rounds: -21.6 ps, TNS -3.80 ns, 830 endpoints at 666.67 ps
(run J's closed at -22.0 ps). Limits a round: 2,891 touched and 578
added. Rounds 1 and 2 each spent the half of the touch limit that the
threshold swap may take. The ECO's final report reads -12.3 ps (TNS
-0.33 ns, 106 endpoints): ``host3_wready`` into group merge 1's select
registers (-12.3 ps), ``host3_bvalid`` into a response register
(-11.5 ps) and host data outputs (-6.1 ps); hold +1.1 ps at FF. On run J
the same rounds ended at -2.8 ps. Run L's tree is 32 ps later than run
J's (445.4 against 413.0 ps at SS); whether that is what costs the port
paths at B0 was not examined.

Sign-off of the B0 top (frozen, timing, electrical, power, routing, LVS
and drop groups; sign-off record of this pass) misses setup by 9.9 ps on
the transmit hop (``stage_a[66]`` to ``stage_b[66]``, 16 endpoints,
-79 ps in all; run J's B0 read -11.7 ps on the same hop), with hold
+1.3 ps and the frozen check passing. The host port paths on which the
ECO's own timing ends pass at sign-off. The port budgets count from a
reference register that the constraints' helper picks in each session as
the one nearest the mean clock arrival, and the sessions pick different
ones: ``u_group_merge0.gen_master[1].gen_entry[0].gen_bank[6].bank[405]``
in the ECO's final report (both corners loaded, the flow's extraction),
``u_group_merge1.gen_master[0].gen_entry[1].gen_bank[5].bank[351]`` at
sign-off of B0, ``u_group_merge1.gen_master[0].gen_entry[1].gen_bank[6].bank[405]``
at sign-off of A0, and ``bank[530]`` of group merge 1 in the flat
check's step. A port path's clock reconvergence credit depends on how
much of the tree it shares with that register; that this explains the
flow's and the flat check's misses on ports that sign-off passes is a
reading of the reports, not a measured split. The B0 top stays open.
