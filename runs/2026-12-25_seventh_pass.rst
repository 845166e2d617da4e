=====================================================
Run record: seventh pass, B0 timed as sign-off times
=====================================================

1 Result
========

The seventh pass finds why the project's own timing of the top and
sign-off's disagree, by up to 55 ps on a port and 19 ps on a long wire, and
makes the B0 ECO and the flat timing check read the layout as sign-off
reads it. Three causes stood behind the disagreement, each measured on the
same layout with everything else held equal (sections 2 to 4):

1. Extraction. The layout tool's extraction cuts each long wire into
   pieces of about 50 ohm and spreads the coupling along it; the open
   OpenROAD that sign-off runs keeps each straight wire as one piece with
   its capacitance at the ends. The same totals then give different
   delays: the B0 top's transmit hop read +9.4 ps on the one and -9.9 ps
   on the other.
2. Port budgets. The layout tool's timer takes an output delay's
   reference register at its early clock arrival, with reconvergence
   credit; sign-off's timer takes the late arrival, without. On the
   closed A0 top, ``host0_wdata[31]`` read -24.8 ps on the one and
   +30.2 ps on the other.
3. The reference register. The constraints' helper picks the register
   nearest the mean clock arrival; the layout tool gets another version of
   it, which picked another register than sign-off from the same files.

The B0 ECO now extracts each round's wires from its DEF with the open
OpenROAD, and ranks the cells whose flavour it swaps by sign-off's
timer as well as by its own (section 5). A round that loses slack by
sign-off's reading is no longer kept, and the top may take up to eight
rounds. The B0 top's sign-off setup went from -9.9 ps (sixth pass) to
-7.4 ps, 18 of 23,975 endpoints, -65 ps in all; it stays open (section 6). The flat timing check extracts both levels as
sign-off does and resolves the top's constraints with sign-off's timer
and register (section 7).

A0 is unchanged: the A0 closing keeps the layout tool's extraction and its
three rounds, and ran again to the same counts and the same closed DEF
(SHA-256 3786923863bf39fb...). The slice's B0 ECO changed no cell again.

Runs: all on the closed A0 top of run L (sixth pass), ``make eco`` with
three threads a round; runs M to Q with this pass's scripts as they were
being written, run R with those of commit 82fb01e (later commits change
their comments, and the GDS of a level whose rounds change nothing);
sign-off runs as named in section 6.

2 Extraction
============

The B0 top of the sixth pass failed sign-off on ``u_tx_pipe.stage_a[66]``
to ``stage_b[66]`` at -9.9 ps, where the ECO's own timing read +9.4 ps on
the same database. Timed in the layout tool with the same netlist,
constraints and libraries, once with the flow's parasitics and once with
sign-off's file, the path reads +9.4 and -9.9 ps. The difference sits in
the buffers that carry the bit across the top:

============================  ===================  ===================
Pin (arrival at SS)           Flow's parasitics    Sign-off's parasitics
============================  ===================  ===================
rebuffer8182/Y                718.0 ps             722.1 ps
rebuffer19719/A (wire)        +35.7 ps             +47.1 ps
rebuffer19719/Y               798.6 ps             817.5 ps
rebuffer8184/Y                893.4 ps             920.6 ps
stage_b[66]/D                 1011.4 ps            1035.8 ps
============================  ===================  ===================

The 150 um net from ``rebuffer19719`` has the same totals in both files
(2.53 and 2.55 kohm; 35.1 and 35.3 fF, of which 25 and 28 fF coupling),
but the flow's file has 59 resistors of about 46 ohm and sign-off's has 29,
among them segments of 420, 414 and 690 ohm with their capacitance at
both ends. Extracting the same DEF in the layout tool gave the flow's
structure again (374 lines for the net, as from the database), so the
difference is the extractor's, not DEF against database. A first B0 run
with the layout tool extracting from DEF (run M) repeated the sixth
pass's figures to 0.1 ps. The open OpenROAD, reading the DEF with the
cut resistances that sign-off sets, wrote a slice file equal to
sign-off's but for its header.

3 Port budgets
==============

With the top's constraints resolved to the same reference register as
sign-off's (``u_group_merge1.gen_master[0].gen_entry[1].gen_bank[6].bank[405]``),
the same netlist, sign-off's parasitics and the same libraries, the output
``host0_wdata[31]`` reads:

=====================================  ============  ============
Figure                                 Layout tool   Open timer
=====================================  ============  ============
Data arrival at the output             742.2 ps      742.3 ps
Reference register's clock arrival     1110.5 ps     1175.3 ps
Clock reconvergence credit             +9.8 ps       0.0 ps
Output external delay                  -381.9 ps     -381.9 ps
Slack                                  -24.8 ps      +30.2 ps
=====================================  ============  ============

The layout tool prices the reference register's clock path with the
early derate (each stage about 10% faster than the open timer's, which
uses the late one) and then credits reconvergence; sign-off reads the
late arrival. Outputs therefore read some 55 ps worse in the layout flow,
the ECO and the flat check than at sign-off, while inputs read about the
same in both (``host3_wready`` -9.5 and -8.9 ps on run N). This explains the flow's -0.9 ps and the B0 ECO's -12.3 ps on host data
outputs that sign-off passed, which the sixth pass had put down to the
reference register alone.

4 The reference register
========================

The constraints' helper picks the register nearest the mean clock arrival
at each corner. Resolved on the closed A0 top at SS with the same netlist,
parasitics and libraries:

===================================================  ==============================================
Session                                              Register picked
===================================================  ==============================================
Sign-off (A0, whole run and release run)             ``...gen_entry[1].gen_bank[6].bank[405]``
Layout tool, flow's parasitics (sixth pass)          ``...bank[530]`` of group merge 1
Layout tool, its own DEF extraction                  ``u_group_merge0...gen_bank[2].bank[132]``
Layout tool, sign-off's extraction                   ``u_group_merge1.gen_master[1].select[5]``
Open OpenROAD from the DEF, sign-off's extraction    ``...gen_entry[1].gen_bank[6].bank[405]``
===================================================  ==============================================

5 B0 ECO changes
================

- Each B0 round writes its DEF, extracts it in a session of the open
  OpenROAD (``flow/common/extract_def.tcl``) and reads that file at both
  corners. The A0 closing keeps the database's own extraction.
- The same DEF and file are timed at the slow corner alone by the open
  timer (``eco/slack_view.tcl``), which writes sign-off's setup figures and
  each cell's worst setup slack under the margin. A cell is a candidate for
  a faster flavour where either view puts it under the margin, and the
  candidates are taken worst first.
- The round's record carries sign-off's figures (``view_setup_*``), and
  the round tests read them where present (``eco/round_figures.awk``): a
  B0 round that ends with less setup slack than it began with is not kept
  (its record is renamed ``.discarded.tsv``) and the rounds stop. The
  check ``check-round-figures-bad`` feeds it a round that lost in sign-off's
  view while its own timing gained, and a record without figures.
- The B0 top takes up to eight rounds (``top_ECO_ROUNDS``); the slice and
  the A0 closing keep three.

B0 runs of the top, each on the closed A0 top, with sign-off's setup
figures at SS where they were read (view: the round's own reading by the
open timer; sign-off: a sign-off run of the result):

====  ================================================  ===========================================
Run   Rounds                                            Result
====  ================================================  ===========================================
M     layout tool's extraction from DEF, own view       -21.6 -> -18.7, -12.6, -37.1 ps (own view),
                                                        as the sixth pass; stopped
N     open extraction, own view, losing round dropped   sign-off -8.9 ps, 19 endpoints, -81.7 ps
                                                        (host3_wready into select registers; round
                                                        3 dropped)
P     open extraction, sign-off's view alone            view -25.7 -> -15.4 ps (368 cells swapped),
                                                        round 2 lost (-20.2 ps) and dropped
Q     as R, three rounds                                view -14.0, -9.8, -7.4 ps; not signed off
R     either view, up to eight rounds (kept)            view -25.7 -> -14.0, -9.8, -7.4 ps; round 4
                                                        lost 2.0 ps and was dropped; sign-off
                                                        -7.4 ps, 18 endpoints, -65.0 ps
====  ================================================  ===========================================

Run P shows why sign-off's view alone is not enough: under the hold guard
it left 368 candidates, while the layout tool's view, which also counts
the host outputs that sign-off passes, keeps the rounds' repairs and
swaps busy on paths that feed the failing ones.

Counts of run R, the kept B0 top (limits a round: 2,891 touched, 578
added; sign-off's view at SS after each round):

=====  =======  =====  =======  ==========  =====  =======  =====  ======================
Round  Touched  Added  Resized  Vt swapped  Moved  Removed  Nets   Setup after (view)
=====  =======  =====  =======  ==========  =====  =======  =====  ======================
1      1,450    0      5        1,445       0      0        3,474  -14.0 ps, -122 ps, 21
2      936      2      4        930         0      0        3,042  -9.8 ps, -83 ps, 19
3      23       0      0        23          0      0        3,032  -7.4 ps, -65 ps, 18
4      0        0      0        0           0      0        4,483  -9.4 ps; dropped
=====  =======  =====  =======  ==========  =====  =======  =====  ======================

Before the rounds sign-off's view read -25.7 ps, -1.08 ns in all, 135
endpoints, where the layout tool's read -21.6 ps, -3.80 ns, 830
endpoints. Hold at FF by the layout tool stays +1.3 ps. The nets column
counts the nets that the round found without wires and routed again.
Some 3,000 of them in every round are nets whose wires the layout tool's
timing repair took off although it then took all its changes back (in
round 3 it reported both, for 3,032 nets); the database of round 3 has no
net without wires. Round 4 changed no cell and lost 2.0 ps from routing
those nets again. The
flow's final report of the kept top reads -37.5 ps, TNS -5.57 ns, on host
data outputs (the layout tool's pricing, section 3).

6 B0 sign-off
=============

``signoff run signoff/rxc_top_b0.toml`` whole on run R (65 minutes at
``-j 10``):

::

   PASS  lock, size, structure, placement, crossings, equiv, design, grid,
         parasitics, electrical, bench, corners, frozen, coverage, macros,
         rtl, gatesim, power, mutants, lvs, ir, routing, clocks,
         exceptions, constrained, drc, goals
   OPEN  slack        47 of 48
         fail setup/func/SS: -0.007443 ns, host3_wready to
              u_group_merge1.gen_master[1].select[17]$_DFF_P_/D; 18 of 23975
              endpoints miss, by 0.06504 ns in all
   OPEN  sdc          20 of 21
         fail uncertainty/func: core_clk setup: 0.02 ns (at least 0.0209)
   FAIL  levels       0 of 1
         fail rxc_slice: no run of its own has judged this GDS
   OPEN  record       0 of 1
   figures: setup_slack_ns=-0.007443 hold_slack_ns=0.001084 power_mw=72.261
            wire_length_um=2.1771e+06 cell_area_um2=8702.2
   SIGNOFF FAIL rxc_top_b0 (not signed off): 27 passed

The drop reads 0.94% on VDD and 0.91% on VSS, as in the sixth pass (an
estimate; the slices count with their Liberty views).

The levels check wants a passing run of the slice on the same GDS. The B0
slice's DEF is the A0 slice's byte for byte (its rounds changed no cell),
but its GDS, streamed again, differed in 1,494 bytes of time stamps. A
level whose rounds change nothing now takes its start's GDS (``eco/eco.mk``);
with it, ``--only levels`` passed (``PASS levels 1 of 1``), finding the A0
slice's passing run. The other groups of the whole run read the same
layout.

The worst paths, all in group merge 1 or the transmit stages:

==========================================================  ========
Path                                                        Slack
==========================================================  ========
``host3_wready`` to ``select[17]``, ``select[7]``           -7.4 ps
``host3_bvalid`` to ``slice_wr_err[7]``                     -7.1 ps
``stage_a[108]`` to ``stage_b[108]``                        -4.9 ps
``u_slice4/wr_data[485]`` to ``gen_bank[7].bank[485]``      -4.5 ps
``hdr_base_lo[15]`` to itself (register block)              -1.8 ps
==========================================================  ========

On ``host3_wready`` to ``select[17]`` every cell is SLVT (one input
buffer, an inverter, an OAI22 and two BUFx12f), the input budget counts
from ``u_ctl_relay0.ctl_rdata[17]`` at 478.3 ps, and ``select[17]`` is
clocked at 421.0 ps: 57 ps of the period go to the tree's skew between the
two, which B0 keeps frozen. The ECO can swap no faster flavour there; a
fix needs A0's tree or the port's structure.

7 Flat timing check
===================

The check now reads both levels' parasitics as sign-off extracts them
(``build/timing_checks/parasitics/``) and resolves the top's constraints
in the open OpenROAD from the top's DEF, which picks sign-off's register
(``bank[405]``). The flat session itself stays on the layout tool.

===========================================  ===================  =====================
Attempt                                      func SS setup        Inside the slices
===========================================  ===================  =====================
Constraints on the top alone (fifth pass)    -29.3 ps (-4.45 ns)  +6.1 ps
Sign-off's extraction, layout tool's helper  -22.7 ps (-2.26 ns)  +13.9 ps
Sign-off's extraction and register (kept)    -24.8 ps (-2.89 ns)  +13.9 ps
Flat session on the open timer               +1.1 ps              +9.6 ps
===========================================  ===================  =====================

The open timer reads the host outputs as sign-off does, but it reaches a
slice's parasitics only through a hierarchical link, and that left the
nets across the slices' edges without parasitics: at FF the output
``u_slice4/output673`` into ``u_link4.page_count[1]`` read 0.5 fF and no
wire delay, and hold -11.1 ps. Linked flat it cannot place the slices'
files (``path instance 'u_slice0' not found``). So the flat check stays
on the layout tool and fails at -24.8 ps on host data outputs, which is
the layout tool's pricing of the port budget (section 3), with hold at
FF +1.8 ps, scan shift passing (+484.2 ps SS, +8.8 ps FF hold) and
+13.9 ps inside the slices. ``check-flat-timing-bad`` still fails its
damaged slice net. The port register clock check, on the new parasitics,
passes with +17.1 ps at SS.

8 Slice B0 frozen check
=======================

``signoff run signoff/rxc_slice_b0.toml --only frozen`` on the B0 slice of
this pass (the same layout as A0's, since its ECO changed nothing):
``error run: frozen.start is the final layout itself``. The row stays a
tool row.

The whole B0 slice run, ``signoff run signoff/rxc_slice_b0.toml`` (14
minutes at ``-j 10``), on the same layout: SIGNOFF OPEN, 27 checks
passed (setup +16.0 ps, hold +10.7 ps, DRC, LVS, drop, power 147.6 mW);
open: frozen (the tool row above), sdc (the locked uncertainty of
20.9 ps against B0's 20.0 ps) and record.

9 The slice's timing views
==========================

Sign-off's notes warn that a block's views written with several corners
loaded all carry the slow clock-to-output, which hides hold at the top.
The slice's views are written one corner a session, from constraints
without driving cells (``flow/common/stages.mk``). Read from the three
files of the A0 slice, the first values of the 1,646 rising-edge
clock-to-output tables average 386.0 ps in the SS view, 282.8 ps in TT
and 226.7 ps in FF (ranges 313.8 to 467.9, 236.5 to 338.0 and 194.0 to
266.2 ps): each view has its own corner's delays.
