==========================================
Run record: sign-off of the sixth pass
==========================================

1 Runs
======

The sign-off command (version 1.6d) ran on the top of run L (commit
6be8f97's layout; run record of this pass) three times: the timing,
electrical and drop groups on the layout as routed; the timing group on
the layout after the closing ECO; and whole, with ``--record``, on the
closed layout (commit 2336b8d and after). It ran the drop group alone on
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
