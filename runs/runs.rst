Runs
====

One row for each run that reached a result. Slack is at SS with 5% OCV and the specification's uncertainty, in ps; before the clock tree it is with ideal clocks. Area is the standard-cell area in um2 (macros apart). Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - notes
   * - sizing-d96
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 86,526
     -
     - ``TRACKER_DEPTH`` 96, registers 29,684
   * - sizing-d48
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 81,405
     -
     - ``TRACKER_DEPTH`` 48, registers 25,988
   * - sizing-d16
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 77,554
     -
     - ``TRACKER_DEPTH`` 16, registers 23,524; chosen (record: sizing)
   * - place-1
     - wdma_channel
     - detailed placement
     - +32.9
     - 0
     - −6.3 (before the tree)
     -
     -
     - 83,821 placed
     - 14,563
     - synthesis 78,343 cells; utilization 61.5%; die 189.32 x 152.82 um
   * - place-1
     - wdma
     - detailed placement
     - +29.0
     - 0
     - −5.7 (before the tree)
     -
     -
     - 19,548 placed
     -
     - synthesis 12,899 cells; die 459.76 x 326.97 um (1.41:1)
   * - grid-placed
     - wdma_channel
     - detailed placement
     - +21.6
     - 0
     -
     -
     -
     -
     -
     - new grid (M1 and M2 rails, M5 at 1.08 um, M6 0.544 um); record: pdn_rework
   * - cts-1
     - wdma_channel
     - clock tree
     - +4.2
     - 0
     - +13.3 SS, +5.7 FF
     -
     -
     -
     - 15,830
     - growth 1.20, utilization 65.3%, register files on register leaves; record: partition_clock
   * - cts-2
     - wdma_channel
     - clock tree
     - +2.3
     - 0
     - +19.4 SS, +5.8 FF
     -
     -
     -
     -
     - growth 1.28, utilization 61.4%, register files on leaves of their own; record: partition_clock
   * - route-1
     - wdma_channel
     - detailed route
     - +12.5
     - 0
     - +14.5 SS, +5.6 FF
     - 11,552
     - 1,831
     -
     -
     - M5 at 1.08 um; record: partition_route
   * - route-2
     - wdma_channel
     - detailed route
     - −7.2
     - −7.6
     - +12.2 SS, +2.1 FF
     - not recorded
     - 1,658
     -
     -
     - 2.5 um kept clear before the register file pins; record: partition_route
   * - route-3
     - wdma_channel
     - detailed route
     - +14.5
     - 0
     - +15.2 SS, +4.6 FF
     - 337
     - 1,212
     -
     -
     - trial, M5 at 2.16 um; record: partition_route
   * - route-4
     - wdma_channel
     - final
     - +19.3
     - 0
     - +21.1 SS, +7.0 FF
     - 1,122
     - 0
     -
     - 16,065
     - channel sets of M5, register files between M5 tracks, utilization 62.5%; record: partition_route
   * - route-5
     - wdma_channel
     - final
     - +5.0
     - 0
     - +22.3 SS, +7.7 FF
     - 1,132
     - 0
     - 97,632
     - 16,009
     - revised reset constraints, two rerouting rounds at the register files, utilization 62.3%, IR
       3.42 and 3.51 mV; the views of the top
   * - top-route-1
     - wdma
     - global route, stopped
     -
     -
     -
     - the router's congestion stop
     -
     -
     -
     - dense lower grid, stream buffers in the side strips; record: top_layout
   * - top-route-2
     - wdma
     - global route
     - −150.7
     - −27,494
     - +17.9 SS, +3.8 FF
     - 1,177
     -
     -
     -
     - first cut's lower grid, stream buffers held; record: top_layout
   * - top-route-3
     - wdma
     - global route
     - −54.6
     - −1,002
     - +14.6 SS, +3.4 FF
     - 43
     -
     -
     -
     - ``scan_en`` untimed for setup in the flow; record: top_layout
   * - top-route-4
     - wdma
     - final
     - −29.2
     - −437.2
     - +25.6 SS, +9.1 FF
     - 47
     - 0
     -
     -
     - ``rst_n`` from the clock edge, IR 31.1 and 37.2 mV; record: top_layout
   * - top-route-5
     - wdma
     - final
     - −5.4
     - −5.4
     - +10.5 SS, +5.6 FF
     - 52
     - 0
     -
     -
     - ``BUFx12f`` stream buffers and repeaters; record: top_layout
   * - top-route-6
     - wdma
     - final
     - −3.0
     - −3.0
     - +25.2 SS, +8.6 FF
     - 65
     - 0
     -
     -
     - no repeater on the stream inputs; record: top_layout
   * - top-route-7
     - wdma
     - detailed route, stopped
     - −36.0 at global route
     - −189.9
     - +20.7 SS, +6.5 FF
     -
     - 311 and rising
     -
     -
     - ``BUFx16f`` of SLVT for the stream buffers; the fabric ports into the partitions lost 40 ps and the
       route did not converge, so the buffers went back to ``BUFx12f``; record: top_layout
   * - signoff-partition-1
     - wdma_channel
     - sign-off logic and timing, stopped at 90 minutes
     - func met at SS, TT, FF
     -
     - −167 (shift, SS)
     -
     -
     -
     -
     - equiv and rtl pass; structure, crossings, electrical fail; clocks, sdc, constrained, exceptions unfinished; record: signoff_partition_1
   * - early-resets
     - both
     - early sign-off
     -
     -
     -
     -
     -
     -
     -
     - PARTIAL at both levels with the asynchronous resets and the top's tied-field case analysis; record: reset_constraints
   * - scratch-1
     - wdma
     - global route, stopped
     - −135.7 at the tree
     -
     -
     - 61 edges short
     -
     -
     -
     - reset bound through the partitions to the AXI outputs; record: reset_constraints
   * - scratch-2
     - wdma_channel
     - final
     - +2.6
     - 0
     - +24.3 SS, +8.0 FF
     -
     - 0
     -
     -
     - free port buffers, flow hold on crossings and resets; record: shift_hold
   * - scratch-2
     - wdma
     - final
     - −106.3
     - −11,020
     - +24.1 SS, +4.7 FF
     - 62
     - 0
     -
     -
     - port buffers became delay cells; ``scan_out[32]`` −19.6; record: shift_hold
   * - scratch-3
     - wdma_channel
     - final
     - +2.9
     - 0
     - +18.1 SS, +7.0 FF
     -
     - 0
     -
     -
     - 1,628 held SLVT port buffers; record: shift_hold
   * - scratch-3
     - wdma
     - global route, stopped
     - −80.6 at the tree
     -
     -
     - 59 edges short
     -
     -
     -
     - record: shift_hold
   * - scratch-4
     - wdma_channel
     - final
     - +10.7
     - 0
     - +21.9 SS, +5.3 FF
     -
     - 36
     -
     -
     - no port buffers, flow hold kept; record: shift_hold
   * - scratch-4
     - wdma
     - global route, stopped
     - −156.1 at the tree
     -
     -
     - 62 edges short
     -
     -
     -
     - record: shift_hold
   * - scratch-6
     - wdma_channel
     - final
     - +0.7
     - 0
     - +16.5 SS, +7.9 FF
     -
     - 0
     -
     -
     - former reset and crossing constraints in the flow; record: shift_hold
   * - scratch-6
     - wdma
     - global route, stopped
     - −85.4 at the tree
     -
     -
     - 61 edges short
     -
     -
     -
     - the committed top against these views stops alike; record: shift_hold
   * - equiv-routed
     - both
     - equivalence
     -
     -
     -
     -
     -
     -
     -
     - routed netlists against the RTL, exit 0 (partition 28 s, top 3.4 s) with the resets in the job; record: routed_equivalence
   * - bypass-synthesis
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     - five trials of keeping the reset synchronizers' bypass; crossings still 3,316 unlisted; record: reset_bypass
   * - ir-top-dplace
     - wdma
     - IR
     -
     -
     -
     -
     -
     -
     -
     - the analysis lifts dont_touch before replacing the partitions (the script stopped on them before); VDD 39.25 mV, VSS 44.77 mV
   * - final-build
     - wdma_channel
     - final
     - +10.3
     - 0
     - +12.4 SS, +3.8 FF
     -
     - 19
     -
     -
     - the sources as left, same layout as scratch-1's partition; equivalence exit 0 in 20.9 s
   * - final-build
     - wdma
     - detailed placement
     -
     -
     -
     -
     -
     -
     -
     - placed against the final partition's views for the early run; global route stops as in scratch-1 to 6
   * - ci-empty-1
     - wdma_channel
     - final
     - +10.3
     - 0
     - +3.8 FF
     - 2,360 congested cells
     - 19
     -
     -
     - CI's build from an empty folder at commit 0ca82ee, 5 min 36 s to GDS; equivalence of final.v with the RTL passes
   * - ci-empty-1
     - wdma
     - clock tree; global route stopped
     - −131.0 (after the tree)
     -
     - +5.0 FF
     - 66 congested cells
     -
     -
     -
     - against the new partition views the far streams miss and global route stops near (257, 120) um; equivalence of 5_dplace.v with the RTL passes
   * - empty-2
     - wdma_channel
     - final
     - +8.0
     - 0
     - +7.9 FF
     - 1,665 congested gcells
     - 0
     - 86,227
     - 13,116
     - from synthesis with the kit-cell reset bypass, port buffers, the 480 ps stream budget and crossing hold repaired in the layout; utilization 62.1%
   * - grid-a
     - wdma
     - global route, stopped
     - −41.3 (global route)
     -
     -
     - 61 edges short of tracks
     -
     - 13,097
     -
     - the earlier top floorplan against the ci-empty-1 partition; the north partitions' south edge cut a gcell 0.11 um deep (record: top_route_empty_build)
   * - grid-b
     - wdma
     - detailed route
     - −57.9
     - −1,292
     - +4.6 FF
     - 25 tracks
     - 87
     -
     -
     - north partitions moved to cover 0.45 um of the gcell at their edge; violations at the mirrored partitions' fabric pins
   * - grid-c
     - wdma
     - final
     - +18.3
     - 0
     - +7.8 FF
     - 29 tracks
     - 296
     -
     -
     - sliver rule at every partition edge, mirrored partitions on M7 tracks; violations are doubled M6-M7 supply vias in the north strip
   * - empty-2
     - wdma
     - final
     - +8.2
     - 0
     - +6.9 FF
     - 51 congested gcells (24 tracks)
     - 0
     - 13,097
     -
     - the partition grid over the supply pins only; GDS written
   * - empty-3
     - wdma_channel
     - final
     - +17.7
     - 0
     - +11.5 FF
     - 1,124 edges over by 1,328 tracks
     - 0
     - 86,227
     - 13,116
     - hold margin 20, resets bounded to the registers in shift, views with the chains' arcs; sign-off whole: every check passes but the mutants' stale pending row (record: first_full_pass)
   * - empty-3
     - wdma
     - final
     - +7.2
     - 0
     - +15.1 FF
     - 27 edges over by 27 tracks
     - 0
     - 13,095
     -
     - port buffers in LVT, far streams' buffers in SLVT, no HB cells, hold margin 15; sign-off setup −2.9 ps on two far streams (record: first_full_pass)
   * - spacing-1
     - wdma
     - final
     - −96.6
     - −2,349
     - +7.5 FF
     - 4 edges over by 4 tracks
     - 0
     -
     -
     - three times the spacing on the far streams' M7 runs; −244 ps at global route; dropped
   * - grid2
     - wdma_channel
     - final
     - +14.2
     - 0
     - +20.0 FF
     - 1,173 edges over
     - 0
     -
     -
     - minimum input delays 10, 20 and 40 ps; M6 pins in pieces (record: closure)
   * - grid2
     - wdma
     - final
     - +4.2
     - 0
     - +15.2 FF
     - 373 edges over
     - 0
     -
     -
     - M1 and M2 rails, M5 at 2.16 um, M6 pairs 0.544 um, queue between bumps; sign-off setup −26.2 ps on 45 far-stream inputs (record: closure)
   * - width-1
     - wdma
     - final
     - −25.6
     - −138.3
     - +15.1 FF
     - 1,466 edges over
     - 0
     -
     -
     - far streams' M7 runs three tracks wide; sign-off −89.5 ps, far-stream pins at 378 ps of slew; dropped (record: closure)
   * - b2
     - wdma_channel
     - final
     - +7.4
     - 0
     - +20.0 FF
     -
     - 0
     -
     -
     - input port nets held, hold delay behind the port buffers (record: closure)
   * - b2
     - wdma
     - final
     - +6.8
     - 0
     - +15.2 FF
     -
     - 0
     -
     -
     - sign-off setup −17.5 ps on 13 far-stream inputs; sign-off DRC: V1.S.3 gone, M4.W.3 3,480 markers all on register file stripes (record: closure)
   * - b3
     - wdma_channel
     - final
     - +1.2
     - 0
     - +17.5 FF
     -
     - 0
     -
     -
     - stream inputs laid out and signed off against 520 ps; sign-off found them 11.4 ps short, since the specification gives 480 ps (record: closure)
   * - b3
     - wdma
     - final
     - +2.6
     - 0
     - +15.3 FF
     - 650 edges over
     - 0
     -
     -
     - far streams pass at sign-off; scan_in[15] −5.5 ps and two ports without buffers (record: closure)
   * - release-1.0
     - wdma_channel
     - sign-off
     - +14.9
     - 0
     - +18.5 FF
     - 1,675 congested cells
     - 0
     - 119,927
     - 17,105
     - ``make signoff`` from a clean checkout of d6834b0; SIGNOFF PASS, 28 checks; ``--release`` below (record: release_1.0)
   * - release-1.0
     - wdma
     - sign-off
     - +18.1
     - 0
     - +9.0 FF
     - 912 congested cells
     - 3,600
     - 31,049
     - 3,821
     - SIGNOFF OPEN: IR 1.93% / 1.91% against 1.9%, M4.W.3 on the register files (both 'tool:' rows); ``make flat`` fails (record: release_1.0)
   * - limits-1.1
     - wdma
     - sign-off ir
     -
     -
     -
     -
     -
     -
     -
     - release 1.0 layout, limits adding no memory power: IR 1.24% / 1.32% against 1.9% (record: closure_1.1)
   * - landing-72
     - wdma_channel
     - sign-off (layout checks)
     - +17.1
     - 0
     - +14.8 FF
     -
     - 0
     -
     -
     - 72 nm M4 landings of the macro grid's vias; drc, lvs, grid pass, IR 0.40% (record: closure_1.1)
   * - landing-72
     - wdma
     - sign-off drc
     -
     -
     -
     -
     - 0
     -
     -
     - no M4.W.3 marker in 336 windows (record: closure_1.1)
   * - flat-ref
     - flat
     - make flat
     - +3.6
     -
     - -2.1 FF shift
     -
     -
     -
     -
     - release 1.0 layout under the top's hand-off constraints (record: closure_1.1)
   * - link-ring
     - wdma
     - routed
     - +0.4
     - 0
     - +15.2 FF
     - congestion 804
     - 0
     -
     -
     - link reset synchronizer, ring clock balanced at the partitions' pins; flat -0.9 ps func SS, +11.6 ps shift FF (record: closure_1.1)
   * - port-sync
     - wdma_channel
     - sign-off slack
     - -0.3
     -
     - +7.9 FF
     -
     -
     -
     -
     - stream and fabric reset synchronizers in the partition; taken back (record: closure_1.1)
   * - port-sync
     - wdma
     - global route
     -
     -
     -
     - failed
     -
     -
     -
     - GRT-0116 in the gap between the translation cache and u_channel3 (record: closure_1.1)
   * - cache-west
     - wdma
     - routed
     - +5.1
     - 0
     - +15.1 FF
     - congestion 1,144
     - 0
     -
     -
     - translation cache 2 um west; flat -0.3 ps on cmd_valid (record: closure_1.1)
   * - routed-margin
     - wdma
     - sign-off timing
     - +5.2
     - 0
     - +14.6 FF
     - congestion 1,144
     - 0
     -
     -
     - 10 ps setup margin in the routed repair; flat -0.3 ps on axi3_bvalid into u_channel3 (record: closure_1.1)
   * - release-1.1
     - wdma_channel
     - sign-off
     - +17.1
     - 0
     - +14.8 FF
     - 1,319 congested cells
     - 0
     - 117,302
     - 17,111
     - make signoff from a clean checkout of f95afd1; SIGNOFF PASS, 28 checks (record: release_1.1)
   * - release-1.1
     - wdma
     - sign-off
     - +5.2
     - 0
     - +14.6 FF
     - 722 congested cells
     - 0
     - 26,696
     -
     - SIGNOFF PASS, 29 checks; make flat -0.3 ps and make ir top share 16.64 against 16.62 mV fail (record: release_1.1)
   * - hold-margin-10
     - wdma
     - 9_final
     - +3.1
     - 0
     - +10.9 FF
     - 761 congested cells
     - 0
     -
     -
     - top hold margin 10 ps (was 15); the fabric inputs keep two hold buffers each; flat -0.4 ps on axi1_bvalid into u_channel1; taken back (record: closure_1.2)
   * - edge-straps
     - wdma
     - 9_final
     - +5.3
     - 0
     - +15.1 FF
     - 722 congested cells
     - 0
     -
     -
     - outermost M8 straps at full width; make ir top share 16.64 to 15.64 mV on VDD, timing unchanged (record: ir/edge_straps)
   * - vt-eco
     - wdma
     - 9_final
     - +15.3
     - 0
     - +15.1 FF
     - 722 congested cells
     - 0
     -
     -
     - edge straps and the Vt stage after routing (64 cells to SLVT); flat +7.4 ps func SS, +15.1 ps hold FF (record: closure_1.2)
   * - release-1.2
     - wdma_channel
     - sign-off
     - +17.1
     - 0
     - +14.8 FF
     - 1,319 congested cells
     - 0
     - 117,302
     - 17,111
     - make signoff from a clean checkout of 0a143bc, exit 0; SIGNOFF PASS, 28 checks (record: release_1.2)
   * - release-1.2
     - wdma
     - sign-off
     - +14.1
     - 0
     - +14.6 FF
     - 722 congested cells
     - 0
     - 26,696
     -
     - SIGNOFF PASS, 29 checks; make flat +7.4 ps, make ir 15.64 / 16.08 mV, every own check passes (record: release_1.2)
   * - restitch
     - wdma_channel
     - final
     - -20.8
     - -46.3
     - +21.2 FF
     -
     - 0
     - 103,052
     -
     - chains stitched again by clock leaf after the tree, margins unchanged; scan-link delay cells 17,735 to 2,718; partition power 108.76 mW (sign-off power alone); flat -0.1 ps SS (record: closure_1.3, run A)
   * - margins
     - wdma_channel
     - final
     - -21.8
     - -31.8
     - +8.2 FF
     -
     - 0
     - 101,313
     -
     - hold margin 5 ps at both levels, port paths with their own margins; scan-link cells 595; utilization 60.9%; flat -1.2 ps SS inside the partition (record: closure_1.3, run B)
   * - partition-vt
     - wdma_channel
     - final
     - -2.9
     - -5.5
     - +6.2 FF
     -
     - 0
     - 99,644
     -
     - lockup latches on links between leaves under 15 ps, Vt stage in the partition; flat +11.4 / +7.2 ps; partition power 108.29 mW; utilization 60.6% (record: closure_1.3, runs C to E)
   * - outline-63
     - wdma_channel
     - final
     - +9.7
     - 0
     - +5.1 FF
     -
     - 101
     - 100,894
     -
     - outline at 63% (193.64 x 156.33 um); 101 router violations, 2 VDD-VSS shorts at the top; flat hold -1.1 ps FF on cmd_data (record: closure_1.3, runs F to H)
   * - outline-62
     - wdma_channel
     - final
     - -6.8
     - -11.0
     - +7.6 FF
     -
     - 16
     - 99,292
     -
     - outline at 62%, nearest-neighbour order in each leaf, guarded edge straps; 16 violations at one register file's pins; flat -0.7 ps SS (record: closure_1.3, run I)
   * - core-height
     - wdma_channel
     - final
     - +10.0
     - 0
     - +9.6 FF
     - 1,569 congested cells
     - 0
     - 99,944
     -
     - core kept at 158.49 um high, 192.35 um wide (62.2%); flat +11.3 / +9.6 ps; make ir 15.53 / 16.37 mV; the release 1.3 sources (record: closure_1.3, run J)
   * - core-height
     - wdma
     - final
     - +20.0
     - 0
     - +8.7 FF
     - 30 congested cells
     - 0
     - 24,895
     -
     - die 467.96 x 340.47 um, 68 supply bumps (record: closure_1.3, run J)
   * - release-1.3
     - wdma_channel
     - sign-off
     - +17.8
     - 0
     - +9.2 FF
     - 1,569 congested cells
     - 0
     - 99,944
     - 16,003
     - make signoff from a clean checkout of e32342f; SIGNOFF PASS, 28 checks; power 109.24 mW (record: release_1.3)
   * - release-1.3
     - wdma
     - sign-off
     - +13.2
     - 0
     - +9.2 FF
     - 30 congested cells
     - 0
     - 24,895
     - 3,309
     - first run stopped in ir on stale feed points; after bcf2175 SIGNOFF PASS, 29 checks; power 487.11 mW; make flat +11.3 ps, make ir 15.53 / 16.37 mV (record: release_1.3)
   * - 1.4-first
     - wdma_channel
     - detailed route
     - -26.9
     - -64.6
     - +6.3 FF
     - 3,862 tracks
     - 81
     -
     -
     - repaired RTL, outline sized from its synthesis (1.35 um narrower); violations at three register files' M4 pins; reset outputs 47 to 112 ps short once timed (record: release_1.4)
   * - 1.4-frozen
     - wdma_channel
     - detailed route
     - -17.2
     - -29.3
     - +7.1 FF
     - 3,862 tracks
     - 313
     -
     -
     - outline frozen at release 1.3's 3,562 sites; violations at the same pins and in the logic at (70-80, 60-80) um (record: release_1.4)
   * - 1.4-density
     - wdma_channel
     - detailed route
     - -31.4
     - -101.6
     -
     - 2,944 tracks
     - 0
     -
     -
     - placement density 0.62 with the layout timing the reset clear arcs (record: release_1.4)
   * - 1.4-strips
     - wdma_channel
     - final
     - -19.3
     - -20.6
     - +4.5 FF
     - 2,094 tracks
     - 0
     -
     -
     - pin strips at 50% density, kept; the miss is the stream inputs' flow-only 40 ps (pending row); reset outputs +53.4 ps (record: release_1.4)
   * - 1.4-both
     - wdma_channel
     - detailed route
     - -58.9
     - -126.4
     -
     - 1,206 tracks
     - 0
     -
     -
     - pin strips and density 0.62; stream_valid's fanout 40 ps slower (record: release_1.4)
   * - 1.4-top-reserve
     - wdma
     - global route
     -
     -
     -
     - GRT-0116
     -
     -
     -
     - 5% reserve over the spine's memories on M5 to M7; the tightest gcell 106%, global route stopped (record: release_1.4)
   * - 1.4-top-layers
     - wdma
     - final
     - +17.0
     - 0
     - +6.1 FF
     - 298 congested cells
     - 0
     -
     -
     - M5 and M6 at 15% reserve as well, kept (record: release_1.4)
   * - release-1.4
     - wdma_channel
     - sign-off (audits unfinished)
     - +23.0
     - 0
     - +7.2 FF
     - 1,761 congested cells
     - 0
     - 103,962
     -
     - make signoff from a clean checkout of c1630a7; every finished check passed (26), the four constraint audits still running after two hours; power 109.5 mW, IR 0.31% (record: release_1.4)
   * - release-1.4
     - wdma
     - sign-off (unfinished)
     - +20.1
     - 0
     - +6.8 FF
     - 298 congested cells
     - 0
     - 37,311
     -
     - top sign-off by hand on the same databases: electrical fails on three u_channel3 stream pins (0.3147 ns against 0.3064 ns); DRC, mutants, audits unfinished; IR 0.98%; make flat +10.0 ps, hold +4.8 ps (record: release_1.4)
   * - 1.4-top-spacing
     - wdma
     - detailed route
     - +7.7
     - 0
     - +1.5 FF
     - 129 (global route's total)
     - 0
     -
     -
     - from release-1.4's clock tree stage, twice the M7 spacing on the 1,156 far stream runs; detours on M4 to M6, worst far pin edge 0.261 ns in the flow's extraction against 0.219 ns before; not kept (record: release_1.4)
   * - 1.4-top-repeat
     - wdma
     - final
     - +17.6
     - 0
     - +5.9 FF
     - 230 congested cells
     - 0
     -
     -
     - channel repeaters on the 94 far inputs with more than 5 fF of pin load, on release-1.4's partition; sign-off electrical passes, worst far pin 0.2704 ns against 0.3167 ns; kept (record: release_1.4)
   * - release-1.4b
     - wdma_channel
     - sign-off
     - +23.0
     - 0
     - +7.2 FF
     - 1,761 congested cells
     - 0
     - 103,962
     -
     - make signoff from a clean checkout of 65b72f3: SIGNOFF PASS, 28 checks, in 204 minutes (audits most of it); power 109.5 mW, IR 0.31%; every own check passed (record: release_1.4)
   * - release-1.4b
     - wdma
     - sign-off
     - +19.4
     - 0
     - +6.0 FF
     - 230 congested cells
     - 0
     - 36,751
     - the run's own top sign-off: SIGNOFF PASS; by hand beside the partition, 28 checks passed, levels and record failed as recorded; IR 0.98%, own power 52.05 mW; make flat +10.0 / +5.9 ps (record: release_1.4)
   * - flag-order
     - wdma_channel
     - final
     - -8.4
     - -16.6
     - +5.3 FF
     - 1,380 congested cells
     - 0
     -
     -
     - sources after release 1.4 (flag pick from the oldest tile, b2d003d), make ci-layout from an empty build folder; flow gate passes with the pending rows; equivalence and the reset check pass; not signed off
   * - flag-order
     - wdma
     - final
     - +16.4
     - 0
     - +3.7 FF
     - 148 congested cells
     - 0
     -
     -
     - the same run; sign-off function checks (bench, coverage, mutants) pass at both levels, survivors 16, 20 and 99 as before
   * - flags-first
     - wdma_channel
     - final
     - -17.7
     - -37.1
     - -34.9 SS, -33.4 FF
     - 2,754 overflow tracks after repair
     - 0
     -
     -
     - make signoff from a clean checkout of c27002a (flags ahead of lookahead misses), stopped after the layouts: hold repair took back its padding of 252 stream register ends (record: release_1.5)
   * - hold-takes-setup
     - wdma_channel
     - final
     - -16.9
     - -33.5
     - +5.3 FF
     -
     - 0
     -
     -
     - from the flags-first placement, hold repair allowed to take setup slack at the clock tree and global route stages; kept (8d06d77). A delay cell in front of each port-fed end instead read -161.7 ps of setup at the clock tree stage and was stopped (record: release_1.5)
   * - release-1.5
     - wdma_channel
     - sign-off
     - +11.1
     - 0
     - +7.5 FF
     - 2,460 congested cells
     - 0
     - 104,959
     -
     - make signoff from a clean checkout of 8d06d77: SIGNOFF PASS, 28 checks, in 192 minutes; power 110.5 mW, IR 0.31%; every own check passed (record: release_1.5)
   * - release-1.5
     - wdma
     - sign-off
     - +5.4
     - 0
     - +7.9 FF
     - 201 congested cells
     - 0
     - 36,020
     - the run's own top sign-off: SIGNOFF PASS, 29 checks; block power 493.7 mW, IR 0.98%; make flat +3.7 / +6.6 ps; make signoff exited 0 after 290 minutes (record: release_1.5)
   * - ci-e5d30cf
     - both
     - make ci
     - -16.9 / +20.8 (flow)
     -
     - +5.3 / +5.1 FF (flow)
     - 2,460 / 201 congested cells
     - 0
     -
     -
     - .ci/run from a fresh clone of e5d30cf with an empty HOME, 22 minutes, exit 0: the sign-off command's function checks passed at both levels with the bench that checks the stopped channel's descriptor count (mutants partition 28 of 30 and 19 of 20, survivors 16, 20, 100; top 28 of 30 and 18 of 20 with one more proved equivalent, survivors 12, 28, 92, 94); the layout's flow figures, flow gate, early checks, equivalence and reset check equal release 1.5's, since RTL, constraints and flow are those of 8d06d77; not a sign-off
