=========================================
Run record: trial of the B0 timing ECO
=========================================

1 Result
========

The B0 ECO (``make eco``) was tried on the routed A0 databases of commit
2bf43bc, with ``A0_SNAPSHOT`` pointing at a copy of both levels. The slice
meets 666.67 ps after one round of 565 touched cells, almost all of them
threshold voltage swaps, with no router violation and the A0 layout's
frozen items unchanged at sign-off. The top stays 87.0 ps short after three
rounds: its worst paths are A0's own port paths, which sizes, flavours and
buffers do not reach. The [frozen] table of the top's sign-off
configuration caught a fault of the first top trial, which had swapped 27
clock gates to SLVT, and passes on the last one.

The following table gives the flow's final report of each level before
and after the ECO, at SS for setup and FF for hold, with both corners
loaded and each level's own extracted parasitics.

=============================  ===============  ===============
Figure (666.67 ps)             rxc_slice        rxc_top
=============================  ===============  ===============
Rounds                         1                3
Setup WNS, A0                  -7.9 ps          -95.3 ps
Setup WNS, B0                  +5.1 ps          -87.0 ps
Setup TNS, A0                  -0.10 ns         -103.7 ns
Setup TNS, B0                  0                -41.9 ns
Failing endpoints, A0 / B0     49 / 0           4,028 / 2,656
Hold at FF, A0 / B0            +8.5 / +8.5 ps   +3.9 / +3.5 ps
Router violations, B0          0                0
Unrouted nets, B0              0                0
=============================  ===============  ===============

The A0 figures are those of the first round's own extraction. Timed alone
at SS by ``make b0-margin``, the B0 slice has +4.4 ps, against -9.4 ps at
A0 (see the run record of the margin of the A0 layouts at 1.5 GHz). The
top there was timed on the B0 slice views.

2 Rounds and counts
===================

A round extracts the routed database, reads the level's constraints with
``core_period`` at 666.67 ps, and freezes the clock tree's cells and nets
and the macros (dont_touch, placement locked). It then swaps cells on
failing paths to the next faster flavour of the same footprint (RVT to
LVT, LVT to SLVT), up to half of its touch limit, keeping cells whose hold
slack at FF is under 10 ps and the SLVT share under 35%. After that come
the slew repair (with the scan enable's case analysis lifted), setup
repair with 5 ps in hand without pin swaps, cloning, buffer removal or
logic rebuilding, hold repair where hold misses its margin (5 ps in the
slice, 0 in the top), legal placement of the changed cells alone,
incremental global routing, detailed routing of the nets whose cells
changed, fill and supply connection. Each round
writes its counts (``build/b0/LEVEL/eco/round_N.counts.tsv``), and
``scripts/check_eco_counts.py`` stops the ECO on a round over 5% touched
or 1% added.

The following table lists the counts of every round. Touched counts each
changed cell once. A Vt swap keeps the pins, so its nets are not routed
again.

=========  =========  =====  =======  ========  =====  =======  ========  ===========
Level      Round      Added  Removed  Resized   Vt     Moved    Touched   Nets routed
=========  =========  =====  =======  ========  =====  =======  ========  ===========
rxc_slice  1          2      0        7         556    4        565       16
rxc_top    1          76     0        55        1,685  1        1,817     218
rxc_top    2          7      0        22        1,686  6        1,715     69
rxc_top    3          2      0        0         1,686  0        1,688     4
=========  =========  =====  =======  ========  =====  =======  ========  ===========

The limits per round are 3,635 touched and 727 added for the slice
(72,713 instances without fill, tap and decap cells), and 3,368 to 3,372
touched and 673 to 674 added for the top, whose count grows by each
round's buffers. The top's rounds total 85 added, 77 resized, 5,057 Vt
swaps and 7 moves; a cell can be swapped in two rounds.

Sign-off's [frozen] check counts against the A0 database as a whole. For
the slice it gave 2 cells added, 563 resized (flavour swaps included), 4
moved and 654 nets rerouted. The ECO's own count of 16 rerouted nets takes
only the nets whose wires it removed; the router also moves the wires of
neighbouring nets, which sign-off counts too.

3 Slice
=======

All 49 failing endpoints at A0 were parser inputs into the ingress skid
buffer, behind five hold buffers. The Vt swap of the 555 cells with less
than 5 ps of setup slack closed them, so setup repair found nothing left
(RSZ-0098). An earlier trial left hold repair on for every end and padded
517 ends that met hold (226 resized, 54 hold buffers, 728 touched) for no
miss; hold repair now runs only where hold misses its margin.

The sign-off run of A0 failed electrical on 41 pins of the scan enable
tree (worst 0.3707 ns against 0.32 ns at ``rebuffer1828/A``). Both modes
hold scan_en constant, so the flow's timer gave those nets no slew and its
repair saw nothing. With the case analysis lifted for the slew repair the
timer read 376.4 ps there, and the round resized 8 drivers and added 2
buffers.

The partial sign-off run (``signoff run signoff/rxc_slice_b0.toml --only
lock,frozen,timing -D a0=/var/cache/a0-2bf43bc/rxc_slice/final``) gave:

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       6 of 6 items passed, 253 s
    PASS  electrical   13 of 13 items passed, 1136 s
    PASS  parasitics   3 of 3 items passed, 1143 s
    PASS  corners      11 of 11 items passed, 1144 s
    PASS  slack        36 of 36 items passed, 1145 s
    PASS  exceptions   3 of 3 items passed, 3080 s
    PASS  clocks       10 of 10 items passed, 3081 s
    PASS  constrained  19 of 19 items passed, 3081 s
    FAIL  sdc          19 of 20 items passed, 3083 s
            fail uncertainty/func: core_clk setup: 0.0201 ns (above 0 and at least 0.0209)
    figures: period_ns=0.66667 setup_slack_ns=0.006508 hold_slack_ns=0.010173

Setup at sign-off is +6.5 ps and hold +10.2 ps. The one failure is the
locked limits' setup uncertainty for core_clk, 20.9 ps, which is 3% of the
A0 period. The constraints derive 3% of 666.67 ps rounded up to 0.1 ps,
20.1 ps, so that bar can only be met by a B0 clock entry in the locked
limits file or by an uncertainty above the specification's 3%. It is
listed in ``signoff/pending``. The period goal (0.66667 ns) belongs to the
project group, which was not run; the run's period_ns figure is 0.66667.

4 Top
=====

Three top trials were run. The first swapped 27 clock gates to SLVT,
because the ECO took clock gates, whose latch makes them sequential, for
registers and left them free; sign-off's [frozen] clock_tree item failed
on them, and clock gates are now frozen with the rest of the tree. The
second, with a hold margin of 5 ps, ended at -95.6 ps (TNS -43.0 ns): the
top's hold at FF is only +3.9 ps in the flow, so every round added 41 to
108 buffers, some on the transmit inputs, and the third round lost
9.7 ps of WNS. The top's margin is now 0, which A0 supports (hold +4.3 ps
in the flow, +9.4 ps at sign-off), and the third trial's figures are those
above. Its [frozen] check passed (6 of 6 items), counting 85 cells added,
4,792 resized (flavour swaps included), 7 moved and 6,498 nets rerouted.

The rounds swapped about 1,690 cells each, the half of the touch limit
left for them, and setup repair added little: it resized 0 to 55 cells a
round and stopped where further steps gained less than they cost
(RSZ-9933). TNS fell from -103.7 ns to -41.9 ns while WNS moved by 8.3 ps,
and not in every round (-96.2 ps after the first). The worst endpoints
left, grouped by the blocks at their ends and timed alone at SS on the
third round's database, are the following.

=======================================  =========  ==========
Start, end                               Endpoints  Worst (ps)
=======================================  =========  ==========
host wready inputs to the group merges   104        -87.3
transmit inputs to the pipeline          394        -85.4
host awready inputs to the group merges  157        -79.5
register port, inside                    48         -64.0
slices 4 and 7 to group merge 1          460        -49.4
group merge 0 to host 0 and 1 writes     469        -49.3
=======================================  =========  ==========

These are the port paths that miss at A0 too (see the second pass's run
record). Their port delays count from the mean clock arrival with OCV on
the whole insertion of about 530 ps, which the frozen tree keeps, and some
of their inputs carry hold buffers that an ECO may not take out. The top's
B0 therefore waits for an A0 top that meets 694.44 ps with margin.

5 Not run
=========

Only the lock and frozen groups of the top's sign-off configuration were
run, and only lock, frozen and timing of the slice's; design, bench,
equivalence, layout, DRC, LVS and goals were not run on either B0 level,
and ``make signoff`` was not run. The ECO ran on the snapshot only, not on
an A0 built by this checkout. The slice's trial ran before clock gates
were frozen; the slice has none, so the change leaves its result as it
was. A round that makes WNS worse is kept, as the top's first round shows;
the ECO has no step that takes a round back.
