Runs
====

The port partition ``ulm_port`` is built by ``make place`` (Yosys, then OpenROAD
through detailed placement) and judged by ``make checks report``. Slack is at
SS (0.63 V, 100 C) with 5% OCV and the setup and hold uncertainties of the
SDC, with ideal clocks and placement parasitics. The RTL was still changing
between the two runs below, so each run names its synthesized cell count.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - ulm_port_place_1 (21,713 cells synthesized)
     - detailed placement
     - -871.4 (core_clk)
     - -150,916
     - -6.8
     - not routed
     - not routed
     - 10,481 core, 56.4% used
   * - :doc:`ulm_port_place` (19,172 cells synthesized)
     - detailed placement
     - -720.7 (core_clk)
     - -87,024
     - -6.8
     - not routed
     - not routed
     - 10,176 core, 56.9% used
   * - :doc:`ulm_port_place_3` (prefix adders, setup repair)
     - detailed placement
     - -8.9 (core_clk)
     - -19.7
     - -6.6
     - not routed
     - not routed
     - 10,176 core, 55.5% used
   * - :doc:`ulm_port_place_4` (RTL revision 2, 128-word RX queue)
     - detailed placement
     - +13.5 (core_clk)
     - 0
     - -6.7
     - not routed
     - not routed
     - 27,179 placed cells, 55.3% used
   * - :doc:`ulm_top_place` (first top placement)
     - detailed placement
     - -790.1 (core_clk)
     - -72,358
     - -9.1
     - not routed
     - not routed
     - 37,775 top cells placed, die 1307 x 170 um
   * - :doc:`ulm_top_place_2` (top and partition RTL revision 2)
     - detailed placement
     - -98.2 (core_clk)
     - -3,910
     - -9.1
     - not routed
     - not routed
     - 35,859 top cells placed, die 1511 x 181 um
   * - :doc:`ulm_top_place_3` (top RTL timing revision, 87f32fa)
     - detailed placement
     - -0.8 (core_clk)
     - -0.8
     - -6.7
     - not routed
     - not routed
     - 40,151 top cells placed, die 1511 x 181 um
   * - :doc:`ulm_port_cts` r4 (clock trees, before stitching)
     - clock tree and repair
     - -3.8 (core_clk)
     - -8.2
     - +2.9
     - not routed
     - not routed
     - 31,595 placed cells, 60.8% used
   * - :doc:`ulm_port_route` 7_cts (stitched chains)
     - clock tree and repair
     - -715.1 (scan_in[5], SDC); -6.7 without the scan ports
     - -2,765
     - -89.8 (scan_out[7], SDC); -2.6 without
     - not routed
     - not routed
     - 38,601 placed cells, 64.6% used
   * - :doc:`ulm_port_route` 8_grt
     - global route and repair
     - -703.9 (scan_in[7], SDC); +5.3 without the scan ports
     - -2,722
     - -80.7 (scan_out[7], SDC); +5.7 without
     - 0
     - not routed
     - 40,951 placed cells, 66.8% used
   * - :doc:`ulm_top_cts` r4 (trunks and taps, ideal partition views)
     - clock tree, before repair
     - -541 (scan_in[71], SDC)
     - -77,727
     - -449 (scan_out[71], SDC); -161 (core_clk)
     - not routed
     - not routed
     - insertion 838 ps, skew 84 ps (SS), 117 ps (FF)
   * - :doc:`ulm_top_route` b, 8_grt (scan enable tree, bounded repair)
     - repair on placement parasitics, global route
     - -194.4 (u_port7/reg_addr[0], placement parasitics)
     - -12,611 (541 endpoints)
     - -157.7 (partition outputs, ideal partition views)
     - 0
     - not routed
     - insertion 874 ps, skew 79 ps (SS), 124 ps (FF)
   * - :doc:`ulm_top_route` c (b's tree, no repair)
     - global route; detailed route running
     - -452.8 (global-route parasitics)
     - -209,461
     - -340.5
     - 0 (7.8% of resources used)
     - route running
     - 1,025,715 um of global route
   * - :doc:`ulm_port_route` 9_route, three routes
     - detailed route, stopped
     - as 8_grt
     - as 8_grt
     - as 8_grt
     - 0
     - stopped at six pins of the mirrored SRAM (DRT-0255), then at pin access (DRT-0073); the third route, with the SRAM on track, had 18,461 after its first iteration
     - 40,951 placed cells, 66.8% used
   * - :doc:`ulm_port_route` routed run on the frozen RTL (bca65fc)
     - final, stream, views
     - -20.2 (core_clk, extracted)
     - -156.8
     - -8.1 (func, FF); -30.4 (shift)
     - 0
     - 0 after four iterations; sign-off DRC and LVS pass
     - 41,399 placed cells, 67.2% used
   * - :doc:`ulm_port_signoff` whole sign-off run
     - sign-off
     - -20.2
     - -156.9
     - -30.4 (shift, SS)
     - 0
     - 0 judged
     - SIGNOFF FAIL: gatesim, structure, crossings, slack, electrical, record
   * - :doc:`ulm_top_route` integration run (87f32fa, placed views)
     - global route, stopped on congestion (GRT-0116)
     - -199.5 (after the tree, placement parasitics)
     - -10,753
     - -162.0
     - 47,931, all inside the partitions' outlines, from buffers on the pass-through RMMI and PHY nets
     - not routed
     - insertion 883 ps, skew 79 ps (SS), 123 ps (FF)
   * - :doc:`ulm_port_eco` r1 (scratch, ``scan_en`` held in the shift session)
     - ECO on the routed database, final, stream, views
     - -38.8 (``core_rx_ready``, sign-off)
     - -439.2
     - -26.5 (shift, SS); +3.7 (func, FF)
     - 0 (changed nets only)
     - 0 after five iterations
     - 565 cells added, 9 resized; slew and port buffers pass
   * - :doc:`ulm_port_eco` canonical run (``build/ulm_port``, whole sign-off)
     - ECO on the routed database, final, stream, views
     - +0.4 (core_clk, sign-off)
     - 0
     - -1.6 (shift output hold, FF, 3 RMMI TX outputs); +3.2 (func, FF)
     - 0 (changed nets only)
     - 0 after five iterations; sign-off DRC and LVS pass
     - 716 cells added, 13 resized; 42,115 placed cells, 67.6% used
   * - :doc:`ulm_port_clock` own core clock tree (scratch, 3 threads)
     - global route
     - +7.7 (global-route parasitics)
     - 0
     - +6.0
     - 0 (34.65% of resources used)
     - not routed
     - core_clk 199.0 to 253.8 ps inside the partition (was 328.7 to 402.5); 34,624 placed cells
   * - :doc:`ulm_top_route_2` on the partition's routed views (311db6d, 4d5021a)
     - final, stream; whole sign-off
     - -127.4 (flat, extracted, SS)
     - see record
     - -54.6 (flat, SS)
     - 0
     - 416 after six passes, in the SRAM pair channels
     - insertion 697.6 to 907.4 ps, skew 209.8 ps; 51,926 cells at the top
   * - :doc:`ulm_port_eco` second round (own buffers on shared outputs, hold margins)
     - ECO on the routed database, final, stream, views; whole sign-off
     - +12.3 (core_clk, sign-off)
     - 0
     - -6.4 (shift output hold, FF, 4 TX control outputs); -0.2 (shift, SS); +5.4 (func, FF)
     - 0 (changed nets only)
     - 0 after the third attempt; sign-off DRC and LVS pass
     - 1,669 cells added; 43,066 placed cells; slew 0.368 ns on one rerouted net
   * - :doc:`ulm_top_route_3` shift stage, taps at the trunk, 16 um bank channels (3f77035, fca0a02)
     - final, stream; whole sign-off started
     - -147.6 (flat, extracted, SS)
     - -43,300 (OpenROAD, extracted)
     - -37.7 (flat, SS); -73.9 (flat, FF); -353.8 (flat shift, SS)
     - 0
     - 451 after six passes, at the SRAM pin edges
     - insertion 612.7 to 834.5 ps, skew 221.8 ps
   * - :doc:`ulm_port_eco_2` ECO in two rounds, clean rebuild (d78b488)
     - ECO twice on the routed database, final, stream, views; whole sign-off
     - +10.5 (core_clk, sign-off)
     - 0
     - +7.9 (shift, FF); +8.0 (func, FF)
     - 0 (changed nets only)
     - 0 after the third attempt of each round; sign-off DRC and LVS pass
     - 45,095 placed cells, 69.2% used; SIGNOFF PASS
   * - :doc:`ulm_top_route_4` clean rebuild on the signed-off partition, shift-mode views (30d6f4f)
     - final, stream; whole sign-off, SIGNOFF FAIL (21 passed)
     - -195.7 (flat, extracted, SS); -141.5 (sign-off)
     - see record
     - -39.1 (flat, SS); -74.0 (flat, FF); -304.1 (flat shift, SS)
     - 0
     - 451 after six passes, at the SRAM pin edges
     - insertion 619.2 to 848.2 ps, skew 229.0 ps; 52,649 cells at the top
   * - :doc:`ulm_port_closure_1` build A (70ae96e): chains by clock leaf, strip budgets
     - ECO twice, final, stream; sign-off stopped after its timing checks
     - -76.5 (core_clk, final report; +19.2 before the last route)
     - -4,343
     - +5.7
     - 0
     - 0 after the route
     - 33,615 placed cells; electrical, slack and clocks failed
   * - :doc:`ulm_port_closure_1` build B (a797573): own core tree, reset gates, frozen outline
     - ECO twice, final, stream, hand-off views; whole sign-off, SIGNOFF FAIL (26 passed)
     - +15.7 (core_clk, sign-off)
     - 0
     - +8.8 (shift, FF); +9.5 (func, FF)
     - 0
     - 0; sign-off DRC and LVS pass
     - 33,470 placed cells, 65.2% used; IR 1.107% and slew at three clock mux pins failed
   * - :doc:`ulm_top_route_5` banks on the track grid, port strip (4b7afcf, 6bd0876)
     - final, stream
     - -142.3 (core_clk, final report)
     - -7,797
     - -9.2 (SS); -68.3 (FF)
     - 0
     - 2 after six passes, none at the SRAMs
     - die 1511.136 x 186.300 um; insertion 780.3 ps, skew 165.5 ps
   * - :doc:`ulm_port_closure_2` build 4: region drivers in an array, three ECO rounds (4277758)
     - final, stream; sign-off's IR step alone
     - +15.0 (core_clk, final report)
     - 0
     - +7.2
     - 0
     - 18 pins over the slew limit (own STA); IR 1.1004% VDD
     - 14,302 um2 die
   * - :doc:`ulm_port_closure_2` build 6: build 4 and a fourth ECO round with far-load buffers (e81c585)
     - final, stream; sign-off stopped for memory
     - +28.8 (core_clk, final report)
     - 0
     - +8.9
     - 0
     - 0 pins over the slew limit (own STA)
     - 14,302 um2 die
   * - :doc:`ulm_port_closure_3` build 8: region drivers a strap pitch south, from an empty folder (b2788af; final from the third ECO round, the fourth crashed)
     - final, stream, whole sign-off: SIGNOFF PASS (29 passed)
     - +15.4 (core_clk, sign-off)
     - 0
     - +1.0 (shift, FF)
     - 0
     - 0; sign-off DRC and LVS pass
     - 14,302 um2 die; IR 0.923% VDD, 0.782% VSS
   * - :doc:`ulm_port_mends` build 9: the mended RTL (6153252), from an empty folder (SDC ff61b48)
     - final, stream, whole sign-off with --record: SIGNOFF PASS (28 passed)
     - +15.9 (core_clk, sign-off)
     - 0
     - +2.1 (sign-off, worst of modes and corners)
     - 0
     - 0; sign-off DRC and LVS pass
     - 14,302 um2 die; IR 0.801% VDD, 0.833% VSS
   * - :doc:`ulm_port_build11` build 10: the ALIGN-run and hibernate mends (276fad6), from an empty folder
     - final, stream, whole sign-off: SIGNOFF FAIL (26 passed; a slew of 320.022 ps, the bench's scan run)
     - +27.3 (core_clk, final report)
     - 0
     - +6.7 (final report)
     - 0
     - 0
     - 14,302 um2 die
   * - :doc:`ulm_port_build11` build 11: the AFC-share mend (04cad46), from an empty folder (flow c3f863e, five ECO rounds and threshold swaps)
     - final, stream, whole sign-off with --record: SIGNOFF PASS (28 passed)
     - +1.9 (core_clk, sign-off)
     - 0
     - +6.1 (sign-off, worst of modes and corners)
     - 0
     - 0; sign-off DRC and LVS pass
     - 14,302 um2 die; IR 0.814% VDD, 0.843% VSS
   * - :doc:`ulm_top_route_6` build 5: scan port buffers, scan-enable leaves, on build B's views (99cd26c)
     - final, stream, whole sign-off
     - -156.8 (core_clk, sign-off)
     - -7,563
     - -27.7 (SS); -66.3 (FF)
     - 0
     - 0 after twelve passes; sign-off DRC pass; 5 LVS opens at bank 3
     - die 1511.136 x 186.300 um; insertion 786.6 ps, skew 173.5 ps
   * - :doc:`ulm_top_trunk` trial trunk routed ahead of the signals (not committed)
     - global route; detailed route stopped (DRT-0206)
     - -92.5 (global route)
     - -2,365
     - -47.4
     - 0
     - not routed
     - insertion 543.9 ps, skew 116.2 ps
   * - :doc:`ulm_top_trunk_2` build 10: trunk routed ahead and trimmed, on build 8's views (95a4dcb)
     - global route; detailed route stopped (DRT-0206)
     - -131.0 (global route)
     - -2,763
     - -13.5
     - 0
     - not routed
     - insertion 562.7 ps, skew 87.2 ps
   * - :doc:`ulm_top_trunk_2` build 11: build 10's flow with the ECO's extraction in its own session and its setup repair (0b55174)
     - final stage (one ECO round); sign-off started, not recorded here
     - -15.7 (final stage)
     - -108.3
     - +10.5 (SS); -10.2 (FF)
     - 0
     - 0 after the ECO's second attempt
     - insertion 634.7 ps, skew 109.0 ps
   * - :doc:`ulm_top_trunk_2` second ECO round on build 11, debug folder (8d872cb)
     - final stage
     - -5.3 (final stage)
     - -17.4
     - +24.7 (SS); -2.6 (FF)
     - 0
     - 0
     - insertion 634.0 ps, skew 108.9 ps
   * - :doc:`ulm_top_shift_eco` build 12: build 11's routed database through two ECO rounds with the shift session (c7c88f1)
     - final stage; sign-off with the timing groups only
     - -27.6 (sign-off)
     - -109.8 (final stage)
     - func met (SS, FF); shift -10.5 (FF, sign-off)
     - 0
     - 0 after each round
     - insertion 632.8 ps, skew 107.2 ps
   * - :doc:`ulm_top_release_1` release run: both levels from an empty folder (326a678, restarted at f36d30b and d68d2fb, ended at ae97f5e)
     - both levels to GDS, sign-off on each, own scripts; partition ``SIGNOFF PASS`` (28, also with ``--release``), top ``SIGNOFF FAIL`` (25 passed; failed exceptions; open IR, slack, record)
     - partition +15.4; top -51.1 (sign-off)
     - top -195.6 (sign-off, 14 endpoints)
     - partition +1.0 (shift, FF); top -7.1 (shift, FF), func +5.9 (FF)
     - 0
     - 0; sign-off routing, DRC and LVS pass at both levels
     - insertion 626.5 ps, skew 109.0 ps (final stage); flat 640.4 and 98.4 ps
   * - :doc:`ulm_top_pair_stages` build 13: the release run's global placement through crossbar stages at their pairs and the trunk on M6 (e1bdaf7; second ECO round by hand with the far-buffer names fixed)
     - final stage; not signed off (one SRAM pin left open by the route)
     - -47.3 (final stage)
     - -231.3 (final stage)
     - +17.2 (SS); +5.4 (FF)
     - 0
     - 0 after each round; 1 SRAM pin without a wire
     - insertion 619.5 ps, skew 95.1 ps
   * - :doc:`ulm_top_host_cut` build 15: an empty build folder at 77901c3 on a replaced machine (build 13's flow with the host inputs cut in shift)
     - final stage; not signed off (one SRAM pin left open by the route)
     - -53.5 (final stage)
     - -70.8 (final stage)
     - +18.7 (SS); +4.7 (FF)
     - 0
     - 0 after the route and each ECO round; 1 SRAM pin without a wire
     - insertion 618.3 ps, skew 94.3 ps
   * - :doc:`ulm_top_host_cut` build 16: build 15 with the core-pin registers and the outer ports' first row stage moved (trial, not committed)
     - global route; stopped
     - -247.5 (global route)
     - -26,131.8
     - -85.3 (SS)
     - 0
     - not routed
     - insertion 649.1 ps, skew 170.4 ps (global route)
   * - :doc:`ulm_top_host_cut` build 17: build 15 with the core-pin registers moved (build 14's flow with the cut; trial)
     - global route; stopped
     - -157.1 (global route)
     - -8,256.9
     - -22.8 (SS)
     - 0
     - not routed
     - insertion 563.3 ps, skew 84.3 ps (global route)
   * - :doc:`ulm_top_mends` build 18: the mended RTL (87c704d) on partition build 9's views, from an empty folder (flow 04baec6), two ECO rounds
     - final, stream; sign-off failed (slack -13.5 ps, shift hold -23.2 ps)
     - -13.5 (final stage; -9.1 on a maximum-delay bound)
     - -83.0 (final stage)
     - +18.4 (SS); +3.9 (FF)
     - 0
     - 0 after the route and both ECO rounds; no SRAM pin open
     - insertion 623.4 ps, skew 97.1 ps
   * - :doc:`ulm_top_mends` build 18, third ECO round: the hclk scan clock from a core leaf, 13 registers pulled (7dccd3e)
     - final, stream; ``SIGNOFF OPEN`` (28 passed; ir open, a ``tool:`` row)
     - +2.1 (sign-off)
     - 0.0 (final stage)
     - +17.4 (SS); +4.5 (FF, sign-off)
     - 0
     - 0 after the third round's route; sign-off DRC and LVS pass
     - flat 627.8 ps, skew 87.7 ps
   * - :doc:`ulm_top_build19` build 19: the RTL of 04cad46 on partition build 11's views, both levels from an empty folder (flow 1a98abb), three ECO rounds, then a trial fourth round of register pulls
     - final, stream; no whole sign-off; partition rebuilt, ``SIGNOFF PASS`` (29 passed)
     - -36.0 after three rounds, -44.9 after four (final stage)
     - -42.2, -82.7 (final stage)
     - +15.2 (SS); +3.4 and +4.4 (FF)
     - 0
     - 0 after the route and each round
     - insertion 624.8 ps at SS (final stage, fourth round)
