Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS mode_a (ps)
     - TNS mode_a (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis, depths 1 to 3
     - :doc:`trial_synthesis`
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,987 (depth 1, without SRAMs)
   * - first placement (c19e307)
     - :doc:`placement`
     - placement
     - -0.0
     - -0.0
     - -0.0
     - 
     - 
     - 11,548
   * - after the exchange rework (abf94a8)
     - :doc:`placement`
     - placement
     - -110.8
     - -5,888
     - -6.8
     - 
     - 
     - 11,723
   * - select and reset registered (b2e0f24)
     - :doc:`placement`
     - placement
     - -90.0
     - -918
     - -6.9
     - 
     - 
     - 11,490
   * - start offsets registered (17541b8)
     - :doc:`placement`
     - placement
     - +3.7
     - 0
     - -6.9
     - 
     - 
     - 11,423
   * - one-block lock, shift constraints (41fb73e)
     - :doc:`placement`
     - placement
     - -26.2
     - -461
     - -6.9
     - 
     - 
     - 11,391

   * - routed trial (263af0f)
     - :doc:`routed_trial`
     - detailed route, GDS
     - -0.04
     - -0.0
     - -25.1 (FF, sign-off)
     - 0
     - 0 (router)
     - 12,833
   * - first full pass, no clock gates (d0e9ab6)
     - :doc:`first_full_pass`
     - detailed route, GDS, full sign-off
     - -1.75 (sign-off)
     - -1.8
     - -17.6 (FF, sign-off)
     - 0
     - 0 (router)
     - 14,022
   * - closure round 1, regional clock tree (f083408, e0e4ab9)
     - :doc:`closure_round1`, :doc:`clock_tree`
     - detailed route, GDS, full sign-off
     - +2.0 (sign-off)
     - 0
     - -0.45 (shift, FF, sign-off)
     - 0
     - 0 (router and deck)
     - 13,395
   * - closure round 2, layout 2a (0fe6b4e, eco f42c379)
     - :doc:`closure_round2`, :doc:`clock_mux`
     - detailed route, GDS, full sign-off
     - +9.0 (sign-off)
     - 0
     - -6.4 (scan_in[9], mode_b, FF, sign-off)
     - 0
     - 0 (router and deck)
     - 13,298
   * - closure round 2, layout 2b (9eb0df8)
     - :doc:`closure_round2`
     - detailed route, sign-off slack and electrical
     - +6.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 (router)
     - 
   * - closure round 2, layout 2c (19587b3), SIGNOFF PASS
     - :doc:`closure_round2`, :doc:`clock_tree`
     - detailed route, GDS, full sign-off
     - +20.3 (sign-off)
     - 0
     - +4.39 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 13,328
   * - clean-clone ``make signoff`` (1ddd8e8, views and sign-off again at b0245ab),
       SIGNOFF PASS, release run PASS
     - :doc:`clean_signoff`
     - detailed route, GDS, full sign-off, release
     - +20.3 (sign-off)
     - 0
     - +4.39 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 13,328
   * - scan enable tree, region stitching (72d0079)
     - :doc:`scan_enable_tree`
     - placement
     - -203.9
     - -24,342
     - +18.7
     - 
     - 
     - 12,620
   * - release 1.1 layout 1.1a (0168ca1, RVT leaves)
     - :doc:`release_1_1`
     - detailed route, ECO
     - +14.0
     - 0
     - -5.9 (FF)
     - 0
     - 0 (router)
     - 12,654
   * - release 1.1, hold margin 16 ps on the global routes (db815c1)
     - :doc:`release_1_1`
     - global route (stopped)
     - +1.2
     - 0
     - -2.9
     - 0
     - 
     - 
   * - release 1.1 layout 1.1b (eab19ff), full ``signoff``: slack (hold) fails
     - :doc:`release_1_1`
     - detailed route, GDS, full sign-off
     - +13.0 (sign-off)
     - 0
     - -5.7 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,475
   * - release 1.1 layout 1.1c (ef93a04), parents cloned
     - :doc:`release_1_1`
     - detailed route, ECO, final report
     - +15.3
     - 0
     - +2.2 (FF)
     - 0
     - 0 (router)
     - 
   * - release 1.1 layout 1.1c, views (209a7b3), full ``signoff run --record``: SIGNOFF PASS
     - :doc:`release_1_1`
     - GDS, hand-off views, full sign-off
     - +15.3 (sign-off)
     - 0
     - +2.2 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,563.5
   * - release 1.1, clean-clone ``make signoff`` and ``--release`` at 209a7b3: SIGNOFF PASS
     - :doc:`clean_signoff`
     - every stage from an empty folder, full sign-off, release bars
     - +15.3 (sign-off)
     - 0
     - +2.2 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,563.5
   * - layout 1.2a of the mended RTL (cfc32dd), recorded run at c3076fe: crossings unlisted, then 29 of 29
     - :doc:`release_1_2`
     - GDS, hand-off views, full sign-off
     - +3.2 (sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,597.5
   * - layout 1.2a, ``make signoff`` at c51e9c7 on its build: SIGNOFF PASS
     - :doc:`release_1_2`
     - full sign-off and the project's checks, no stage rebuilt
     - +3.2 (sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,597.5
   * - release 1.2, clean-clone build of c51e9c7, then ``make signoff`` and ``--release`` at 1e263e1: SIGNOFF PASS
     - :doc:`clean_signoff`
     - every stage from an empty folder, views again, full sign-off, release bars
     - +3.2 (sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,597.5
   * - layout 1.3a (RTL eeaf51b), from an empty folder, recorded run at e4d8eda: SIGNOFF PASS
     - :doc:`release_1_3`
     - GDS, hand-off views, full sign-off
     - +6.7 (sign-off; +18.2 in mode_a)
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,560.5
   * - layout 1.3a, ``make signoff`` at b3ca58f on its build: SIGNOFF PASS
     - :doc:`release_1_3`
     - full sign-off and the project's checks, no stage rebuilt
     - +6.7 (sign-off; +18.2 in mode_a)
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,560.5
   * - first layout of the rate-change mend (RTL ceb01e0), stopped in global routing
     - :doc:`layout_1_3b`
     - global route repair; shift path from ``rst_tod_n`` into the exchange 76 ps over
     - -76.2 (test pins free, global routes)
     - 
     - 
     - 0
     - 
     - 
   * - layout 1.3b (RTL 0bb9f6e), from an empty folder, recorded run at 4918c14: SIGNOFF PASS
     - :doc:`layout_1_3b`
     - GDS, hand-off views, full sign-off
     - +15.8 (sign-off, mode_a; +47.0 in shift)
     - 0
     - +3.7 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,553.1
   * - layout 1.3b, ``make signoff`` at d37809c on its build: SIGNOFF PASS
     - :doc:`layout_1_3b`
     - full sign-off and the project's checks, no stage rebuilt
     - +15.8 (sign-off, mode_a; +47.0 in shift)
     - 0
     - +3.7 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,553.1
   * - layout 1.3c (RTL 7a3bd84), from an empty folder, recorded run at 10983ff not finished;
       not signed off (shift constraint, 7 pins 1 ps over the slew limit)
     - :doc:`layout_1_3c`
     - routed, ECO (11 swaps), views; project checks pass
     - +7.0 (flow's final report, mode_a)
     - 0
     - +1.9 (flow's final report)
     - 0
     - 0 (router)
     - 
   * - layout 1.3d (RTL 7a3bd84, flow 1ccaf82), from global placement, recorded run at 0e011f1
     - :doc:`layout_1_3d`
     - routed, ECO (11 setup swaps, 1 slew swap), views; SIGNOFF PASS, project checks pass
     - +7.0 (sign-off, mode_a; +58.7 in shift)
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 12,529.3

Empty cells were not measured at that stage: there is no global route, so no
overflow, and no detailed route, so no DRC count.

Runs of the model and the testbench alone reach no stage of the flow and are
not in the table. :doc:`skew_tolerance` records the PHY skew with marker gaps
against the link delay (model and two-unit test), and :doc:`mutants` the
tests added for the survivors of the mutants check.
