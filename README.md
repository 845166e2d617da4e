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

This is release 1.0. A0 runs `core_clk` at 1.44 GHz; B0 raises it to
1.5 GHz by a timing ECO on A0's routed databases.

<img src="runs/pictures/rxc_top_final.png" alt="Routed top level" width="480">

The picture shows the routed top: the eight slices in one row, the band of
the top's logic along the south edge, and the top's wires on M6 and M7.
`runs/pictures/rxc_slice_final.png` shows the routed slice.

## Targets and results

The figures come from the layouts that commit 5c3fe73 builds (the RTL,
flow and constraints are unchanged since; later commits touch documents
and sign-off settings only), and from the runs recorded in `runs/`
(run record of the fourth pass, `runs/2026-12-24_fourth_pass.rst`, and its
sign-off record). Timing is at the slow corner (SS, 0.63 V, 100 C) with
scan, 5% OCV and the specification's uncertainty, on extracted parasitics.
Figures that rest on the memories' typical-only views are estimates.

| Target | Specification | A0 (1.44 GHz) | B0 (1.5 GHz) | Run |
|---|---|---|---|---|
| Slice setup, sign-off | met | +29.0 ps, **SIGNOFF PASS**, released | +16.0 ps, no cell changed | slice sign-off; B0 slice sign-off |
| Slice hold, sign-off | met, 8 ps uncertainty | +10.7 ps | +10.7 ps | same |
| Top setup, flow | met | -14.0 ps (TNS -0.75 ns), host data outputs of group 0 | -25.6 ps (TNS -3.03 ns) after three ECO rounds | fourth pass (flow); B0 ECO |
| Top setup, sign-off | met | -31.3 ps (55 endpoints, TNS -0.30 ns), `aw_full` into slice 7's `wr_ready` | -26.4 ps (75 endpoints), page link into slice 4 | top sign-off; B0 top sign-off (partial) |
| Top hold | met | +10.3 ps at FF (flow), +9.2 ps (sign-off) | +6.4 ps at FF (flow) | fourth pass |
| Clock insertion | slice 250 ps, top 450 ps at SS | slice 233.2 ps, top 428.7 ps (skew 25.2 ps) | frozen | fourth pass |
| Static IR drop | 0.5% slice, 2.0% top, 2.5% added | slice 0.402% VDD, 0.432% VSS; top 1.378% VDD, 1.353% VSS at the bumps; sum 1.780% and 1.785% (`make check-ir-sum`) | slice 0.418%, 0.450% | sign-off |
| Power | measured | slice 142.2 mW; top 70.4 mW of its own cells | slice 147.5 mW | sign-off, typical corner |
| Router violations | none | slice 0, top 0 | top 0 | flow |
| LVS | clean | slice clean; top 29 shorts | top 29 shorts | sign-off |
| DRC | clean | slice clean; top not run | not run | sign-off |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | same RTL | slice bench `workload` |
| Group rate | 2 writes a cycle | 2000 writes per 1,000 cycles | same RTL | top bench `group` |
| Fair share | each busy slice within 25% of its share | 248 to 252 per 1,000 in every case | same RTL | top bench `fair_share`, `fair_held`, `fair_anti` |
| Outline | slice at most 25,000 um2, top at most 300,000 um2 | slice 24,758 um2; top 296,643 um2 | frozen | floorplan |
| ECO size | at most 5% touched and 1% added a round | - | slice 0; top 1,384 / 1 a round (limits 2,766 / 553) | `make eco` |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 26 and 15 | same RTL | sign-off |
| Coverage | 90% of lines and branches | slice 99.8% and 99.5%; top 99.6% and 99.0% | same RTL | sign-off |
| Equivalence | proved | both levels, synthesized and routed netlists | - | sign-off `equiv`, `make eq` |

## Status

**Signed off:** the slice at 1.44 GHz (SIGNOFF PASS, recorded in
`runs/signoff.csv`, and released by `signoff run --release` on the GDS of
commit 5c3fe73).

**Not signed off:** the top at 1.44 GHz, and both levels at 1.5 GHz. Each
open item stands in `signoff/pending` with its figure and cause:

- The top misses setup by 14.0 ps in the flow (TNS -0.75 ns), on the data
  outputs of group 0's host masters from their select registers, whose 32
  outputs each lie up to 60 um apart. Attempts recorded in the runs: clock
  skew limits, repair of the routed tree and clock routes on M6 and M7
  (third pass); host pins placed in the middle of each group and in blocks
  of 32 bits; a repair after routing with more rounds and a setup aim; and a
  scripted ECO at the A0 period (fourth pass).
- The top's LVS finds 29 shorts between top-level nets that the router
  does not report; their cause is not found.
- The top's DRC deck was not run on this layout (over two hours at the
  top).
- One top repeater misses the slew limit (`wire41024/Y`, 0.513 ns against
  0.32 ns). Sign-off's timing at the top reads -31.3 ps, worse than the
  flow's -14.0 ps, and flat timing of both levels -40.7 ps.
- B0: the locked limits hold `core_clk`'s setup uncertainty to 20.9 ps,
  3% of the A0 period, where the specification gives 20.0 ps for B0; that
  limit misstates the requirement for B0 and stands as a pending row. The
  slice's B0 frozen check cannot compare a layout with itself, since the
  ECO changed nothing (listed as a tool row). The top's B0 sign-off was
  run on the timing, electrical, routing, LVS and frozen checks only.
- The project's own checks pass but flat timing (listed above); the port
  register check passes (worst +21.9 ps from the flat mean at SS).

Closed since the third pass: the slice's static drop (buffers above the
tree's leaves under the strap pairs), the group merge's fairness and
release bubble (two allocator changes, each reviewed, with new bench
cases), removal of `reg_rst_n` in scan shift, the transmit stages' hop from
`tx_in` (stages near their pins), and the hand-off views of both steppings
(`make handoff`).

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the function checks of the sign-off
command on both levels (lock, design, bench, mutants and coverage), both
levels through placement with the flow gate and the early sign-off, and
through detailed routing and GDS with the flow gate on the final database,
the equivalence of the synthesized and routed netlists, and the project's
scan shift, four-state reset, floorplan, SLVT and transmit stage checks,
each with its bad case. A clean clone of commit 2ff7f1e ran it in 14
minutes (31 steps passed, on the machine's 15 cores in three lanes), and
reproduced both layouts' figures. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Both testbenches, all runs |
| `make model` | The Murphi models (outside CI) |
| `make synth` | Synthesis of both levels |
| `make slice-place`, `make top-place` | Floorplan, scan, placement of each level |
| `make slice-final`, `make top-final` | Clock tree, routing, GDS, abstract and timing views of each level |
| `make eco` | The B0 timing ECO on both routed A0 levels, with its counts and views, in `build/b0/` |
| `make handoff` | The hand-off views of both levels and steppings in `build/handoff/` |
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
