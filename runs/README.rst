Runs
====

Each run that decided something has a record beside this table. Timing is setup at the slow corner, in ps; "hold" is the worst hold slack at the same stage. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - syn-01
     - ce53b50
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 39,889 with macros
   * - place-01
     - 280c883
     - detailed placement
     - -139.9
     - -849,675
     - -10
     - -
     - -
     - 43,369 (56%)
   * - place-02
     - 8c973da
     - detailed placement
     - -63.1
     - -51,518
     - -10
     - -
     - -
     - 43,095 (55%)
   * - place-03
     - f175a31
     - detailed placement
     - -26.8
     - -47
     - -10.5
     - -
     - -
     - 43,156 (55%)
   * - route-01 (4_1)
     - f175a31
     - clock tree, hold repair
     - +4.7
     - 0
     - +5.5
     - -
     - -
     - 44,603 (57%)
   * - route-01 (5_1)
     - f175a31
     - global route, repair
     - -28.7
     - -698
     - -15.9
     - 0
     - -
     - 44,647 (57%)
   * - cts-02
     - f175a31
     - clock tree trials, no repair
     - -
     - -
     - -
     - -
     - -
     - -
   * - syn-02
     - c8c81ce
     - synthesis, floorplan
     - -
     - -
     - -
     - -
     - -
     - 39,868 with macros; 53.98% at the floorplan
   * - place-04
     - 3ae6c75
     - detailed placement
     - -30.4
     - -1,004
     - -9.8
     - -
     - -
     - 43,176 (55%)
   * - route-02 (4_1)
     - 36f1d5a
     - clock tree, hold repair
     - +5.2
     - 0
     - +5.8
     - -
     - -
     - 44,575 (57%)
   * - route-02 (5_1)
     - 36f1d5a
     - global route, repair
     - -7.9
     - -8
     - +4.6
     - 0
     - -
     - 44,604 (57%)
   * - cts-03
     - 6bf168b
     - clock tree trial (H-tree), repair
     - +2.8
     - -
     - -7.7
     - -
     - -
     - -
   * - route-03 (5_1)
     - 6bf168b
     - global route, repair
     - -1.5
     - -1.5
     - +2.9
     - 0
     - -
     - 44,598 (57%)
   * - route-03
     - 6bf168b
     - detailed route, ECO, GDS, sign-off
     - +9.1
     - 0
     - +3.9 (shift mode -123.4)
     - 0
     - 0
     - 44,598 (57%)
   * - route-04 (4_2)
     - 38540a2
     - clock tree, shift balance
     - +5.2
     - 0
     - +1.0 (shift mode +4.9)
     - -
     - -
     - 44,586 (57%)
   * - route-04 (5_1)
     - 38540a2
     - global route, repair
     - +2.6
     - 0
     - +9.0
     - 0
     - -
     - 44,753 (57%)
   * - route-04 (5_2)
     - 38540a2
     - detailed route, extracted
     - +5.7
     - 0
     - -3.1
     - 0
     - 0
     - 44,753 (57%)
   * - route-04
     - 38540a2
     - detailed route, final (ECO stopped), GDS, sign-off
     - +5.7
     - 0
     - -3.1 (shift mode -24.9)
     - 0
     - 0
     - 44,753 (57%)
   * - cts-04
     - c1210cd
     - clock tree trials on route-04's placement; stage 4_1 with repair (no hold repair), shift balance on it
     - +6.7
     - 0
     - -52.9 (no hold repair)
     - -
     - -
     - 43,897
   * - cts-05
     - the commit that adds the cts-05 record (tree C)
     - clock tree trials on route-09's placement (commit f943fc1, rebuilt); stages 4_1 to 4_3 of tree C at four threads
     - +5.3 after 4_1, +6.8 after 4_2
     - 0
     - +6.5 (shift mode +5.5)
     - -
     - -
     - 44,015 after 4_3
   * - hold-05
     - 1edb659
     - scan reorder on route-04's tree with hold repair; global route trial in two sessions on route-04's 4_2
     - +10.5
     - -
     - +5.2 at FF (shift mode +10.0)
     - 0
     - -
     - 43,980 after the reorder
   * - pdn-05
     - 7584e75
     - power grid stage; sign-off IR on route-04's routed database with the new grid
     - -
     - -
     - -
     - -
     - -
     - -
   * - handoff-05
     - 95d3668
     - views and hand-off reports from route-04's final database
     - +5.7
     - 0
     - -3.1 (shift mode -24.9)
     - -
     - -
     - -
   * - eco-05
     - 5c505d5
     - ECO stage rerun on route-04's routed database; not signed off
     - +5.7
     - 0
     - +2.9 (shift mode +2.9)
     - -
     - 0 by the router, 4 corner-spacing markers at sign-off's routing check
     - -
   * - route-05 (4_3)
     - 0838a54
     - clock tree, scan reorder, shift balance
     - +5.9
     - 0
     - +6.6 (shift mode +5.2)
     - -
     - -
     - 44,030 (56%)
   * - route-05 (5_1)
     - 0838a54
     - global route, repair in both modes
     - +5.0
     - 0
     - +10.0 (shift mode +10.0)
     - 0
     - -
     - 44,088 (56%)
   * - eco-06
     - 977ca33
     - ECO stage rerun on route-04's routed database, with the Gray windows; not signed off
     - +5.7
     - 0
     - +2.6 (shift mode +2.9)
     - -
     - 0 at sign-off's routing check
     - -
   * - route-06 (5_1)
     - 0d4d548
     - clean checkout, global route (equal to route-05's)
     - +5.0
     - 0
     - +10.0 (shift mode +10.0)
     - 0
     - -
     - 44,087 (56%)
   * - route-06 (5_2 to GDS)
     - 0d4d548
     - detailed route, ECO (nothing to change), final, GDS; sign-off's slack, electrical and ir only
     - +10.5
     - 0
     - +7.1 (both modes)
     - 0
     - 0
     - -
   * - pdn-07
     - dbe8c9a
     - power grid of one-pitch end reach on route-06's routed database; sign-off IR only (2.11% VDD, 2.49% VSS)
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-06 (sign-off)
     - 98913a1
     - sign-off's layout checks on route-06's final database (17 pass; clocks and electrical fail), and make views reports
     - +10.5
     - 0
     - +7.1 (both modes)
     - -
     - 0 (173 of 861 windows)
     - 17,723 of standard cells
   * - eco-07
     - 404ce3d
     - ECO stage on route-06's routed database with the move of flops off tree nets above the leaves
     - +10.5
     - 0
     - +7.1 (shift mode +6.1)
     - -
     - 0 markers at the 4 routed nets
     - -
   * - route-07
     - 404ce3d
     - make signoff on a clean clone to GDS; SIGNOFF PASS (27 checks), own clock check open on insertion
     - +16.6
     - 0
     - +3.1 (both modes)
     - 0 (worst gcell 0.83)
     - 0 (173 of 861 windows)
     - 17,730 of standard cells, 56%
   * - route-07 (release)
     - 404ce3d
     - sign-off command's release run (``--release``) on route-07's final database with the locked limits; SIGNOFF PASS (29 checks)
     - +16.6
     - 0
     - +3.1 (both modes)
     - -
     - 0 (173 of 861 windows)
     - 17,730 of standard cells
   * - route-07 (dbd301b)
     - dbd301b
     - make signoff from a clean checkout of dbd301b in route-07's build folder; every stage's content stamp equal, so no stage rebuilt; SIGNOFF PASS (29 checks with lock and record), own clock check open on insertion
     - +16.6
     - 0
     - +3.1 (both modes)
     - -
     - 0 (173 of 861 windows)
     - 17,730 of standard cells
   * - route-08 (build b)
     - bbfafe5 with rail cuts every 0.54 um
     - power grid to GDS on a new machine; detailed route peak 39.6 GB with glibc; sign-off's IR check only (2.38% and 2.98%)
     - +16.6
     - 0
     - +3.1 (both modes)
     - 0 (worst gcell 0.83)
     - 0 router violations; sign-off drc not run
     - 17,729 of standard cells, 56%
   * - route-08 (router)
     - bbfafe5 with rail cuts every 0.18 um, jemalloc
     - detailed route of build b's global route with the grid rebuilt, peak 31.8 GB; IR check on build b's final database with the grid rebuilt (2.19% and 2.77%)
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
   * - route-09
     - 53bdff9
     - make signoff from a clean checkout in an empty build folder (release 1.0.1); detailed route peak 30.3 GiB; SIGNOFF PASS (28 checks with lock), IR 2.19% and 2.77%, own clock check open on insertion
     - +16.6
     - 0
     - +3.1 (both modes)
     - 0 (worst gcell 0.83)
     - 0 (173 of 861 windows)
     - 17,730 of standard cells, 56%
   * - route-09 (release)
     - 53bdff9
     - sign-off command's release run (``--release``) on route-09's final database with the locked limits; SIGNOFF PASS (29 checks with lock, goals and record)
     - +16.6
     - 0
     - +3.1 (both modes)
     - -
     - 0 (173 of 861 windows)
     - 17,730 of standard cells
   * - cts-06 (trials)
     - d196705 (xd as 18f5eea)
     - four clock tree trials from route-09's placement through global route, judged on the global route's parasitics; xd: core_clk 331.0 ps and ``scan_clk`` 368.5 ps at SS on that estimate
     - +5.02 (estimate)
     - 0
     - +10.02 (estimate)
     - 0 (worst gcell 0.83)
     - -
     - -
   * - route-10
     - 18f5eea
     - make signoff from a clean checkout in an empty build folder (release 1.1); detailed route peak 30.35 GiB; SIGNOFF PASS (28 checks with lock), every own check passed, clock insertion 316.2 and 342.6 ps at SS, IR 2.78% and 2.31%
     - +5.4
     - 0
     - +5.9 (both modes)
     - 0 (worst gcell 0.83)
     - 0 (173 of 861 windows)
     - 17,708 of standard cells, 56%
   * - route-10 (release)
     - 18f5eea
     - sign-off command's release run (``--release``) on route-10's final database with the locked limits; SIGNOFF PASS (29 checks with lock, goals and record)
     - +5.4
     - 0
     - +5.9 (both modes)
     - -
     - 0 (173 of 861 windows)
     - 17,708 of standard cells
   * - route-11 (part 1)
     - c7dfa7d
     - ``make gds`` from a clean checkout in an empty build folder with the release 1.2 RTL; detailed route 3,763 s, 30.27 GiB, 0 violations; the ECO stage stopped with a segmentation fault in ``repair_timing -setup``
     - -2.09 (router's SPEF)
     - -2.09
     - -0.45
     - 0 (worst gcell 0.83)
     - 0 (router)
     - -
   * - route-11 (part 2)
     - af57783
     - make signoff on part 1's folder with the ECO's setup repair as a Vt swap; sign-off failed hold at FF (-1.48 ps on a Gray bit whose hold buffers were swapped); stopped
     - -
     - -
     - -1.5 (sign-off)
     - -
     - -
     - -
   * - route-11
     - ddb6897
     - make signoff from a clean checkout on part 1's folder (release 1.2); SIGNOFF PASS (28 checks with lock), every own check passed, clock insertion 315.8 and 339.8 ps at SS, IR 2.55% and 2.32%
     - +12.1
     - 0
     - +5.1 (both modes)
     - 0 (worst gcell 0.83)
     - 0 (173 of 861 windows)
     - 17,717 of standard cells, 56%
   * - route-11 (release)
     - ddb6897
     - sign-off command's release run (``--release``) on route-11's final database with the locked limits; SIGNOFF PASS (29 checks with lock, goals and record)
     - +12.1
     - 0
     - +5.1 (both modes)
     - -
     - 0 (173 of 861 windows)
     - 17,717 of standard cells
