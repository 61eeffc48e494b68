====
Runs
====

One row for each run that decided something. Figures are at SS in func mode
unless a column says otherwise. Placement figures use placement parasitics and
ideal clocks, so they are estimates until the tree is built and the layout
extracted. The SRAM views are typical only and carry a 10% derate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-kg2-1
     - e2e86ad
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,380
     - :doc:`first_synthesis`
   * - synth-kg3-1
     - e2e86ad
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,701
     - :doc:`first_synthesis`
   * - place-kg2-1
     - e2e86ad
     - detailed placement
     - +15.4
     - 0
     - -5.9 (both corners, before the tree)
     - not run
     - not run
     - 10,380 at synthesis
     - :doc:`first_placement`
   * - place-kg2-2
     - fa5e444
     - detailed placement
     - -0.5
     - -0.5
     - not reported
     - not run
     - not run
     - 11,047
     - :doc:`first_placement`
   * - route-kg2-1
     - before 03966c1 (template macros turned)
     - clock tree, then pin access
     - -30.1 (after the tree)
     - 
     - +6.7 (flow, both corners)
     - not reached
     - not run
     - 
     - :doc:`first_clock_tree`
   * - route-kg2-2
     - before 03966c1 (ports upright on M4)
     - clock tree, then pin access
     - +0.4 (after the tree)
     - 
     - -167.1 (flow, both corners)
     - not reached
     - not run
     - 
     - :doc:`first_clock_tree`
   * - route-kg2-3
     - 03966c1
     - global routing, stopped
     - -24.9 (after the tree)
     - 
     - -28.6 (flow, both corners)
     - 30 (template channel)
     - not run
     - 
     - :doc:`first_clock_tree`
   * - signoff-kg2-1
     - 602b8ae
     - GDS, views, full sign-off
     - +25.9 (func, SS, extracted)
     - 0
     - -76.4 (shift, TT), -12.8 (func, FF)
     - 0
     - 2 (router), 183 (deck, sampled)
     - 12,047
     - :doc:`first_signoff`
   * - ctfull
     - 4c6d879 (scripts), placement of signoff-kg2-1
     - tree and its repair
     - -42.5 (flow, both corners, after legalization)
     - 
     - +6.1 (flow, both corners)
     - not run
     - not run
     - 
     - :doc:`clock_tree_structure`
   * - run3
     - bc08798
     - global routing; detailed routing stopped (memory)
     - +1.7 (flow, both corners, after repair)
     - 
     - +10.0 (flow, both corners)
     - 0
     - not reached
     - 
     - :doc:`clock_tree_structure`
   * - ir-kg2-1
     - 536d7f9 (scripts), database of signoff-kg2-1
     - IR maps from simulated load
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ir_activity`
   * - rel-place
     - 5802bd6
     - IR maps on the placed database
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_grid`
   * - dens50
     - f4f622d, PLACE_DENSITY 0.50
     - global routing, IR maps on the placed database
     - +2.0 (flow, both corners, after repair)
     - 
     - +10.0 (flow, both corners)
     - 0
     - not reached
     - 
     - :doc:`power_grid`
   * - rel
     - 5802bd6
     - GDS, views, ECO, full sign-off (SIGNOFF FAIL, 15 checks passed)
     - +4.1 (worst of every mode and corner, extracted)
     - 0
     - +5.1 (worst of every mode and corner)
     - 0
     - 0 (router and ECO), 418 M5.W.3 (deck, sampled)
     - 11,474
     - :doc:`eco_stage`, :doc:`power_grid`
   * - rel-renamed
     - 5802bd6, routed database of rel with 376 nets renamed
     - sign-off power, ir, rtl, equiv, parasitics; IR maps; scan shift
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_grid`
   * - bumpc
     - f4211be (bump map), clock-tree database of rel3
     - IR maps at the stated rates with both bump origins
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_grid`
   * - rel3
     - flow 2307354, sign-off 97c9b75 (same flow inputs)
     - GDS, views, ECO, full sign-off (SIGNOFF FAIL, 18 checks passed)
     - +11.4 (sign-off, worst of every mode and corner)
     - 0
     - +2.8 (sign-off, worst of every mode and corner)
     - 0
     - 0 (router and ECO); M5.W.3 clean (deck, 111 windows)
     - 11,388
     - :doc:`power_grid`
   * - bridge
     - 10fbb55 (M8 bridges), routed database of rel3
     - static drop at the workload with and without the bridges (15.3/15.5 to 9.9/8.9 mV)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_grid`
   * - rel4
     - 10fbb55
     - GDS, views, ECO, full sign-off (SIGNOFF FAIL, 26 checks passed; ir failed only on its stale pending rows, rtl open on its tool rows)
     - +11.4 (sign-off, worst of every mode and corner)
     - 0
     - +2.8 (sign-off, worst of every mode and corner)
     - 0
     - 0 (router and ECO); drc clean (deck, 111 windows)
     - 11,388
     - :doc:`power_grid`
   * - rel5
     - flow 712070b, sign-off settings 5ee5fe0 (same flow inputs)
     - GDS and views; rtl alone and full sign-off on an ECO route that ended with 136 markers after an in-session retry of DRT-1231 (rtl passed in both); the fresh-session retry of the ECO route, by hand, routed clean
     - sign-off slack passed (72 of 72 items)
     - 
     - sign-off slack passed
     - 0
     - 136 (ECO route, in-session retry); 0 (fresh-session retry)
     - 
     - :doc:`rtl_registers`, :doc:`eco_stage`, :doc:`gate_level_time`
   * - clip-rel5
     - 4ead64a, on rel5's routed database
     - clip-status ECO through its repair sessions (sign-off equiv, frozen and placement passed on the repaired database); detailed route stopped at 21.7 GB
     - +3.6 (repair sessions' estimate, func SS)
     - 
     - +8.1 (repair sessions' estimate, FF)
     - 
     - not routed
     - 11,397
     - :doc:`clip_status_eco`
   * - rel6
     - f9b7ae7 (release 1.2)
     - clean checkout to GDS, views, ECO (DRT-1231 on the first route, fresh-session retry clean), full sign-off SIGNOFF PASS (28 passed); own report-clock failed on clk skew 82.9 ps at SS
     - +8.0 (sign-off, worst of every mode and corner)
     - 0
     - +7.5 (sign-off, worst of every mode and corner)
     - 0
     - 0 (router and ECO); drc 0 markers (deck, 258 rules)
     - 11,366
     - :doc:`release_1_2`
   * - rel7
     - 2f25ede, ECO stage from 409d0c4, sign-off at 126c904 (release 1.3)
     - clean checkout to GDS with the clk leaf balance in the ECO stage, views, full sign-off SIGNOFF FAIL (27 passed; electrical: 17 pins over 320 ps at FF); own scripts 13 passed, eco-report failed on the same pins
     - +13.7 (sign-off, worst of every mode and corner)
     - 0
     - +3.3 (sign-off, worst of every mode and corner)
     - 0
     - 0 (router and ECO); drc 0 markers (deck, 111 windows)
     - 11,374
     - :doc:`release_1_3`
   * - rel8
     - 1a0261b, rel7's build up to fill; full sign-off at dd9f681 (release 1.3)
     - ECO stage with slew repair at FF, GDS, views; full sign-off SIGNOFF PASS (28 passed) and all 14 own scripts passed; ``signoff run --release`` SIGNOFF PASS (29 passed, record among them)
     - +13.7 (sign-off, worst of every mode and corner)
     - 0
     - +3.3 (sign-off, worst of every mode and corner)
     - 0
     - 0 (router and ECO); drc 0 markers (deck, 111 windows)
     - 11,374
     - :doc:`release_1_3`
