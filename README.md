# Senigallia-RXC

Senigallia-RXC is the header-data split receive coalescer of a 2x400G
SmartNIC, in ASAP7. Eight identical slices each take TCP segments from the
parser on a 256-bit stream, write the payload of each flow into 4 KB host
pages and its headers into 128-byte header slots, and report every closed
page with a completion. The top merges the slices' 64-byte host writes onto
four 512-bit AXI4 write masters, merges the completions onto one link, hands
out free pages from two host rings, holds the register port and carries the
576-bit transmit bus through two register stages. The slice is hardened once
(ten SRAM macros) and placed eight times under the top.

![Routed top level](runs/pictures/rxc_top_final.png)

The picture shows the routed top: the eight slices in one row, the band of
the top's logic along the south edge, and the top's wires on M6 and M7.
`runs/pictures/rxc_slice_final.png` shows the routed slice.

## Targets and results

The figures below come from the runs recorded in `runs/`. Rows marked
"third pass" are from the layouts that commit b509f4b builds (clock trees
of SLVT buffers, limits repaired with margins, repair after routing at
both levels, the top's rows cut back beside the slices, and the group
merges' host ready inputs taken into registers), read from the flow's own
final report or from the sign-off run named. Timing is at the slow corner
(SS, 0.63 V, 100 C) with scan, 5% OCV and the specification's uncertainty,
on extracted parasitics unless marked. Figures that rest on the memories'
typical-only views are estimates. Nothing is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk`, A0 | 1.44 GHz (694.44 ps) | slice +30.2 ps; top -21.7 ps (TNS -3.9 ns): transmit inputs, host outputs, the slices' `wr_ready` | third pass (flow) |
| `core_clk`, A0, sign-off | 1.44 GHz | slice +32.9 ps setup, +17.8 ps hold (passes); top -30.6 ps setup at SS (tx_in into the first transmit stage), removal -11.9 ps in scan shift at FF | third pass, sign-off |
| `core_clk`, B0 | 1.5 GHz by ECO | slice +5.1 ps after one round (565 cells touched), +6.5 ps at sign-off; top -87.0 ps (TNS -41.9 ns) after three rounds; both on the routed A0 of commit 2bf43bc, not yet on the third pass | B0 ECO trial (flow) |
| Hold, slow and fast corner | 8 ps uncertainty | slice +49.9 ps slow, +18.3 ps fast; top +35.4 ps and +9.2 ps (flow) | third pass |
| Clock insertion | slice 250 ps, top 450 ps at SS (Timing Budgets, section 5) | slice 234.2 ps (spread 22.2 ps); top 434.1 ps (spread 45.5 ps, over the 30 ps aimed at) | third pass (flow) |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | slice bench `workload` |
| Short segments | measured | 807 beats per 1,000 cycles | slice bench `short` |
| Group rate | 2 writes a cycle | 1993 writes per 1,000 cycles; one bubble in 256 cycles after a release of the host ready (listed) | top bench `group` |
| Slice utilization | 62% | 62.4% planned with the clock-tree and hold allowance (59.3% placed) | `make check-floorplan`, second pass |
| Outline | slice at most 25,000 um2, top at most 300,000 um2 | slice 85.536 x 289.44 um (24,758 um2); top 767.232 x 386.64 um (296,643 um2, aspect 1.98) | floorplan |
| Channels between slices | at most 10 um | 7.776 um | `make check-floorplan` |
| SLVT share | at most 35% a level | slice 3.1%, top 7.3% (placed designs of the second pass) | `make check-vt` |
| Scan chains | at most 1,000 flops (slice) | slice 20 x 864, top 10 chains of at most 967 and 1 of 115 | `make check-scan-slice`, `check-scan-top` |
| Size | 34,000 cells a slice, 30,000 at the top | slice 60,138, top 24,030 synthesized | synthesis |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 26 and 15 in a copy that reports the two failing merge cases as notes (the committed run cannot count them) | sign-off, `mutants` |
| Coverage | 90% of lines and branches | slice 99.8% and 99.5%; top 99.7% and 99.1% in the same copy | sign-off, `coverage` |
| Equivalence | proved | slice and top, synthesized and routed netlists | `make eq` |
| Static IR drop | 0.5% slice, 2.0% top, 2.5% added | slice 0.491% VDD, 0.510% VSS (fails by 0.01 points, SLVT clock tree); top 1.53% VDD, 1.58% VSS at the bumps (passes); sum 2.02% and 2.09% (passes) | third pass, sign-off |
| Router violations | none | slice 0; top 0 | third pass |
| Sign-off | SIGNOFF PASS at every level | slice: 27 passed, FAIL on ir (0.510% VSS) and record (a row of an earlier layout); top (all but drc, mutants and coverage): 17 passed, placement now passes, open on bench, LVS (51 shorts), electrical (1 pin) and levels; its parasitics, IR and routing rows had gone stale and are removed | third pass, sign-off |

## Status

The design is **not signed off**. Both levels are routed at 1.44 GHz to GDS
with their abstract and timing views. The RTL was frozen at commit ff182dd
(Design Specification, section 10); the group merges' host ports changed
after it, with the failing path as the reason.

Closed:
- Specification, interface and register map, integration notes, design
  review tables (three later changes reviewed, section 5), Murphi models,
  Python reference model.
- RTL of both levels at full size; the slice's testbench passes every run in
  two-state and four-state simulation.
- Constraints by mode, synthesis, floorplan, macro and pin placement, power
  grid, scan, placement, clock trees, routing, GDS and views at both levels.
- Both levels route with no router violation and are repaired on their
  extracted parasitics.
- Slew and load limits: the slice's scan enable nets, which its constraints
  hide from the flow's timer, are repaired after routing.
- The top's rows keep a row at every position, so the placement check runs.
- The project's own checks, each with a bad case that fails: flow gate,
  floorplan and channel check, scan shift, four-state reset, SLVT share,
  equivalence, transmit register stages, flat timing, port register clocks,
  IR drop of the two levels added, and the ECO's change counts.
- CI runs in three lanes on their own cores (`scripts/run_checks.sh`).

Open (each listed in `signoff/pending` with its figure):
- The top misses setup by 21.7 ps (TNS -3.9 ns) in the flow, on `tx_in`
  into the first transmit stage, host outputs from the group merges'
  select registers, the slices' `wr_ready` and the host responses. The
  routed tree clocks the band's east half about 30 ps after its west half
  (spread 45.5 ps), which also puts 389 port registers over 30 ps from the
  flat mean; a tighter skew limit, a repair of the routed tree and clock
  routes on M6 and M7 did not mend it. Flat timing reads -45.3 ps.
- Two top bench runs fail on the new group merge: the round-robin pointer
  follows grants that the full queue withdraws, so under uneven host
  readiness two slices get a third of the writes and two a sixth, and one
  cycle in 256 after a release of the host ready offers no write. The
  proposed fix is to move the pointer only on writes taken. The top's
  mutants and coverage cannot run in the committed sign-off meanwhile.
- The top's LVS finds 51 shorts left by the rerouting of the repair after
  routing; the router's own count of none predates that repair. The top's
  DRC deck was not run on these layouts. One pin of the top is over the
  slew limit (0.509 ns).
- The slice's static drop is 0.510% on VSS against 0.5% with the SLVT
  clock tree (section "Clock insertion" of the third pass's record).
- Scan shift: `reg_rst_n` into its synchronizer misses removal by 11.5 ps
  at FF in flat timing, since the flow repairs hold in function only.
- The B0 ECO (`make eco`) has been tried only on the routed A0 of commit
  2bf43bc; its uncertainty items stay listed because the locked limits
  hold every clock to 3% of the A0 period.
- The slice is 60,138 cells against its estimate of 34,000; `LANES` = 4
  saves no area. The slice's header staging stands in its north-east
  rather than beside the egress as planned (design review, findings 16
  and 17).
- CI (`make test`) ran on a clean clone of commit f5a302d in 14 minutes
  (31 steps passed), on a machine shared with two sign-off runs.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the function checks of the sign-off
command on both levels (lock, design, bench, mutants and coverage), both
levels through placement with the flow gate and the early sign-off, and
through detailed routing and GDS with the flow gate on the final database,
the equivalence of the synthesized and routed netlists, and the project's
scan shift, four-state reset, floorplan, SLVT and transmit stage checks,
each with its bad case. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Both testbenches, all runs |
| `make model` | The Murphi models (outside CI) |
| `make synth` | Synthesis of both levels |
| `make slice-place`, `make top-place` | Floorplan, scan, placement of each level |
| `make slice-final`, `make top-final` | Clock tree, routing, GDS, abstract and timing views of each level |
| `make eco` | The B0 timing ECO on both routed A0 levels, with its counts and views, in `build/b0/` |
| `make handoff` | The hand-off views of both levels in `build/handoff/` |
| `make signoff` | Every level from a clean checkout, the sign-off command on each, and the project's own checks |
| `make check-floorplan` | Floorplan and scan targets of both placed levels |
| `make eq` | Equivalence of the synthesized, placed and routed netlists with the RTL |
| `make pictures` | Pictures of both routed levels |

Results go to `build/`, which is never committed. Each layout stage restarts
from a hash of its inputs.

## Tools

The project needs the team's synthesis, layout, simulation and equivalence
tools (see `tools/README.rst` for which tool runs each step and their
versions), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, the
`signoff` command, which is the project's sign-off, Rumur for `make model`,
and Python 3 with pytest. Only SIGNOFF PASS from `signoff` counts as signed
off.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Design specification: units, pipeline, clocks, resets, scan, power, ECO |
| `doc/interface.rst` | Ports, registers, processing rules, resets and ordering |
| `doc/integration.rst` | What chip integration provides and can rely on, and the hand-off views |
| `doc/timing_budgets.rst` | Port budgets of both levels |
| `doc/floorplan.rst` | Floorplan, macros, pins, power grid and scan plan |
| `doc/model_check.rst` | Murphi models and their findings |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `runs/` | Run table and records |
