==========================================
Run record: sign-off of the sixth pass
==========================================

1 Runs
======

The sign-off command (version 1.6d) ran on the top of run L (commit
6be8f97's layout; run record of this pass) four times: the timing,
electrical and drop groups on the layout as routed; the timing group on
the layout after the closing ECO; whole, with ``--record``, on the
closed layout (commit 2336b8d and after); and whole with ``--release`` on
the same files. It ran the drop group alone on
run K. The slice is the one signed off and released in the fourth pass;
its abstract's supply pins are now written one rectangle per rail, its
GDS, netlist and timing views are unchanged. The lines below are the
sign-off's own, with the seconds and some notes left out.

2 Top, A0, closed layout of run L, whole
========================================

::

   N/A   rebuilt, frozen, antenna
   PASS  lock, size, structure, placement, crossings, equiv, design, bench,
         rtl, grid, parasitics, electrical, slack, coverage, corners,
         macros, gatesim, power, mutants, lvs, ir, routing, clocks,
         exceptions, constrained, sdc, drc, levels, goals
         note: each rxc_slice counts with the 142.2 mW of its own run
         note: static, with ideal supplies: VDD at the 600 points of
               power.sources; VSS at the 624 points of power.sources
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: power_mw=1207.2 period_ns=0.69444 setup_slack_ns=0.00115
            hold_slack_ns=0.001713 cell_area_um2=8702 wire_length_um=2.1779e+06
            die_area_um2=2.9664e+05 timed_endpoints=54652
   SIGNOFF PASS rxc_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The drop reads 1.30% on VDD and 1.25% on VSS (``ir/VDD.log``,
``ir/VSS.log``; limit 2%). The DRC ran whole in 601 windows of 10 um.
``runs/signoff.csv`` holds the run's figures; ``make check-ir-sum`` on
this run's report passes (1.697% VDD and 1.680% VSS with the slice's
0.402% and 0.432%, limit 2.5%).

``signoff run --release`` then ran whole on the same files and gave
SIGNOFF PASS, 30 checks passed (the record check among them, its 18
figures within 2% of the row above). It read these files (SHA-256):

::

   build/a0/rxc_top/final/rxc_top.gds   b9ad06bbd57605b3921c5c97d01c19b93b480e00da8890cbd8bee60104ab4c9b
   build/a0/rxc_top/final/rxc_top.def   3786923863bf39fba22fd2b95e05cff33bf33f3c108b328a490dcc946e0f13e2
   build/rxc_slice/final/rxc_slice.gds  40b51a7f25f41f2eb339f206c2e5db4f439968f6b933e359b8f6f038a73ce66b

The top is released at 1.44 GHz.

3 Top, A0, run L as routed
==========================

Before the closing ECO, the timing, electrical and drop groups:

::

   PASS  electrical   13 of 13
   FAIL  slack        47 of 48
         fail setup/func/SS: -0.00162 ns (at least 0),
              u_tx_pipe.stage_a[97]$_DFF_P_/QN to u_tx_pipe.stage_b[97]$_DFF_P_/D;
              1 of 23975 endpoints miss, by 0.00162 ns in all
   FAIL  ir           2 of 3
         fail pending/drop/*: nothing fails under the pending row
              rxc_top:ir:drop/*: remove the row
   figures: setup_slack_ns=-0.00162 hold_slack_ns=0.000431

The timing group alone on the closed layout:

::

   PASS  slack        48 of 48
   figures: setup_slack_ns=0.00115 hold_slack_ns=0.001713

4 Top, A0, run K
================

The drop group alone, on run K (M6 doubled over the slices; not kept):
1.18% on VDD and 1.10% on VSS.

5 Own checks on the closed top
==============================

===========================  ======  ==============================================
Check                        Result  Figures
===========================  ======  ==============================================
Port register clock          PASS    worst +19.6 ps from the flat mean at SS
                                     (limit 30 ps), +15.8 ps at TT
Flat timing                  FAIL    func SS setup -29.3 ps, TNS -4.45 ns, host
                                     data outputs; inside the slices +6.1 ps; hold
                                     at FF +1.0 ps; scan shift passes
IR sum                       PASS    1.697% VDD, 1.680% VSS (limit 2.5%)
Transmit stages, routed      PASS    576 of 576 bits pass two register stages
===========================  ======  ==============================================

6 Top, B0, on the closed top of run L
=====================================

The frozen, timing, electrical and power groups, then (after the first
run was stopped by the machine running out of memory beside the release
run, which it left intact) the routing, LVS and drop groups:

::

   PASS  frozen       6 of 6
   PASS  electrical   13 of 13
   OPEN  slack        47 of 48
         fail setup/func/SS: -0.009923 ns, u_tx_pipe.stage_a[66]$_DFF_P_/QN
              to u_tx_pipe.stage_b[66]$_DFF_P_/D; 16 of 23975 endpoints
              miss, by 0.07934 ns in all
   PASS  power        4 of 4
         note: the power of rxc_slice is only what Liberty and
               power.macro_mw state, if anything, so power and IR drop are
               estimates
   PASS  lvs          7 of 7
   PASS  routing      5 of 5
   PASS  ir           2 of 2
   figures: wire_length_um=2.1777e+06
   SIGNOFF PARTIAL rxc_top_b0 (not signed off): 3 passed

The drop reads 0.94% on VDD and 0.91% on VSS, below A0's: at B0 the
slices count only with what their Liberty views state, since the B0
slice has no release run of its own, so this figure is an estimate, as
sign-off notes.

Hold passes with +1.3 ps at FF. The B0 top's DRC was not run in this
pass.
