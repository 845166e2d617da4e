=========================================
Run record: sign-off of the fifth pass
=========================================

1 Runs
======

The sign-off command (version 1.6d) ran on the top's layouts of runs I
(commit 5defcd2) and J (commit 5144d2e), whole on each, with ``--record``,
and on the B0 tops of both runs with the frozen, timing, electrical,
routing and LVS groups. The slice is the one signed off and released in
the fourth pass; its abstract's pin openings changed, its GDS, netlist and
timing views did not. The lines below are the sign-off's own, with the
seconds and notes left out. The ``drc`` group, which the fourth pass left
out for its length, ran whole in both runs: 601 windows of 10 um in about
55 minutes at ``-j 10``.

2 Top, A0, run I
================

::

   PASS  lock, size, structure, placement, crossings, design, equiv, grid,
         parasitics, corners, macros, rtl, bench, coverage, power, gatesim,
         routing, mutants, clocks, exceptions, constrained, sdc, levels, goals
   OPEN  slack        47 of 48
         fail setup/func/SS: -0.01684 ns, u_tx_pipe.stage_a[280]$_DFF_P_/QN
              to u_tx_pipe.stage_b[280]$_DFF_P_/D; 18 of 23975 endpoints
              miss, by 0.1286 ns in all
   OPEN  electrical   11 of 13
         fail slew/func/SS: 1 pins over; worst wire42810/Y 0.5165 ns (at most 0.32)
   FAIL  ir           0 of 2
         fail drop/VDD: 31.243 % (at most 2), 219 mV at u_slice3 (365.312, 187.41)
         fail drop/VSS: 31.998 % (at most 2), 224 mV at u_slice6 (645.407, 187.067)
   FAIL  lvs          7 of 8 (nothing fails under the pending row rxc_top:lvs)
   FAIL  drc          3 of 4 (nothing fails under the pending row rxc_top:drc)
   FAIL  record       (nothing fails under the pending row rxc_top:record)
   figures: power_mw=1205.2 setup_slack_ns=-0.01684 hold_slack_ns=0.009049
            wire_length_um=2.1583e+06 cell_area_um2=8333
   SIGNOFF FAIL rxc_top (not signed off): 24 passed; failed: ir, drc, lvs,
   record; open: slack, electrical

LVS and DRC are clean: their rows in ``signoff/pending`` from the fourth
pass were stale, which sign-off fails, and are removed. The power check
notes that each slice now counts with the 142.2 mW of its own run, which
takes the top's power from 70.4 to 1,205.2 mW and its static drop from
1.38% to 31.2% (run record of this pass, section 7). The ``levels`` item,
open in the fourth pass, passes on the slice's release run.

3 Top, A0, run J
================

Whole, with ``--record``:

::

   PASS  lock, size, structure, placement, crossings, design, equiv, rtl,
         bench, grid, parasitics, electrical, slack, corners, coverage,
         macros, gatesim, power, lvs, routing, mutants, clocks, exceptions,
         constrained, sdc, drc, levels, goals
   OPEN  ir           0 of 2
         fail drop/VDD: 31.243 % (at most 2), 219 mV at u_slice3 (365.312, 187.41)
         fail drop/VSS: 31.998 % (at most 2), 224 mV at u_slice6 (645.407, 187.067)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: power_mw=1207.2 setup_slack_ns=0.007633 hold_slack_ns=0.006275
            wire_length_um=2.2175e+06 cell_area_um2=8585.4
   SIGNOFF OPEN rxc_top (not signed off): 28 passed; open: ir; not
   applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` are the record check's
baseline for the next run, not a sign-off: the top is not signed off
while its drop is open.

Before the whole run, the timing, electrical, routing and LVS groups ran
alone on the same files:

Run before the whole run, on the same files:

::

   PASS  routing      5 of 5
   FAIL  slack        48 of 49 (nothing fails under the pending row rxc_top:slack)
   FAIL  electrical   13 of 14 (nothing fails under the pending row
                      rxc_top:electrical:slew/*)
   FAIL  lvs          7 of 8 (nothing fails under the pending row rxc_top:lvs)
   figures: setup_slack_ns=0.007633 hold_slack_ns=0.006275
            wire_length_um=2.2175e+06

   setup/func/SS         +0.007633 ns, host3_wready to u_group_merge1.gen_master[1].select[16]
   output_setup/func/SS  +0.024346 ns, bank[138] of group merge 1 to host3_wdata[138]
   hold/func/SS          +0.025085 ns; hold at FF +0.006275 ns

Setup, hold, the slew and load limits, LVS and routing pass; the rows of
those items were stale and are removed.

4 B0 top on runs I and J
========================

::

   run I, after three ECO rounds:
   PASS  frozen, routing
   OPEN  slack: setup/func/SS -0.027864 ns, host3_bvalid to
         u_group_merge1.slice_wr_err[7]$_DFF_P_/D; 54 of 23975 endpoints
         miss, by 0.3681 ns in all
   OPEN  electrical: 1 pins over; worst wire48780/Y 0.5172 ns
   FAIL  lvs (nothing fails under the pending row rxc_top_b0:lvs)
   ERROR goals: this run measured no figure die_area_um2 (the groups that
         measure it were left out; the next run left goals out)
   figures: setup_slack_ns=-0.027864 hold_slack_ns=0.00795

   run J, after three ECO rounds:
   PASS  frozen, routing
   OPEN  slack: setup/func/SS -0.011749 ns, u_tx_pipe.stage_a[12]$_DFF_P_/QN
         to u_tx_pipe.stage_b[12]$_DFF_P_/D; 8 of 23975 endpoints miss,
         by 0.02165 ns in all
   FAIL  electrical, lvs (nothing fails under their pending rows)
   figures: setup_slack_ns=-0.011749 hold_slack_ns=0.00353

The B0 slice is the fourth pass's (its ECO changes no cell); its frozen
check, tried again on the B0 slice of run J, stops with the same message
("frozen.start is the final layout itself") and stays a 'tool:' row.
