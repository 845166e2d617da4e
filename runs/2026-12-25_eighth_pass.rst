==============================================================
Run record: eighth pass, B0 top closed by sign-off's own view
==============================================================

1 Result
========

The B0 top meets setup and hold at 1.5 GHz at sign-off: +1.0 ps setup at
SS and +1.3 ps hold, on the closed A0 top with four ECO rounds; its whole
sign-off run passed 28 checks and stands open only on the locked
uncertainty, on the levels item that follows from the B0 slice's open
rows, and on the record (section 3).

What closed it: each B0 round's view, the open timer on the round's DEF
and its own extraction (seventh pass), now proposes moves and sizes for
the paths that it fails, which the layout tool's repair did not see fail
(section 2). The first round straightened the detours of
``host3_wready``, ``host3_bvalid`` and sixteen further chains, of which
the three read (``idle_timeout[8]``, ``hdr_base_lo[15]`` and
``hdr_base_lo[28]`` of the register block) carry a register's own value
back to it through gates some 300 um to the west (each move is capped at
100 um); five chains of hold buffers moved as well. The later rounds'
flavour swaps and sizes took the last transmit hop and register-block
paths (-7.2 ps after round 2, +1.0 ps after round 4).

B0 therefore stands open at both levels only on the locked uncertainty
limit (20.9 ps, 3% of A0's period, against B0's 20.0 ps), on the B0
slice's frozen check (a tool row: the slice's ECO changes no cell, tried
again in this pass with the same message), and on the record rows that
follow from these (section 4).

A0 is unchanged: the A0 closing and the B0 slice ran again with these
scripts to the same DEFs (closed A0 top SHA-256 3786923863bf39fb...,
slice eaed06a116b611b8...), and the slice's B0 GDS is A0's file.

``make signoff`` from a clean checkout of commit ea6a298 was started in
this pass and stopped in the A0 top's DRC: its sign-off runs took two
cores each. It rebuilt the three A0 layouts byte for byte, and the A0
slice signed off (SIGNOFF PASS, 28 passed); section 5.

Runs: all B0 runs on the closed A0 top of run L (sixth pass), ``make eco``
with three threads a round; trials S to V with this pass's scripts as they
were being written, run W with those of commit 4043e81 (later commits
change their comments only).

2 Moves and sizes from sign-off's view
======================================

Sign-off's report of run R (seventh pass) showed why the rounds stopped
at -7.4 ps. ``host3_wready`` ran from its input buffer at x = 607 um west
to an inverter, an OAI22 and a buffer at x = 507 um, and back east to the
select registers at x = 570 to 638 um; the OAI22's other inputs came from
x = 574 um with 81 and 100 ps of slack, and the first wire alone took
30 ps. ``host3_bvalid`` detoured the same way. The transmit hops and slice
4's write data ran through BUFx2 and BUFx3 repeaters on 20 to 30 fF. The
layout tool's repair did not work on them, since its own timing does not
see them fail (seventh pass, sections 2 and 3), and a faster flavour was
no help: the cells were SLVT already.

``eco/view_proposals.tcl`` runs in the view's session of each B0 round's
start and writes proposals that the round applies after its repair,
before legalisation (``eco/eco_round.tcl``):

- Moves, in the first round only. Each combinational cell on a failing
  path goes to the weighted centre of the pins that it connects to; a
  connection weighs by how much it fails times the wire delay that a um
  of it costs through its driver (0.5 ps a um through an x1 driver, plus
  0.05 ps a um of wire). A cell stays where a connection that the move
  lengthens lacks the slack for it. Cells joined by failing connections
  form a chain, which moves only where its costed wire delay falls by
  5 ps and by a quarter, and not where it ends on a block's pin. Moves
  are capped at 100 um.
- Sizes, in every round. Each combinational cell on a path under 2 ps
  that does not move is tried at each larger drive of its family in the
  view's session, on its extracted wires, and kept where total slack
  gains and neither worst setup nor worst hold at SS loses.

Trials, each on the closed A0 top; sign-off's view at SS after each
round (worst, total, endpoints); a round that loses is dropped and the
rounds stop:

=====  ==============================================  ===================================================
Trial  Proposals                                       Rounds (view)
=====  ==============================================  ===================================================
S      moves weighted by slack alone, every round      1: -147.8 ps (``host3_bid[1]``: an INVx1 on a
                                                       stretched net took 71.3 ps); dropped
T      and a cell stays where a lengthened             1: -85.2 ps (slice 4's write data chain, its
       connection lacks the slack (0.5 ps a um)        cells moved by up to 100 um); dropped
U      drive-costed weights; chains that gain a        1: -23.0 ps, -93 ps, 12; 2: -64.0 ps (four moves
       quarter                                         of slice output chains); dropped
V      chains that end on a block's pin stay           1: -24.7, -84 ps, 10; 2: -7.2, -11 ps, 3;
                                                       3: -16.6 ps (seven moves); dropped
W      moves in the first round only (kept)            1: -24.7, -84 ps, 10; 2: -7.2, -11 ps, 3;
                                                       3: -1.9, -1.9 ps, 1; 4: +1.0 ps, 0 (met)
=====  ==============================================  ===================================================

In trial U the two chains that came from slices 0 and 3 went from -3.7
and -6.6 ps to -23.0 and -21.6 ps: a block's output drive is no library
cell, so the costs miss it. Trial V's third round moved seven cells of
chains that the first round had straightened and lost 9.4 ps. Rounds 1
and 2 of V and W are the same runs (the rounds repeat exactly at three
threads).

Counts of run W, the kept B0 top (limits a round: 2,891 touched, 578
added; 2,892 from round 3, as the instance count grew):

=====  =======  =====  =======  ==========  =====  =======  =====  ===========  ======================
Round  Touched  Added  Resized  Vt swapped  Moved  Removed  Nets   View moves,  Setup after (view)
                                                                   sizes
=====  =======  =====  =======  ==========  =====  =======  =====  ===========  ======================
1      1,633    0      96       1,445       158    0        3,794  133, 91      -24.7 ps, -84 ps, 10
2      1,011    11     22       978         1      0        61     0, 5         -7.2 ps, -11 ps, 3
3      31       0      5        26          2      0        3,053  0, 5         -1.9 ps, -1.9 ps, 1
4      3        2      1        0           0      0        4,492  0, 1         +1.0 ps, 0, 0
=====  =======  =====  =======  ==========  =====  =======  =====  ===========  ======================

In all: 2,678 touched, 13 added, 124 resized, 2,449 Vt swapped, 161
moved, none removed. Before the rounds sign-off's view read -25.7 ps,
-1.08 ns, 135 endpoints. Round 1's proposals: 133 moves (23 chains; 14
failing cells held for their other connections), 91 sizes, 28 skipped
where the repair had already resized the cell. The nets column counts
nets found without wires and routed again (the listed weakness of the
seventh pass: most are nets whose wires the layout tool's repair took off
and put back). The layout tool's own timing of the kept top reads
-12.8 ps, TNS -0.22 ns, and the flow's final report -37.0 ps, both on
host data outputs that sign-off passes (its pricing of the port budgets,
seventh pass, section 3). Hold at FF by the layout tool: +1.5 ps.

3 B0 sign-off of run W
======================

First ``signoff run signoff/rxc_top_b0.toml --only`` with the layout and
timing groups at ``-j 3`` beside the clean checkout's run: size,
structure, placement, equiv, frozen, grid, macros, electrical,
parasitics, corners, power, lvs, ir and routing passed, and slack failed
only on ``nothing fails under the pending row rxc_top_b0:slack: remove
the row``; the row was taken out and the partial run stopped in its clock
checks. Then the whole run, ``signoff run signoff/rxc_top_b0.toml``
(56 minutes at ``-j 10``):

::

   PASS  lock, size, structure, placement, design, equiv, bench, frozen,
         grid, crossings, coverage, parasitics, electrical, slack,
         corners, rtl, macros, gatesim, power, mutants, lvs, ir, routing,
         clocks, exceptions, constrained, drc, goals
   OPEN  sdc          20 of 21
         fail uncertainty/func: core_clk setup: 0.02 ns (above 0 and at
              least 0.0209) [open: pending row]
   OPEN  levels       0 of 1
         fail rxc_slice: build/signoff/rxc_slice_b0/report.json says OPEN
              [open: listed at the block's level]
   OPEN  record       0 of 1
   figures: setup_slack_ns=0.000951 hold_slack_ns=0.001312
            power_mw=1252.6 cell_area_um2=8706.7 wire_length_um=2.1763e+06
            timed_endpoints=54652
   SIGNOFF OPEN rxc_top_b0 (not signed off): 28 passed; open: sdc,
         levels, record

Setup at SS +1.0 ps (0.951 ps, worst of the core clock's group); hold
+1.3 ps. Static drop 1.34% on VDD and 1.29% on VSS (limit 2%), each slice
counted with the 147.5 mW of the B0 slice's own run (the seventh pass's
0.94% and 0.91% took the slices from their Liberty views). Frozen passes
with the 161 moved cells: logic, ports, pins, pin order, outline and the
clock tree are A0's. The levels item reads the B0 slice's own whole run,
which stands open on its pending rows (section 4).

The hand-off views of B0 were built again from this top (``make
handoff-b0``).

4 What stays open for B0
========================

- ``sdc:uncertainty/func`` at both levels: the locked limit holds
  ``core_clk``'s setup uncertainty to 20.9 ps, 3% of A0's period, and the
  specification gives B0 20.0 ps. The limit misstates B0's requirement;
  pending.
- The B0 slice's frozen check: ``signoff run signoff/rxc_slice_b0.toml
  --only frozen`` on this pass's B0 slice (the A0 slice's files, since its
  rounds change no cell): ``error run: frozen.start is the final layout
  itself``. A tool row, tried again.
- Record rows of both B0 levels, which follow from the two items above.

5 Make signoff from a clean checkout
====================================

A clean clone of commit ea6a298 in a folder of its own, with an empty
build folder, ran ``make signoff`` from 18:08 UTC: every level built from
the committed files, the sign-off command on each level one at a time in
the layout lane (CPUs 0-11), the project's checks beside it (12-14). Its
sign-off runs took two cores each (``SIGNOFF_JOBS``, whose default of two
serves the function checks), and the run was stopped at 21:33 UTC, in the
A0 top's DRC after 263 of its 601 windows, so that the B0 top of this
pass could be signed off whole in the session. Steps and their times as
the run printed them:

===============================  =======  ==========================================
Step                             Result   Note
===============================  =======  ==========================================
``slice-final``                  PASS     146 s; slice DEF eaed06a116b611b8...
``top-final``                    PASS     430 s; routed top DEF 9e7ebe832f5c13a5...
``close-top``                    PASS     188 s; closed top DEF 3786923863bf39fb...
``handoff-a0``                   PASS     9 s
``signoff-slice``                PASS     2,678 s: SIGNOFF PASS rxc_slice, 28 passed
``signoff-top``                  stopped  25 groups passed in 7,796 s (all but drc,
                                          levels, goals and record); stopped in drc
``check-ir-sum`` and the rest    not run  (the B0 ECO, its sign-offs and hand-off)
Checks lane                      19 PASS  of 20 steps: each check and its bad case;
``check-flat-timing``            FAIL     -24.8 ps on host data outputs, the pending
                                          row's figure (seventh pass)
===============================  =======  ==========================================

The three DEFs equal those of the working build, byte for byte. The
layout lane now runs its sign-offs at ten cores (``CI_SIGNOFF_JOBS`` in
the Makefile), as the whole runs of the records did: at ten, a whole
sign-off of the B0 slice took 14 minutes and of the B0 top 65 (seventh
pass). A whole ``make
signoff`` from a clean checkout has still not run to its end.

6 Sign-off's corrected notes
============================

The closing notes of sign-off (after version 1.2) warn that a block's
timing views written with several corners loaded carry the slow corner's
clock-to-output, and that ``write_timing_model`` counts the clock port's
driving cell into every arc. Both levels write their views one corner a
session (``flow/common/stages.mk``, ``eco/eco.mk``) from the final
constraints with ``set_driving_cell`` removed; the seventh pass measured
the A0 slice's three views (clock-to-output 386.0, 282.8 and 226.7 ps on
average at SS, TT and FF).
