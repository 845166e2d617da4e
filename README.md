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

The top's figures come from the layout that commit 5144d2e builds (run J
of the fifth pass; later commits touch documents and sign-off settings
only), the slice's from the layout of commit 5c3fe73, which later commits
leave unchanged but for its abstract's pin openings, and all from the runs
recorded in `runs/` (run record of the fifth pass,
`runs/2026-12-25_fifth_pass.rst`, and its sign-off record; the slice's in
the fourth pass's records). Timing is at the slow corner (SS, 0.63 V,
100 C) with scan, 5% OCV and the specification's uncertainty, on extracted
parasitics. Figures that rest on the memories' typical-only views are
estimates.

| Target | Specification | A0 (1.44 GHz) | B0 (1.5 GHz) | Run |
|---|---|---|---|---|
| Slice setup, sign-off | met | +29.0 ps, **SIGNOFF PASS**, released | +16.0 ps, no cell changed | slice sign-off; B0 slice sign-off (fourth pass) |
| Slice hold, sign-off | met, 8 ps uncertainty | +10.7 ps | +10.7 ps | same |
| Top setup, sign-off | met | **+7.6 ps** (output ports +24.3 ps) | -11.7 ps (8 endpoints, TNS -22 ps), transmit hop | top sign-off of run J; B0 top sign-off of run J (partial) |
| Top setup, flow | met | -10.4 ps (TNS -13 ps), three host3 data outputs, which sign-off passes | -2.8 ps (TNS -5.4 ps) after three ECO rounds | run J; B0 ECO |
| Top hold | met | +6.3 ps at FF (flow and sign-off) | +3.5 ps (sign-off) | run J |
| Slew and load limits | 0.32 ns at SS | slice met; top met | top met | sign-off |
| Clock insertion | slice 250 ps, top 450 ps at SS | slice 233.2 ps, top 413.0 ps (skew 20.0 ps) | frozen | fourth pass; run J |
| Static IR drop | 0.5% slice, 2.0% top, 2.5% added | slice 0.402% VDD, 0.432% VSS; **top 31.2% VDD, 32.0% VSS** with the slices' 1.14 W (run I) | slice 0.418%, 0.450% | sign-off |
| Power | measured | slice 142.2 mW; top 1,207 mW with its slices (69.6 mW its own cells) | slice 147.5 mW | sign-off, typical corner |
| Router violations | none | slice 0, top 0 | top 0 | flow |
| LVS | clean | slice clean; top clean | top clean | sign-off |
| DRC | clean | slice clean; top clean | not run | sign-off |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | same RTL | slice bench `workload` |
| Group rate | 2 writes a cycle | 2000 writes per 1,000 cycles | same RTL | top bench `group` |
| Fair share | each busy slice within 25% of its share | 248 to 252 per 1,000 in every case | same RTL | top bench `fair_share`, `fair_held`, `fair_anti` |
| Outline | slice at most 25,000 um2, top at most 300,000 um2 | slice 24,758 um2; top 296,643 um2 | frozen | floorplan |
| ECO size | at most 5% touched and 1% added a round | - | slice 0; top 892/20, 49/6, 4/2 (limits 2,882 / 576) | `make eco` on run J |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 26 and 15 | same RTL | sign-off |
| Coverage | 90% of lines and branches | slice 99.8% and 99.5%; top 99.6% and 99.0% | same RTL | sign-off |
| Equivalence | proved | both levels, synthesized and routed netlists | - | sign-off `equiv`, `make eq` |

## Status

**Signed off:** the slice at 1.44 GHz (SIGNOFF PASS, recorded in
`runs/signoff.csv`, and released by `signoff run --release` on the GDS of
commit 5c3fe73).

**The top at 1.44 GHz:** its whole sign-off on run J gives SIGNOFF OPEN, 28
checks passed (setup, hold, slew, LVS, DRC, routing among them) and one
open, the static drop. Its figures stand in `runs/signoff.csv` as the
record check's baseline; that is not a sign-off.

**Not signed off:** the top at 1.44 GHz, and both levels at 1.5 GHz. Each
open item stands in `signoff/pending` with its figure and cause:

- The top's static drop: 31.2% on VDD and 32.0% on VSS against 2% (runs I
  and J). Sign-off
  now counts each slice with the 142.2 mW of its own run, 1.14 W in all,
  which the top's grid, sized for its own 70 mW (1.38% in the fourth
  pass), carries from the bumps on 1.6 um straps of M8 and M9. The grid's
  top layers are to be redesigned; the analysis is in the fifth pass's
  record, section 7.
- The flow's final report misses setup by 10.4 ps on three host3 data
  outputs that sign-off passes with +24.3 ps; the flow's gate lists it, as
  it does the placed top (-20.8 ps).
- Flat timing of both levels (`make check-flat-timing`) reads -33.5 ps on
  the same outputs: each session's constraints take another reference
  register for the port budget. Paths inside the slices read +16.5 ps.
- B0: the top misses setup by 11.7 ps at sign-off on the transmit hop (8
  endpoints). The locked limits hold `core_clk`'s setup uncertainty to
  20.9 ps, 3% of the A0 period, where the specification gives 20.0 ps for
  B0; that limit misstates the requirement for B0 and stands as a pending
  row. The slice's B0 frozen check cannot compare a layout with itself,
  since the ECO changed nothing; tried again with signoff 1.6d, it stays a
  tool row. The top's B0 sign-off ran the timing, electrical, routing, LVS
  and frozen checks only.
- The project's own checks: the port register check passes (worst +11.4 ps
  from the flat mean at SS); the IR sum fails with the top's drop; flat
  timing is listed above.

Closed in the fifth pass: the top's 29 LVS shorts (the slice abstract's pin
openings had joined between pins at the minimum pitch), the flow's
extraction against sign-off's (vias had been priced at zero), a router
short under an M7 strap in a slice's pin band (M7 cut across the slices'
pin edges), the top's last slew pin (a tie cell for each constant output),
the top's setup and hold at sign-off, and its DRC. Closed before: the
slice's static drop, the group merge's fairness and release bubble, removal
of `reg_rst_n` in scan shift, the transmit stages' hop from `tx_in`, and the
hand-off views of both steppings (`make handoff`).

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the function checks of the sign-off
command on both levels (lock, design, bench, mutants and coverage), both
levels through placement with the flow gate and the early sign-off, and
through detailed routing and GDS with the flow gate on the final database,
the equivalence of the synthesized and routed netlists, and the project's
scan shift, four-state reset, floorplan, SLVT and transmit stage checks,
each with its bad case. A clean clone of commit 7dc10cc ran it in 13
minutes (31 steps passed, on the machine's 15 cores in three lanes), and
reproduced the top's layout of run J (the same DEF, final setup -10.4 ps).
Other targets:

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
