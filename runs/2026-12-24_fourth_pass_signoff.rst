============================================
Run record: sign-off of the fourth pass
============================================

1 Runs
======

The sign-off command (version 1.6d) ran on the layouts of commit 5c3fe73
and on the slice of commit abe5f2c, which the later rebuild reproduced
with the same figures. The slice and the B0 slice ran whole. The top ran
every group but ``drc``, whose deck takes over two hours there; a first
run was stopped by the machine's memory when three sign-off runs went side
by side, and was run again alone. The B0 top ran the frozen, timing,
electrical, routing and LVS groups alone, for want of time. The lines
below are the sign-off's own, with the seconds and notes left out.

2 Slice, A0
===========

::

   SIGNOFF PASS rxc_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: power_mw=142.21 setup_slack_ns=0.02899 hold_slack_ns=0.010671
            wire_length_um=5.5818e+05 cell_area_um2=11456
   ir: drop/VDD 0.40171 %, drop/VSS 0.43186 % (at most 0.5)

The run was made with ``--record`` and its row stands in
``runs/signoff.csv``. After the rebuild of commit 5c3fe73 streamed the
slice's GDS again, ``signoff run --release`` ran on it whole and gave
SIGNOFF PASS (29 passed, the record check among them, against the row
above), so the top's ``levels`` item, open in the top's run below, now has
a passing slice run on its GDS.

3 Top, A0
=========

::

   PASS  lock, size, structure, placement, design, crossings, equiv, grid,
         corners, macros, bench, coverage, gatesim, power, mutants, ir,
         routing, parasitics, exceptions, clocks, constrained, sdc, goals
   OPEN  slack        47 of 48
         fail setup/func/SS: -0.031281 ns, u_group_merge1.gen_master[1].aw_full[1]$_DFF_P_/QN
              to u_slice7/wr_ready; 55 of 23975 endpoints miss, by 0.3022 ns in all
   OPEN  electrical   11 of 13
         fail slew/func/SS: 1 pins over; worst wire41024/Y 0.5131 ns (at most 0.32)
   OPEN  lvs          6 of 7
         fail shorts: 29 shorts: _13466_ to _13545_, _11942_ to _12353_, ...
   OPEN  levels       0 of 1 (rxc_slice: no run of its own has judged this GDS)
   ir    drop/VDD 1.3781 %, drop/VSS 1.3529 % (at most 2)
   power 70.36 mW, test=workload, mode func, corner TT
   SIGNOFF PARTIAL rxc_top (not signed off): 24 passed; open: lvs, slack,
   electrical, levels, record; not run: drc

Hold is met at +9.2 ps, and removal in scan shift, which missed by 11.9 ps
at the third pass, is met. The port register check of sign-off's clocks
group passes, as does the project's (worst +21.9 ps from the flat mean).
The bench, its mutants (26 of 30, 15 of 20) and coverage pass with the
group merge's second allocator change.

4 B0
====

::

   rxc_slice_b0: 25 passed; open: frozen (tool row), sdc (uncertainty);
   power and IR run again with the workload at 666.67 ps:
   power 147.5 mW; drop/VDD 0.41843 %, drop/VSS 0.44971 %
   figures: setup_slack_ns=0.016005 hold_slack_ns=0.010671

   rxc_top_b0 (frozen, slack, electrical, routing, lvs, goals):
   PASS  frozen, routing
   OPEN  slack: setup/func/SS -0.026362 ns, u_page_dist1.read_select[1]$_DFF_P_/QN
         to u_slice4/page_addr[43]; 75 of 23975 endpoints miss, by 0.7116 ns in all
   FAIL  electrical: 1 pins over; worst wire50316/Y 0.5136 ns
   FAIL  lvs: 29 shorts
   figures: hold_slack_ns=0.004966

The B0 slice's first run failed power and IR because its workload ran at
the A0 period; the workload now runs at 666.67 ps. The B0 top's goals
group could not judge the outline goal in a partial run.

5 Project checks
================

The project's own checks on the same layouts gave the results below.

============================  =======  =============================================
Check                         Result   Figure
============================  =======  =============================================
``check-ir-sum``              PASS     1.780% VDD, 1.785% VSS (at most 2.5%)
``check-port-clock``          PASS     worst +21.9 ps from the flat mean at SS
``check-flat-timing``         FAIL     func SS setup -40.7 ps, TNS -10.3 ns; hold
                                       and scan shift pass
``handoff``, both steppings   PASS     11 files a level and stepping
============================  =======  =============================================

6 Not run
=========

The top's DRC deck; the B0 top's function, power, IR, clocks and SDC
groups; the top's sign-off again after the slice's release run.
