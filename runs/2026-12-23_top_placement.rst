=====================================
Run record: top placement
=====================================

1 Result
========

The top was placed eight times at 1.44 GHz against the abstract of the
placed slice. Figures are at the slow corner with scan, 5% OCV and the
specification's uncertainty, with ideal clocks. Runs 2 to 8 estimate the
top's signal wires on M6 and M7.

=====  ==================================================  ==========  ===========
Run    Change                                              WNS (ps)    TNS (ns)
=====  ==================================================  ==========  ===========
0      First netlist, stock wire estimate                  -969.6      -2,386.6
1      Registered grants, local reset stages               -1,134.6    -2,251.8
2      Links and relays, regions, pins by unit,            -995.6      -1,014.5
       M6 and M7 wire estimate, repair after placement
3      Logic in front of each register joins its           -1,185.1    -415.0
       region; channel blockages
4      No rows beside the slices; regions re-laid          -1,221.8    -2,950.2
5      Regions released after global placement             -567.3      -64.4
7      North margin held to 25% in global placement        -31.5       -0.965
       and fenced in detailed placement
8      Run 7 repeated after tidy-ups                       -31.5       -0.965
=====  ==================================================  ==========  ===========

Run 6 used a netlist with two grant outputs left undriven by an editing
error and is left out.

2 Causes and fixes
==================

In run 1 one grant flip-flop drove the select of a 650-bit bank through a
string of about twenty small buffers (-1,134.6 ps), the register block at the
east end drove slice 0 about 650 um away (-830 ps), and completions, page
counts and reset copies crossed up to half the block in one cycle. The RTL
then gave every 64-bit bank its own kept copy of the grants, put a link
under each slice (reset copy, completion stage, page count register) and a
relay per group for the register port and the control broadcast. Regions
alone did not hold the band's logic, because only registers carry unit names
and the logic in front of them spread up the channels (run 2); once that
logic joined its region, legalization moved cells by up to 468 um (run 3).
Releasing the regions after global placement and holding the north margin
to 25% brought the paths back to the band (runs 5 and 7).

The worst paths of run 8 are listed below.

=================================================  ==========
Path                                               Slack (ps)
=================================================  ==========
Link 3 reset copy to ``rx3_tready``                -31.5
Link 4 page count to ``u_page_dist1.counted``      -28.7
Bank register to ``host0_wdata``                   -26.8
Second transmit stage to ``tx_out``                -23.4
=================================================  ==========

3 Placement against the routed slice's floorplan
================================================

When the slice's header staging moved to the north-east, the top was placed
again against the new slice abstract and read -192.8 ps (TNS -4.41 ns). The
fence over the north margin covered only 4.86 um of the margin's 6.48 um,
which the top's height step of 2.16 um makes. Global placement leaves some
repair and output buffers over the slices, and the legalizer snapped 19 of
them into the unfenced strip above the slices, 310 um from the band logic
they serve. Every failing path ran through them, for example a bank register
of ``u_group_merge1`` to ``host2_wdata[358]`` at -192.8 ps.

=====  ==================================================  ==========  ===========
Run    Change                                              WNS (ps)    TNS (ns)
=====  ==================================================  ==========  ===========
9      New slice abstract, settings of run 7               -192.8      -4.410
10     Fence from the slices' top edge, stray cells        -75.5       -0.665
       moved down into the band
11     Setup repaired again after legalization             -3.1        -0.003
12     Run 11 repeated                                     -3.1        -0.003
=====  ==================================================  ==========  ===========

The worst path of run 12 runs from link 4's page count to the page
distributor (-3.1 ps, the only failing endpoint).

4 Not checked
=============

The M6 and M7 wire estimate (12 ohm/um against the platform's 32) is an
assumption until global routing places the long nets on those layers. With
the platform's estimate the same layout reads -282.6 ps (TNS -42.1 ns).
Hold, clock tree and routing were not run. The figures rest on the slice's
abstract from placement, with no clock tree in the slice.
