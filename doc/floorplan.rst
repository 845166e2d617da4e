==========================================
Senigallia-RXC Floorplan and Scan Plan
==========================================

1 Design
========

The block is laid out at two levels. The slice (``rxc_slice``) is placed
once, and its abstract is placed eight times in one row across the north part
of the top (``rxc_top``). The top's own logic fills a band along the south
edge, under the slices. Data flows from the parser streams on the north edge
down through the slices to the host writes, completions and page links on
the south edge, and the floorplan follows that flow at both levels.

Macros, pins and regions are found by query on master and instance names, so
the scripts in ``flow/`` hold no coordinates of their own. The outline of
each level is derived by ``flow/common/outline.tcl`` from the level's
synthesized netlist, with the margins set in ``flow/slice/geometry.tcl`` and
``flow/top/geometry.tcl``. The flow writes the derivation of each run to
``build/<level>/outline.mk``.

The top is placed against the slice's abstract (LEF and a timing view for
each corner), written from the routed and extracted slice, one corner a
session. Every figure of the top therefore rests on that abstract.

The figures below are those of the first synthesized netlists of both
levels, with the top's slices as black boxes. They change with the RTL, and
the outline then follows from the same rules.

2 Slice
=======

2.1 Outline
-----------

The slice's width is a multiple of 0.432 um, so that the pins of its north
and south edges fall on the tracks of M3 and M5 at every slice position of
the top, and its height a multiple of 2.16 um, the smallest step on which the
rows (0.27 um) and the M4 pin pitch of the macros (0.048 um) meet. The free
core area follows from the cell area. The width is then chosen so that the
top is twice as wide as tall: with A the slice's area, the top is
2 x 14.256 + 8w + 7 x 7.776 um wide and 90.72 + A/w + 4.86 um tall, and the
width w that gives an aspect of 2 is raised to the next step of 0.432 um. It
is never below 72.144 um, which the south pins need (section 2.4).

Utilization is the area of standard cells, with scan, taps, clock and repair
buffers and hold buffers but without fill, over the core area that the macros
and their keep-out leave free. It must be 62%, and the floorplan check
holds it within 2 points. The outline was solved for 62% at RTL freeze, from
the growth items below, and is held there, as the limits fix it. The floorplan
check reads 64.3% for the current netlist in it, which misses the band.

=============================  ================  ===============================
Item                           Area (um2)        Basis
=============================  ================  ===============================
Synthesized standard cells     9,274.3           Netlist, 60,138 cells
Scan swap                      1,259.7           17,280 flops, SDFH over DFFHQN
Taps                           116.0             Two end caps and 1.6 taps a row
Repair at placement            316.0             3% of cells with scan
Clock tree                     210.7             2% of cells with scan
Hold buffers                   369.6             1,690 macro inputs x 3 x BUFx2
Placed cells, planned          11,546.3          Sum
Free core area needed          18,623.0          11,546.3 / 0.62
Macros with keep-out           5,984.8           Section 2.2
Outline                        85.536 x 289.44   (18,623.0 + 5,984.8) / 85.536, raised to 2.16 um
=============================  ================  ===============================

The table gives the figures of the RTL freeze. ``flow/common/outline.tcl``
prints those of the current netlist beside each build
(``build/rxc_slice/outline.mk``).

The scan growth is counted exactly, flop by flop, from the LEF sizes of each
flop and its scan twin (1.08 against 1.35 um wide for the single-drive flop). Scan
adds 13.5% to the synthesized area. The hold allowance assumes three buffers
of 0.0729 um2 on each macro input on average, out of the five that each pin
edge has room for (section 2.3).

2.2 Macros
----------

The ten macros stand in three columns, each flush with a side edge of the
slice. Their signal pins lie on the macro's own west edge on M4, so the
columns on the west edge are mirrored (``MY``) and the column on the east
edge is not turned (``R0``). Every pin edge then faces the logic in the
middle of the slice. Macro origins lie on the 0.048 um pitch of M4, so their
pins are on track, and stacked macros stand 0.096 um apart, which M4 needs
beside their full-size obstructions. The columns are listed below.

==========  =====================  =====  =====  =====  ====  =====================
Column      Master                 Count  Edge   End    Turn  Instances
==========  =====================  =====  =====  =====  ====  =====================
Flow        fakeregfile_128x64     4      West   North  MY    ``*u_ctx*``, ``*u_pfd*``
Header      fakeram7_64x256        2      East   North  R0    ``*u_hdr*``
Egress      fakeregfile_64x64      4      West   South  MY    ``*u_queue*``
==========  =====================  =====  =====  =====  ====  =====================

A column takes the macros of its master whose names match its patterns, in
name order. The north columns reach the north edge and stack downwards. The
egress column starts 16.32 um above the south edge, which leaves a band of
logic along the whole south edge for the egress and for the south pins.

The header staging stood first in the south-west, beside the egress queue in
the south-east. Global routing then overflowed by 19,154 to 22,372 tracks,
because the 36 um channel between the two columns had to carry the egress
datapath to the south pins and about 1,500 header macro pins (run record of
the slice's routing). The header staging then moved to the north-east and
the egress queue to the west edge's south end, under the flow column. The
header's pins face the context pipeline across a gap of 39.9 um in the
north, which global routing passes with 5 tracks over and detailed routing
with no violation (run record of the third pass).

The keep-out around every macro is 2.0 um, the same as the rows' halo that
the tap step cuts, so no cell can stand in it. The area that macros and
keep-out take is the sum over the columns of (width + 2.0) x (stack + 2.0)
for the north columns, which touch the north edge, and (width + 2.0) x
(stack + 4.0) for the south ones, which is 6,076.0 um2 against 5,172.1 um2 of
macros.

2.3 Hold buffer bands
---------------------

The macros' inputs need about 50 ps of hold at every corner. Room for five
hold buffers on each input is kept in front of every pin edge by a band
4.0 um deep, outside the keep-out, which global placement fills to at most
50%. The depth follows from the densest edge.

=====================  ======  ===========  ==========  ======================
Master                 Inputs  Edge (um)    Five BUFx2  Depth at 50% (um)
=====================  ======  ===========  ==========  ======================
fakeregfile_128x64     146     33.6         53.2 um2    3.2
fakeregfile_64x64      144     28.0         52.5 um2    3.8
fakeram7_64x256        265     46.8         96.6 um2    4.1
=====================  ======  ===========  ==========  ======================

The bands are removed after global placement, because the detailed placer
takes a part-density blockage for a full one and fails on the taps under it.
They shape only the global placement.

2.4 Pins
--------

The parser stream enters on the north edge between the two north columns,
above the ingress. Every other port leaves on the south edge, with
``core_clk`` at its centre. The pins use the two vertical layers M3 and M5,
on every second track. The pin counts and the places that each edge holds are
given below; the split by layer is that of the layout of the second pass.

=======  ======================================  =====  ======  ==============
Edge     Ports                                   Pins   Places  Layers
=======  ======================================  =====  ======  ==============
North    ``in_*``                                355    1,440   M3 208, M5 147
South    ``wr_*``, ``cpl_*``, ``page_*``,        1,019  2,030   M3 601, M5 418
         ``ctl_*``, clock, reset, test ports
=======  ======================================  =====  ======  ==============

The places are the edge's length over 0.072 um (M3) and 0.096 um (M5). About
50 places on M5 are lost next to the supply straps. The south edge is then 50%
full, and at the smallest width of 72.144 um it would be 58% full. No signal routes above M5.

Each pin is 0.3 um long, into the slice. The top reaches an M3 pin only
along M3, since the slice's obstruction covers M2 and M4 over the whole
slice, and an M5 pin along M5 or by a via up to M6. At the shortest length
that the layers allow (0.037 um on M3 and 0.084 um on M5) one M6 track
crossed each M5 pin, the vias of neighbouring pins met on it, and the top's
router left about 1,100 shorts and spacing markers on M6 along the slices'
edges. At 0.3 um four M6 tracks cross each M5 pin.

2.5 Power grid
--------------

The slice has M1 rails and M5 straps, and its supply pins are the M5 straps,
which the top's M6 straps cross. The M1 rails are doubled on M2, as the kit's
grid does. The macros' own supply bars run on M4 under the straps and are
joined to them.

=====  =========  ============  =========  ===================================
Layer  Width      Spacing       Pitch      Use
=====  =========  ============  =========  ===================================
M1     0.018 um   --            0.54 um    Rails under every row
M2     0.018 um   --            0.54 um    Rails, over M1
M4     --         --            --         Macro supply bars, joined to M5
M5     0.120 um   0.072 um      5.4 um     Straps and supply pins
=====  =========  ============  =========  ===================================

Four more M5 pairs are added at offsets of 1.6, 2.9 and 4.2 um from the west
edge and 1.12 um inside the east edge. The west macro column draws its
current through M4 bars that the regular pitch crosses only twice, and the
cells east of the last regular pair were fed along their rails alone. With
the regular pitch alone the static drop was 0.95% at the egress queue's
macros, against the 0.5% share of the slice (section 7 of the Senigallia-RXC
Design Specification). The macros' clock buffers are held four rows inside
the die, because the rails of the edge rows have no vias to the straps.

2.6 Taps
--------

Taps are placed every 25 um in a checkerboard, with a tap cell as end cap at
each end of every row piece. Since the wells are shared by neighbouring rows,
no cell is more than 12.5 um from a tap along either well, against the kit's
30 um. Every row piece beside a macro is over 14 um long and gets taps.

2.7 Port-bound cells
--------------------

Some registers meet a south pin with little of the period left, and are
kept in the egress band along the south edge by one inclusive region, which
lets other cells share the band. They are listed below with the budget of
the pins that they meet.

========================  ==============================  ===============
Instances                 Pins                            Slice's share
========================  ==============================  ===============
``u_regs.*``              ``ctl_req``, ``ctl_write``,     292 ps
                          ``ctl_addr``, ``ctl_wdata``,
                          ``ctl_ack``, ``ctl_rdata``
``enable_q``,             ``ctl_enable``,                 292 ps
``hdr_base_pin_q``,       ``ctl_hdr_base``,
``hdr_bits_pin_q``,       ``ctl_hdr_bits``,
``idle_timeout_pin_q``    ``ctl_idle_timeout``
========================  ==============================  ===============

Each setting passes a second register before the logic that reads it, and
that register is left free, so the whole period is spent on the way from
the band to its readers.

2.8 Placement repair
--------------------

Setup is repaired once on the placement estimate, after detailed placement
and before the placed views are written, while the constraints' derates are
still set. The placed slack is then the one that the clock tree starts
from. The clock tree stage follows the same order once the tree is built:
the constraints are read again, so that the port delays count from the mean
clock arrival, and setup and hold are repaired with 20 ps of hold margin.
The macros' clock pins are taken off the clock net before the tree is
built, and each macro is then clocked through a ``BUFx12f`` of its own,
hung on the net one level above the leaf of its nearest flip-flop, because
each pin loads 25 fF. The tree is estimated on M5 and built of SLVT
buffers under a skew limit of 30 ps (Timing Budgets, section 5).

3 Top
=====

3.1 Outline
-----------

The top is a rectangle about twice as wide as tall. Its width is the row of
slices with its channels and side margins, and its height the band, the
slices and a north margin for the stream pins.

=====================  ===========================  ==========================
Item                   Value                        Basis
=====================  ===========================  ==========================
Slice                  85.536 x 289.44 um           Section 2.1
Channel                7.776 um                     18 x 0.432 um, under 10 um
Side margin            14.256 um                    Cells beside the end slices
Width                  767.232 um                   2 x 14.256 + 8 x 85.536 + 7 x 7.776
Band                   90.72 um                     42 x 2.16 um
North margin           6.48 um                      4.86 um for the stream pins, raised by the height step
Height                 386.64 um                    385.02, raised to 2.16 um
Aspect                 1.98                         --
Die area               0.2966 mm2                   767.232 x 386.64 um
=====================  ===========================  ==========================

Every slice origin falls on a multiple of 0.432 um in x and of 2.16 um in y,
so the slices' pins meet the top's tracks.

The band was first 45.36 um deep. Global routing then had to pass 5,262
nets out of the band under slices 1 and 2 across an edge of 4,413 tracks,
because the group merges' write buses, the transmit bus and the links all
run along it. At 64.80 um the nets fit, and a strip of 4.32 um under the
slices' halo holds no rows, so that the slices' south pins, about 1,000 on
85 um, can turn into the band (global routing had asked for 279% of the
routable tracks right under them). At 64.80 um the group merges still
asked for more horizontal tracks on M4 and M6 than their stretch of the
band holds, over its whole depth (1,650 tracks over after global routing,
7.4% of the die above 100%), and detailed routing stopped at about 2,500
markers there. At 90.72 um global routing left 73 tracks over and
detailed routing finished clean (run record of the second pass). A band
of 86.40 um was tried first: there the router found no access point for
2,280 of the slices' pins, whose tracks then fall differently. The
slice's outline follows the top's aspect, so the deeper band made the
slice 85.536 x 289.44 um.

3.2 Slices and band
-------------------

Slice N stands at the Nth place from the west, by the number in its instance
name, so slice 0 is at the west end. The slices are not turned. The channels
and the east margin beside the slices, and the strip under their south
pins, hold no rows, and global placement is also kept out of them by
blockages, so the top's logic stays in the band and the stream pins'
buffers in the north margin. Every row position keeps one row in the west
margin, 12.3 um long, so that the rows have no gap from the die's foot to
its head. OpenROAD's placement check stopped on the gap (row index 1361 of
252), and rows across the whole core, cut only at the slices' keep-out,
gave their rails and cells the tracks that the slices' pins need: global
routing then overflowed by 8,470 (run record of the third pass). Those buffers take about a
tenth of the margin, so global placement is held to 25% there, and the
detailed placer then keeps the margin for them alone and moves any other
cell down into the band. The fence that does so starts at the slices' top
edge and covers the whole margin, which the height step makes 6.48 um deep.
The fenced cells, which include the gates of the ``tready`` outputs, are
moved into the margin before repair and held, and so is every net that
joins only fenced cells, stream pins and slices. Otherwise repair rebuilt
the gates into new cells outside the fence, or buffered their nets through
the band, and the paths from a slice's ``in_tready`` to its ``rxN_tready``
pin crossed the slice twice. The gates of a ``tready`` output are found by
following the output back through up to four levels of logic, buffers not
counted, along the inputs that lead to a slice's pin only: one level
missed the gate behind the buffers of timing-driven global placement
(``rx0_tready`` -334 ps after the tree), while following every input also
took in the buffers of the link's reset copy, which comes from the band,
and left 300 um across the slice without repeaters (``rx7_tready`` -343 ps).
The fence is filled again after every repair that is followed by
legalization, because the repairs' new cells belong to no group and were
legalized into the band (``rx1_tready`` -427.9 ps after the tree).
Cells that global placement leaves over the slices are moved straight down
into the band before legalization, and setup is repaired once more after it.
The keep-out around a slice is the rows' halo of 2.0 um.

Global placement spreads the band's cells to a density of 0.35, because the
group merges' write buses need the tracks more than their cells need the
rows. At 0.60 the merges were packed into the middle of their regions, and
detailed routing left 110,532 violations under them.

Global placement holds each unit of the band in a region, listed below with
the centre as a share of the die's width. Synthesis names only the
registers by their unit, so a region also takes the logic in front of its
registers, up to eight levels deep through nets of at most 16 pins, and
the gates between its registers and its output pins, up to three levels
deep through nets of at most 64 pins. Left out, the group merges' port
multiplexers were placed 30 to 100 um west of their merge, and global
routing overflowed by 3,463 along the south edge. The
regions end 8 um under the slices and are released after global placement,
because the detailed placer keeps every other cell out of a region, and the
repair buffers of a unit's own nets must stand beside it.

================================================  ======  ======  ==========================
Instances                                         Centre  Width   Place
================================================  ======  ======  ==========================
``u_tx_pipe.stage_a*``                            0.09    16 um   First transmit stage, near
                                                                  ``tx_in``
``u_page_dist0*``                                 0.13    24 um   Beside group 0's merge
``u_group_merge0*``, ``u_group0_reset_sync*``     0.25    140 um  Under the middle of group 0
``u_ctl_relay0*``                                 0.44    20 um   Between group 0 and the
                                                                  register block
``u_cpl_merge*``, ``u_cpl_reset_sync*``,          0.50    50 um   Centre
``u_core_reset_sync*``
``u_ctl_relay1*``                                 0.58    20 um   Between group 1 and the
                                                                  register block
``u_group_merge1*``, ``u_group1_reset_sync*``,    0.75    140 um  Under the middle of group 1
``u_csr_reset_sync*``
``u_page_dist1*``                                 0.87    24 um   Beside group 1's merge
``u_tx_pipe.stage_b*``                            0.91    16 um   Second transmit stage, near
                                                                  ``tx_out``
``u_csr*``, ``u_reg_reset_sync*``                 0.955   40 um   East end, beside the
                                                                  register port
================================================  ======  ======  ==========================

Each slice has a link (``u_linkN``) that holds its reset copy, a one-entry
completion stage and a register of its page count. The link's region is a
strip 6 um deep along the top of the band, right under its slice, so each
long wire to the completion merge and the page distributors starts at a
register. With the relays between the groups and the register block, no
path of the band crosses more than about 330 um between registers, except
the transmit bus between its two stages (about 630 um, a whole period). The
stages stand about 69 um from the transmit pins, because each hop from or to
a pin has half a period. The plan put them at a third and two thirds of the
width; there the 276 um hop from ``tx_in`` missed setup by 21.7 ps in the
third pass, while the 215 um hop between the stages kept 178 ps.

The merges' buses from the slices come down the slices' south edges into
the band, and may run over the slices on M6 and M7, since the slices route
only to M5. The placement's wire estimate takes the resistance and
capacitance of M6 and M7 for every signal net of the top, because its nets
are mostly such long buses (12 ohm/um against the platform's 32 ohm/um).
Global routing must confirm that those nets are put on M6 and M7.

3.3 Pins
--------

The pins are listed below by edge. Each ``rxN_`` group takes the stretch of
the north edge right above the stream pins of slice N, which the flow reads
from the slice's abstract.

=======  ==============================================  =====  ==============
Edge     Ports                                           Pins   Layers
=======  ==============================================  =====  ==============
North    ``rx0_*`` to ``rx7_*``, above their slices      2,840  M3, M5
South    ``host*``, ``cpl_*``, ``page*``, ``core_clk``,  2,988  M3, M5
         ``core_rst_n``, test ports
East     ``tx_out``, within the band's 90.72 um;         658    M4, M6
         ``csr_*``, ``reg_clk``, ``reg_rst_n`` in the
         40 um above it
West     ``tx_in``, within the band's 90.72 um           576    M4, M6
=======  ==============================================  =====  ==============

The south pins stand under the unit that drives or takes them, as the table
below gives, with the stretch's centre as a share of the die's width. The
test ports and ``core_rst_n`` take the rest of the edge. ``core_clk`` is at
the centre of the south edge. Signal routing stops at M7.

=========================  ======  ======
Ports                      Centre  Width
=========================  ======  ======
``host0_*``, ``host1_*``   0.25    140 um
``host2_*``, ``host3_*``   0.75    140 um
``page0_*``                0.115   40 um
``page1_*``                0.885   40 um
``cpl_*``                  0.46    40 um
=========================  ======  ======

3.4 Power grid
--------------

The top has M1 rails and M5 straps for the band and channels (the channels
hold no rows, so their rails are left out), an M6 and M7 mesh over the
whole die that lands on the slices' M5 pins, and an M8 and M9 mesh for the
bumps. The slices draw about 1.14 W of the top's 1.21 W through their M5
pins, so the upper layers are sized for them: M8 and M9 carry no signal
and are laid at the layer's widest strap, 2.0 um, alternating between the
rails every 5 um, each rail on a 10 um pitch. The
bumps of each rail stand on its own 50 um grid, on every fifth of its M9
and M8 straps; the VDD grid stands 25 um east and 15 um north of the VSS
grid, so that no two 16 um pads overlap. Its supply pins are on M9.

=====  =========  ============  =========  ===================================
Layer  Width      Spacing       Pitch      Use
=====  =========  ============  =========  ===================================
M1/M2  0.018 um   --            0.54 um    Rails of the band and channels
M5     0.120 um   0.072 um      5.4 um     Band and channel straps
M6     0.288 um   0.096 um      10.8 um    Mesh, joined to the slices' M5
M7     0.544 um   0.128 um      10.8 um    Mesh
M8     2.0 um     3.0 um        10 um      Mesh, each rail on its own pitch
M9     2.0 um     3.0 um        10 um      Mesh and supply pins
=====  =========  ============  =========  ===================================

The M8 and M9 straps are as wide as the rule deck allows (2.0 um), so
the top mesh gains its conductance from the number of straps. The vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
one of 0.114 um, because the default via arrays there break the cut
spacing rules.

Each M7 strap is cut across the slices' south edges, where the band's
nets reach the slices' pins from M6 (``flow/top/pdn_post.tcl``); the
north edges keep their straps whole, so that the strip of rows along the
die's north edge is fed from above.

The slice's abstract describes each M5 supply strap as one rectangle for
each of its rails, 0.54 um long: the same metal, described where the
slice draws its current. The static-drop analysis of the top takes a
block's current at the center of each shape of its supply pins; with one
rectangle of the slice's full height, it took all of a strap's current at
one point at mid-height.

4 Scan
======

Every flip-flop but the stages of the synchronizers (instances of
``rxc_sync`` and ``rxc_reset_sync``, whose registers are named ``stage``) is
swapped for its scan twin after the floorplan: ``DFFHQNx1`` to ``x3`` become
``SDFHx1`` to ``x3``, whose scan enable is ``scan_en``. ``SDFH`` has only QN,
as has ``DFFHQN``, so the function keeps its polarity. A ``DFFHQx4`` would
take ``SDFHx4`` with an inverter behind it. Flops with an asynchronous reset
have no scan twin, and the floorplan check fails on any that is not a
synchronizer stage.

The chains are stitched after the first global placement. At the top, the
flops of one clock domain are ordered in a snake over bands of ten rows and
cut into runs of equal length, so that each chain keeps to one stretch of
the die. The slice's scan pins are all on its south edge, so its flops are
cut by their x position into columns of equal count instead. Each chain
rises along the west half of its column and returns along the east half,
and starts and ends next to its pins. Ordered in rows, the chains of the
north rows ended 300 um from their scan outputs and missed the output
budget by up to 120 ps. Each
flop's QN drives the next flop's SI, so every stage inverts the shifted bit,
and the order file gives each flop's count of inversions from its chain's
input. The last QN drives the chain's scan output through a buffer of its
own. The chains of each level are given below.

=========  =========  ==========  =========  ============  ===================
Level      Clock      Chains      Flops      Per chain     Limit
=========  =========  ==========  =========  ============  ===================
Slice      core_clk   0 to 19     17,178     859           1,000
Top        core_clk   20 to 29    9,661      967           1,000
Top        reg_clk    30          115        115           1,000
=========  =========  ==========  =========  ============  ===================

The slice's twenty chains are at most 859 long, under their limit of 1,000,
which leaves room for 2,800 more flops. Chains 0 to 19 pass through the
slices in series in the RTL. The top's chain
count is fixed by its ports, and its chains are held to the same 1,000
flops, which leaves room for about 340 more core flops. No chain holds a synchronizer, so none
ends on a synchronizer's first stage. The order is written to
``build/<level>/place/scan_order.tsv``. ``scan_en`` reaches the flops through
the buffer tree that repair builds at placement.

5 Floorplan check
=================

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
DEF of each level, with the settings that the flow wrote beside it, and fails
on any of the faults below. ``make check-floorplan-bad`` runs it on
``tests/cases/floorplan_bad``, a slice floorplan with a stream pin on the
south edge and a west macro that is not mirrored, and passes only if the
check fails on both.

=====================  =======================================================
Check                  Fails when
=====================  =======================================================
utilization            The slice's placed cells, with the planned clock tree
                       and hold buffers, are off 62% by over 2 points
macros_on_die          A macro lies outside the die
macros_on_grid         A macro origin is off the manufacturing grid
macro_overlap          Two macros overlap
macro_orientation      A slice macro is not flush with a side edge with its
                       pins inward, or a slice of the top is turned
keep_out               A standard cell lies within 2.0 um of a macro
slice_row              The top's slices are not in one row from slice 0 west
channels               A channel between slices is over 10 um
pins                   A pin is off its edge, an ``rxN_`` pin is not above
                       slice N, or ``tx_in`` is above the band
routing_layers         The routing setting, a pin or a signal wire is above
                       the top layer of the level's limits
scan_enable_tree       ``scan_en`` drives over 64 pins directly
scan_chains            A chain is missing, over its limit, mixes clocks,
                       holds a synchronizer, is broken between flops or at
                       its scan output, a scan flop is on no chain, or a
                       flop other than a synchronizer stage has no scan
=====================  =======================================================

The tolerance of 2 points on utilization is about three steps of the
outline's height (0.6 points each) and covers the spread of the clock tree
and hold repair that follow placement. A closer band would fail on that
spread, and a wider one would let the outline drift from its target.

6 Figures
=========

The figures of the routed levels, with the runs that gave them, stand in
the run table and the run record of the first full pass in ``runs/``. The
placed figures below are those of the first full pass, at the slow corner
with 5% on-chip variation and ideal clocks, before the clock tree and hold
repair.

=========================  ==================  ====================
Figure                     Slice               Top
=========================  ==================  ====================
Outline                    82.08 x 300.24 um   739.584 x 371.52 um
Utilization, placed        59.5%               --
Utilization, planned       62.6%               --
SLVT share of cells        3.1%                7.3%
Worst setup slack          +30.0 ps            +3.2 ps
Longest scan chain         864                 967
=========================  ==================  ====================
