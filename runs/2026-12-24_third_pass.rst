==========================================================
Run record: third pass, clock trees, limits and host ports
==========================================================

1 Result
========

The third pass works through the classes of the second pass's misses in
order: setup at the top's host ports, the clock insertion behind every port
path, slew, hold, and the top's placement check. Both levels route with no
router violation. The slice meets every timing and limit check of sign-off
and its setup in the flow rises from +5.2 to +30.2 ps; its static drop misses
the slice's share by 0.01 points. The top's
setup miss falls from 78.6 ps (TNS -53.8 ns) to 21.7 ps (TNS
-3.9 ns) in the flow's final report. The figures come from
``make top-final`` at commit b509f4b (eight router threads) unless a row
names another run.

==============================  ======================  ======================
Figure                          Slice                   Top
==============================  ======================  ======================
Placed setup (ideal clocks)     +30.4 ps                +5.3 ps
Setup after the tree            +11.5 ps                -7.4 ps (TNS -0.06 ns)
Overflow at global route        5 tracks                23 tracks
Router violations               0                       0
Final setup, extracted          +30.2 ps                -21.7 ps (TNS -3.9 ns)
Final hold, slow / fast         +49.9 / +18.3 ps        +35.4 / +9.2 ps
Mean insertion at SS / FF       234.2 / 154.5 ps        434.1 / 296.5 ps
==============================  ======================  ======================

The experiments ran in scratch copies of the project; the commits took
their changes unaltered but for comments, and the build at commit b509f4b
gave the same figures as the last experiment.

2 Clock insertion
=================

The slice's tree was built of RVT buffers and put its registers at a mean
of 325.3 ps at SS, the top's at 505.3 ps. Every port path loses about 10%
of that to the constraints' on-chip variation (Timing Budgets, section 5).
Built of SLVT buffers, with the macros' clock buffers SLVT too, the
slice's tree came to 234.2 ps and its input setup slack rose from +5.2 to
+30.2 ps. The top's tree, also SLVT, came to 409.3 ps on the old merge.

The slice's sign-off then failed static drop on VSS by a hair, at a
``BUFx24`` of the tree, where the RVT tree had passed:

::

   fail drop/VSS: 0.50986 % (at most 0.5), 3.57 mV at clkbuf_5_7__f_core_clk (29.214, 246.24)

Two trees were tried against it, each with ``signoff run --only ir``.

=====================================  ==========  ===========  ===============
Tree of the slice                      Insertion   Setup        Drop VDD / VSS
=====================================  ==========  ===========  ===============
RVT (second pass)                      325.3 ps    +5.2 ps      0.469 / 0.448%
SLVT, ``BUFx12f`` to ``BUFx24``        234.2 ps    +30.2 ps     0.491 / 0.510%
LVT, ``BUFx12f`` to ``BUFx24``         286.5 ps    +24.2 ps     0.470 / 0.465%
SLVT, ``BUFx12f`` and ``BUFx16f``      229.9 ps    +34.6 ps     0.534 / 0.489%
=====================================  ==========  ===========  ===============

The LVT tree passed the drop but came to 286.5 ps, over the budget of
Timing Budgets, section 5, and with its timing views the top's global
routing overflowed by 973 tracks (2,039 with the merge's selects
unreset), against 23 with the SLVT slice, whose placement of the merges'
port multiplexers suited the band. The SLVT tree stands, and the slice's
drop of 0.510% on VSS is listed as open.

The top's registers still spread over about 45 ps at SS. Averaged by unit,
the east half of the band (the second group merge, the register block,
links 5 to 7, the second page distributor and the second transmit stage)
is clocked about 30 ps after the west half::

   u_group_merge0.gen_master[0]   1308 registers   424.2 ps
   u_group_merge1.gen_master[0]   1308 registers   451.8 ps
   u_tx_pipe.stage_a               576 registers   418.3 ps
   u_tx_pipe.stage_b               576 registers   448.1 ps

The tree builder saw only 10 to 24 ps of skew of its own. A skew limit of
15 ps in place of 30 gave the same layout to the last figure, and the
router's repair of the routed tree (``repair_clock_tree -max_skew 30``)
brought the skew from 68.2 to 58.6 ps by its own measure but lost 5 ps of
setup, and the round was undone. The imbalance is open.

3 Slew
======

The slice's sign-off of the second pass found 41 pins over the 320 ps slew
limit at SS, on repair buffers, and with the new tree 54, all on the scan
enable's nets (``load_slew12968/A`` 0.4635 ns, ``u_ingress.a_data[26]/SE``
0.451 ns). The constraints hold ``scan_en`` at 0 in function, and the
flow's timer then reports no slew on its nets at all: with the case value
lifted and the enable's paths set false, the flow found the same 54 pins
(469.5 ps worst) with setup and hold unchanged. The repair after routing,
now run on the slice too, reads the constraints that way, and its design
repair keeps 15% of the slew and 10% of the load limits in hand and takes
in nets under case analysis. Its first round took the 54 pins to none,
and sign-off's electrical check passes at both levels' corners.

Every design repair now also follows each timing repair, in placement and
after the tree, with the same margins.

4 Host ports
============

The second pass's worst path ran from ``host2_wready`` through five gates
and two hold buffers into the group merge's skid flags and the enables of
its output banks' clock gates (-78.6 ps). The merge now keeps each master's
writes in a queue of two entries and drives the ports through one 2:1
multiplexer a bit, whose selects take the registered readies (Design
Specification, section 3, and its record of the change after the RTL
freeze). Synthesis took the ready inputs from -69.6 to +42.9 ps.

The first route of the new merge overflowed global routing by 3,463 along
the south edge and left about 1,100 router markers after twelve passes.
The port multiplexers feed pins, not registers, so no band region held
them, and global placement had put them 30 to 100 um west of the merge::

   host0_wdata[194]: output3948/Y (BUFx2) at x 87 um, pin at x 127 um
   _07828_: bank[254] at x 136 um, multiplexer _29740_ at x 94 um

With the gates up to three levels behind a unit's registers in its region,
the overflow was 23 and the route clean. The remaining misses are host
outputs from the select registers and the queue's state (up to 16.5 ps),
the slices' ``wr_ready`` (12.4 ps, grant and room), and the transmit
ports (21.7 ps, ``tx_in`` to the first stage across 274 um), all on the
late east half of the tree or across long port wires.

5 Rows of the top and the placement check
=========================================

OpenROAD's ``check_placement`` stopped on the top with a vector range error
(row index 1361 of 252), because the top's rows stopped beside the slices.
Rows across the whole core, cut at the slices' keep-out, made the check run
(``RESULT 0`` on the placed top), but their rails and the fixed cells that
kept logic out of them took the tracks of the slices' pins: global routing
overflowed by 8,470. The rows beside the slices and under their south pins
are now cut back to the west margin, one row at every position, and the
check runs on that structure too (section 8).

6 North margin fence
====================

With the first of these layouts the stream ready paths missed by up to
427.9 ps after the tree: repair had rebuilt the ``tready`` gate of
``rx1_tready`` into a new cell outside the fence, which the legalizer put
at the band's top edge, 300 um from its pins. The fence is now filled
again after every repair that legalization follows, walking through
buffers without counting them, and every net inside it is held. The stream
paths then met.

7 Register block reset
======================

The register block's copy of the core reset missed recovery by 35.4 ps
across 350 um from the core synchronizer at the band's centre, through 28
buffers. It now stands in the second group's region, on the way to the
block, and met with +217.0 ps.

8 Not run or open
=================

* The top misses setup by 21.7 ps (TNS -3.9 ns) at SS: ``tx_in`` into the
  first transmit stage, host outputs from the merges' select registers and
  queue state, the slices' ``wr_ready`` and the host ``bvalid`` responses.
  The east half of the band's tree arrives about 30 ps late after routing,
  which a tighter skew limit, a repair of the routed tree and clock routes
  held to M6 and M7 (-63.5 ps, spread 44.9 ps) did not mend.
* The slice's static drop is 0.510% on VSS against 0.5% with the SLVT
  tree.
* Two top bench runs fail on the new merge (a fair share of writes under
  uneven host readiness, and one bubble in 256 cycles after a release of
  the host ready), so the top's mutants and coverage cannot run in the
  committed sign-off; a scratch copy that reports those two checks as
  notes gave 26 of 30 mutants (15 of 20 control) and 99.7% of lines.
* Spreading the host pins evenly over their stretch made global routing
  worse (3,923 over) and was not kept.
* The sign-off of the top and its checks on these layouts are in the
  sign-off record of the third pass.
