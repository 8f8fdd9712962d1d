Runs
====

Every run that decided something, failed ones too. Timing at placement uses
estimated parasitics and ideal clocks, with 5% derates and 0.21 ns setup
uncertainty; "aged" is the derived Grade 1 library. Hold is reported from the
clock tree on. Overflow is from global routing, the DRC count from the
router's own checker.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS slow / aged (ns)
     - TNS aged (ns)
     - Hold WNS fast (ns)
     - Overflow
     - DRC
     - Die (um)
     - Record
   * - sweep
     - 0aa6548
     - lrp_rx
     - synthesis at every NUM_BINS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - num_bins_sweep.rst
   * - rx-place-1
     - 4c6c10d
     - lrp_rx
     - detailed placement, trial global route (64 bins)
     - +0.105 / -0.359
     - -189.3
     - not run
     - 0 (trial)
     - not run
     - 923.52 x 1,107.54
     - rx_place_1.rst
   * - top-place-1
     - 98b0eba
     - lrp_top
     - detailed placement, trial global route
     - -0.850 / -1.183 (scan_en only; functional +0.547 / +0.086)
     - -4.866
     - not run
     - 0 (6.7% usage)
     - not run
     - 4,220.16 x 2,109.24
     - top_place_1.rst
   * - rx-place-2
     - bb5a757
     - lrp_rx
     - detailed placement
     - +0.461 / -0.002
     - -0.002
     - not run
     - not run
     - not run
     - 934.56 x 1,122.66
     - rx_place_2.rst
   * - top-place-2
     - bb5a757
     - lrp_top
     - detailed placement
     - +0.485 / -0.042
     - -0.042
     - not run
     - not run
     - not run
     - 4,268.16 x 2,135.70
     - top_place_2.rst
   * - top-route-1
     - 32446cd (placement of bb5a757)
     - lrp_top
     - routed, filled, GDS
     - +0.378 / -0.044
     - -0.044
     - -0.076 (21 endpoints)
     - 0 (7.08% usage)
     - 0
     - 4,268.16 x 2,135.70
     - top_route_1.rst
   * - rx-route-1
     - 9b9665a (placement of bb5a757)
     - lrp_rx
     - routed, filled, GDS, signoff run in full
     - +0.611 / +0.010 (sign-off)
     - 0
     - +0.014
     - 0
     - 0 (router); 774 M5.b (kit deck)
     - 934.56 x 1,122.66
     - rx_route_1.rst
   * - rx-route-2
     - 4dc62c8 (RTL of 2cbbc10)
     - lrp_rx
     - synthesis to GDS, signoff run in full
     - +0.099 / -0.543 (sign-off, one detoured net)
     - -0.586
     - +0.007
     - 0 (37.5% usage)
     - 0 (router and kit deck)
     - 934.08 x 1,122.66
     - rx_route_2.rst
   * - rx-gate-split
     - ce4dbd9 (scratch area, placement of rx-route-2)
     - lrp_rx
     - clock tree with gate clones, routed, GDS
     - flow +0.079 at global route
     - not run
     - not run
     - 0 (39.7% usage)
     - 0 (router)
     - 934.08 x 1,122.66
     - rx_gate_split.rst
   * - rx-route-3
     - ce4dbd9 (placement of rx-route-2)
     - lrp_rx
     - clock gate clones, routed, GDS, signoff run in full; ECO variant made and rejected
     - +0.624 / +0.048 (sign-off)
     - 0
     - +0.011
     - 0 (40.6% usage)
     - 0 (router and kit deck)
     - 934.08 x 1,122.66
     - rx_route_3.rst
   * - top-route-3
     - 0a880f6 (RTL of 491cd9a)
     - lrp_top
     - synthesis to GDS, signoff run in full
     - +0.123 / -0.594 (sign-off)
     - -6.701
     - -0.086 (25 endpoints)
     - 0 (7.1% usage)
     - 0 (router and kit deck)
     - 4,266.72 x 2,131.92
     - top_route_3.rst
   * - top-route-4
     - c749865 (RTL of 491cd9a)
     - lrp_top
     - synthesis to GDS without repair after global route, signoff run in full
     - +0.068 / -0.603 (sign-off)
     - -1.377
     - -0.125 (7 endpoints)
     - 0 (7.1% usage)
     - 0 (router)
     - 4,266.72 x 2,131.92
     - top_route_4.rst
   * - rx-route-4
     - 5eb97a6 (placement of rx-route-2)
     - lrp_rx
     - fitted layer RC, margin 0.2, routed; sign-off timing and electrical only
     - +0.507 / -0.081 (sign-off)
     - -0.081
     - +0.032
     - 0
     - 0 (router)
     - 934.08 x 1,122.66
     - rx_route_4.rst
   * - top-route-5
     - 5eb97a6 (RTL of 491cd9a, placement of top-route-4)
     - lrp_top
     - fitted layer RC, repair after global route restored, routed; sign-off timing and electrical only
     - -0.006 / -0.676 (sign-off)
     - -3.233
     - +0.044
     - 0 (7.0% usage)
     - 0 (router)
     - 4,266.72 x 2,131.92
     - top_route_5_6.rst
   * - top-route-6
     - 1d233b4 (RTL of e672b0e)
     - lrp_top
     - synthesis to routing, port buffers at their pins; sign-off timing and electrical only
     - +0.482 / -0.158 (sign-off)
     - -0.843
     - +0.087
     - 0
     - 0 (router)
     - 4,266.72 x 2,131.92
     - top_route_5_6.rst
   * - top-route-7
     - 1d233b4 (RTL of 622b927)
     - lrp_top
     - synthesis to routing, split frame end add; sign-off timing, electrical and clocks only
     - +0.456 / +0.110 (sign-off)
     - 0
     - +0.064
     - 0
     - 0 (router)
     - 4,266.72 x 2,131.92
     - top_route_7.rst
   * - closing (lrp_rx)
     - cfaeb8e flow, ECO of efd324a
     - lrp_rx
     - make -j2 signoff in a fresh clone, ECO in the chain, signoff run in full
     - +0.603 / -0.005 (sign-off)
     - -0.005
     - +0.051
     - 0
     - 0 (router and kit deck)
     - 934.08 x 1,122.66
     - closing_run.rst
   * - closing (lrp_top)
     - 1ac1d34 flow, ECO of 64b634f (RTL of 622b927)
     - lrp_top
     - same run, top from the tree on after the sink fix, signoff run in full
     - +0.393 / +0.007 (sign-off)
     - 0
     - +0.091
     - 0
     - 0 (router and kit deck)
     - 4,267.68 x 2,135.70
     - closing_run.rst
   * - rx-route-5
     - 4be6b52 (placement and tree of the closing run)
     - lrp_rx
     - routing with a timing repair after the design repair's repeaters, ECO
     - +0.477 / -0.140 (ECO's extraction, before its repair)
     - n/a
     - +0.050
     - 0
     - 0 (router)
     - 934.08 x 1,122.66
     - closing_run.rst
   * - rx-s4
     - 160c10e with b96428f
     - lrp_rx
     - global route, with the sink fix
     - n/a / +0.197 (repair), -0.29 (after the hook, func)
     - n/a
     - n/a
     - 0
     - n/a
     - 934.08 x 1,122.66
     - final_run.rst
   * - rx-s5
     - as rx-s4, GPL_TIMING_DRIVEN = 1
     - lrp_rx
     - global route
     - n/a / +0.354 (repair), -0.38 (after the hook, func)
     - n/a
     - n/a
     - 0
     - n/a
     - 934.08 x 1,122.66
     - final_run.rst
   * - rx-s6
     - as rx-s5, timing repair after the hook (2318a9d)
     - lrp_rx
     - global route
     - n/a / +0.356 (repair), +0.34 (after the hook, func)
     - n/a
     - n/a
     - 0
     - n/a
     - 934.08 x 1,122.66
     - final_run.rst
   * - preview (lrp_rx)
     - 2318a9d and 3b5fbad
     - lrp_rx
     - make -j2 signoff in fresh clones, stopped in the top's sign-off
     - n/a / +0.360 (sign-off)
     - 0
     - +0.054
     - 0
     - antenna fail (1 net)
     - 934.08 x 1,122.66
     - final_run.rst
   * - preview (lrp_top)
     - 3b5fbad
     - lrp_top
     - same run, sign-off without its DRC
     - n/a / +0.123 (sign-off)
     - 0
     - +0.064
     - 0
     - n/a (deck stopped)
     - 4,266.72 x 2,131.92
     - final_run.rst
   * - tree trials
     - ef70879
     - lrp_rx
     - clock tree on the 1.1 placement, nine buffer lists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 934.08 x 1,122.66
     - power_1_2.rst
   * - gated trials
     - f2e0970
     - lrp_rx
     - clock tree of the gated netlist, three gate subtree forms
     - +0.590 (placed) / -0.000 (placed)
     - 0
     - n/a
     - n/a
     - n/a
     - 934.08 x 1,122.66
     - power_1_2.rst
   * - top trial
     - d136f8a
     - lrp_top
     - trunk stage against the 1.1 partition views
     - +0.611 / +0.168 (ECO)
     - n/a
     - +0.060
     - 0
     - 0
     - 4,266.72 x 2,131.92
     - release_1_2.rst
   * - release 1.2
     - e5d316f to 14d3d25
     - lrp_rx
     - sign-off, SIGNOFF PASS
     - +0.841 / +0.259 (sign-off)
     - 0
     - +0.031
     - 0
     - 0
     - 934.08 x 1,122.66
     - release_1_2.rst
   * - release 1.2
     - 65cfcfe to 14d3d25
     - lrp_top
     - sign-off, SIGNOFF FAIL on aged setup alone
     - +0.315 / -0.100 (sign-off)
     - -0.100
     - +0.043
     - 0
     - 0
     - 4,266.72 x 2,131.92
     - release_1_2.rst
   * - release 1.3
     - 7cf52c1 to 81eeba1
     - lrp_rx
     - sign-off, SIGNOFF PASS
     - +0.841 / +0.259 (sign-off)
     - 0
     - +0.031
     - 0
     - 0
     - 934.08 x 1,122.66
     - release_1_3.rst
   * - release 1.3, first pass
     - 8f40ba7
     - lrp_top
     - trunk stage, stopped on one antenna pin (FLW-0835)
     - +0.428 / +0.148 (ECO's extraction)
     - 0
     - +0.084
     - 0
     - 0
     - 4,266.72 x 2,131.92
     - release_1_3.rst
   * - release 1.3
     - 8f40ba7 to 81eeba1
     - lrp_top
     - sign-off, SIGNOFF PASS
     - +0.424 / +0.128 (sign-off)
     - 0
     - +0.093
     - 0
     - 0
     - 4,266.72 x 2,131.92
     - release_1_3.rst
