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

This is release 1.1. It mends seven defects of release 1.0 (Design Review,
section 6), and both levels were laid out again from its RTL. A0 runs
`core_clk` at 1.44 GHz; B0 raises it to 1.5 GHz by a timing ECO on A0's
routed databases.

<img src="runs/pictures/rxc_top_final.png" alt="Routed top level" width="480">

The picture shows the routed top: the eight slices in one row, the band of
the top's logic along the south edge, and the top's wires on M6 and M7.
`runs/pictures/rxc_slice_final.png` shows the routed slice.

## Targets and results

Every figure below comes from the layouts that commit 3614676 builds
(tenth pass, `runs/2026-12-26_tenth_pass.rst`): the slice and the routed
top from `make slice-final` and `make top-final`, the A0 top after its
closing ECO (`make close-top`), and B0 from the B0 ECO (`make eco`). Later
commits touch documents, records and pending rows only. Timing is at the slow
corner (SS, 0.63 V, 100 C) with scan, 5% OCV and the specification's
uncertainty, on extracted parasitics. Figures that rest on the memories'
typical-only views are estimates.

| Target | Specification | A0 (1.44 GHz) | B0 (1.5 GHz) | Run |
|---|---|---|---|---|
| Slice setup, sign-off | met | +38.3 ps, **SIGNOFF PASS** | +11.4 ps, no cell changed | sign-off of each stepping |
| Slice hold, sign-off | met, 8 ps uncertainty | +9.8 ps | +9.8 ps | same |
| Top setup, sign-off | met | +1.7 ps (28 of 29 checks passed, `levels` below) | **-24.9 ps**, missed (56 endpoints, TNS -0.66 ns) | sign-off of each stepping |
| Top setup, flow | met | -6.1 ps (TNS -44.5 ps) on host data outputs after the closing ECO; -14.0 ps routed | -22.8 ps (TNS -1.69 ns) after the B0 ECO | flow's final report |
| Top hold | met | +0.5 ps at FF (sign-off); the ECO read +0.5 ps | **-0.46 ps** at FF, one endpoint (sign-off) | sign-off |
| Flat timing across both levels | met (the project's check) | **-6.3 ps** setup on host data outputs; **-3.5 ps** hold at FF on parser inputs into slice 2 | **-26.8 ps** setup; -3.8 ps hold at FF | `make check-flat-timing`, `check-flat-timing-b0` |
| Slew and load limits | 0.32 ns at SS | slice met; top met (worst slew 0.286 ns) | slice met; top met | sign-off |
| Clock insertion | slice 250 ps, top 450 ps at SS | slice 235.7 ps (skew 17.5 ps); top 409.1 ps (skew 24.5 ps) | frozen | sign-off |
| Port register clock | within 30 ps of the flat mean | worst +22.4 ps at SS | worst +22.4 ps at SS | `make check-port-clock`, `-b0` |
| Static IR drop | 0.5% slice, 2.0% top, 2.5% added | slice 0.428% VDD, 0.423% VSS; top 1.355% VDD, 1.306% VSS; added 1.78%, 1.73% | slice 0.446%, 0.441%; top 1.355%, 1.306%; added 1.80%, 1.75% | sign-off; `make check-ir-sum`, `-b0` |
| Power | measured | slice 143.5 mW; top 1,259 mW with its slices | slice 148.8 mW; top 1,262 mW | sign-off, typical corner |
| SLVT share | at most 35% of cells at each level | slice 3.66%; top 28.92% after its closing ECO | slice 3.66%; top 29.91% | `make check-vt-final`, `check-vt-b0` on the final DEFs (placed: `make check-vt`) |
| Size | slice about 34,000 cells, top about 30,000 | slice 63,127 synthesized cells (limit 68,000); top's own 24,077 | same | synthesis, sign-off `size` |
| Outline | slice at most 25,000 um2, top at most 300,000 um2 | slice 24,758 um2 (85.536 x 289.44 um, held at the RTL freeze's outline, 63.8% planned utilization); top 296,643 um2 | frozen | floorplan, sign-off `goals` |
| Router violations | none | slice 0, top 0 | slice 0 (no change); top 0 | flow, ECO |
| LVS | clean | slice clean; top clean | slice clean; top clean | sign-off |
| DRC | clean | slice clean; top clean | slice clean; top clean | sign-off |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | same RTL | slice bench `workload` |
| Short segments, sustained | measured | 761 beats per 1,000 cycles at the slice's port; 684 at the top with one busy slice | same RTL | slice `short`, top `lone_slice`, long windows (Design Specification, section 9) |
| Group rate | 2 writes a cycle | 2000 writes per 1,000 cycles | same RTL | top bench `group` |
| Fair share | each busy slice within 25% of its share | within 0.8% of an equal share in every tested pattern (248 to 252 of 1,000 with four busy slices, 332 to 334 with three, 499 to 501 with two), longest wait 9 cycles | same RTL | top bench `fair_share`, `fair_held`, `fair_anti`, `fair_cyclic` |
| ECO size | at most 5% touched and 1% added a round | top closing: 138 / 9 (limits 2,709 / 541) | slice 0; top 1,150 / 0 (round 2, 1,059 / 302, lost and dropped) | `make close-top`, `make eco` |
| Mutants | 26 of 30 and 14 of 20 | slice 28 and 19 in its A0 run, 29 and 19 once `idle_age` covered every flow (B0 run); top 26 and 16 | same RTL | sign-off |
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

**Not signed off.** The sign-off command passes the A0 slice and the B0
slice, and every check of the A0 top but one that followed from a stale
row; the project's own flat timing check misses at A0 and B0, and the B0
top misses setup. Each miss stands in `signoff/pending` with its figure
and cause.

- A0 slice: SIGNOFF PASS, 28 checks passed, recorded in `runs/signoff.csv`
  (setup +38.3 ps, hold +9.8 ps, 143.5 mW). The `--release` run was not
  repeated on this layout.
- A0 top: SIGNOFF FAIL, 28 of 29 checks passed (setup +1.7 ps, hold
  +0.5 ps at FF, drop 1.355%, DRC and LVS clean, mutants 26 of 30 and 16 of
  20), recorded. Its one failure is `levels`: the run read the B0 slice's
  sign-off, which then failed only on a pending row that nothing failed
  under any more (`rxc_slice_b0:record`, removed since); the A0 slice's
  own run passed. Run alone once the B0 slice's run passed, `levels`
  passes (`--only levels`, SIGNOFF PARTIAL); the whole run was not
  repeated.
- B0 slice: SIGNOFF PASS, 29 checks passed, frozen and the B0 limits'
  uncertainty among them, recorded (setup +11.4 ps at 1.5 GHz, hold
  +9.8 ps, 148.8 mW). Its ECO changes no cell.
- B0 top: SIGNOFF FAIL, 29 of 30 checks passed (frozen, levels, the B0
  limits' uncertainty, drop 1.355%, DRC and LVS clean, 1,262 mW), recorded.
  Its failure is `slack`: setup misses by 24.9 ps at SS (56 endpoints, TNS
  -0.66 ns) from the slices' `wr_valid` into group merge 0's grant
  registers, 426 ps inside the slice, 173 ps of wire and buffers to the
  band and the mended allocator's request-to-grant logic, three gates
  deeper than release 1.0's. A0 holds +1.7 ps on the same path; the 27.8 ps
  of B0's shorter period need a shallower allocator or a registered
  request, an RTL change that this pass did not make. The ECO's first round
  gained 0.3 ps by sign-off's view and its second lost and was dropped. The
  first round also left one hold miss of 0.46 ps at FF (`host2_awready`
  into group merge 1), listed after the run.
- Flat timing across both levels (`make check-flat-timing`) misses at A0:
  setup -6.3 ps (TNS -61.5 ps) on host data outputs that sign-off passes
  by +42.5 ps, and hold -3.5 ps at FF (TNS -80.1 ps; -0.2 ps in shift) on
  parser inputs into slice 2's skid registers, where the top's sign-off
  reads +0.5 ps. Both come from how the flat session prices a port's
  budget: from the reference register's early clock arrival, with
  reconvergence credit. The Timing Budgets (section 5.1) define the
  budgets that way, so the miss is the project's own, and A0 is not
  signed off while it stands. At B0 it reads -26.8 ps (the B0 top's own
  miss) and -3.8 ps hold.
- The flow's final report of the routed top misses setup by 14.0 ps on
  host data outputs (-6.1 ps after the closing ECO), which sign-off's view
  passes; the flow gate lists it. The placed top now meets setup
  (+20.8 ps).
- The project's other checks pass on the final layouts of both steppings:
  port register clock (worst +22.4 ps at A0 and B0), IR sum (A0 1.78% and
  1.73%; B0 1.80% and 1.75%), SLVT share (A0 slice 3.66%, top 28.92%; B0 top
  29.91%), transmit stages, reset copies, scan shift, four-state reset and
  floorplan.

The release 1.0 defects closed in this pass: the idle age's wrap at 2^16
ticks, a `FLOW_INIT` behind a segment stopped by `ENABLE` that hung the
register port, the sweep closing a page while the flow's beats waited in
the ingress, a slice with few reachable pages stopping for good, the group
merge starving busy slices under periodic host readies, each clock domain
reading the other's reset pin through several flip-flops, and the B0
limits (the B0 configurations now read their own limits files). Design
Review, section 6, lists each with its test. The slice's outline is held
at the one frozen at RTL freeze: the new RTL adds 600 flip-flops, and the
outline solved from its netlist at 62% came to 25,508 um2, over the
25,000 um2 limit. The A0 closing ECO now runs on sign-off's extraction
and view and drops a round that loses, as the B0 ECO does: on the old
settings its first round took the routed top from -14.0 to -110.7 ps. No
ECO script or patch of release 1.0 was set aside: the closing and B0 ECOs
are scripted stages and ran on the new layouts.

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
ECO's round tests. A clean clone of commit bea8e41 ran it in 25 minutes
(35 steps passed, 1,510 s, on the machine's 15 cores in three lanes, with
an empty HOME, beside the B0 top's sign-off run), and reproduced the
slice, the routed top and the closed A0 top of the working build (the same
DEFs).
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
