==================================================================
Run record: project checks on the final layouts of both steppings
==================================================================

1 Result
========

The project's checks across the levels ran on the B0 slice and the B0 top
for the first time, and the SLVT share on the final DEFs of both levels
and both steppings. Until now ``make signoff`` ran flat timing, the port
register clock check, the IR sum and the transmit stage check after
``close-top`` only, on the A0 databases, and the SLVT check read the
placed DEFs, before the clock trees, the repairs, the A0 closing and the
B0 swaps.

Each check now takes its databases by stepping, and each has a ``-b0``
target that reads the B0 ECO's slice and top with the B0 period
(666.67 ps) set ahead of the top's constraints, as the B0 sign-off sets
it. The SLVT check has ``check-vt-final`` (A0) and ``check-vt-b0``
beside the placed one, which stays in CI.

============================  =========  ===========================================
Check                         Result     Figure
============================  =========  ===========================================
``check-flat-timing-b0``      FAIL       func SS setup -28.3 ps, TNS -2.68 ns, on
                                         276 host data outputs (section 2); hold at
                                         FF +1.3 ps; inside the slices +5.9 ps
``check-port-clock-b0``       PASS       worst +17.2 ps from the flat mean at SS
                                         (limit 30 ps); +12.5 ps TT, +11.6 ps FF
``check-tx-stages-b0``        PASS       576 of 576 bits through exactly two stages
``check-ir-sum-b0``           PASS       1.36% of VDD, 1.36% of VSS added, with the
                                         top's drop from a partial run (section 4)
``check-vt-b0``               PASS       slice 4.78%, top 26.39%
``check-vt-final`` (A0)       PASS       slice 4.78%, top 24.65%
============================  =========  ===========================================

Each bad case failed as it must on the B0 databases:
``check-flat-timing-bad-b0`` (the scaled header staging read net, -436.0
ps in slice 3), ``check-port-clock-bad-b0`` (the delayed ``in_tvalid``
register of every slice over the limit at every corner, +85.4 ps at SS)
and ``check-tx-stages-bad-b0`` (bit 300 alone with one stage).

The layouts came from ``make slice-final top-final close-top eco`` in a
fresh build folder, on five cores with four threads for placement,
routing and the ECO. They equal the ninth pass's byte for byte: slice
DEF SHA-256 eaed06a116b611b8..., routed top 9e7ebe832f5c13a5..., closed A0
top 3786923863bf39fb..., B0 top 1709a64f92a08f54...; the B0 slice's
rounds changed no cell, as before. On the closed A0 top, flat timing read
-24.8 ps, TNS -2.89 ns, as its pending row gives.

2 Flat timing at B0
===================

The flat check fails at 1.5 GHz in function mode at SS, and only on the
host data outputs of group merge 0, which the B0 top's sign-off passes
(setup +1.0 ps)::

  FAIL flat func SS setup -28.3 ps hold +18.5 ps tns -2682.8 / 0.0 ps, core_clk 666.67 ps
    worst setup path u_group_merge0.gen_master[1].select[0]$_DFF_P_/QN -> host1_wdata[20]
    inside the slices: setup +5.9 ps hold +49.7 ps
  PASS flat func FF setup +78.1 ps hold +1.3 ps tns 0.0 / 0.0 ps, core_clk 666.67 ps

A count of the failing endpoints in the same session gave 276, of which
126 are ``host0_wdata`` bits and 150 ``host1_wdata`` bits; no register
and no other port fails. This is the cause that the A0 check's pending
row gives: the flat session runs on the layout tool, whose timer prices
an output's reference register at its early clock arrival with
reconvergence credit, where sign-off's takes the late arrival without
(55 ps apart on ``host0_wdata[31]`` at A0, seventh pass). The miss stands
in ``signoff/pending`` as ``check-flat-timing-b0``. Scan shift passes at
both corners.

3 SLVT share
============

The share is counted over the standard cells of each DEF, without taps,
fillers, decaps, memories and slices.

=========  =================  ==========================  ==================
Level      Placed (CI)        A0 final                    B0 final
=========  =================  ==========================  ==================
slice      2.72% of 66,705    4.78% of 71,171             4.78% (no change)
top        10.48% of 42,034   24.65% of 57,826 (closed)   26.39% of 57,839
=========  =================  ==========================  ==================

The routed top before its closing ECO read 24.65% of 57,510. The B0 top's
rounds swapped 1,445 cells' flavour in the first round alone, and its
share rose by 1.7 points; the limit is 35% at each level.

4 IR sum at B0, and what was not run
====================================

``make signoff`` was not run as a whole, and neither was any whole
sign-off. The IR sum at B0 reads the drops of the two B0 sign-off runs,
so each level was run with ``--only`` (``build/signoff/rxc_slice_b0``
with power and ir, ``rxc_top_b0`` with ir). ``make check-ir-sum-b0`` on
those reports::

       net        slice %     top %     sum %  limit %
  PASS VDD        0.41843   0.93786   1.35629     2.50
  PASS VSS        0.44971   0.91257   1.36228     2.50
  IR SUM PASS

The slice's drop and power (147.55 mW) equal its whole run of the seventh
pass. The top's drop does not: without a whole run of the B0 slice, the
top's run takes each slice's power from its Liberty view, as the seventh
pass's 0.94% and 0.91% did, where the eighth pass's whole run counted
the 147.5 mW of the slice's own run and read 1.34% and 1.29%. With those,
the sum would be 1.76% of VDD and 1.74% of VSS, within the 2.5%, but that
is arithmetic on recorded figures, not a run of the check. In ``make
signoff`` the check follows both whole B0 runs and reads the full figure.
The check itself does not tell which power the top's drop was taken at.
