============================================
Run record: sign-off of the third pass
============================================

1 Runs
======

Both routed levels of commit b509f4b were run through the sign-off
command (version 1.6d) with the pending list of that commit. The slice ran
whole. The top ran every group but ``drc``, ``mutants`` and ``coverage``:
its DRC deck takes over two hours, and its mutants and coverage cannot run
while two bench runs fail (section 3). The lines below are the sign-off's
own, with the seconds left out. Three items of the top failed only because
their pending rows had gone stale (parasitics, IR drop and routing pass);
the rows are removed.

2 Slice
=======

::

   PASS  lock, size, design, structure, grid, lvs, placement, equiv,
         crossings, rtl, power, electrical, parasitics, slack, corners,
         macros, routing, coverage, bench, exceptions, clocks,
         constrained, sdc, gatesim, drc, mutants, goals
   FAIL  ir           1 of 2
         fail drop/VSS: 0.50986 % (at most 0.5), 3.57 mV at clkbuf_5_7__f_core_clk (29.214, 246.24)
   slack setup/func/SS pass 0.03292 ns, hold/func/FF pass 0.017829 ns

::

   FAIL  record       14 of 16
         fail setup_slack_ns: 0.03292, recorded as 0.018934 (within 0.0139)
         fail wire_length_um: 5.5772e+05, recorded as 5.6946e+05 (within 1.14e+04)
   SIGNOFF FAIL rxc_slice (not signed off): 27 passed; failed: ir, record

The record check compares with the row of an earlier layout in
``runs/signoff.csv``, which is written again once the slice passes. Static
drop on VDD is 0.491%. Mutants, coverage and the gate-level runs of both
netlists pass.

3 Top
=====

::

   PASS  lock, size, structure, placement, crossings, design, rtl, equiv,
         grid, corners, macros, power, clocks, exceptions, constrained,
         sdc, goals
   N/A   antenna      the kit has no antenna rules
   OPEN  bench        14 of 16 (group+ready_rate, ready_stall+fair_share)
   OPEN  electrical   11 of 13
         fail slew/func/SS: 1 pins over; worst wire41705/Y 0.5087 ns (at most 0.32)
   OPEN  lvs          6 of 7
         fail shorts: 51 shorts: _13179_ to _13774_, _11574_ to _11580_, ...
   FAIL  gatesim      18 of 24 (the two bench misses on both netlists, and
                      reg_reset on a null handle in the testbench)
   OPEN  levels       0 of 1 (the slice's own run fails its IR drop)
   ir    VDD 1.53 %, VSS 1.58 % at the bumps' feed points (at most 2.0)
   SIGNOFF FAIL rxc_top (not signed off): 17 passed; failed: gatesim,
         routing, ir, parasitics; open: bench, lvs, electrical, levels

The placement check, which stopped on a tool error in both earlier sign-off
runs of the top (``check_placement``: row index 1361 of 252), now runs and
passes: every row position of the top keeps a row in the west margin. The
timing reports of the ``slack`` group read setup -30.6 ps at SS in function
(``tx_in[536]`` into ``u_tx_pipe.stage_a``; 65 of the failing entries are
transmit inputs, then ``page1_addr``, host ready and response inputs) and
removal -11.9 ps at FF in scan shift (``reg_rst_n`` into its
synchronizer). The ``slack`` group itself was left out of the run's list by mistake, so
those figures come from the timing reports that the run's other timing
groups wrote, not from the group's verdict.

4 Own checks on the same layouts
================================

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
check-flow-slice-route   pass    hold +18.3 ps, no router violation
check-flow-top-route     pass    setup -21.7 ps listed, no router violation
eq-slice-final           pass    routed slice equal to the RTL
eq-top-synth, -final     pass    synthesized and routed top equal to the RTL
check-tx-stages-final    pass    576 of 576 bits through two stages
check-flat-timing        fail    func SS setup -45.3 ps, shift FF hold -11.5 ps
check-port-clock         fail    389 port registers over 30 ps at SS (+34.1)
check-ir-sum             pass    VDD 2.02%, VSS 2.09% added (at most 2.5%)
make handoff             pass    11 files a level, top SPEF included
=======================  ======  ==============================================

5 Gate-level run after the testbench fix
========================================

The testbench's wait loop of ``reg_reset`` tested a segment handle and
called its method in one condition, and the gate-level build evaluated the
method on a null handle. With the test in a function of its own, ``signoff
run --only gatesim`` on the same layouts passed ``reg_reset`` on both
netlists (20 of 26 items); the four failures left are the two bench misses
of the new merge on each netlist. Their pending rows stay, and the
``reg_reset`` rows are removed.
