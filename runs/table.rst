==========================
Senigallia-RXC Run Table
==========================

1 Runs
======

The table lists every run that decided something, in order, with the record
that describes it. Slacks are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty, at 1.44 GHz. Placed slacks use
ideal clocks. Overflow and DRC count are blank for stages before routing.
Area is the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 9 10 9 8 8 10

   * - Record
     - Level
     - Stage and change
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first_synthesis
     - slice
     - synthesis, LANES 8
     - -474.1
     - --
     - --
     -
     -
     - 14,493
   * - first_synthesis
     - slice
     - synthesis, LANES 4
     - -238.7
     - --
     - --
     -
     -
     - 14,500
   * - first_synthesis
     - top
     - synthesis, slices as black boxes
     - -5.2
     - -0.022
     - --
     -
     -
     - 4,472
   * - pipeline_model
     - slice
     - Murphi, first text of the pipeline
     - --
     - --
     - --
     -
     -
     - --
   * - slice_placement
     - slice
     - placement 1, first real netlist
     - -245.4
     - -12.9
     - --
     -
     -
     - --
   * - slice_placement
     - slice
     - placement 2, register block held south
     - -159.4
     - -4.1
     - --
     -
     -
     - --
   * - slice_placement
     - slice
     - placement 3, flopped outputs, registered inputs
     - -54.4
     - -0.523
     - --
     -
     -
     - --
   * - slice_placement
     - slice
     - placement 4, new budgets, chain columns, repair after placement
     - +32.8
     - 0
     - --
     -
     -
     - 11,148
   * - slice_placement
     - slice
     - clock tree
     - +2.2
     - 0
     - +34.2 (FF +19.6)
     -
     -
     - --
   * - top_placement
     - top
     - placement 0, first netlist
     - -969.6
     - -2,386.6
     - --
     -
     -
     - --
   * - top_placement
     - top
     - placement 1, registered grants
     - -1,134.6
     - -2,251.8
     - --
     -
     -
     - --
   * - top_placement
     - top
     - placement 7, links, relays, banked grants, regions, M6/M7 estimate
     - -31.5
     - -0.965
     - --
     -
     -
     - 6,881
   * - slice_routing
     - slice
     - placement, header staging moved north-east
     - +36.2
     - 0
     - --
     -
     -
     - 11,088
   * - slice_routing
     - slice
     - clock tree
     - -1.1
     - -0.001
     - +24.1 (FF +19.8)
     -
     -
     - --
   * - slice_routing
     - slice
     - global route
     - -4.0
     - -0.010
     - +21.8 (FF +7.8)
     - 17
     -
     - --
   * - slice_routing
     - slice
     - detailed route, final report, extracted
     - +19.3
     - 0
     - +11.0 (FF +5.2)
     - --
     - 0
     - 11,605
   * - slice_routing
     - slice
     - sign-off (FAIL on structure, ir, electrical, record)
     - +24.6
     - --
     - +4.7
     - --
     - 0
     - 11,605
   * - top_placement
     - top
     - placement 9, routed slice's floorplan
     - -192.8
     - -4.410
     - --
     -
     -
     - --
   * - top_placement
     - top
     - placement 11, whole north margin fenced, repair after legalization
     - -3.1
     - -0.003
     - --
     -
     -
     - --
