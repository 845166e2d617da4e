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

This is release 1.2. A0 runs `core_clk` at 1.44 GHz; B0 raises it to
1.5 GHz by a timing ECO on A0's routed databases.

<img src="runs/pictures/rxc_top_final.png" alt="Routed top level" width="480">

The picture shows the routed top: the eight slices in one row, the band of
the top's logic along the south edge, and the top's wires on M6 and M7.
`runs/pictures/rxc_slice_final.png` shows the routed slice.

## Targets and results

Every figure below comes from the layouts that commit 272f7c2 builds
(eleventh pass, `runs/2026-12-26_eleventh_pass.rst`): the slice and the
routed top from `make slice-final` and `make top-final`, the A0 top after
its closing ECO (`make close-top`), and B0 from the B0 ECO (`make eco`).
Later commits touch documents, records and pending rows only. Timing is at
the slow corner (SS, 0.63 V, 100 C) with scan, 5% OCV and the
specification's uncertainty, on extracted parasitics. Figures that rest on
the memories' typical-only views are estimates.

| Target | Specification | A0 (1.44 GHz) | B0 (1.5 GHz) | Run |
|---|---|---|---|---|
| Slice setup, sign-off | met | +37.3 ps, **SIGNOFF PASS** | +16.1 ps, **SIGNOFF PASS**, no cell changed | sign-off of each stepping |
| Slice hold, sign-off | met, 8 ps uncertainty | +17.0 ps at FF | +17.0 ps | same |
| Top setup, sign-off | met | +8.3 ps, **SIGNOFF PASS** | +3.4 ps, **SIGNOFF PASS** (`host1_wready`; the grant registers +14.3 ps) | sign-off of each stepping |
| Top hold, sign-off | met | +2.3 ps at FF (`host2_bvalid`) | +2.3 ps at FF | same |
| Top setup, flow | met | -1.4 ps on host data outputs after the closing ECO, -5.7 ps routed (the layout tool's port pricing; pending) | -5.7 ps (TNS -41.9 ps) after the B0 ECO | flow's final report |
| Flat timing across both levels | met (the project's check) | setup +4.8 ps, hold +2.2 ps at FF | setup +1.3 ps, hold +2.3 ps at FF | `make check-flat-timing`, `check-flat-timing-b0` |
| Slew and load limits | 0.32 ns at SS | slice met (worst 0.272 ns); top met (0.289 ns) | slice met; top met (0.289 ns) | sign-off |
| Clock insertion | slice 250 ps, top 450 ps at SS | slice 239.4 ps (skew 15.9 ps); top 410.5 ps (skew 30.2 ps) | frozen | sign-off |
| Port register clock | within 30 ps of the flat mean | worst +21.1 ps (FF) | worst +20.8 ps (SS) | `make check-port-clock`, `-b0` |
| Static IR drop | 0.5% slice, 2.0% top, 2.5% added | slice 0.466% VDD, 0.469% VSS; top 1.358%, 1.308%; added 1.82%, 1.78% | slice 0.486%, 0.488%; top 1.358%, 1.309%; added 1.84%, 1.80% | sign-off; `make check-ir-sum`, `-b0` |
| Power | measured | slice 143.8 mW; top 1,263 mW with its slices | slice 149.2 mW; top 1,267 mW | sign-off, typical corner |
| SLVT share | at most 35% of cells at each level | slice 5.14%; top 28.69% after its closing ECO | slice 5.14%; top 29.22% | `make check-vt-final`, `check-vt-b0` on the final DEFs (placed: `make check-vt`) |
| Size | slice about 34,000 cells, top about 30,000 | slice 63,432 synthesized cells (limit 68,000); top's own 23,808 | same | synthesis, sign-off `size` |
| Outline | slice at most 25,000 um2, top at most 300,000 um2 | slice 24,758 um2 (85.536 x 289.44 um, the RTL freeze's outline); top 296,643 um2 | frozen | floorplan, sign-off `goals` |
| Slice utilization | 62% +- 2 | **64.3%, missed** (61.2% placed with 588 um2 of clock tree and hold buffers to come; pending) | same layout | `make check-floorplan` |
| Router violations | none | slice 0, top 0 | slice 0 (no change); top 0 | flow, ECO |
| LVS | clean | slice clean; top clean | slice clean; top clean | sign-off |
| DRC | clean | slice clean; top clean | slice clean; top clean | sign-off |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | same RTL | slice bench `workload` |
| Header-only segments | measured | from the first beat to the last, with eight flows closing pages together: 1,000 beats per 1,000 cycles with writes answered after 4 cycles, 968 after 16, 931 after 32; 917 to 943 with the bench's random latencies (Design Specification, section 2.4) | same RTL | header-only rate run (`runs/2026-12-27_header_rate.rst`), 16 seeds |
| Short segments, sustained | measured | 761 beats per 1,000 cycles at the slice's port; 684 at the top with one busy slice (tenth pass) | same RTL | slice `short`, top `lone_slice`, long windows (Design Specification, section 9) |
| Group rate | 2 writes a cycle | 2000 writes per 1,000 cycles | same RTL | top bench `group` |
| Fair share | each busy slice within 25% of its share | within 0.8% of an equal share in every tested pattern (248 to 252 of 1,000 with four busy slices, 332 to 334 with three, 499 to 501 with two), longest wait 9 cycles (tenth pass; the allocator of release 1.2 is proven equivalent) | same RTL | top bench `fair_share`, `fair_held`, `fair_anti`, `fair_cyclic` |
| ECO size | at most 5% touched and 1% added a round | top closing: 64 / 6 (limits 2,868 / 573) | slice 0; top 1,986 / 1 and 71 / 4 | `make close-top`, `make eco` |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 27 and 16 | same RTL | sign-off |
| Coverage | 90% of lines and branches | slice 99.8% and 99.6%; top 99.6% and 99.2% | same RTL | sign-off |
| Equivalence | proved | both levels, synthesized and routed netlists | - | sign-off `equiv`, `make eq` |

LANES = 4 takes a beat every other cycle and saves no area, since the
payload path stays 32 bytes wide: its synthesis gives 62,617 cells and
14,666 um2 against 63,137 cells and 14,691 um2 at LANES = 8
(`make synth-slice-lanes4`, tenth pass).

A busy slice, for the fair share, holds a write in every cycle while every
write is eventually taken. Its share is counted over every 1,000 writes of
the group, and its wait between two writes at the AW handshakes on the
host ports.

## Status

**Not signed off.** The design is signed off when one `make signoff` run
from a clean checkout gives SIGNOFF PASS at every level and the project's
own checks pass in it. No such run has been made, and two of the
project's checks miss: the slice's utilization (64.3% against 62% +- 2)
and the flow gate on the routed top (5.7 ps short on host outputs). Both
stand in `signoff/pending` with their figures and causes.

The sign-off command passes the slice and the top at A0 and at B0 on the
final layouts, in runs made one at a time in the working build:

- A0 slice: SIGNOFF PASS, 28 checks passed, recorded in `runs/signoff.csv`
  (setup +37.3 ps, hold +17.0 ps, 143.8 mW, drop 0.469%).
- A0 top: SIGNOFF PASS, 29 checks passed, `levels` among them, recorded
  (setup +8.3 ps, hold +2.3 ps at FF, drop 1.358%, 1,263 mW, DRC and LVS
  clean, mutants 27 of 30 and 16 of 20).
- B0 slice: SIGNOFF PASS, 29 checks passed, frozen and the B0 limits'
  uncertainty among them, recorded (setup +16.1 ps at 1.5 GHz, hold
  +17.0 ps, 149.2 mW, drop 0.488%). Its ECO changes no cell.
- B0 top: SIGNOFF PASS, 30 checks passed, frozen, levels and the B0
  limits' uncertainty among them, recorded (setup +3.4 ps at 1.5 GHz, hold
  +2.3 ps at FF, drop 1.358%, 1,267 mW, DRC and LVS clean).

The project's own checks, run one by one in the working build:

- The slice's utilization misses the floorplan check's 62% +- 2: 64.3%
  with the planned clock tree and hold buffers, in the outline frozen at
  RTL freeze (85.536 x 289.44 um). The netlist holds the idle age's wrap
  flags (512 flip-flops, two a flow), and an outline solved for 62% from
  it exceeds the slice's 25,000 um2 and the top's 300,000 um2.
- The flow's final report of the routed top misses setup by 5.7 ps on
  host data outputs (-1.4 ps after the closing ECO), which sign-off's view
  passes; the flow gate lists it. Its timer prices an output's budget from
  another reference register than sign-off's.
- Flat timing across both levels passes at both steppings: setup +4.8 ps
  and hold +2.2 ps at FF at A0, +1.3 ps and +2.3 ps at B0. The B0 ECO's
  repair takes group merge 1's host outputs at the budgets that the flat
  check resolves, 30 ps beyond its own timer's.
- The other checks pass on the final layouts of both steppings: port
  register clock (worst +21.1 ps at A0, +20.8 ps at B0), IR sum (A0 1.82%
  and 1.78%; B0 1.84% and 1.80%), SLVT share (slice 5.14%, A0 top 28.69%,
  B0 top 29.22%), transmit stages, reset copies, scan shift and four-state
  reset.
- `make signoff` has not run as one run from a clean checkout, and the
  `--release` runs were not repeated on these layouts.

The slice's outline is the one frozen at RTL freeze. No ECO script or
patch is set aside: the closing and B0 ECOs are scripted stages of the
build and ran on these layouts.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the function checks of the sign-off
command on both levels (lock, design, bench, mutants and coverage), both
levels through placement with the flow gate and the early sign-off, and
through detailed routing and GDS with the flow gate on the final database
and the top's closing ECO, the equivalence of the synthesized and routed
netlists, and the project's scan shift, four-state reset, reset copy,
floorplan, SLVT and transmit stage checks, each with its bad case, and the
ECO's round tests. A clean clone of commit c03e6ba ran it in 24 minutes
(35 steps passed, 1,421 s, on the machine's 15 cores in three lanes, with
an empty HOME), and reproduced the slice, the routed top and the closed A0
top of the working build (the same DEFs).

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
| `make check-flat-timing`, `check-port-clock`, `check-tx-stages-final`, `check-ir-sum`, `check-vt-final` | The project's checks on the final A0 layouts; each has a twin ending in `-b0` for B0 |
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
check, and Python 3 with pytest. The design counts as signed off only when
one `make signoff` run from a clean checkout gives SIGNOFF PASS from
`signoff` at every level and the project's own checks pass in that run.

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
