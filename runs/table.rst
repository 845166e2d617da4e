==========================
Senigallia-RXC Run Table
==========================

1 Runs
======

The table lists every run that decided something, in order, with the record
that describes it. Slacks are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty, at 1.44 GHz, and in the rows of
the B0 records (b0_*) at 1.5 GHz. Placed slacks use ideal clocks. Overflow
and DRC count are blank for stages before routing. Area is the
standard-cell area.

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
   * - first_full_pass
     - slice
     - sign-off 2: extra straps, scan_en repair at 20%, input buffers
     - +16.1
     - --
     - +2.7
     - --
     - 0
     - 11,601
   * - first_full_pass
     - slice
     - routing on the 82.08 x 300.24 um outline, scan_en repair at 35%
     - +15.1
     - 0
     - +20.3 (FF +7.7)
     - --
     - 0
     - --
   * - first_full_pass
     - slice
     - sign-off 3 (27 passed; FAIL on ir 0.513%/0.534%)
     - +18.9
     - --
     - +8.9
     - --
     - 0
     - 11,624
   * - first_full_pass
     - top
     - clock tree, band 45.36 um, output bank clock gates
     - -38.6
     - -4.258
     - +15.2 (FF +0.9)
     -
     -
     - --
   * - first_full_pass
     - top
     - clock tree, RTL trial: enable at every bank flip-flop (reverted)
     - -79.6
     - -160.994
     - +7.5 (FF +0.8)
     -
     -
     - --
   * - first_full_pass
     - top
     - global route, band 45.36 um (GRT-1285, 5,262 nets over 4,413 tracks)
     - --
     - --
     - --
     - failed
     -
     - --
   * - first_full_pass
     - top
     - band 64.80 um, density 0.60, global route with hot spots allowed
     - -297.3
     - -499.802
     - -63.2
     - 111,254
     -
     -
   * - first_full_pass
     - top
     - as above, twelve iterations of detailed routing
     - --
     - --
     - --
     - --
     - 110,532
     - --
   * - first_full_pass
     - top
     - density 0.35: placement
     - +3.2
     - 0
     - --
     -
     -
     - --
   * - first_full_pass
     - top
     - density 0.35: clock tree
     - -41.1
     - -2.060
     - +16.2 (FF +1.0)
     -
     -
     - --
   * - first_full_pass
     - top
     - density 0.35: global route
     - -236.7
     - -341.076
     - +26.6 (FF -8.7)
     - 1,650
     -
     - --
   * - first_full_pass
     - top
     - density 0.35: detailed route and final, global-route estimate (extraction refused)
     - -235.9
     - -353.260
     - -6.6 (FF)
     - --
     - 2,496
     - --
   * - first_full_pass
     - top
     - sign-off (FAIL; 16 passed, DRC 9 of 12 items fail)
     - -206.3
     - --
     - +9.4
     - --
     - 2,496
     - --
   * - second_pass
     - top
     - global route, band 90.72 um, slice as before (scratch)
     - --
     - --
     - --
     - 28
     -
     -
   * - second_pass
     - top
     - band 90.72 um, re-derived slice: detailed route (scratch)
     - --
     - --
     - --
     - 73
     - 1,128
     - --
   * - second_pass
     - top
     - slice pins 0.3 um: clock tree, rx0_tready fence miss (scratch)
     - -334.3
     - -11.472
     - +29.0 (FF +1.2)
     - 220
     - 3
     - --
   * - second_pass
     - slice
     - outline 85.536 x 289.44 um, pins 0.3 um: final
     - +5.2
     - 0
     - +23.1 (FF +8.5)
     - 10
     - 0
     - --
   * - second_pass
     - top
     - placement, fence along slice inputs
     - -31.1
     - -0.047
     - --
     -
     -
     -
   * - second_pass
     - top
     - clock tree
     - -78.0
     - -9.244
     - +22.2 (FF +1.2)
     -
     -
     -
   * - second_pass
     - top
     - global route
     - -101.7
     - -158.029
     - +26.9 (FF +1.2)
     - 23
     -
     -
   * - second_pass
     - top
     - detailed route, repair on extracted parasitics, final
     - -78.6
     - -53.794
     - +33.8 (FF +4.3)
     - --
     - 0
     - --
   * - b0_margin
     - slice
     - A0 of 2bf43bc timed at 666.67 ps
     - -9.4
     - -0.194
     - --
     -
     -
     - --
   * - b0_margin
     - top
     - A0 of 2bf43bc timed at 666.67 ps
     - -95.3
     - -108.395
     - --
     -
     -
     - --
   * - b0_eco_trial
     - slice
     - ECO round 1 on 2bf43bc, final
     - +5.1
     - 0
     - +23.1 (FF +8.5)
     - --
     - 0
     - --
   * - b0_eco_trial
     - top
     - ECO rounds 1 to 3 on 2bf43bc, final
     - -87.0
     - -41.916
     - +20.1 (FF +3.5)
     - --
     - 0
     - --
   * - third_pass
     - slice
     - SLVT tree, limits with margins, repair after routing: placement
     - +30.4
     - 0.000
     -
     -
     -
     -
   * - third_pass
     - slice
     - clock tree
     - +11.5
     - 0.000
     - +34.4 (FF +20.0)
     -
     -
     -
   * - third_pass
     - slice
     - global route
     - +24.7
     - 0.000
     - +50.0 (FF +20.0)
     - 5
     -
     -
   * - third_pass
     - slice
     - detailed route, repair, final
     - +30.2
     - 0.000
     - +49.9 (FF +18.3)
     - --
     - 0
     - --
   * - third_pass
     - slice
     - LVT tree (trial, not kept): final
     - +24.2
     - 0.000
     - +50.1 (FF +17.3)
     - --
     - 0
     - --
   * - third_pass
     - top
     - old merge, rows cut back, fence refill, SLVT tree: final
     - -37.0
     - -4.394
     - +41.4 (FF +0.6)
     - 14
     - 0
     - --
   * - third_pass
     - top
     - new merge, port multiplexers free: global route
     - -140.8
     - -158.503
     - +13.6 (FF -8.3)
     - 3,463
     -
     -
   * - third_pass
     - top
     - new merge, output logic in regions: placement
     - +5.3
     - 0.000
     -
     -
     -
     -
   * - third_pass
     - top
     - clock tree
     - -7.4
     - -0.061
     - +36.8 (FF -3.3)
     -
     -
     -
   * - third_pass
     - top
     - global route
     - -45.8
     - -32.736
     - +38.2 (FF +2.1)
     - 23
     -
     -
   * - third_pass
     - top
     - detailed route, repair, final
     - -21.7
     - -3.944
     - +35.4 (FF +9.2)
     - --
     - 0
     - 206,350
   * - third_pass
     - top
     - clock routes on M6 and M7 (trial): final
     - -63.5
     - --
     - --
     - --
     - --
     - --
   * - third_pass
     - top
     - LVT slice views (trial): global route
     - -88.1
     - -72.276
     - +34.2 (FF -2.6)
     - 973
     -
     -
   * - third_pass
     - top
     - host pins spread evenly (trial): global route
     - -230.1
     - -157.455
     - +15.9 (FF +0.8)
     - 3,923
     -
     -
   * - fourth_pass
     - slice
     - strap-centred tree buffers: final
     - +25.4
     - 0.000
     - +48.1 (FF +12.4)
     - 5
     - 0
     - -
   * - fourth_pass
     - top
     - A: transmit stages near pins, host inputs centred: final
     - -27.7
     - -7.804
     - +31.3
     - 24
     - 0
     - -
   * - fourth_pass
     - top
     - B: host pins in 32-bit blocks: final
     - -105.2
     - -76.488
     - -
     - 303
     - 0
     - -
   * - fourth_pass
     - top
     - C: transmit stages, reset release timed: final
     - -18.6
     - -2.457
     - +31.6 (FF -11.4)
     - 64
     - 0
     - -
   * - fourth_pass
     - top
     - D: C with the first allocator change: final
     - -42.6
     - -7.210
     - +23.8 (FF +10.7)
     - -
     - 0
     - -
   * - fourth_pass
     - top
     - E: route repair hold margin 5 ps: final
     - -13.9
     - -0.297
     - (FF +8.6)
     - -
     - 0
     - -
   * - fourth_pass
     - top
     - F: input buffers sized: final
     - -15.6
     - -0.667
     - +21.0 (FF +6.3)
     - -
     - 0
     - -
   * - fourth_pass
     - top
     - G: route repair aims 15 ps higher: final
     - -11.6
     - -0.187
     - +21.1 (FF +6.3)
     - 83
     - 0
     - -
   * - fourth_pass
     - top
     - H: second allocator change, test mode repaired free (5c3fe73): final
     - -14.0
     - -0.747
     - +27.4 (FF +10.3)
     - 16
     - 0
     - -
   * - fourth_pass
     - top
     - B0 ECO, three rounds on H
     - -25.6
     - -3.028
     - (FF +6.4)
     - -
     - 0
     - -
   * - fourth_pass_signoff
     - top
     - sign-off of H
     - -31.3
     - -0.302
     - +9.2
     - -
     - 29 shorts
     - -
   * - fifth_pass
     - top
     - I: pin openings at the spacing, vias priced, M7 cut at the slice edges (5defcd2): final
     - -16.4
     - -0.280
     - +30.0 (FF +10.2)
     - 9
     - 0
     - -
   * - fifth_pass_signoff
     - top
     - sign-off of I
     - -16.8
     - -0.129
     - +9.0
     - -
     - 0
     - -
   * - fifth_pass
     - top
     - J: I with a tie cell for each constant output (5144d2e): final
     - -10.4
     - -0.013
     - +24.9 (FF +6.3)
     - 3
     - 0
     - -
   * - fifth_pass_signoff
     - top
     - sign-off of J
     - +7.6
     - 0.000
     - +6.3
     - -
     - 0
     - -
   * - fifth_pass
     - top
     - B0 ECO, three rounds on J
     - -2.8
     - -0.005
     - (FF +4.8)
     - -
     - 0
     - -
   * - fifth_pass_signoff
     - top
     - B0 sign-off of J (timing, routing, LVS, frozen)
     - -11.7
     - -0.022
     - +3.5
     - -
     - 0
     - -
   * - sixth_pass
     - top
     - run K: M8 and M9 2.0 um at 10 um a rail, M6 doubled over the slices, placed
     - -26.3
     - -0.354
     - --
     -
     -
     - -
   * - sixth_pass
     - top
     - run K routed (drop 1.18% / 1.10% at sign-off; not kept)
     - -102.0
     - -7.423
     - +8.0
     - 4
     - 0
     - -
   * - sixth_pass
     - top
     - run L: the same without the doubled M6, placed
     - -16.2
     - -0.082
     - --
     -
     -
     - -
   * - sixth_pass
     - top
     - run L routed (flow)
     - -0.9
     - -0.002
     - -0.2
     - 9
     - 0
     - -
   * - sixth_pass
     - top
     - run L, sign-off timing before closing
     - -1.6
     - -0.002
     - +0.4
     - -
     - 0
     - -
   * - sixth_pass
     - top
     - closing ECO at 694.44 ps, three rounds (flow)
     - -0.9
     - -0.002
     - +1.0
     - -
     - 0
     - -
   * - sixth_pass
     - top
     - B0 ECO on the closed top, three rounds (flow)
     - -12.3
     - -0.328
     - +1.1
     - -
     - 0
     - -
   * - sixth_pass_signoff
     - top
     - sign-off of the closed run L, whole (SIGNOFF PASS, released)
     - +1.2
     - 0.000
     - +1.7
     - -
     - 0
     - 8,702
   * - sixth_pass_signoff
     - top
     - B0 sign-off of the closed run L (frozen, timing, power, routing, LVS, drop)
     - -9.9
     - -0.079
     - +1.3
     - -
     - 0
     - -
   * - seventh_pass
     - top
     - B0 ECO run N: sign-off's extraction, the flow's view, losing round dropped (sign-off)
     - -8.9
     - -0.082
     - +1.8
     - -
     - -
     - -
   * - seventh_pass
     - top
     - B0 ECO run P: sign-off's extraction and view alone, one round kept (view)
     - -15.4
     - -0.165
     - +1.5
     - -
     - 0
     - -
   * - seventh_pass
     - top
     - B0 ECO run R: either view, three rounds kept of four (view)
     - -7.4
     - -0.065
     - +1.3
     - -
     - 0
     - -
   * - seventh_pass
     - top
     - B0 sign-off of run R, whole (27 passed; open on slack and the locked uncertainty)
     - -7.4
     - -0.065
     - +1.1
     - -
     - 0
     - 8,702
   * - seventh_pass
     - slice
     - B0 sign-off, whole (27 passed; open on the frozen tool row and the locked uncertainty)
     - +16.0
     - 0.000
     - +10.7
     - -
     - 0
     - 11,456
   * - eighth_pass
     - top
     - B0 ECO trial S: moves by slack alone, round 1 dropped (view)
     - -147.8
     - -0.656
     - +1.2
     - -
     - 0
     - -
   * - eighth_pass
     - top
     - B0 ECO trial T: moves held by their other connections, round 1 dropped (view)
     - -85.2
     - -0.855
     - +1.4
     - -
     - 0
     - -
   * - eighth_pass
     - top
     - B0 ECO trial U: drive-costed moves, one round kept of two (view)
     - -23.0
     - -0.093
     - +1.3
     - -
     - 0
     - -
   * - eighth_pass
     - top
     - B0 ECO trial V: block chains stay, two rounds kept of three (view)
     - -7.2
     - -0.011
     - +1.5
     - -
     - 0
     - -
   * - eighth_pass
     - top
     - B0 ECO run W: moves in round 1 only, sizes in every round, four rounds (view)
     - +1.0
     - 0.000
     - +1.5
     - -
     - 0
     - -
   * - eighth_pass
     - top
     - B0 sign-off of run W, whole (28 passed; open on the locked uncertainty, levels and record)
     - +1.0
     - 0.000
     - +1.3
     - -
     - 0
     - 8,707
   * - eighth_pass
     - slice
     - A0 sign-off from a clean checkout of ea6a298, make signoff (28 passed)
     - +29.0
     - 0.000
     - +10.7
     - -
     - 0
     - 11,456
   * - ninth_pass
     - slice
     - A0 sign-off from a clean checkout of f357804, make signoff (28 passed)
     - +29.0
     - 0.000
     - +10.7
     - -
     - 0
     - 11,456
   * - ninth_pass
     - top
     - A0 sign-off from a clean checkout of f357804, make signoff (29 passed)
     - +1.2
     - 0.000
     - +1.7
     - -
     - 0
     - 8,702
   * - ninth_pass
     - slice
     - B0 sign-off from a clean checkout of f357804, make signoff (27 passed, frozen among them; open on the locked uncertainty and record)
     - +16.0
     - 0.000
     - +10.7
     - -
     - 0
     - 11,456
   * - ninth_pass
     - top
     - B0 sign-off from a clean checkout of f357804, make signoff (27 passed; open on the locked uncertainty, levels and record)
     - +1.0
     - 0.000
     - +1.3
     - -
     - 0
     - 8,707
   * - checks_on_final_layouts
     - flat
     - B0 flat timing across both levels on the B0 DEFs of make eco (as the ninth pass's), make check-flat-timing-b0
     - -28.3
     - -2.683
     - +1.3
     - -
     - -
     - -
   * - tenth_pass
     - slice
     - release 1.1 RTL, outline frozen at 85.536 x 289.44 um: final report
     - +32.3
     - 0.000
     - +12.0
     - -
     - 0
     - -
   * - tenth_pass
     - top
     - release 1.1: placement (ideal clocks)
     - +20.8
     - 0.000
     - -
     - -
     - -
     - -
   * - tenth_pass
     - top
     - global route
     - -58.3
     - -27.224
     - +0.6
     - -
     - -
     - -
   * - tenth_pass
     - top
     - detailed route and final report
     - -14.0
     - -0.140
     - +1.1
     - -
     - 0
     - -
   * - tenth_pass
     - top
     - A0 closing ECO on its own extraction, no view: round 1 (kept as released settings had it; not used)
     - -110.7
     - -0.827
     - +1.1
     - -
     - 0
     - -
   * - tenth_pass
     - top
     - A0 closing ECO on sign-off's extraction and view: round 1, sign-off's view (kept, met)
     - +1.7
     - 0.000
     - +0.5
     - -
     - 0
     - -
   * - tenth_pass
     - slice
     - A0 sign-off, --record (28 passed)
     - +38.3
     - 0.000
     - +9.8
     - -
     - 0
     - 11,836
   * - tenth_pass
     - top
     - A0 sign-off, --record (28 passed; levels failed on the B0 slice's stale pending row)
     - +1.7
     - 0.000
     - +0.5
     - -
     - 0
     - 8,463
   * - tenth_pass
     - slice
     - B0 ECO (no cell changed) and sign-off, --record (29 passed)
     - +11.4
     - 0.000
     - +9.8
     - -
     - 0
     - 11,836
   * - tenth_pass
     - top
     - B0 ECO round 1, sign-off's view (kept); round 2 lost 0.6 ps and was dropped
     - -24.9
     - -0.661
     - +0.5
     - -
     - 0
     - -
   * - tenth_pass
     - flat
     - A0 flat timing across both levels, make check-flat-timing (hold at FF)
     - -6.3
     - -0.062
     - -3.5
     - -
     - -
     - -
   * - tenth_pass
     - flat
     - B0 flat timing across both levels, make check-flat-timing-b0 (hold at FF)
     - -26.8
     - -2.250
     - -3.8
     - -
     - -
     - -
   * - tenth_pass
     - top
     - B0 sign-off, --record (29 passed; slack failed: setup, and hold at FF by 0.46 ps)
     - -24.9
     - -0.661
     - -0.5
     - -
     - 0
     - 8,466
   * - eleventh_pass
     - slice
     - placement, release 1.2 RTL (FLOW_INIT refusal), frozen outline
     - +39.9
     - 0.000
     - -
     - -
     - -
     - -
   * - eleventh_pass
     - slice
     - clock tree, tree buffers kept off fixed cells
     - +9.3
     - 0.000
     - -
     - -
     - -
     - -
   * - eleventh_pass
     - slice
     - global route
     - +18.2
     - 0.000
     - +27.4
     - 20
     - -
     - -
   * - eleventh_pass
     - slice
     - final report
     - +35.1
     - 0.000
     - +18.1
     - -
     - 0
     - 11,792
   * - eleventh_pass
     - top
     - placement, release 1.2 RTL (allocator start chosen first)
     - +10.9
     - 0.000
     - -
     - -
     - -
     - -
   * - eleventh_pass
     - top
     - clock tree, parser inputs repaired 8 ps early
     - -21.1
     - -0.180
     - +2.2
     - -
     - -
     - -
   * - eleventh_pass
     - top
     - global route
     - -60.3
     - -17.650
     - +32.5
     - 18
     - -
     - -
   * - eleventh_pass
     - top
     - final report (host data outputs, flow gate pending)
     - -5.7
     - -0.032
     - +2.8
     - -
     - 0
     - -
   * - eleventh_pass
     - top
     - A0 closing ECO round 1, sign-off's view (-5.6 before)
     - +8.3
     - 0.000
     - +2.7
     - -
     - 0
     - -
   * - eleventh_pass
     - top
     - B0 ECO run 1, round 1, sign-off's view (-18.5 before); flat check -24.8 ps
     - +1.6
     - 0.000
     - +2.7
     - -
     - 0
     - -
   * - eleventh_pass
     - top
     - B0 ECO with group merge 1's host outputs 30 ps further, round 1
     - -0.1
     - -0.000
     - +2.5
     - -
     - 0
     - -
   * - eleventh_pass
     - top
     - B0 ECO round 2, sign-off's view (kept)
     - +3.4
     - 0.000
     - +2.5
     - -
     - 0
     - -
   * - eleventh_pass
     - flat
     - A0 flat timing across both levels, make check-flat-timing (hold at FF)
     - +4.8
     - 0.000
     - +2.2
     - -
     - -
     - -
   * - eleventh_pass
     - flat
     - B0 flat timing across both levels, make check-flat-timing-b0 (hold at FF)
     - +1.3
     - 0.000
     - +2.3
     - -
     - -
     - -
   * - eleventh_pass
     - slice
     - A0 sign-off, --record (28 passed)
     - +37.3
     - 0.000
     - +17.0
     - -
     - 0
     - 11,792
   * - eleventh_pass
     - slice
     - B0 sign-off, --record (29 passed)
     - +16.1
     - 0.000
     - +17.0
     - -
     - 0
     - 11,792
   * - eleventh_pass
     - top
     - A0 sign-off, --record (29 passed)
     - +8.3
     - 0.000
     - +2.3
     - -
     - 0
     - 8,716
   * - eleventh_pass
     - top
     - B0 sign-off, --record (30 passed)
     - +3.4
     - 0.000
     - +2.3
     - -
     - 0
     - 8,773
