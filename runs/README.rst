Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at the slow corner (SS, 0.63 V, 100 C) with the project's SDC,
ideal clocks before the tree. Hold, overflow and DRC columns stay empty until
the stage that measures them is reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area, core
     - record
   * - trial synthesis, 8 ways
     - 1f7e97c, WAYS 8
     - synthesis
     -
     -
     -
     -
     -
     - 62,747
     - 30,034 um2 of cells and macros
     - :doc:`trial_synthesis`
   * - trial synthesis, 6 ways
     - 1f7e97c
     - synthesis
     -
     -
     -
     -
     -
     - 49,375
     - 22,956 um2 of cells and macros
     - :doc:`trial_synthesis`
   * - first placement, 8 ways
     - 1f7e97c, WAYS 8
     - global and detailed placement
     - +69 ps
     - 0
     -
     -
     -
     -
     - 282.5 x 235.4 um
     - :doc:`placement`
   * - first placement, 6 ways
     - 1f7e97c with the first RTL fixes
     - global and detailed placement
     - +123 ps
     - 0
     -
     -
     -
     - 45,904 and 6,178 taps
     - 248.8 x 207.4 um, 45.7%
     - :doc:`placement`
   * - CI flow, 6 ways
     - c59e2ef
     - global and detailed placement
     - +104.8 ps
     - 0
     -
     -
     -
     - 42,315 and taps
     - 246.2 x 205.2 um, 46.1%
     - :doc:`placement`
   * - first routing, 6 ways
     - earlier RTL and floorplan
     - detailed route, not finished
     - +41.7 ps after the tree
     - 0
     - +14.9 ps after the tree
     - 0
     - 10,875 in iteration 1
     - 53,137
     -
     - :doc:`routing_first`
   * - routing of the committed RTL
     - d1591a1, flow dede474
     - clock tree, detailed route, final
     - +3.1 ps, routed, sign-off
     - 0
     - -9.5 ps at FF, sign-off
     - 0
     - 0 after 9 iterations
     - 45,203 and fill
     - 246.2 x 205.2 um, 46.1%
     - :doc:`routing`
   * - ECO round of the rebuilt block
     - d1591a1, flow 39de8bd
     - ECO, sign-off
     - +20.1 ps, sign-off
     - 0
     - +6.0 ps at FF, sign-off
     - 0
     - 0 after the round's route
     - 45,526 and fill
     - 246.2 x 205.2 um, 46.1%
     - :doc:`routing`
   * - ECO round with the sizing step (SIGNOFF PASS)
     - d1591a1, flow 94896d8
     - ECO, sign-off
     - +19.9 ps, sign-off
     - 0
     - +6.0 ps at FF, sign-off
     - 0
     - 0 after the round's route
     - 45,502 and fill
     - 246.2 x 205.2 um, 46.1%
     - :doc:`routing`
   * - routing of the reviewed RTL, three ECO rounds
     - 7b639b8, flow d2e9392
     - final, ECO rounds, sign-off
     - -1.6 ps at final, +20.3 ps after the rounds
     - 0
     - -14.6 ps at FF at final, +10.0 ps after the rounds
     - 0
     - 0 after 11 iterations, and after each round's route
     - 45,442 at synthesis
     - 246.2 x 205.2 um, 46.1%
     - :doc:`routing_review`
   * - one ECO round on the layout of the reviewed RTL, pre-route check off
     - 7b639b8, flow 5c3009a
     - ECO
     - +6.6 ps, round's extraction
     - 0
     - +4.1 ps at FF, round's extraction
     - 0
     - 0 after 8 iterations
     - 265 added or resized
     - 246.2 x 205.2 um, 46.1%
     - :doc:`eco_round`
   * - hand-off views, Liberty against own timing
     - 7b639b8, flow d2e9392, views of this branch
     - views
     -
     -
     -
     -
     -
     -
     -
     - :doc:`liberty_check`
   * - tree stage on the outline at 1.2, clock attempts
     - 7b639b8, flow 9bebbb6 to 6ba0ac5
     - tree, global route
     -
     -
     -
     - 0
     -
     - 45,435 at synthesis
     - 246.7 x 203.0 um, 46.8%
     - :doc:`clock_tree`, :doc:`outline`
   * - empty build, layout
     - 7b639b8, flow 6ba0ac5
     - final
     - +10.9 ps
     - 0
     - -11.7 ps at FF (7 endpoints)
     - 0
     - 0 after 19 iterations
     - 45,435 at synthesis
     - 246.7 x 203.0 um, 46.8%
     - :doc:`closure`
   * - empty build, ECO round and sign-off
     - 7b639b8, flow 7f082fd
     - ECO, sign-off (FAIL: clocks, electrical, rebuilt)
     - +10.9 ps, sign-off
     - 0
     - +1.8 ps at FF, sign-off
     - 0
     - 0 after 7 iterations
     - 63 added or resized
     - 246.7 x 203.0 um, 46.8%
     - :doc:`closure`
   * - rerun from the tree stage, leaves split at macros
     - 7b639b8, flow 8f55807
     - final
     - +31.4 ps
     - 0
     - -10.5 ps at FF (1 endpoint)
     - 0
     - 0
     - 45,435 at synthesis
     - 246.7 x 203.0 um, 46.8%
     - :doc:`clock_tree`, :doc:`closure`
   * - ECO round of the rerun
     - 7b639b8, flow 8f55807 to 23ea4e9
     - ECO (detailed route failed, not signed off)
     - +31.4 ps, round's estimate
     - 0
     - +10.1 ps at FF, round's estimate
     - 0
     - DRT-1231 twice, then 300
     - 46 added or resized
     - 246.7 x 203.0 um, 46.8%
     - :doc:`closure`
   * - empty build on a new machine, tree of commit 1528c5f
     - 7b639b8, flow 1528c5f
     - global route (stopped in detailed route)
     - +19.6 ps, global-route estimate
     - 0
     - +13.0 ps, global-route estimate
     - not read
     -
     - 45,435 at synthesis
     - 246.7 x 203.0 um, 46.8%
     - :doc:`clock_tree`, :doc:`closure`
   * - empty build on a new machine, long leaves halved
     - 7b639b8, flow b3a0f42
     - final
     - +52.8 ps
     - 0
     - +2.8 ps at FF
     - 0
     - 0 after 43 iterations
     - 45,435 at synthesis
     - 246.7 x 203.0 um, 46.8%
     - :doc:`clock_tree`, :doc:`closure`
   * - ECO round and sign-off of that build
     - 7b639b8, flow b3a0f42
     - ECO, sign-off (SIGNOFF PASS)
     - +53.4 ps, sign-off
     - 0
     - +5.1 ps at FF, sign-off
     - 0
     - 0 after 4 iterations, 0 in sign-off
     - 124 added or resized; 46,980 placed and routed
     - 246.7 x 203.0 um, 46.8%
     - :doc:`closure`
   * - uninterrupted empty build
     - 7b639b8, flow 5b0a5fd (as b3a0f42)
     - ECO, sign-off (SIGNOFF PASS)
     - +53.4 ps, sign-off
     - 0
     - +5.1 ps at FF, sign-off
     - 0
     - 0, 0 in sign-off
     - 124 added or resized; 46,980 placed and routed
     - 246.7 x 203.0 um, 46.8%
     - :doc:`closure`
   * - wide branch nets halved in the tree stage
     - 7b639b8, flow 0ab3852
     - final (stopped in the ECO round, reverted)
     - +52.4 ps
     - 0
     - -5.1 ps at FF (4 endpoints)
     - 0
     - 0
     - 45,435 at synthesis
     - 246.7 x 203.0 um, 46.8%
     - :doc:`clock_tree`
   * - release build
     - 7b639b8, flow 36662e8 (as 5b0a5fd)
     - ECO, sign-off with ``--release`` (SIGNOFF PASS, record 17 of 17)
     - +53.4 ps, sign-off
     - 0
     - +5.1 ps at FF, sign-off
     - 0
     - 0, 0 in sign-off
     - 124 added or resized; 46,980 placed and routed
     - 246.7 x 203.0 um, 46.8%
     - :doc:`closure`
   * - clock stage and ECO fixes on the release layout
     - 7b639b8, flow 94ac5c9, layout of 36662e8
     - clock stage, ECO, sign-off with ``--record`` (SIGNOFF PASS)
     - +39.3 ps, sign-off
     - 0
     - +8.2 ps at FF, sign-off
     - 0
     - 0, 0 in sign-off
     - 2 clock buffers resized; 225 added or resized; 47,081 placed and routed
     - 246.7 x 203.0 um, 46.8%
     - :doc:`clock_tree`, :doc:`eco_acceptance`
   * - release 1.1 build
     - 7b639b8, flow eb3927c
     - clock stage, ECO, sign-off with ``--release`` (SIGNOFF PASS, record 17 of 17)
     - +39.3 ps, sign-off
     - 0
     - +8.2 ps at FF, sign-off
     - 0
     - 0, 0 in sign-off
     - 2 clock buffers resized; 225 added or resized; 47,081 placed and routed
     - 246.7 x 203.0 um, 46.8%
     - :doc:`clock_tree`, :doc:`eco_acceptance`
   * - release 1.2 build, ECO 1
     - 7b639b8 with eco/erat_eco1_rtl.patch, flow 950cb58
     - ECO 1 on the ECO round's database, sign-off of both levels with ``--release`` (SIGNOFF PASS, record 17 of 17 each)
     - +39.4 ps, sign-off
     - 0
     - +8.7 ps, sign-off
     - 0
     - 0 after the stage's route, 0 in sign-off
     - 135 added, 103 removed; 47,113 placed and routed
     - 246.7 x 203.0 um, 46.8%
     - :doc:`eco1`
   * - erat8, the eight-way derivative: trial synthesis, three trees, release build
     - 7b639b8 with eco/erat_eco1_rtl.patch and eco/erat8_ways.patch, flow 3829450
     - routed clean; clock stage within targets; ECO round not finished; not signed off
     - +45.2 ps, flow's final report
     - 0
     - +1.6 ps at SS, -2.3 ps at FF, before the ECO round
     - 0
     - 0 after detailed route
     - 55,592 synthesized; 59,315 placed and routed
     - 282.96 x 233.28 um, 46.2%
     - :doc:`erat8`
   * - CI step times, serial to parallel, and whole CI runs
     - 7b639b8, flow 40c4b90 to eb3927c
     - CI: function checks, flow through global placement, placed checks, early sign-off
     -
     -
     -
     -
     -
     -
     -
     - :doc:`ci`
   * - releases 1.0 and 1.1, views and bad-input tests
     - 7b639b8, flow 36662e8 and eb3927c
     - sign-off with ``--release``, views, bad-input tests (figures in the two release build rows)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`releases`
   * - DRT-1231 on scan-enable pins, reproduced and fixed
     - erat8 release build's databases, flow fc1ff52
     - detailed route of the clock stage and the ECO round, reproduced alone
     -
     -
     -
     -
     -
     -
     -
     - :doc:`drt1231`
   * - bases with the spare reserve, release 1.4 build
     - 7b639b8, flow ae6009e
     - placement to the ECO round, ECO 1, sign-off of ``erat`` and ``erat_eco1``
     - +63.1 ps
     - 0
     - +26.1 ps at SS, +0.7 ps at FF
     - 0
     - 0
     - 45,435 synthesized; 47,031 placed and routed, 896 spares aside
     - 246.67 x 203.04 um, 46.7%
     - :doc:`spare_cells`
   * - erat8 with the spare reserve, release 1.4 build
     - 7b639b8, WAYS 8, flow ae6009e
     - placement to the ECO round (two clock rounds), sign-off
     - +87.7 ps
     - 0
     - +19.4 ps at SS, +9.9 ps at FF
     - 0
     - 0
     - 55,583 synthesized; 59,372 placed and routed, 1,216 spares aside
     - 282.96 x 233.28 um, 46.4%
     - :doc:`spare_cells`
   * - ECO 2, metal-only, from the spares
     - 7b639b8 with ECO 1 and ECO 2, flow ae6009e
     - plan, edit, scratch route, splice, incremental synthesis, sign-off
     - +63.1 ps
     - 0
     - +26.4 ps at SS, +0.7 ps at FF
     - 0
     - 0
     - 2 spares used, 0 cells added
     - unchanged
     - :doc:`eco2`
