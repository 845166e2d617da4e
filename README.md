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

![Top level after placement](runs/pictures/rxc_top_place.png)

The picture shows the top after placement: the eight slices in one row and
the band of the top's logic along the south edge.

## Targets and results

The figures below come from the runs named in `runs/`, made at commit 9de90dd for
the slice and e61910e for the top. Timing is at the slow corner (SS, 0.63 V,
100 C) with scan, 5% OCV and the specification's uncertainty. The slice is
routed and extracted; the top is placed with ideal clocks. Nothing is signed
off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk`, A0 | 1.44 GHz (694.44 ps) | slice routed +19.3 ps (sign-off +24.6 ps); top placed -3.1 ps | slice routing, top placement 11 |
| `core_clk`, B0 | 1.5 GHz by ECO | not run | -- |
| Hold, slow and fast corner | 8 ps uncertainty | slice routed +11.0 ps slow, +5.2 ps fast (sign-off +4.7 ps); top not run | slice routing |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | slice bench `workload` |
| Short segments | measured | 807 beats per 1,000 cycles | slice bench `short` |
| Group rate | 2 writes a cycle | 1992 writes per 1,000 cycles | top bench `group` |
| Slice utilization | 62% | 62.5% planned with the clock-tree and hold allowance (59.4% placed) | slice routing |
| Channels between slices | at most 10 um | 7.776 um | top placement 7 |
| SLVT share | at most 35% a level | slice 7.0%, top 21.8% | `make check-vt` on the placed designs |
| Scan chains | at most 1,000 flops (slice) | slice 20 x 864, top 10 chains of at most 967 and 1 of 115 | `make check-scan-slice`, `check-scan-top` |
| Size | 34,000 cells a slice, 30,000 at the top | slice 60,356, top 24,975 synthesized | first synthesis, later synthesis runs |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 25 and 15 | `signoff ... --only mutants` |
| Coverage | 90% of lines and branches | slice 99.6% and 99.3% | `signoff ... --only coverage` |
| Equivalence | proved | slice and top, synthesized and placed netlists | `make eq` |
| Static IR drop | 0.5% slice, 2.0% top | slice 0.95% VDD, 0.87% VSS; top not run | slice sign-off |
| Sign-off | SIGNOFF PASS at every level | slice: FAIL on structure, ir, electrical and record, 25 checks passed; top not run | slice sign-off |

## Status

The design is **not signed off**. The slice is routed at 1.44 GHz with GDS
and its abstract from the routed layout; the top is placed at full size
against the slice's placed abstract.

Closed:
- Specification, interface and register map, integration notes, design
  review table, Murphi models of the page protocol and the context pipeline,
  Python reference model.
- RTL of both levels at full size; both testbenches pass every run, in
  two-state and four-state simulation.
- Constraints by mode, synthesis, floorplan, macro and pin placement, power
  grid, scan swap and stitching, placement at both levels, and the slice's
  clock tree, routing, GDS and abstract.
- The slice meets setup and hold after routing and extraction; the top is
  within 5% of the period after placement.
- The project's own checks in CI: flow gate, floorplan check, scan shift,
  four-state reset, SLVT share, equivalence of synthesized and placed
  netlists.

Open (each listed in `signoff/pending` with its figure):
- The top misses setup by 3.1 ps at one endpoint after placement, on an
  estimate of its long wires on M6 and M7 that no global routing has
  confirmed yet.
- The slice's sign-off run fails on 41 unread inputs not yet listed, IR drop
  (0.95% against 0.5%), 46 slew misses on the `scan_en` tree that the layout
  tool's timer does not see, a port without an input buffer, and its missing
  record row.
- The top's mutation check catches 25 of 30 mutants, below its bar of 26;
  three of the survivors change no output and one shows only in test mode.
- The slice is 60,356 cells against its estimate of 34,000. `LANES` = 4 only
  slows the ingress, so it saves no area, and `LANES` stays at 8.
- The slice's header staging stands in its north-east rather than beside the
  egress as planned, because the planned place overflowed global routing
  (design review, finding 16).
- Not done: the top's clock tree and routing, its sign-off, flat timing
  across the levels, the top's hand-off views, RTL freeze and the 1.5 GHz ECO.
- CI took about 40 minutes on a clean checkout, over the 30 minutes aimed
  at, 15 of them in the top's mutation check.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the function checks of the sign-off
command on both levels (lock, design, bench and mutants), synthesis and
placement of both levels with the flow gate and the early sign-off on each
placed design, the slice's routing with the flow gate on its final database,
the scan shift, four-state reset, SLVT and equivalence checks, and the
floorplan check, each of the project's checks with its bad case. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Both testbenches, all runs |
| `make model` | The Murphi models (outside CI) |
| `make synth` | Synthesis of both levels |
| `make slice-place`, `make top-place` | Floorplan, scan, placement of each level |
| `make slice-cts`, `make slice-route`, `make slice-final` | The slice's clock tree, routing, GDS and routed abstract |
| `make check-floorplan` | Floorplan and scan targets of both placed levels |
| `make eq` | Equivalence of the synthesized and placed netlists with the RTL |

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
