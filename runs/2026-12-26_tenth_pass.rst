===========================================================
Run record: tenth pass, release 1.1 laid out and signed off
===========================================================

1 Result
========

Seven defects of release 1.0 were mended in the RTL, the constraints and
the sign-off configurations (section 2), each with a test that fails on
the release and passes on the mended design. Both levels were laid out
again from the new RTL, the top closed at A0's period by its closing ECO,
and the B0 ECO ran on the new A0 levels (section 3). Sign-off verdicts
(section 4):

- A0 slice: **SIGNOFF PASS**, 28 passed (setup +38.3 ps, hold +9.8 ps,
  143.5 mW).
- A0 top: SIGNOFF FAIL, 28 passed (setup +1.7 ps, hold +0.5 ps, drop
  1.355%, 1,258.9 mW); failed only ``levels``, which read the B0 slice's
  first run while that failed on a stale pending row. Run alone once the
  B0 slice's second run passed, ``levels`` passes.
- B0 slice: **SIGNOFF PASS**, 29 passed (setup +11.4 ps at 1.5 GHz, hold
  +9.8 ps, frozen, sdc with the B0 limits' 20.0 ps).
- B0 top: SIGNOFF FAIL, 29 passed; failed ``slack``: setup -24.9 ps at SS
  (56 endpoints) on the slices' requests into the group merge's grant
  registers, and hold -0.46 ps at FF on one endpoint.

The project's flat timing check misses at A0 (-6.3 ps setup, -3.5 ps
hold) and at B0 (section 5), so the design is not signed off.

2 Defects and their tests
=========================

Each test below was run on the RTL of release 1.0 (commit 9c97ff6, the
benches of this pass built against it) and failed with the line given;
on the mended RTL it passes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Defect
     - Test
     - Line on the release's RTL
   * - Idle age wraps at 2^16 ticks
     - ``slice:idle_age``
     - ``flow 0 idle for 65542 ticks got no completion in 640 cycles after
       IDLE_TIMEOUT rose to 65535``; ``flow 9 got no completion by cycle
       1050069, its last beat at cycle 492``
   * - FLOW_INIT behind a stopped segment hangs the register port
     - ``top:enable_init``, ``top:reg_reset``
     - ``[csr_timeout] no acknowledge for write of 100`` after the register
       reset; ``reg_reset``: ``access_after_init``, no acknowledge
   * - Sweep closes a page while the flow's beats wait in the ingress
     - ``slice:sweep_wait``, ``slice:sweep_credit``
     - ``flow 42's page closed while its sixth segment waited: ... bytes 80
       segments 5 reason IDLE``; ``sweep_credit`` with the new exclusion
       taken out of the mended RTL: page closed with 5 of 15 segments
   * - Few reachable pages stop a slice
     - ``slice:few_pages``, ``top:few_pages``
     - ``flow 18's page not completed by cycle 3191, its first beat taken at
       cycle 191 (page_count 3)``; ``slice 5 stopped with 6 segments left,
       flow 18's page open 1``; on the first mend, which still made every
       beat wait for 4 pages: ``flow 22's segment, first beat taken at
       cycle 6705, not processed by cycle 8705 (page_count 3)``
   * - Group merge starves busy slices
     - ``top:fair_cyclic``
     - ``slice 1 got 1000 ... slices 0, 2, 3 got 0 ... waited 1999
       cycles``; the second case gives one slice 200 of 1,000 (limit 250)
   * - Each domain reads the other's reset pin
     - ``make check-reset-copies``
     - ``FAIL reg_clk <- core_rst_n: the output of
       u_csr.u_core_alive_sync.stage[1] feeds 11 registers, not one copy``;
       the same for ``core_clk <- reg_rst_n``
   * - B0 limits
     - sign-off ``sdc`` of both B0 levels
     - the B0 configurations now read their own limits files (20.0 ps of
       setup uncertainty at 1.5 GHz)

The sign-off crossing and constraint checks, run on the release's RTL with
the narrowed false paths and crossing entries, passed: the crossing check
stops at clear pins, and the timer's clear-to-output arcs are off. The
reset copies therefore have the project's own structural check.

The mend of the page rule went through two steps. The first kept the rule
that every beat needs 4 pages and held back one page for each segment in
flight. With a host holding exactly four pages for a slice, a segment
whose first beat took the fourth page then left three, its later beats
were refused, and the slice stopped for good. A later beat now needs one
page beyond those held back (Interface Specification, section 4), and
``few_pages`` covers that case.

The benches' existing checks that encoded the old behaviour were changed
with the specification: the beat check of the slice bench (a segment's
first beat needs 4 pages, a later one 1), ``reg_reset``'s access to the
busy slice (now ``csr_error``), the train of ``core_reset``'s sweep round
(paced below the page link's rate, since the held-back pages stalled it
before it met the sweep; the race it covers is still reached), and the
reset port check of ``reset_cycles``, which judged the clock edge in whose
time step ``core_rst_n`` falls (seed 25 failed on the release's RTL as
well).

The mends add 600 flip-flops to the slice (512 of them the wrap flags of
the idle age): synthesis gives 63,127 cells and 14,691 um2 against 60,138
cells and 14,327 um2 for release 1.0. The outline solved from that netlist
at 62% came to 86.832 x 293.76 um, 25,508 um2, over the slice's limit of
25,000 um2, and took the top to 304,010 um2, over its 300,000. The slice
is now held at the outline frozen at RTL freeze (85.536 x 289.44 um),
where the netlist plans 63.8% utilization, and the floorplan check holds
utilization within 2 points of 64%. The top keeps 767.232 x 386.64 um.
The top's own synthesis gives 24,077 cells. At ``LANES = 4`` the slice
synthesizes to 62,617 cells and 14,666 um2, 0.2% less than at 8, since the
payload path stays 32 bytes wide (``make synth-slice-lanes4``).

3 Layout and ECOs
=================

Both levels were laid out with the CI thread counts (four for placement
and the flow, eight for routing). Flow figures at SS, in ps:

=====================  ==========  ==========  ==========  ==========
Stage                  Slice       Top, 1.0    Top, 1.1    Top TNS
=====================  ==========  ==========  ==========  ==========
Placed (ideal clocks)  +37.7       -16.2       +20.8       0.0 ns
Clock tree             +13.9       -20.2       -11.1       -0.31 ns
Global route           +18.9       -68.1       -58.3       -27.2 ns
Final report           +32.3       -0.9        -14.0       -0.14 ns
=====================  ==========  ==========  ==========  ==========

("Top, 1.0" is the ninth pass's layout of release 1.0, rebuilt for the
checks' record.) The routed top has no router violation. Its failing
endpoints in the flow are host data outputs from group merge 0's entry
registers, which the layout tool's timer prices otherwise than sign-off's
(``flow-rxc_top-route-setup``).

A first top layout, on a slice of the first page-rule mend with the
outline solved from its netlist, left 4 shorts on M6 at the slices' north
edge and a final report that stopped on 7 nets touching others
(RCX-0577). It was not used: the outline exceeded the limits, and the
layout above, on the frozen outline, routed clean.

The A0 closing ECO first ran as released (the database's own extraction,
no proposals from sign-off's view, every round kept). Its first round took
the top from -14.0 to -110.7 ps by its own timing: a ``wr_addr`` net of
slice 5 was rerouted through ``rebuffer11918`` and ``load_slew52038``
(BUFx2 on 41.9 fF, 349 ps of slew) into group merge 1's bank registers,
and the next rounds ended at -83.2 ps. The closing now takes the B0
rounds' settings (``eco/eco.mk``): wires extracted from the DEF as
sign-off extracts them, the moves and sizes that sign-off's view
proposes, up to eight rounds, and a round that loses is dropped. Its
rounds:

=========  =======  =====  =======  =====  =====  ======  ======================
Run        Touched  Added  Resized  Vt     Moved  Nets    Sign-off's view (ps)
=========  =======  =====  =======  =====  =====  ======  ======================
A0 close   138      9      18       111    3      56      -1.6 to +1.7, met
B0 slice   0        0      0        0      0      0       +11.4, met
B0 top 1   1,150    0      64       1,063  54     2,618   -25.2 to -24.9
B0 top 2   1,059    302    665      92     3      4,174   -24.9 to -25.5, dropped
=========  =======  =====  =======  =====  =====  ======  ======================

The limits of a round are 2,709 touched and 541 added at the top and
3,679 and 735 at the slice; every round stayed within them
(``check-eco-counts``). The B0 top stops at -24.9 ps. Its worst path,
timed as sign-off times it::

  u_slice0/core_clk (rxc_slice)                       215.9
  u_slice0/wr_valid (rxc_slice)              425.7    641.6
  rebuffer51140, 10426, 16804, 10425 (BUFx12f, x6f)  173.4    815.1
  _40770_ ... remap36569 (allocator, 6 gates)         145.3    960.4
  rebuffer16598, rebuffer51508 (BUFx12f)              61.3   1021.7
  u_group_merge0.grant_copy[57] D                      9.0   1030.6
  required (clock 1043.3, uncertainty -20.0,
            reconvergence +18.6, setup -36.2)                1005.7
  slack                                                       -24.9

The slice's ``wr_valid`` leaves 426 ps after its clock pin, the wire to
the band takes 173 ps through four buffers, and the mended allocator
forms the grant in about six gates from the requests, three more than
release 1.0's. At A0 the same path holds +1.7 ps; the B0 period is
27.8 ps shorter, which flavour swaps and sizes on the top's cells do not
recover. The fix is a shallower request-to-grant path or a registered
request in the group merge, which changes the RTL and was not made in this
pass.

4 Sign-off
==========

The sign-off command ran on each configuration in the working build, one
run at a time (``-j`` 12 to 13 on CPUs 2 to 14), each with ``--record``.
The A0 slice ran twice: the first run passed every check but ``record``,
whose row in ``runs/signoff.csv`` was release 1.0's (``timed_endpoints``
75,332 against 72,956); the second wrote the new figures. Two A0 top runs
were stopped early: the first so that the A0 slice's second run, which the
top's ``levels`` check reads, came first; the second when the top's
function checks, run beside it, caught 25 of 30 mutants, one short of the
bar, before the bench's ``test_reset`` killed the test-mode reset mutant
(``rxc_reset_sync``'s bypass arm held asserted). The B0 slice's first run
failed ``record`` alone, on the pending row ``rxc_slice_b0:record``, under
which nothing failed any more; the row was removed and the run repeated.

::

  SIGNOFF PASS rxc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    synth_cells=63127 die_area_um2=24758 cell_area_um2=11836 power_mw=143.46 period_ns=0.69444
    setup_slack_ns=0.038255 hold_slack_ns=0.009837

  FAIL  levels       0 of 1 items passed, 0 s
          fail rxc_slice: build/signoff/rxc_slice_b0/report.json says FAIL
  SIGNOFF FAIL rxc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    synth_cells=24077 die_area_um2=2.9664e+05 cell_area_um2=8462.8 power_mw=1258.9 period_ns=0.69444
    setup_slack_ns=0.001714 hold_slack_ns=0.000537

  SIGNOFF PASS rxc_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power_mw=148.85 period_ns=0.66667 setup_slack_ns=0.011385 hold_slack_ns=0.009837

  PASS  levels       1 of 1 items passed, 16 s     (rxc_top, --only levels, after the B0 slice's run)

  FAIL  slack        45 of 48 items passed, 294 s
          fail hold/func/FF: -0.000462 ns (at least 0), host2_awready to u_group_merge1.gen_master[0].aw_select$_DFF_P_/D
          fail hold/shift/FF: -0.000462 ns (at least 0), host2_awready to u_group_merge1.gen_master[0].aw_select$_DFF_P_/D
          fail setup/func/SS: -0.024938 ns (at least 0), u_slice0/wr_valid to u_group_merge0.grant_copy[57]$_SDFF_PP0_/D;
               56 of 24001 endpoints miss, by 0.661 ns in all [open: ...]
  SIGNOFF FAIL rxc_top_b0 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
    synth_cells=24077 cell_area_um2=8466.1 power_mw=1261.9 period_ns=0.66667

The A0 top's ``levels`` item read the B0 slice's run rather than the A0
slice's, whose layouts are the same (the B0 slice's ECO changes no cell),
and that run had failed on the stale pending row. The A0 top's worst setup
path is the one that fails at B0 (``u_slice0/wr_valid`` to
``u_group_merge0.grant_copy[57]``, +1.7 ps); its worst hold at FF is the
parser input ``rx2_tuser[24]`` into slice 2 (+0.5 ps), the flat check's
hold miss. The top's other figures: drop 1.355% of VDD and 1.306% of VSS,
clock insertion 409.1 ps with 24.5 ps of skew, slew at most 0.286 ns,
mutants 26 of 30 and 16 of 20, coverage 99.6% of lines and 99.2% of
branches, DRC and LVS clean.

5 The project's checks on the final layouts
===========================================

The project's checks on the final layouts, from their make targets in the
working build (the B0 ones are new, as is the SLVT share on final DEFs):

============================  =====================================  =====================================
Check                         A0                                     B0
============================  =====================================  =====================================
Flat timing, func SS setup    FAIL -6.3 ps, TNS -61.5 ps             FAIL -26.8 ps, TNS -2.25 ns
Flat timing, func FF hold     FAIL -3.5 ps, TNS -80.1 ps             FAIL -3.8 ps, TNS -104.5 ps
Flat timing, shift            SS pass; FF hold -0.2 ps (TNS -0.3)    SS pass; FF hold -0.2 ps
Port register clock           PASS, worst +22.4 ps at SS             PASS, worst +22.4 ps at SS
IR sum                        PASS, 1.78% VDD, 1.73% VSS             PASS, 1.80% VDD, 1.75% VSS
SLVT share, final DEFs        PASS, slice 3.66%, top 28.92%          PASS, slice 3.66%, top 29.91%
Transmit stages               PASS, 576 of 576 bits                  PASS, 576 of 576 bits
============================  =====================================  =====================================

Flat timing's setup miss at A0 lies on host data outputs (``select[5]`` of
group merge 1's master 0 to ``host2_wdata[182]``), which the top's
sign-off passes by +42.5 ps: the flat session prices the output's budget
from the reference register's early clock arrival, with reconvergence
credit, as the layout tool does. Its hold miss lies on parser inputs into
slice 2's skid registers::

  rx2_tuser[24] (in), input delay at the reference's 255.6 ps     260.2
  input1193, u_slice2/input397 (BUFx2), two AO32x1                  328.2
  u_slice2/u_ingress.skid_seq[1][8] CLK at 315.8, +8.0 uncertainty,
  +7.9 hold                                                          331.7
  slack                                                              -3.5

The top's sign-off reads +0.5 ps at FF on the same input
(``rx2_tuser[24]`` to ``u_slice2/in_tuser[24]``), and the slice alone
+14.2 ps on its inputs. Both misses stand in ``signoff/pending``; A0 is not
signed off while they stand (README). At B0 the setup miss is the B0 top's
own (section 3).

The checks of the CI ran in two clean-clone CI runs, of commit 3614676 (35
steps passed, 1,734 s, beside the sign-off runs of the B0 slice and the A0
top) and of commit bea8e41 (35 steps passed, 1,510 s, beside the B0 top's
sign-off run): the reference model's tests, the function checks of both
levels (the top's mutants 26 of 30 and 16 of 20), both levels through
routing with the flow gate, the closing ECO, equivalence of the
synthesized and routed netlists, scan shift, four-state reset, reset
copies, floorplan, SLVT (placed) and transmit stages, each with its bad
case. Both reproduced the slice, the routed top and the closed A0 top of
the working build (DEF SHA-256 95ed75292f0f840d..., 1ac24341f467cca7...,
89aa29a7d3413fa5...). ``make signoff`` as one run from a clean checkout
was not run in this pass; its steps ran one by one in the working build,
the sign-off runs one at a time.

6 Open items
============

- A0 is not signed off: flat timing misses setup by 6.3 ps and hold by
  3.5 ps (section 5), both on the flat session's pricing of port budgets,
  which the Timing Budgets define.
- The A0 top's whole sign-off failed on ``levels`` alone, which read the
  B0 slice's run while that failed on a stale pending row (section 4).
- The B0 top misses setup by 24.9 ps (section 3); its fix changes the
  group merge's RTL.
- The ``--release`` runs were not repeated on the new layouts.
- The mended group merge holds back the second grant while a passed slice
  waits. Under random host readies about 3% of the cycles with both readies
  high find a master without a write (none before), and one master can
  offer nothing in the second cycle after the host releases a group that
  it held full while a passed slice waited. The bench's
  ``release_bubble`` check does not reach that case. The bound of the
  wait (at most n + 1 other writes, 2n + 3 cycles with room) is an
  argument, not a proof; ``fair_cyclic`` checks a wait bound that follows
  each pattern.
- Surviving mutants: slice 6 and 98 (``read_q[1]`` of the header packer,
  whose extra load changes only bytes written under a zero strobe); top 1
  (the wrap flag read in the one cycle of the tick's wrap, 2^20 cycles
  into a run), 10, 13 and 16 (register block fields that the core side
  takes within a ``reg_clk`` cycle, and ``ctl_rdata`` of a write, which
  the top masks).
- The Murphi page model still guards every payload line on a page in the
  queue, stricter than the mended page rule, and does not check it; the
  context model does not model the skid and frame registers.
- The item-4 stop that the first mend left (a host with exactly four
  pages) is covered by ``slice:few_pages``; the top's ``few_pages`` uses a
  shorter hold and passes on that first mend too.
- The sweep's recheck in U of the beat taken at D's edge is reached by no
  test that fails without it.
