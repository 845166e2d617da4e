==========================================================
Run record: fifth pass, top shorts, extraction, pin band
==========================================================

1 Result
========

The fifth pass finds the cause of the top's 29 LVS shorts and removes it,
brings the flow's extraction into line with sign-off's, keeps the top's
route clean after a router short that came with the fix, and gives each
constant output port its own tie cell. At sign-off the top now meets
setup (+7.6 ps) and hold (+6.3 ps) at 1.44 GHz, with no slew miss, and
LVS, DRC and routing pass; the fourth pass read -31.3 ps, one slew pin and
29 shorts. It fails static drop, which sign-off now judges with the
slices' own power (section 7). The flow's final report reads -10.4 ps on
three host data outputs that sign-off passes. The slice is unchanged (its
layout and timing views are those of the fourth pass; only its
abstract's pin openings changed). Figures come from ``make top-final``
with eight router threads: run I on the tree of commit 5defcd2, run J on
commit 5144d2e (run J is the layout of that commit and of the README), and
from the sign-off runs named in the sign-off record of this pass.

===============================  =====================  =====================  =====================
Figure                           Fourth pass (5c3fe73)  Run I (5defcd2)        Run J (5144d2e)
===============================  =====================  =====================  =====================
Placed setup (ideal clocks)      -28.8 ps               -20.8 ps (-0.16 ns)    same placement as I
Setup after the tree             -71.6 ps               -42.2 ps               -42.2 ps
Setup at global route            -110.8 ps              -84.7 ps (-33.9 ns)    -99.5 ps (-21.7 ns)
Overflow at global route         16 tracks              9 tracks               3 tracks
Router violations                0                      0                      0
Setup before the routed repair   -88.2 ps               -86.5 ps               -59.8 ps
Final setup, extracted           -14.0 ps (-0.75 ns)    -16.4 ps (-0.28 ns)    -10.4 ps (-0.013 ns)
Final hold, slow / fast          +27.4 / +10.3 ps       +30.0 / +10.2 ps       +24.9 / +6.3 ps
Mean insertion at SS / FF        428.7 / 289.2 ps       408.9 / 274.0 ps       413.0 / 277.4 ps
Skew of the registers, SS        25.2 ps                18.6 ps                20.0 ps
Sign-off setup (SS, func)        -31.3 ps (55 ends)     -16.8 ps (18 ends)     +7.6 ps
Sign-off hold                    +9.2 ps                +9.0 ps                +6.3 ps
Sign-off slew limit              1 pin (0.513 ns)       1 pin (0.517 ns)       met
Sign-off LVS / DRC               29 shorts / not run    clean / clean          clean / clean
B0 top after the ECO, flow       -25.6 ps (-3.03 ns)    -28.0 ps (-0.72 ns)    -2.8 ps (-5.4 ps)
B0 top, sign-off setup           -26.4 ps               -27.9 ps               -11.7 ps (8 ends)
===============================  =====================  =====================  =====================

2 The top's LVS shorts
======================

Sign-off's LVS of the fourth pass found 29 shorts between top-level nets
that the router did not report, all between two output pins of one slice
on its south edge (``wr_data[191]`` to ``wr_data[270]`` of slice 5,
``wr_data[313]`` to ``ctl_rdata[13]`` of slice 2, and so on). The merged
GDS shows the cause at each: a top-level M5 wire runs into the slice
between two of its M5 pins, 0.2 um past the edge, and lands on a V4 via
pad of the slice's own wiring:

::

   slice 2, x 249.024 to 249.048 um, M5
   top:    249.024 90.500 - 249.048 90.908   (net of wr_data[313])
   slice:  249.024 90.901 - 249.048 90.947   (VIA45 pad of ctl_rdata[13])

The slice's abstract covers M1 to M5 with one obstruction and cuts an
opening around each pin, widened by 0.036 um on every side. The M5 pins
stand 0.096 um apart and are 0.024 um wide, so two openings of 0.096 um
joined into one gap, and the top's router took the gap for free space.
The slice's own wires keep the layer's minimum spacing (0.024 um on M5,
0.018 um on M3) from its pins, so an opening of exactly that spacing
shows the parent no metal that the abstract does not hold; between two
M5 pins a 0.024 um strip of obstruction is now left, and 0.018 um between
M3 pins at 0.072 um. ``flow/common/abstract_pins.py`` reads each layer's
spacing from the technology LEF.

3 Extraction against sign-off
=============================

Sign-off's worst path of the fourth pass, ``aw_full[1]`` of group merge 1
into ``wr_ready`` of slice 7, read -31.3 ps there and -4.9 ps with the
flow's own parasitics, timed by the same script on the same database. The
two files give the two nets of the path the same total resistance and
capacitance (1,652 and 1,657 ohm, 33.3 fF on the first), but sign-off's
extraction sets the cut layers' resistance first (17.2 ohm for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7), where the technology LEF gives
them none; the flow's extraction priced every via at zero. The same wires
extracted without via resistance read -12.1 ps. The platform's own
estimate (its layer RC file) uses the same via values, so the top now
sets them in the database's technology before global routing
(``flow/top/grt_pre.tcl``), and the repair after routing and the final
report extract with them. The slice, which signs off with 29 ps in hand,
is left as it is.

4 A router short in the pin band
================================

The tighter openings (section 2) left the top's router one short on M6 at
slice 4's south edge after the repair after routing, in every run:

::

   Violations left: 1 Short on M6.
     1 at ( 444.90 90.82 ) - ( 445.04 90.85 ): more nets than tracks

The final extraction refuses a layout with a short, so the run had no
parasitics. Each attempt below was judged on the router's report.

====  =================================================  ==============================================
Run   Change                                             Result
====  =================================================  ==============================================
1     openings at the spacing, vias priced               1 short on M6, final extraction refused
2     1, and the nets of each marker routed again        same short after three passes (the same nets)
      after the repair
3     2, and the layer above each pin obstructed over    no access point for 2,544 M5 pin instances
      it (the pins reached along their own layer only)   (the router wants a via access on M5 pins)
4     2, with every net reaching a block pin within      same short after three passes (96 nets)
      3 um of a marker rerouted with it
5     4, and the band's M5 straps held 8 um back from    same short; placement went another way
      the slices, from the floorplan on                  (-41.9 ps placed) and routed setup -185 ps
6     5, and the M7 straps cut across the pin edges,     router clean; placed -75.2 ps, routed setup
      from the floorplan on                              -75.3 ps, hold -15.5 ps
7     4, with both grid changes made before global       router clean; the final report stopped: 1,524
      route instead of at the floorplan                  M3 patches of the removed via stacks floated
I     4, with only the M7 cut made before global route   router clean, final -16.4 ps
====  =================================================  ==============================================

The short lay at a VSS strap on M7 (443.528 to 444.072 um) over slice
4's ``wr_data`` pins. The router reaches the slices' M5 pins from M6 above
them; under an M7 strap those wires cannot go on up to M7, and the pin
band's few M6 tracks (the pins are 0.3 um deep) held more nets than they
could. ``flow/top/pdn_post.tcl`` now cuts each M7 strap across every slice
edge, from 1 um outside to 1 um inside, keeping each part that a via
joins to M6 or M8 of its net; ``flow/top/grt_pre.tcl`` calls it before
global routing, so that placement and the tree stay those of the
unchanged floorplan. Made at the floorplan (runs 5 and 6), the same grid
edits changed placement by as much as 54 ps on the host data outputs, the
spread that runs of this top have shown under small changes since the
third pass. Holding the band's M5 straps back was dropped: the rows under
the cut ends would have reached a strap only in the channels between the
slices, up to 43 um along rails of about 28 ohm/um.

5 Flat timing
=============

The project's flat check read -40.7 ps on host data outputs at the fourth
pass, where sign-off's timing of the top passed those outputs with
+12.1 ps. The top's constraints count each port budget from the mean
clock arrival of the level's registers. Read on the flat design, the same
constraints took that mean over the slices' registers too, eight times as
many as the top's, and moved every port's reference register, and with
it every budget, by about 50 ps. The check now reads the constraints once
on the top with the slices' views, writes them out with the reference
register that they chose, and times the flat design against that file
(``scripts/check_flat_timing.tcl``, ``scripts/timing_checks.mk``). On run
I it reads -16.1 ps at SS in function (``host3_bvalid`` into a response
register of group merge 1, as sign-off), +8.0 ps on paths inside the
slices, hold +10.3 ps at FF, and scan shift passes. The check still fails
on its damaged input (``make check-flat-timing-bad``: a header staging net
scaled 20 times fails setup at -333.9 ps inside slice 3).

6 Timing and slew after run I
=============================

Sign-off's worst paths on run I:

::

   -16.8 u_tx_pipe.stage_a[280] -> u_tx_pipe.stage_b[280]
   -16.0 host3_bvalid -> u_group_merge1.slice_wr_err[7]
   -12.1 host1_bvalid -> u_group_merge0.slice_wr_err[3]
   -10.8 host1_bvalid -> u_group_merge0.slice_wr_ack[1]

The transmit hop runs from ``stage_a`` near the inputs to ``stage_b`` near
the outputs through five buffers (``BUFx8``, ``BUFx5``, ``BUFx6f``,
``BUFx2``, ``BUFx3``) and an inverter, from a register of regular
threshold. The response inputs pass an input buffer, two gates and a
buffer to a gate that takes 91.8 ps behind its 33 fF input wire. The
repair after routing ended at -18.7 ps by its own pricing, its later
rounds undone for too little gain.

One repeater missed sign-off's slew limit: ``wire42810/Y`` at 0.5165 ns
against 0.32 ns. It drove one of the two nets that synthesis made of the
top's 84 constant outputs, each from a single tie cell: 66 outputs of the
four host masters (``awaddr[5:0]``, ``awlen``, ``awsize[0]``,
``awburst[1]``, and ``awid[2]`` of two), along the whole south edge. The repairs time that net as
a constant and left its slew alone. Run J gives each such port a tie cell
of its own beside its pin before global routing, and takes out the two
cells that then drove nothing (``flow/top/tie_split.tcl``). The placement
and tree are those of run I; global routing went another way (-99.5 ps,
overflow 3), and the repair after routing ended at +3.6 ps by its own
pricing. Sign-off on run J meets setup at +7.6 ps and hold at +6.3 ps,
with no pin over the slew limit. The flow's final report reads -10.4 ps
(TNS -13 ps) on three data outputs of ``host3``; sign-off reads +24.3 ps on
the worst of them (``bank[138]`` to ``host3_wdata[138]``). Why the two
differ by 35 ps on these outputs was not found; the flow's gate lists the
miss.

7 Static drop with the slices' power
====================================

Sign-off now counts each slice in the top's power and drop with the
142.2 mW of the slice's own run, since the slice's release run judged its
GDS; before, the slices drew nothing there. The top's power is 1,205 mW,
of which 1,138 mW is the slices', and its static drop at the bumps reads
31.2% on VDD and 32.0% on VSS against 2% (run I; the worst node each
slice's supply terminal, the worst standard cell a filler in the channel
west of slice 0 at 0.609 V). The top's grid was sized for its own 70 mW,
for which it dropped 1.38% in the fourth pass: the slices' current, 16
times as much, comes from the bumps through M9 and M8 (1.6 um straps, 50
and 25 um apart for each rail), M7 and M6 over the slices (0.544 and
0.288 um, 10.8 um apart) and into the slices' M5 straps (0.12 um, 5.4 um
apart). Over a slice's own area the slices draw 5.75 W/mm2 (3.8 W/mm2
over the die). In sign-off's solution the current is spread over the
slices' M5-to-M6 vias (1.76 A through 5,983 of them, at most 7.3 mA
each); the largest currents stand on M8 (27 mA a segment) and M9
(17 mA), whose 1.6 um straps have 0.25 ohm/um at sign-off's 0.401 ohm a
square. A 25 um run of M8 at such currents alone drops tens of
millivolts. Run J reads the same drop.

An offline trial ran sign-off's own drop script on run J's exported
database, once as it is and once with the VDD straps of M8 and M9 widened
from 1.6 to 8 um in memory (no via added):

==========================  ===========  ============
Figure, VDD                 1.6 um       8 um
==========================  ===========  ============
Worst drop                  31.24%       24.93%
Worst slice terminal        0.481 V      0.526 V
Worst standard cell         0.609 V      0.654 V
==========================  ===========  ============

The top layers carry part of the drop (the worst standard cell, a filler
in the channel west of slice 0, gains 45 mV), but each slice's supply
terminal stays about 130 mV below the worst standard cell in both; how
the analysis spreads a macro's current over its pin shapes was not
examined. The grid needs another kind of top layers (M8 and M9, which
carry no signal, far wider, with their vias; source points over each
bump's whole pad) and probably wider M7 and M6 over the slices; it is not
redesigned in this pass, and the drop stands in ``signoff/pending``.

8 B0
====

``make eco`` ran on run J. The slice's round changed nothing, as before.
The top's rounds (limits 2,882 touched and 576 added a round):

=====  =======  =====  =======  ==========  =====  =====  ============  ===========
Round  Touched  Added  Resized  Vt swapped  Moved  Nets   Setup before  Setup after
=====  =======  =====  =======  ==========  =====  =====  ============  ===========
1      892      20     110      762         26     1,795  -22.0 ps      -11.0 ps
2      49       6      5        38          0      1,411  -11.0 ps      -2.8 ps
3      4        2      2        0           0      1,386  -2.8 ps       -2.8 ps
=====  =======  =====  =======  ==========  =====  =====  ============  ===========

TNS went from -637 ps (150 endpoints) to -5.4 ps (4); hold at FF from
+6.3 to +4.8 ps. Sign-off's timing of the B0 top reads -11.7 ps (8
endpoints, -22 ps in all) on the transmit hop (``stage_a[12]`` to
``stage_b[12]``), hold +3.5 ps, with no slew miss, LVS and routing clean
and the frozen items kept. On run I the same stage had stopped at
-28.0 ps (1,332, 820 and 6 cells touched, no cell resized): there the
worst path was a response input whose gates were already of the fastest
flavour. The stage keeps a round that loses total slack (run I's third
round, -0.66 to -0.72 ns), a weakness listed with the fourth pass's
(rounds that repeat their swaps).
