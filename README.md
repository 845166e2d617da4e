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
"second pass" are from the layouts that commit 2bf43bc builds (a deeper
band, longer slice pins, a clean route of the top and repair after
routing), read from the flow's own final report; the sign-off command has
not yet been run whole on those layouts. Rows marked "first full pass" are
the sign-off runs of the layouts of commit 0a6592f.
Timing is at the slow corner (SS, 0.63 V, 100 C) with scan, 5% OCV and the
specification's uncertainty, on extracted parasitics unless marked. Figures
that rest on the memories' typical-only views are estimates. Nothing is
signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk`, A0 | 1.44 GHz (694.44 ps) | slice +5.2 ps; top -78.6 ps (TNS -53.8 ns), host ready inputs into the group merges | second pass (flow) |
| `core_clk`, A0, sign-off | 1.44 GHz | slice +18.9 ps; top -206.3 ps (1,776 of 23,731 endpoints; outputs -134.1 ps) | first full pass |
| `core_clk`, B0 | 1.5 GHz by ECO | slice +5.1 ps after one round (565 cells touched), +6.5 ps at sign-off; top -87.0 ps (TNS -41.9 ns) after three rounds, transmit and host ready inputs; both on the routed A0 of commit 2bf43bc | B0 ECO trial (flow) |
| Hold, slow and fast corner | 8 ps uncertainty | slice +23.1 ps slow, +8.5 ps fast; top +33.8 ps and +4.3 ps (flow); sign-off of the first full pass: slice +8.9 ps, top +9.4 ps, removal -2.0 ps in scan shift at FF | second pass, first full pass |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | slice bench `workload` |
| Short segments | measured | 807 beats per 1,000 cycles | slice bench `short` |
| Group rate | 2 writes a cycle | 1992 writes per 1,000 cycles | top bench `group` |
| Slice utilization | 62% | 62.4% planned with the clock-tree and hold allowance (59.3% placed) | `make check-floorplan`, second pass |
| Channels between slices | at most 10 um | 7.776 um | `make check-floorplan` |
| SLVT share | at most 35% a level | slice 3.1%, top 7.3% | `make check-vt` on the placed designs |
| Scan chains | at most 1,000 flops (slice) | slice 20 x 864, top 10 chains of at most 967 and 1 of 115 | `make check-scan-slice`, `check-scan-top` |
| Size | 34,000 cells a slice, 30,000 at the top | slice 60,138, top 27,984 synthesized | synthesis |
| Outline | about twice as wide as tall | slice 85.536 x 289.44 um; top 767.232 x 386.64 um (0.2966 mm2, aspect 1.98) | floorplan, second pass |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 26 and 15 | sign-off, `mutants` |
| Coverage | 90% of lines and branches | slice 99.8% and 99.5%; top 99.7% and 99.1%, no exclusions | sign-off, `coverage` |
| Equivalence | proved | slice and top, synthesized and routed netlists | `make eq` |
| Static IR drop | 0.5% slice, 2.0% top, 2.5% added | slice 0.469% VDD, 0.448% VSS (passes, sign-off run of the second pass); top 1.92% VDD, 1.76% VSS with M8 straps at 25 um, from a scratch build with the same grid as commit 2bf43bc but not its cells; sum 2.34% and 2.20% with that build's slice (first full pass: slice 0.513% and 0.534%, top 3.84% and 2.85%) | second pass |
| Router violations | none | slice 0; top 0 (first full pass: 2,496) | second pass |
| Sign-off | SIGNOFF PASS at every level | slice: 27 passed, FAIL on ir (and record, on a stale row); top: 16 passed, FAIL on slack, electrical, parasitics, lvs, ir, routing, drc and placement (a tool fault), and on structure, crossings and gatesim, which pass since; second pass: slice 27 passed, FAIL on electrical (41 slew pins at SS) and ir (only on its stale pending row, since removed), setup +9.1 ps, hold +9.8 ps; top not run | first full pass, second pass |

## Status

The design is **not signed off**. Both levels are routed at 1.44 GHz to GDS
with their abstract and timing views. The sign-off command has run whole on
each level of the first full pass; the layouts of the second pass (commit
2bf43bc) have had the flow gate, the floorplan check, equivalence, the
transmit stage check and the IR drop of scratch builds with the same grid,
but no whole sign-off run yet. The RTL is frozen at commit ff182dd (Design
Specification, section 10).

Closed:
- Specification, interface and register map, integration notes, design
  review table, Murphi models of the page protocol and the context pipeline,
  Python reference model.
- RTL of both levels at full size; both testbenches pass every run, in
  two-state and four-state simulation; mutants and coverage over their bars
  at both levels.
- Constraints by mode, synthesis, floorplan, macro and pin placement, power
  grid, scan swap and stitching, placement, clock trees, routing, GDS and
  views at both levels.
- Both levels route with no router violation; the top extracts and is
  repaired on its extracted parasitics.
- The slice of the second pass passes every sign-off check but electrical
  (setup +9.1 ps, hold +9.8 ps, IR drop 0.469%, DRC, LVS, mutants and
  gate-level simulation among them).
- The project's own checks, each with a bad case that fails: flow gate,
  floorplan and channel check, scan shift, four-state reset, SLVT share,
  equivalence of the synthesized and routed netlists, the transmit bus's two
  register stages, flat timing across the levels, port register clocks
  across the levels, and the IR drop of the two levels added.

Open (each listed in `signoff/pending` with its figure):
- The top misses setup by 78.6 ps (TNS -53.8 ns) at the slow corner, on
  the host ready inputs into the group merges' skid flags and output bank
  clock gates: each port delay counts from the mean clock arrival (about
  545 ps) and shares no clock path with the capturing register, so OCV
  takes about 80 ps; the inputs carry hold buffers, and the clock gates
  clock about 150 ps before the mean with 70 ps of setup.
- The second pass's layouts have not been through a whole sign-off run, so
  the rows of the top's first sign-off run (slack, electrical, parasitics,
  LVS, routing, DRC, IR) still stand in `signoff/pending` with their old
  figures. The slice's sign-off run of the second pass fails electrical:
  41 pins over the 0.32 ns slew limit at SS (worst 0.3707 ns, on repair
  buffers).
- The top's placement legality check stops on a tool error in OpenROAD's
  check_placement (listed as such; tried again at sign-off version 1.6d).
- The project's flat timing and port register checks have not been run on
  the second pass's layouts, whose top now extracts.
- The slice is 60,138 cells against its estimate of 34,000. `LANES` = 4 only
  slows the ingress, so it saves no area, and `LANES` stays at 8.
- The slice's header staging stands in its north-east rather than beside the
  egress as planned, because the planned place overflowed global routing
  (design review, finding 16).
- The 1.5 GHz ECO (`make eco`) has been tried only on the routed A0 of
  commit 2bf43bc, and the B0 levels have not been through a whole sign-off
  run.
- CI took 78 minutes on a clean checkout of the first full pass, over the
  30 minutes aimed at. The layout steps have been much faster on this
  machine since (both levels to GDS in about 30 minutes with the top's
  repair after routing); no clean-checkout run of the second pass was made.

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
