=====================================================================
Run record: ninth pass, make signoff from a clean checkout to its end
=====================================================================

1 Result
========

``make signoff`` ran to its end from a clean checkout of commit f357804,
with an empty build folder: every level built from the committed files,
the B0 ECO ran on the routed A0 levels, and the sign-off command ran on
all four configurations, one after the other, beside the project's own
checks (section 2). Its verdicts:

- A0 slice: **SIGNOFF PASS**, 28 passed (setup +29.0 ps, hold +10.7 ps).
- A0 top: **SIGNOFF PASS**, 29 passed (setup +1.2 ps, hold +1.7 ps).
- B0 slice: SIGNOFF OPEN, 27 passed; open only on the locked
  uncertainty limit and the record row that follows from it (setup
  +16.0 ps, hold +10.7 ps at 1.5 GHz). Its frozen check now passes
  (section 3).
- B0 top: SIGNOFF OPEN, 27 passed (setup +1.0 ps at SS, hold +1.3 ps,
  frozen, LVS, DRC, routing, drop 1.34% of VDD, power 1,252.6 mW); open
  only on the locked uncertainty, on levels (it reads the B0 slice's run,
  open on that limit) and on the record.

The lock check had nothing to compare in the clean checkout (N/A at
every level: the sign-off command compares the locked limits with a
folder beside the project's, which a clone elsewhere lacks); in the
working build it passes. The B0 top's whole run in the eighth pass, on
the same files in the working build, passed 28 checks: the same ones and
lock.

The layouts came out byte for byte as in the working build: slice DEF
SHA-256 eaed06a116b611b8..., routed top 9e7ebe832f5c13a5..., closed A0
top 3786923863bf39fb..., B0 top 1709a64f92a08f54...; the B0 ECO repeated
run W of the eighth pass round for round (section 4).

2 Make signoff from a clean checkout
====================================

A clean clone of commit f357804 in a folder of its own ran ``make
signoff`` from 22:59 UTC: the layout lane on CPUs 0-11 with sign-off at
ten cores (``CI_SIGNOFF_JOBS``), the checks lane on CPUs 12-14. A first
clone of commit 6ea45be was started at 22:54 and stopped five minutes
later, before any sign-off, so that the run would carry the frozen
change of section 3; one of its lanes outlived the stop and printed two
errors about its own deleted folder into the same log, which belong to
no step of this run. Steps and times as the run printed them:

===============================  =======  ==============================================
Step                             Result   Note
===============================  =======  ==============================================
``slice-final``                  PASS     151 s
``top-final``                    PASS     436 s
``close-top``                    PASS     176 s
``handoff-a0``                   PASS     9 s
``signoff-slice``                PASS     734 s: SIGNOFF PASS rxc_slice, 28 passed
``signoff-top``                  PASS     3,168 s: SIGNOFF PASS rxc_top, 29 passed
``check-ir-sum``                 PASS     1 s
``eco-slice``                    PASS     236 s; round 1 changes nothing
``eco-top``                      PASS     1,341 s; four rounds, as run W
``check-eco-counts``             PASS     0 s; every round within 5% and 1%
``signoff-slice-b0``             PASS     756 s: SIGNOFF OPEN rxc_slice_b0, 27 passed;
                                          open: sdc (locked uncertainty), record
``signoff-top-b0``               PASS     3,402 s: SIGNOFF OPEN rxc_top_b0, 27 passed;
                                          open: sdc (locked uncertainty), levels, record
``handoff-b0``                   PASS     1 s
Checks lane                      19 PASS  of 20 steps: each check and its bad case
``check-flat-timing``            FAIL     -24.8 ps on host data outputs, the pending
                                          row's figure (seventh pass)
===============================  =======  ==============================================

A step counts PASS where its make target ends without error; a sign-off
step's verdict is the command's own last line, given in the note. The
whole run took 10,411 s (2 h 54 min; 20.9 GB at most in one process)
and ended ``32 passed, 1 failed``: the one failure is the flat timing
check's pending miss. The hand-off files of both steppings equal the
working build's (SHA-256 of each file), but for the GDS of both levels,
which differ only in their libraries' and cells' time stamps (equal once
those records are zeroed; compared for the A0 slice and both tops).

3 The B0 slice's frozen check
=============================

The project's one ``tool:`` row was tried again with sign-off 1.6d:
``signoff run signoff/rxc_slice_b0.toml --only frozen`` stopped as
before: ``frozen.start is the final layout itself``. The slice's B0
rounds change no cell, so the B0 DEF equals the A0 DEF content for
content, and the check, given the A0 DEF as its start, takes it for the
final layout. The routed A0 database of the layout flow cannot stand
in: the open OpenROAD that sign-off runs stops on it ("incompatible
database schema revision 0.139 > 0.129").

``eco/write_start_db.tcl`` now reads the routed A0 slice's DEF into that
open OpenROAD and writes its database (``make signoff-slice-b0`` builds
it first, ``build/b0/rxc_slice/start/rxc_slice.odb``), and the B0 slice's
``[frozen]`` table names it as its start. The check then compares the two
layouts item by item: 6 of 6 items passed (logic, ports, pins, pin order,
outline, clock tree), alone in the working build and in the clean
checkout's whole run. The pending row ``rxc_slice_b0:frozen`` is gone;
the ECO's own change count still runs beside it.

4 Nets listed as rerouted in each ECO round
===========================================

Each ECO round counts as rerouted every net of an added, resized or moved
cell, and every net that it finds without wires after its edits; the
second kind made 3,000 to 4,500 nets a round in rounds that changed a few
cells (a listed weakness since the seventh pass). The rounds' logs give
the cause: the layout tool's setup repair takes the detailed wires off
every net that it tries to change, and leaves them off where it takes the
change back.

=================  =======  ==============================  ===========================
Round              Touched  Wires taken off by the repair   Counted as rerouted
=================  =======  ==============================  ===========================
A0 closing, 1      660      1 + 310                         937
A0 closing, 2      95       3,053 (repair: 0 cells kept)    3,053
A0 closing, 3      11       3 + 3,034                       3,040
B0 top W, 1        1,633    3,463                           3,794
B0 top W, 2        1,011    10                              61
B0 top W, 3        31       3,044                           3,053
B0 top W, 4        3        2 + 4,486 (repair: every step   4,492
                            taken back, rows marked x)
=================  =======  ==============================  ===========================

In round 4 of run W the setup repair found 127 failing endpoints by its
own pricing (host data outputs that sign-off passes), tried four steps,
took each back, and kept no change; the 4,486 nets it had tried lost
their wires all the same and were routed again. The counts are therefore
true counts of the nets routed again, not of the nets whose pins changed.
They stay as they are: the rerouting is judged by sign-off's own view
after each round (a round that loses is dropped), A0 must not change,
and run W's rounds stay the B0 top's record. A round that skipped the
setup repair where the layout tool sees only those outputs fail would
reroute fewer nets; it was not tried.

5 Sign-off excerpts
===================

The last lines of the four sign-off runs of the clean checkout (the
runs' own report files stay in the build folder; the open items' pending
reasons are cut short here):

::

  SIGNOFF PASS rxc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    cell_area_um2=11456 power_mw=142.21 period_ns=0.69444 setup_slack_ns=0.02899 hold_slack_ns=0.010671

  SIGNOFF PASS rxc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    cell_area_um2=8702 power_mw=1207.2 period_ns=0.69444 setup_slack_ns=0.00115 hold_slack_ns=0.001713

  OPEN  sdc          19 of 20 items passed, 741 s
          fail uncertainty/func: core_clk setup: 0.02 ns (above 0 and at least 0.0209) [open: ...]
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN rxc_slice_b0 (not signed off): 27 passed; open: sdc, record; not applicable: lock, antenna, rebuilt, levels, faults
    cell_area_um2=11456 power_mw=147.55 period_ns=0.66667 setup_slack_ns=0.016005 hold_slack_ns=0.010671

  OPEN  sdc          20 of 21 items passed, 2088 s
          fail uncertainty/func: core_clk setup: 0.02 ns (above 0 and at least 0.0209) [open: ...]
  OPEN  levels       0 of 1 items passed, 0 s
          fail rxc_slice: build/signoff/rxc_slice_b0/report.json says OPEN [open: listed at the block's level]
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN rxc_top_b0 (not signed off): 27 passed; open: sdc, levels, record; not applicable: lock, antenna, rebuilt, faults
    cell_area_um2=8706.7 power_mw=1252.6 period_ns=0.66667 setup_slack_ns=0.000951 hold_slack_ns=0.001312

The A0 levels were released in earlier passes (``signoff run --release``:
the slice on the layout of commit 5c3fe73, the top on the closed layout
of run L); their layouts are unchanged, and ``--release`` was not run
again in this pass.

6 What stays open
=================

- ``sdc:uncertainty/func`` at both B0 levels: the locked limit holds
  ``core_clk``'s setup uncertainty to 20.9 ps, 3% of A0's period; the
  specification gives B0 20.0 ps. The limit misstates B0's requirement;
  pending at both levels, with the record rows, and at the top the
  levels item (it reads the B0 slice's own run, open on that row).
- Flat timing (-24.8 ps) and the flow gate (-0.9 ps routed, -16.2 ps
  placed) on host data outputs that sign-off passes: the layout tool's
  pricing of their port budget (seventh pass).
- The ECO's moves rest on a coarse wire cost model (eighth pass).
