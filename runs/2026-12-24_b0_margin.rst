==============================================
Run record: margin of the A0 layouts at 1.5 GHz
==============================================

1 Result
========

The routed A0 databases of commit 2bf43bc were timed at the B0 period of
666.67 ps, before any ECO. The slice misses by 9.4 ps on 75 parser inputs
and needs a small ECO. The top misses by 95.3 ps on 4,645 endpoints, and
most of that miss is A0's own (-78.5 ps at 694.44 ps on the same
database), so the top's B0 depends on closing A0 first.

Each level was timed by ``make b0-margin`` (``scripts/b0_margin.tcl``) at
the slow corner (SS, 0.63 V, 100 C), with the database's extracted
parasitics, the project's constraints of each mode with ``core_period`` set
to 666.67 ps, and 5% OCV as they set it. The constraints round the setup
uncertainty of 3% up to 0.1 ps, which gives 20.1 ps. The top reads the
slices through the slice's SS timing view of the same commit. The run used
``A0_SNAPSHOT`` on a copy of both routed levels of commit 2bf43bc.

The following table gives the figures of both levels in function mode.

=================================  ==============  ===============
Figure (func, SS, 666.67 ps)       rxc_slice       rxc_top
=================================  ==============  ===============
WNS                                -9.4 ps         -95.3 ps
TNS                                -0.19 ns        -108.4 ns
Failing endpoints                  75              4,645
  from input ports                 75              1,648
  to output ports                  0               1,560
  register to register             0               1,437
  missing by 10 ps or less         75              1,530
  missing by 10 to 25 ps           0               1,342
  missing by 25 to 50 ps           0               1,159
  missing by over 50 ps            0               614
Instances of the level             72,713          67,370
Instances on failing data paths    440             17,691
  of which clock tree cells        0               342
  of which fixed (slices)          0               8
Clock cells of their clock paths   25              586
Distinct instances in all          465             17,935
ECO limit per round, touched (5%)  3,635           3,368
ECO limit per round, added (1%)    727             673
=================================  ==============  ===============

Instances are counted without fill, tap and decap cells. An instance lies
on a failing data path where one of its pins has negative setup slack, so
every failing path counts and not only the worst one of each endpoint. The
clock cells that launch and capture those paths are counted apart, walked
up the clock nets from each register and clock gate on them. A clock tree
cell also counts on a failing data path where one of its pins has negative
slack, as a clock gate whose enable fails does.

Scan shift passes at both levels (+1,541.6 ps slice, +587.2 ps top), since
its period does not follow ``core_period``.

2 Slice
=======

Every failing endpoint of the slice is a parser input captured by the
ingress skid buffer. Its input delay counts from the mean clock arrival
with the late derate (355.0 ps), while the capture register's clock comes
at 303.9 ps with the early derate, and the path carries five hold buffers
(166 ps) after the port::

    333.3  688.3 v input external delay
     35.9  736.3 v hold17519/Y (BUFx2_ASAP7_75t_R)
    ...
     40.2  866.8 v hold17523/Y (BUFx4_ASAP7_75t_R)
     36.3  903.1 v input183/Y (BUFx2_ASAP7_75t_R)
     39.4  942.5 v _091264_/Y (AO32x1_ASAP7_75t_L)
                             933.1   data required time
                              -9.4   slack (VIOLATED)

The 440 cells on these paths are 6% of what one round may touch. The slice
ECO has to give back about 10 ps on each path without losing the hold
margin that the buffers give, by sizing and Vt swaps of the buffers and
the input mux.

3 Top
=====

The top's failing endpoints, grouped by the blocks at the two ends of
their worst path, are listed below for the largest groups.

=======================================  =========  ==========
Start, end                               Endpoints  Worst (ps)
=======================================  =========  ==========
slices 4 and 7 to group merge 1          890        -83.2
slices 0 and 3 to group merge 0          246        -83.8
group merge 0 to host 0 and 1 writes     1,169      -75.2
transmit inputs to the pipeline          404        -75.6
transmit pipeline to outputs             340        -70.6
parser inputs to slices                  807        -29.6
host ready inputs to group merges        240        -80.1
register port, inside                    69         -87.5
slices and control relays, both ways     139        -95.3
=======================================  =========  ==========

Its failing cells (17,935) are 5.3 times the number that
one round may touch, so B0 needs either a better A0 top or several rounds.
The top's failing endpoints at 694.44 ps, for comparison, are 2,304, with
9,309 cells on their paths.

4 Check of the script
=====================

At 694.44 ps the script reads +3.7 ps on the slice and -78.5 ps on the top
(TNS -53.6 ns), against +5.2 ps and -78.6 ps in the flow's final report of
the same databases, which loads both corners in one session.

5 Not run
=========

Hold was not timed, since the B0 period changes setup only. The fast
corner was not timed. The top was timed on the A0 slice views and not on
flat netlists.
