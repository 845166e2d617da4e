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

The figures below come from the runs named in `runs/`, made at commit ab3fa65 for the slice and ff182dd for the top.
Every figure is from a placed design at the slow corner with ideal clocks
unless the table says otherwise; nothing is routed or signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk`, A0 | 1.44 GHz (694.44 ps) | slice +32.8 ps placed, +2.2 ps after its clock tree; top -31.5 ps placed | slice placement 4 and clock tree, top placement 7 |
| `core_clk`, B0 | 1.5 GHz by ECO | not run | -- |
| Hold, slow and fast corner | 8 ps uncertainty | slice after its clock tree: +34.2 ps slow, +19.6 ps fast; top not run | slice clock tree |
| Slice throughput | 1000 beats per 1,000 cycles | 1000 | slice bench `workload` |
| Short segments | measured | 807 beats per 1,000 cycles | slice bench `short` |
| Group rate | 2 writes a cycle | 1992 writes per 1,000 cycles | top bench `group` |
| Slice utilization | 62% | 62.5% with the clock-tree and hold allowance (59.4% placed), 61.9% after the tree | slice placement 4 |
| Channels between slices | at most 10 um | 7.776 um | top placement 7 |
| SLVT share | at most 35% a level | slice 7.0%, top 21.8% | `make check-vt` on the placed designs |
| Scan chains | at most 1,000 flops (slice) | slice 20 x 864, top 10 chains of at most 967 and 1 of 115 | `make check-scan-slice`, `check-scan-top` |
| Size | 34,000 cells a slice, 30,000 at the top | slice 60,356, top 24,975 synthesized | first synthesis, later synthesis runs |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19; top 25 and 15 | `signoff ... --only mutants` |
| Coverage | 90% of lines and branches | slice 99.6% and 99.3% | `signoff ... --only coverage` |
| Equivalence | proved | slice and top, synthesized and placed netlists | `make eq` |
| Static IR drop | 0.5% slice, 2.0% top | not run | -- |
| Sign-off | SIGNOFF PASS at every level | not run | -- |

## Status

The design is **not signed off**. Both levels are placed at full size at
1.44 GHz from committed files, and the slice also has its clock tree.

Closed:
- Specification, interface and register map, design review table, Murphi
  models of the page protocol and the context pipeline, Python reference
  model.
- RTL of both levels at full size; both testbenches pass every run, in
  two-state and four-state simulation.
- Constraints by mode, synthesis, floorplan, macro and pin placement, power
  grid, scan swap and stitching, placement at both levels; the slice's clock
  tree.
- The slice meets setup within the period after placement and after its
  clock tree; the top is within 5% of the period after placement.
- The project's own checks in CI: flow gate, floorplan check, scan shift,
  four-state reset, SLVT share, equivalence.

Open (each listed in `signoff/pending` where it has a key):
- The top misses setup by 31.5 ps after placement, and that figure rests on
  an estimate of its long wires on M6 and M7 (-282.6 ps on the platform's
  own estimate). No global routing has confirmed it.
- The top's mutation check catches 25 of 30 mutants, below its bar of 26; three of the survivors change no output and one shows only in test mode.
- The slice is 60,356 cells against its estimate of 34,000. `LANES` = 4
  only slows the ingress, so it saves no area, and `LANES` stays at 8.
- Clock tree at the top, routing, extraction, GDS, power, IR drop, DRC and
  LVS, the whole sign-off run, the slice's views from a routed layout, flat
  timing across the levels, and the 1.5 GHz ECO.
- CI takes about an hour, over the 30 minutes aimed at, mostly in the top's
  mutation check.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the function checks of the sign-off
command on both levels (lock, design, bench and mutants), synthesis and
placement of both levels with the flow gate and the early sign-off on each
placed design, and the floorplan check with its bad case. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Both testbenches, all runs |
| `make model` | The Murphi models (outside CI) |
| `make synth` | Synthesis of both levels |
| `make slice-place`, `make top-place` | Floorplan, scan, placement of each level |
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
