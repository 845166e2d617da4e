==============================================================
Run record: eleventh pass, release 1.2 laid out and signed off
==============================================================

1 Result
========

Release 1.2 mends two defects of release 1.1 in the RTL and two in the
layout flow (section 2). Both levels were laid out again, the top closed
at A0's period, and the B0 ECO ran on the new A0 levels (section 3).
Every layout in this record is what commit 272f7c2 builds. Sign-off
verdicts (section 4):

- A0 slice: **SIGNOFF PASS**, 28 passed (setup +37.3 ps, hold +17.0 ps,
  143.8 mW).
- A0 top: **SIGNOFF PASS**, 29 passed, ``levels`` among them (setup
  +8.3 ps, hold +2.3 ps, drop 1.358%, 1,263.2 mW).
- B0 slice: **SIGNOFF PASS**, 29 passed (setup +16.1 ps at 1.5 GHz, hold
  +17.0 ps, frozen, 149.2 mW).
- B0 top: **SIGNOFF PASS**, 30 passed (setup +3.4 ps at 1.5 GHz, hold
  +2.3 ps, frozen, 1,266.5 mW). The slices' requests reach group merge
  0's grant registers with +81.8 ps (release 1.1: -24.9 ps).

The project's checks on the final layouts pass at both steppings, flat
timing among them (section 5). The slice's utilization misses the
floorplan check's 62% +- 2 at 64.3% and is listed as pending.

2 Defects and their tests
=========================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Defect
     - Test or run
     - On release 1.1
   * - ``FLOW_INIT`` behind a segment stopped by ``ENABLE`` hangs the
       register port
     - ``top:enable_init``, ``slice:enable_init``, ``slice:init``
     - ``[init_refused_other] FLOW_INIT of slice 6 flow 69 behind a segment
       stopped by ENABLE: no acknowledge within 150 register cycles``, and
       the same for the own flow (``init_refused_own``); at the slice port
       ``enable_init: FLOW_INIT of flow 41 not acknowledged within 400
       cycles`` and ``model_paused_segment: ... not refused``
   * - B0 top misses setup from the slices' requests into the grant
       registers
     - Sign-off of the B0 top
     - -24.9 ps at SS, 56 endpoints (tenth pass)
   * - Flat hold at FF on the parser inputs; B0 hold on a host ready
     - ``make check-flat-timing``, ``check-flat-timing-b0``; sign-off of
       the B0 top
     - -3.5 ps (A0) and -3.8 ps (B0) on ``rx2_tuser[24]``; -0.46 ps on
       ``host2_awready`` (tenth pass)
   * - Floorplan check held the slice to 64%
     - ``make check-floorplan``
     - passed at 63.8%; the check now fails at 64.3% against 62% +- 2

The refused ``FLOW_INIT``: the ingress flags an init that waits while a
segment is open, ``ENABLE`` is clear and no taken beat of the segment is
left in the skid or frame register, and no beat can be taken. The flow
contexts drop the pending init, the slice answers the write with bit 0 of
``ctl_rdata`` set, and the register block answers ``csr_error``. The
refusal comes 7 register cycles after the write at the top. The bench's
``reg_reset`` run keeps the two register-reset cases that the old
``enable_init`` carried (``init_cut_by_reg_reset``), and both pass on
release 1.1 as well, since that behaviour is unchanged. The top bench's
``enable_init`` also stops a second segment for the own-flow write alone,
because on release 1.1 the first own-flow write met the slice still busy
after the register reset and got ``csr_error`` for that reason.

The allocator: the three candidate rounds, one for each possible start,
were formed from the requests and the room picked one of them last, which
put about six gates between ``wr_valid`` and the grant registers. The
start is now chosen first, from the registers and the room, and each
slice's requests meet a mask of the slices ahead of it. Timed on the
synthesized netlists with ideal clocks and wires, the request-to-grant
logic went from 274.7 ps (seven gates) to 190.4 ps (four), and the worst
register-to-grant path from 509.2 to 548.1 ps, local to the group merge.
A sequential equivalence proof of the new module against release 1.1's
(Yosys ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``)
proved all 12,206 equivalence cells, so the bounded wait and the share
that the starvation mend gave are kept; every ``fair_*`` run passes.

The parser inputs: the slices' Liberty models read the hold of
``in_tuser`` about 4 ps higher than the flat path, and the route repair's
extraction about 5 ps higher than sign-off's, so the top's repairs now see
the parser streams 8 ps early (``flow/top/repair_constraints.tcl``). The
B0 ECO repairs the top's hold to 2 ps instead of 0.

3 Layout and ECOs
=================

Both levels were laid out with the CI thread counts. The slice's first
run stopped after the clock tree: the placement check found
``clkbuf_4_3_0_core_clk`` (BUFx24) over a tap cell of row 281. The guard
that keeps the tree buffers under the strap pairs off fixed cells had
taken each fixed cell's box as one Tcl object and compared nothing, so
earlier layouts were clear by chance. With the boxes read edge by edge the
slice routed clean. Flow figures at SS, in ps:

=====================  ==========  ==========  ==========
Stage                  Slice       Top         Top TNS
=====================  ==========  ==========  ==========
Placed (ideal clocks)  +39.9       +10.9       0.0 ns
Clock tree             +9.3        -21.1       -0.18 ns
Global route           +18.2       -60.3       -17.6 ns
Final report           +35.1       -5.7        -0.03 ns
=====================  ==========  ==========  ==========

Neither level has a router violation. The routed top's failing endpoints
in the flow are host data outputs from group merge 1's entry registers
(``bank[186]`` of master 1 to ``host3_wdata[186]``), priced as in the
earlier passes (``flow-rxc_top-route-setup``). Synthesis gives the slice
63,442 cells (14,679 um2) and the top 23,816.

ECO rounds, with sign-off's view of each:

=============  =======  =====  =======  =====  =====  ======  ==========================
Run            Touched  Added  Resized  Vt     Moved  Nets    Sign-off's view (ps)
=============  =======  =====  =======  =====  =====  ======  ==========================
A0 close       64       6      14       44     1      36      -5.6 to +8.3, met
B0 slice       0        0      0        0      0      0       met
B0 top, run 1  780      0      66       674    57     4,525   -18.5 to +1.6, met
B0 top 1       1,986    1      1,299    646    323    5,897   -18.5 to -0.1
B0 top 2       71       4      59       8      12     4,777   -0.1 to +3.4, met
=============  =======  =====  =======  =====  =====  ======  ==========================

The limits of a round are 2,868 touched and 573 added at the top and 3,686
and 737 at the slice (``check-eco-counts``). The A0 top before its
closing read -5.6 ps by sign-off's view on a transmit stage register
(``u_tx_pipe.stage_a[186]``). Before the B0 ECO the worst was -18.5 ps
(``idle_timeout[13]`` of the register block and transmit stage registers,
60 endpoints), not the group merge's grants.

The first B0 run met sign-off's view at +1.6 ps, and the flat check then
read -24.8 ps (TNS -3.16 ns) on group merge 1's host outputs::

  bank[417] of master 1's entry 1, CLK at 437.6, SDFHx1 QN       590.6
  _29143_ (OAI22x1), output6113 (BUFx6f), host3_wdata[417]        693.3
  reference bank[86] of group merge 0 at 380.8, -20.0 uncertainty,
  +7.7 reconvergence, -366.7 output delay                         668.5
  slack                                                           -24.8

The flat check takes the reference register as sign-off's timer resolves
it, in group merge 0, whose clock shares little of the tree with group
merge 1's registers (7.7 ps of reconvergence credit); the layout tool's
reference, ``bank[129]`` of group merge 1, gives them 26.0 ps, and its own
timer read +3.9 ps or more on these outputs. The B0 top's repair now aims
30 ps further on the host2 and host3 outputs (``eco/top_b0_repair.tcl``).
That run is the one kept: the flat check reads +1.3 ps, and the flow's
final report of the B0 top -5.7 ps (the first run: -13.0 ps).

4 Sign-off
==========

The sign-off command ran on each configuration in the working build, one
whole run at a time, each with ``--record`` (``-j`` 7 for the slices, 10
for the A0 top and 12 for the B0 top)::

  SIGNOFF PASS rxc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    synth_cells=63432 die_area_um2=24758 cell_area_um2=11792 power_mw=143.77 period_ns=0.69444
    setup_slack_ns=0.037284 hold_slack_ns=0.01697

  SIGNOFF PASS rxc_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power_mw=149.16 period_ns=0.66667 setup_slack_ns=0.016111 hold_slack_ns=0.01697

  SIGNOFF PASS rxc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    synth_cells=23808 die_area_um2=2.9664e+05 cell_area_um2=8716.1 power_mw=1263.2 period_ns=0.69444
    setup_slack_ns=0.008328 hold_slack_ns=0.002327

  SIGNOFF PASS rxc_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    cell_area_um2=8772.6 power_mw=1266.5 period_ns=0.66667 setup_slack_ns=0.003364 hold_slack_ns=0.002323

The A0 top's worst setup path is ``idle_timeout[13]`` of the register
block into itself (+8.3 ps), its worst hold ``host2_bvalid`` into group
merge 1's ``slice_wr_ack[4]`` at FF (+2.3 ps). The B0 top's worst setup
path is ``host1_wready`` into group merge 0's port select
``select[15]`` of master 1 (+3.4 ps); its worst grant register endpoint is
``grant_copy[15]`` of group merge 1 from the room's ``w_full_copy[1]``
(+14.3 ps), and ``u_slice3/wr_valid`` reaches ``grant_copy[57]`` of group
merge 0 with +81.8 ps. Both tops: slew at most 0.289 ns, drop 1.358% of
VDD and 1.309% of VSS, clock insertion 410.5 ps with 30.2 ps (A0) and 30.0 ps (B0) of skew,
mutants 27 of 30 and 16 of 20, coverage 99.6% of lines and 99.2% of
branches, DRC and LVS clean. The slice: drop 0.469% at A0 and 0.488% at
B0, clock insertion 239.4 ps with 15.9 ps of skew, mutants 29 of 30 and
19 of 20. The A0 top ran beside the CI dry run of commit 41d852b (35
steps passed, 1,579 s). A second clean clone, of commit c03e6ba, passed
the 35 steps in 1,421 s. Both reproduced the slice, the routed top and the
closed A0 top byte for byte.

5 The project's checks on the final layouts
===========================================

============================  =====================================  =====================================
Check                         A0                                     B0
============================  =====================================  =====================================
Flat timing, func SS setup    PASS +4.8 ps                           PASS +1.3 ps
Flat timing, func FF hold     PASS +2.2 ps                           PASS +2.3 ps
Flat timing, shift            PASS; FF hold +9.4 ps                  PASS; FF hold +4.4 ps
Port register clock           PASS, worst +21.1 ps (FF)              PASS, worst +20.8 ps (SS)
IR sum                        PASS, 1.82% VDD, 1.78% VSS             PASS, 1.84% VDD, 1.80% VSS
SLVT share, final DEFs        PASS, slice 5.14%, top 28.69%          PASS, slice 5.14%, top 29.22%
Transmit stages               PASS, 576 of 576 bits                  PASS, 576 of 576 bits
Floorplan, placed             OPEN, slice 64.3% (pending)            same layout
============================  =====================================  =====================================

Flat timing inside the slices: setup +10.9 ps at B0, hold +2.3 ps at FF.
DEF SHA-256 of the final layouts: slice 165489ca1c3fbf7b..., routed top
32710e8b85ba0db0..., closed A0 top 3f70033624afad38..., B0 top
c57a8dbb2b6145f0... (the B0 slice's DEF is the A0 slice's).

The floorplan check fails the slice's utilization: 61.2% placed (11,467
um2 of cells over 18,749 um2) and 64.3% with the planned 588 um2 of clock
tree and hold buffers, against 62% +- 2. The idle age's wrap flags and the
other mends of release 1.1 add about 600 flip-flops, and the outline
solved for 62% from such a netlist exceeds the slice's and the top's area
limits (tenth pass). The check now reads the pending list as the flow
gate does, and the miss stands there (``floorplan-rxc_slice-utilization``).
Run without that row, the check fails on it; the bad case still fails on
its pin and its macro.

6 Header-only segments
======================

The slice's rate on header-only segments was measured with a copy of the
slice testbench outside the tree, with one added test: 800 header-only
segments, 54 and 66 bytes in turn, on flows 0 to 7 in turn, at 8 lanes
with ``wr_ready``, ``cpl_ready`` and the page link always ready, counted
from the first beat taken to the last. Over seeds 1 to 16 the slice took
the 2,000 beats in 2,121 to 2,180 cycles, 917 to 942 beats per 1,000
cycles (seed 1: 923), on both release 1.1 and 1.2. The stalls come in
bursts at each round of page closes, every 320 beats (every 16 segments
of each of the eight flows): 166 stalled cycles with seed 1, in 45 runs. The Design Specification, section 2.4, gives the figure.

7 Open items
============

- The slice's utilization misses the floorplan check: 64.3% against
  62% +- 2 (section 5). No mend of the idle age with fewer flip-flops was
  made; the miss stands in ``signoff/pending``.
- The flow gate of the routed top misses setup by 5.7 ps on host data
  outputs, which sign-off's view passes (``flow-rxc_top-route-setup``).
- The ``--release`` runs were not repeated, and ``make signoff`` did not
  run as one run from a clean checkout; its steps ran one by one in the
  working build, the sign-off runs one at a time.
- The allocator keeps release 1.1's function, so its weaknesses stand:
  about 3% of the cycles with both readies high under random readies find
  a master without a write, a master can offer nothing in the second
  cycle after the host releases a group that it held full while a passed
  slice waited, and the wait bound is an argument, not a proof. The
  equivalence proof shows only that release 1.2's allocator is release
  1.1's.
- The benches do not reach a ``FLOW_INIT`` already waiting when ``ENABLE``
  is cleared (possible only at the slice port), nor show that the refusal
  comes only after the taken beats are processed (it came 5 cycles after
  the write, with no beat pending). A refused init that left the page open
  but unsynced its flow is caught only for the other flow.
- The header-only rate comes from a copy of the slice testbench outside
  the tree (section 6), not from a committed test.
- Surviving mutants. Slice: 6 and 98 (``read_q[1]`` of the header
  packer). Top: 1 (the idle age's wrap flag read in the one cycle of the
  tick's wrap), 10 (``field_load`` of the register block inverted), 13
  (``xfer_index[0]`` held at 0), and of the control mutants 90 (upper bits
  of slice 2's dropped-segment counter), 91 (``f_needs_stage`` of slice 4
  held at 0), 104 (slice 2's context read enable of bank 1) and 108 (the
  completion merge's entry clock gate). Top 16 (``ctl_rdata`` of a write)
  is now caught, since the register block reads bit 0 of a write's answer.
- The Murphi models do not model the refused init, nor the page rule of
  release 1.1.
