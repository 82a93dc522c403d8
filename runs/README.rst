Runs
====

One row a run that decided something. Slack is at the SS corner with the SDC's
uncertainty and derates. Runs at placement have ideal clocks and estimated
wires, so their slack is an estimate, and the overflow column gives the global
placement overflow there, and for routed runs the global route overflow. The
macro views are typical-only, so every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``model.rst``
     - dc31a53
     - lane model
     - cycle model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``synth_pairs.rst``
     - 2156f88
     - lane, PAIRS 12 to 24
     - synthesis
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,269 at PAIRS 12
   * - ``lane_place_first.rst``
     - working tree
     - lane, PAIRS 16
     - legalization
     - -27.2
     - -256.6
     - -5.5
     - 0.100
     - not run
     - 19,337 (synthesis)
   * - ``lane_place_repair.rst`` (before)
     - working tree
     - lane, PAIRS 12
     - legalization
     - -53.0
     - -96.3
     - not reported
     - 0.099
     - not run
     - 17,172 (synthesis)
   * - ``lane_place_repair.rst`` (after)
     - 2156f88
     - lane, PAIRS 12
     - legalization
     - +22.0
     - 0.0
     - not reported
     - 0.098
     - not run
     - 17,269 cells, 61.2% utilization
   * - ``cluster_place_first.rst`` (before)
     - working tree
     - cluster
     - legalization
     - -212.0
     - -4,677.5
     - +11.2
     - not recorded
     - not run
     - not recorded
   * - ``cluster_place_first.rst`` (after)
     - 2156f88
     - cluster
     - legalization
     - +8.3
     - 0.0
     - +6.6
     - 0.099
     - not run
     - 4,866 um2 top cells
   * - ``ci_first.rst``
     - 7788a7a
     - lane, PAIRS 12
     - legalization (CI)
     - +37.8
     - 0.0
     - not reported
     - 0.100
     - not run
     - 61.0% utilization
   * - ``cluster_place_first.rst`` (scan_in)
     - 7644a8a
     - cluster
     - legalization
     - +5.4
     - 0.0
     - -2.9
     - 0.099
     - not run
     - 4,864 top cells
   * - ``flat_timing.rst``
     - eed2984 working tree, checks 2919a65
     - cluster, flat
     - routed, extracted
     - +18.9
     - 0.0
     - -0.0 (FF)
     - not recorded
     - not run
     - 15,948 um2 a lane, 4,679 um2 top cells
   * - ``scan_ir.rst``
     - 77ac639 (flow b19baf0)
     - cluster, scan and IR maps
     - routed, extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - ``lane_route_first.rst``
     - 43951b4
     - lane
     - GDS
     - +34.5
     - 0.0
     - +6.1 (FF)
     - 0
     - 7 router markers
     - 65.6% utilization
   * - ``cluster_route_first.rst``
     - 19c8850
     - cluster, placed lane views
     - routed, extracted
     - +113.7
     - 0.0
     - +9.8 (FF)
     - 0
     - 0
     - 25,774 top cells
   * - ``full_pass.rst``
     - 9189b7a
     - lane
     - GDS, whole sign-off
     - +40.0
     - 0.0
     - +10.6 (FF)
     - 0
     - 0
     - 93,249 cells, 64.8% utilization
   * - ``full_pass.rst``
     - 9189b7a
     - cluster
     - GDS, whole sign-off
     - +109.0
     - 0.0
     - +2.8 (FF)
     - 0
     - 0
     - 26,440 top cells
   * - ``signoff_pass.rst``
     - eb40891 (RTL 3baf568)
     - lane
     - GDS, ECO, whole sign-off stopped before DRC ended
     - +45.0
     - 0.0
     - +8.7 (FF)
     - 27 edges over the adjusted capacity, all with free tracks
     - 0 router markers
     - 93,962 cells, 59.2% of the core less macros
   * - ``signoff_pass.rst``
     - eb40891 (RTL 3baf568)
     - cluster
     - GDS, whole sign-off stopped before DRC ended
     - +99.7
     - 0.0
     - +8.9 (FF)
     - 31 edges over the adjusted capacity, all with free tracks
     - 0 router markers
     - 27,062 top cells
   * - ``ci_second.rst``
     - e9eb0d1
     - lane, PAIRS 12
     - legalization (CI)
     - not reported
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - ``top_grid.rst``
     - f553356 (RTL 3baf568)
     - cluster, M8 and M9 pairs every 10 um
     - GDS, sign-off ``power`` and ``ir``
     - +94.4
     - 0.0
     - +9.8 (FF)
     - not read
     - not run
     - top grid changed only
   * - ``signoff_third.rst``
     - f553356, built at f73eaf2
     - lane
     - GDS, whole sign-off, SIGNOFF PASS
     - +50.3
     - 0.0
     - +9.1 (FF)
     - not read
     - 0 (68 of 338 windows)
     - 93,962 cells
   * - ``signoff_third.rst``
     - f553356, built at f73eaf2
     - cluster
     - GDS, whole sign-off, SIGNOFF OPEN (``ir``)
     - +100.2
     - 0.0
     - +10.7 (FF)
     - not read
     - 0 (639 of 3,192 windows)
     - 26,868 top cells
   * - ``handoff.rst``
     - 79e4c2b, build of f553356
     - both levels, hand-off views
     - views and readback
     - +45.0 lane, +101.9 top
     - 0.0
     - +8.7 lane, +9.8 top (FF)
     - n/a
     - not run
     - 42 files, 1,098.8 MB
   * - ``top_ir.rst`` (attempt 1)
     - c375756
     - cluster, lane centre M7 straps
     - GDS, sign-off ``power`` and ``ir``
     - +84.4
     - 0.0
     - +7.7 (FF)
     - not read
     - not run
     - top grid changed only
   * - ``top_ir.rst`` (attempt 2)
     - 041200a
     - cluster, 2.0 um M8 and M9 pairs, six to a bump pitch
     - GDS, sign-off ``power`` and ``ir``
     - +84.4
     - 0.0
     - +7.2 (FF)
     - not read
     - not run
     - top grid changed only
   * - ``mutant_tests.rst``
     - a88b86b (RTL 3baf568)
     - lane
     - sign-off ``bench`` and ``mutants``, 29 of 30 and 18 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``clock_tree.rst``
     - 73d82e2, rebuilt from synthesis
     - lane
     - GDS, clock tree check, sign-off slack, clocks and electrical
     - +49.9
     - 0.0
     - +9.5 (FF)
     - not read
     - 0 (router)
     - 16,104 um2 cells
   * - ``clock_tree.rst``
     - eec03b9, rebuilt from synthesis
     - cluster
     - GDS, clock tree check
     - +75.2 (flow)
     - 0.0
     - +9.3 (FF, flow)
     - not read
     - 0 (router)
     - 4,666 um2 top cells
   * - ``virus_stimulus.rst``
     - aa3440b on the f553356 build
     - lane and cluster, new virus stimulus
     - GDS, sign-off ``power`` and ``ir``
     - not run
     - not run
     - not run
     - not read
     - not run
     - layout unchanged
   * - ``signoff_fourth.rst``
     - f1cbd7d (RTL 3baf568)
     - lane
     - GDS, whole sign-off, SIGNOFF PASS
     - +49.9
     - 0.0
     - +9.5 (FF)
     - not read
     - 0 (68 of 338 windows)
     - 15,981 um2 cells
   * - ``signoff_fourth.rst``
     - f1cbd7d (RTL 3baf568)
     - cluster
     - GDS, whole sign-off, SIGNOFF PASS
     - +44.1
     - 0.0
     - +6.0 (FF)
     - not read
     - 0 (639 of 3,192 windows)
     - 316,402 um2 die
   * - ``release_1_0.rst``
     - 85de78a, clean checkout (RTL 3baf568)
     - lane
     - GDS, ``make signoff`` and ``--release``, SIGNOFF PASS
     - +49.9
     - 0.0
     - +9.5 (FF)
     - not read
     - 0 (68 of 338 windows)
     - 15,981 um2 cells
   * - ``release_1_0.rst``
     - 85de78a, clean checkout (RTL 3baf568)
     - cluster
     - GDS, ``make signoff`` and ``--release``, SIGNOFF PASS
     - +44.1
     - 0.0
     - +6.0 (FF)
     - not read
     - 0 (639 of 3,192 windows)
     - 316,402 um2 die
   * - ``k5_test.rst``
     - f99518c (RTL 3baf568)
     - lane and cluster benches
     - RTL, ``cfgtile`` stops as K5 predicts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco_k5.rst``
     - 6269c92 (RTL 3baf568 and the K5 patch)
     - lane
     - ECO on the routed lane, final DEF, ``frozen`` and ``equiv`` passed
     - +45.3
     - 0.0
     - +9.8 (FF)
     - not read
     - 0 (router)
     - 105 cells added, 23 removed
   * - ``k5_signoff.rst``
     - 7e42c72 (RTL 3baf568 and the K5 patch), ECO build
     - lane
     - GDS, whole sign-off in ``stc_lane_k5``, SIGNOFF PASS
     - +49.9
     - 0.0
     - +9.3 (FF)
     - not read
     - 0 (68 of 338 windows)
     - 15,988 um2 cells
   * - ``k5_signoff.rst``
     - 7e42c72 (RTL 3baf568 and the K5 patch), ECO build
     - cluster
     - GDS, whole sign-off with the released lane, SIGNOFF PASS
     - +44.1
     - 0.0
     - +6.0 (FF)
     - not read
     - 0 (639 of 3,192 windows)
     - 316,402 um2 die
   * - ``port_figures.rst``
     - 4261e23 (RTL 3baf568 and the K5 patch)
     - cluster RTL, PAIRS 12 to 24
     - bench runs for the port rules of the specification
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``k5_clean.rst``
     - d2921a0 (RTL 3baf568 and the K5 patch), clean checkout
     - lane
     - GDS, whole sign-off in ``stc_lane_k5``, SIGNOFF PASS
     - +49.9
     - 0.0
     - +9.5 (FF)
     - not read
     - 0 (68 of 338 windows)
     - 15,987 um2 cells
   * - ``k5_clean.rst``
     - d2921a0 (RTL 3baf568 and the K5 patch), clean checkout
     - cluster
     - GDS, whole sign-off, SIGNOFF FAIL on ``levels``
     - +44.1
     - 0.0
     - +6.0 (FF)
     - not read
     - 0 (639 of 3,192 windows)
     - 316,402 um2 die
   * - ``k5_clean_second.rst``
     - e211f6b (RTL 3baf568 and the K5 patch), clean checkout
     - lane
     - GDS, whole sign-off in ``stc_lane_k5``, SIGNOFF FAIL on ``coverage`` (killed for memory)
     - +49.9
     - 0.0
     - +9.5 (FF)
     - not read
     - 0 (68 of 338 windows)
     - 15,987 um2 cells
   * - ``k5_clean_third.rst``
     - d9aadac (RTL 3baf568 and the K5 patch), clean checkout
     - lane
     - GDS, whole sign-off in ``stc_lane_k5``, SIGNOFF PASS
     - +49.9
     - 0.0
     - +9.5 (FF)
     - not read
     - 0 (68 of 338 windows)
     - 15,987 um2 cells
   * - ``k5_clean_third.rst``
     - d9aadac (RTL 3baf568 and the K5 patch), clean checkout
     - cluster
     - GDS, whole sign-off, SIGNOFF PASS, hand-off and readback
     - +44.1
     - 0.0
     - +6.0 (FF)
     - not read
     - 0 (639 of 3,192 windows)
     - 316,402 um2 die

``runs/signoff.csv`` holds the main figures of the last run recorded with
``signoff run ... --record`` (``make signoff-lane SIGNOFF_RECORD=--record``);
the sign-off command writes it and its ``record`` check compares later runs
with it.
