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

The top's figures come from the layout that commit 2336b8d builds (run L
of the sixth pass, after its closing ECO at A0's period; later commits
touch documents, records and checks only), the slice's from the layout of
commit 5c3fe73, which later commits leave unchanged but for its
abstract (pin openings; supply straps written one rectangle per rail),
and all from the runs recorded in `runs/` (run record of the sixth pass,
`runs/2026-12-25_sixth_pass.rst`, and its sign-off record; the slice's in
the fourth pass's records). The B0 top's figures come from the B0 ECO of
commit 4043e81 on that closed top (run W of the eighth pass,
`runs/2026-12-25_eighth_pass.rst`; later commits touch comments,
documents and records only). Timing is at the slow corner (SS, 0.63 V,
100 C) with scan, 5% OCV and the specification's uncertainty, on extracted
parasitics. Figures that rest on the memories' typical-only views are
estimates.

| Target | Specification | A0 (1.44 GHz) | B0 (1.5 GHz) | Run |
|---|---|---|---|---|
| Slice setup, sign-off | met | +29.0 ps, **SIGNOFF PASS**, released | +16.0 ps, no cell changed | slice sign-off; B0 slice sign-off in `make signoff` from a clean checkout of f357804 (ninth pass: 27 passed, frozen among them; open only on the locked uncertainty and record) |
| Slice hold, sign-off | met, 8 ps uncertainty | +10.7 ps | +10.7 ps | same |
| Top setup, sign-off | met | **+1.2 ps, SIGNOFF PASS** | **+1.0 ps**, met (no endpoint misses) | top sign-off of run L, closed; B0 top sign-off of run W, whole (eighth pass), and again in `make signoff` from a clean checkout of f357804 (ninth pass, same figures) |
| Top setup, flow | met | -0.9 ps (TNS -1.6 ps) on host0 data outputs, which sign-off passes; the same after the closing ECO | -37.0 ps (TNS -5.27 ns) on host data outputs, which the flow's timer prices otherwise than sign-off's; the rounds' own reading by sign-off's timer +1.0 ps | run L; closing and B0 ECO (run W) |
| Top hold | met | +1.7 ps (sign-off); +1.0 ps at FF (flow) | +1.3 ps (sign-off) | run L, closed; B0 run W |
| Slew and load limits | 0.32 ns at SS | slice met; top met | top met | sign-off |
| Clock insertion | slice 250 ps, top 450 ps at SS | slice 233.2 ps, top 445.4 ps (skew 15.1 ps) | frozen | fourth pass; run L |
| Static IR drop | 0.5% slice, 2.0% top, 2.5% added | slice 0.402% VDD, 0.432% VSS; top 1.30% VDD, 1.25% VSS; added 1.70%, 1.68% | slice 0.418%, 0.450%; top 1.34%, 1.29% (each slice counted with its B0 run's 147.5 mW) | sign-off; `make check-ir-sum` (A0) |
| Power | measured | slice 142.2 mW; top 1,207 mW with its slices | slice 147.5 mW; top 1,253 mW with its slices | sign-off, typical corner |
| Router violations | none | slice 0, top 0 | slice 0 (no change); top 0 | flow, ECO |
| LVS | clean | slice clean; top clean | slice clean; top clean | sign-off |
| DRC | clean | slice clean; top clean | slice clean; top clean | sign-off (B0: slice seventh pass, top eighth pass) |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | same RTL | slice bench `workload` |
| Group rate | 2 writes a cycle | 2000 writes per 1,000 cycles | same RTL | top bench `group` |
| Fair share | each busy slice within 25% of its share | 248 to 252 per 1,000 in every case | same RTL | top bench `fair_share`, `fair_held`, `fair_anti` |
| Outline | slice at most 25,000 um2, top at most 300,000 um2 | slice 24,758 um2; top 296,643 um2 | frozen | floorplan |
| ECO size | at most 5% touched and 1% added a round | top closing: 660/313, 95/0, 11/3 (limits 2,875 / 575) | slice 0; top 1,633/0, 1,011/11, 31/0, 3/2 (limits 2,891 / 578, 2,892 / 578 from round 3) | `make close-top`, `make eco` on run L (B0: run W) |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 26 and 15 | same RTL | sign-off |
| Coverage | 90% of lines and branches | slice 99.8% and 99.5%; top 99.6% and 99.0% | same RTL | sign-off |
| Equivalence | proved | both levels, synthesized and routed netlists | - | sign-off `equiv`, `make eq` |

## Status

**Signed off at 1.44 GHz:** both levels.

- The slice: SIGNOFF PASS, recorded in `runs/signoff.csv`, released by
  `signoff run --release` on the GDS of commit 5c3fe73.
- The top: SIGNOFF PASS, 29 checks passed, in a whole run with
  `--record` on the closed layout of run L (its figures stand in
  `runs/signoff.csv`), and released by `signoff run --release` on the
  same files (SIGNOFF PASS, 30 checks passed, the record check among
  them).

**Not signed off:** both levels at 1.5 GHz. Both meet timing there at
sign-off; each open item stands in `signoff/pending` with its figure and
cause:

- B0 stands open at both levels on one locked limit: it holds
  `core_clk`'s setup uncertainty to 20.9 ps, 3% of the A0 period, where
  the specification gives 20.0 ps for B0. That limit misstates the
  requirement for B0 and stands as a pending row at each level, with
  the record rows that follow from it.
- The B0 top meets setup (+1.0 ps at SS) and hold (+1.3 ps at FF) at
  sign-off after four ECO rounds on the closed A0 top (eighth pass, run
  W). Each round's own reading by sign-off's timer now proposes moves and
  sizes for the paths that it fails, which the layout tool's repair does
  not see fail: the first round straightened the detours of
  `host3_wready`, `host3_bvalid` and sixteen further chains, register
  paths of the register block among them,
  and the later rounds' flavour swaps and sizes took the rest (from
  -7.4 ps in the seventh pass). Its whole
  sign-off run (`signoff run signoff/rxc_top_b0.toml`, -j 10): SIGNOFF
  OPEN, 28 checks passed (frozen, LVS, DRC, routing, drop 1.34% / 1.29%,
  power 1,253 mW with its slices among them); open only on the locked
  uncertainty, on its check of the levels (the B0 slice's own run stands
  open on its pending rows) and on the record.
- The slice's B0 frozen check now compares the B0 slice with the routed
  A0 slice written as the open OpenROAD's database
  (`eco/write_start_db.tcl`): its ECO changes no cell, so the A0 DEF equals
  the B0 DEF and the check had stopped on it as a tool row. It passes 6
  of 6 items (ninth pass).
- `make signoff` from a clean checkout of commit f357804 ran to its end
  in 2 h 54 min (ninth pass, `runs/2026-12-25_ninth_pass.rst`): every
  layout came out byte for byte as in the working build, and its steps
  ended 32 passed, 1 failed (flat timing, below). Sign-off verdicts: A0
  slice SIGNOFF PASS (28 passed), A0 top SIGNOFF PASS (29 passed), B0
  slice SIGNOFF OPEN (27 passed; open only on the locked uncertainty and
  the record), B0 top SIGNOFF OPEN (27 passed; open only on the locked
  uncertainty, levels and the record). The lock check has nothing to
  compare in a clone that stands alone (N/A); in the working build it
  passes.
- The flow's final report misses setup by 0.9 ps on host0 data outputs
  that sign-off passes; the flow's gate lists it, as it does the placed
  top (-16.2 ps). The layout flow's timer prices an output's budget from
  the reference register's early clock arrival, with reconvergence
  credit, and sign-off's from its late arrival without: 55 ps apart on
  `host0_wdata[31]` with the same files (seventh pass).
- Flat timing of both levels (`make check-flat-timing`) reads -24.8 ps on
  host data outputs that sign-off passes, the layout flow's pricing of
  their budget above. Both levels are now extracted as sign-off extracts
  them and the top's constraints resolved by sign-off's timer, which
  picks sign-off's reference register; the flat session stays on the
  layout tool, since the open timer drops the parasitics of the nets
  across the slices' edges. Paths inside the slices read +13.9 ps, hold
  at FF +1.8 ps, scan shift passes.
- The project's other checks pass on the closed top: port register clock
  (worst +17.1 ps from the flat mean at SS, on sign-off's extraction), IR
  sum, transmit stages.

Closed in the ninth pass: the B0 slice's frozen check, and `make signoff` from a clean checkout run to its end. Closed in the eighth pass: the B0 top's setup at sign-off (moves and
sizes proposed by sign-off's timer in the ECO's rounds). Closed in the
sixth pass: the top's static drop (the slice's abstract
wrote each supply strap as one rectangle, so the analysis took each
slice's current at 20 points at mid-height; the top's M8 and M9 now carry
the slices' 1.14 W on 2.0 um straps at 10 um a rail; the M7 straps stay
whole across the slices' north edges) and the top's last setup miss at
sign-off (a closing ECO at A0's period, `make close-top`). Closed before:
the top's LVS shorts, extraction against sign-off's, a router short in a
pin band, the last slew pin, the slice's static drop, the group merge's
fairness and release bubble, removal of `reg_rst_n` in scan shift, the
transmit stages' hop, and the hand-off views of both steppings.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the function checks of the sign-off
command on both levels (lock, design, bench, mutants and coverage), both
levels through placement with the flow gate and the early sign-off, and
through detailed routing and GDS with the flow gate on the final database
and the top's closing ECO,
the equivalence of the synthesized and routed netlists, and the project's
scan shift, four-state reset, reset copy, floorplan, SLVT and transmit
stage checks, each with its bad case, and the ECO's round tests. A clean clone of
commit f5de382 ran it in 15 minutes (33 steps passed, 913 s, on the
machine's 15 cores in three lanes, with an empty HOME), and
reproduced the top's routed layout of run L and its closed layout (the
same DEFs).
Other targets:

| Target | What it does |
|---|---|
| `make bench` | Both testbenches, all runs |
| `make model` | The Murphi models (outside CI) |
| `make synth` | Synthesis of both levels |
| `make slice-place`, `make top-place` | Floorplan, scan, placement of each level |
| `make slice-final`, `make top-final` | Clock tree, routing, GDS, abstract and timing views of each level |
| `make close-top` | The top's closing ECO at A0's period on its routed layout, with its counts and views, in `build/a0/`; this is the A0 top |
| `make eco` | The B0 timing ECO on the routed A0 slice and the closed A0 top, with its counts and views, in `build/b0/` |
| `make handoff` | The hand-off views of both levels and steppings in `build/handoff/` |
| `make signoff` | Every level from a clean checkout, the sign-off command on each, and the project's own checks |
| `make check-floorplan` | Floorplan and scan targets of both placed levels |
| `make check-reset-copies` | Each clock domain reads the other domain's reset pin through one synchronizer and one register of its own clock (RTL of the top, `test_mode` at 0) |
| `make eq` | Equivalence of the synthesized, placed and routed netlists with the RTL |
| `make pictures` | Pictures of both routed levels |

Results go to `build/`, which is never committed. Each layout stage restarts
from a hash of its inputs.

## Tools

The project needs the team's synthesis, layout, simulation and equivalence
tools (see `tools/README.rst` for which tool runs each step and their
versions), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, the
`signoff` command, which is the project's sign-off, Rumur for `make model`,
Yosys with its SystemVerilog front end (`read_slang`) for the reset copy
check, and Python 3 with pytest. Only SIGNOFF PASS from `signoff` counts as signed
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
