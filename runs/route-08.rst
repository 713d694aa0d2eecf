route-08: the detailed router's memory
======================================

Release 1.0's ``make signoff`` from a clean checkout of commit bbfafe5, on a machine of 15 cores and 48 GiB, was stopped by the machine in the detailed route, at the start of the router's fifth iteration (make error 137). route-07 had got through on its machine with a peak of 48.9 GB. route-08 finds what holds that memory and changes the power grid and the way the router is called, so that every stage stays under 36 GiB.

route-08 ran on a new machine of the same kind, with nothing from earlier runs. ``make`` on a clean clone of bbfafe5 built synthesis to global route (build a). A second clone with the power grid change of this record built the power grid to GDS at six threads (build b), with synthesis, floorplan and scan swap copied from build a and their content stamps recomputed equal. The figures that follow come from those two builds, from router runs on their global-route databases, and from sign-off's IR check on grid variants of build b's final database.

Cause
-----

The router's log counts the fixed shapes that it indexes before routing::

   [INFO DRT-0033] M1 shape region query size = 2648827.
   [INFO DRT-0033] V1 shape region query size = 5063552.

Every layer above M2 holds a few tens of thousands. An odb script on the power grid stage's database found 5,372 M1-to-M2 via arrays along the follow-pin rails, with 4,771,655 cuts between them, one every 36 nm, the densest that the deck allows. pdngen fills the whole overlap of the two rails with cuts unless ``add_pdn_connect`` is given a pitch. The other 291,897 V1 shapes were not traced.

The router's source (OpenROAD's ``FlexDR``, the detailed router) shows how such shapes turn into memory. The router divides the core into tiles of 7 by 7 gcells (about 4 um square, 5,150 tiles here) and routes them in four interleaved groups, each cut into batches of up to 1,024 tiles. All tiles of a batch are routed before any is written back, and each keeps a rule checker that holds its own copy of every fixed shape within 2 um of the tile, with edges and corners for each cut, until its batch ends. The batch size is fixed and no ``detailed_route`` option reaches it. The memory therefore follows the fixed shapes per tile and the batch, not the thread count, as the lowered thread count of the failed rebuild had shown (44.2 GB at 10 threads against 46.4 GB at 14).

Two things then add up:

- A batch of 1,024 tiles, each with thousands of rail cuts around it, held 31.1 GB when the first batch ended (the baseline at 20% of iteration 0).
- glibc's allocator keeps the memory of a finished batch. The resident size after the first iteration stays near the largest batch, and the router's fifth iteration, whose tiles are whole route guides that touch a violation, allocates its own large tiles on top of it.

What was run
------------

- Baseline: the flow's router script on build a's global-route database (rails with cuts every 36 nm, glibc), iteration 0 only (``-droute_end_iter 0``), eight threads.
- Attempt 1: a cut every 0.54 um (``add_pdn_connect -layers {M1 M2} -cut_pitch 0.54``, 321,192 cuts). Build b's own detailed route stage, fourteen threads, to the end.
- Attempt 2: attempt 1's database with glibc limited to four arenas and an mmap threshold of 1 MB (``MALLOC_ARENA_MAX=4``, ``MALLOC_MMAP_THRESHOLD_=1048576``), fourteen threads. Stopped at 70% of iteration 0, since it held as much as attempt 1 and ran at less than half its speed (pin access took 10 min 10 s against 2 min 33 s, with the ECO stage running beside it).
- Attempt 3: attempt 1's database with jemalloc preloaded (``background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0``), fourteen threads. Stopped at 60% of iteration 0, once the IR checks below showed that 0.54 um costs too much drop.
- Adopted: a cut every 0.18 um (957,182 cuts) with jemalloc, fourteen threads, to the end, on build b's global-route database with the grid rebuilt at 0.18 um.

A grid variant was made by an odb script that is not kept: it reads a database, destroys the special wires and block pins of VDD and VSS, and runs the grid part of ``flow/pdn.tcl`` with another cut pitch. On build b's final database it rebuilt build b's own grid (0.54 um) and, with 36 nm, build a's grid, shape for shape (243,286 shapes and pins, compared sorted). The router's violations were equal in every iteration that each run reached (27,977, 2,750, 1,398 and 43 in iterations 0 to 3, 7, 7 and 0 after), so neither the cut pitch nor the allocator changed the route.

Results
-------

The router's own memory figures (MB), from its progress lines; the stage peak is ``/usr/bin/time``'s (kB):

.. list-table::
   :header-rows: 1

   * - point of the route
     - baseline, 36 nm, glibc
     - attempt 1, 0.54 um, glibc
     - attempt 2, 0.54 um, glibc settings
     - attempt 3, 0.54 um, jemalloc
     - adopted, 0.18 um, jemalloc
   * - end of track assignment
     - 4,246
     - 4,060
     - 3,706
     - 2,710
     - 2,751
   * - iteration 0 at 20%, 50%, 70%
     - 31,089, 34,132, 37,963
     - 20,606, 23,066, 27,232
     - 17,590, 21,865, 28,319
     - 5,092, 6,116, (stopped at 60%)
     - 5,267, 5,942, 27,606
   * - end of iteration 0 (peak)
     - 40,563 (42,291)
     - 28,205 (31,370)
     - (stopped)
     - (stopped)
     - 4,062 (30,780)
   * - peak in iterations 1 to 3
     - (not run)
     - 34,020
     - 
     - 
     - 31,070
   * - peak in iteration 4, the first guide tiles iteration
     - (not run)
     - 38,642
     - 
     - 
     - 13,521 at 10%, the largest progress figure (the run's peak stayed 31,070)
   * - stage peak, wall time
     - 43,306,012 kB for iteration 0 alone
     - 39,569,688 kB, 3,878 s
     - 
     - 
     - 31,815,896 kB, 4,339 s

36 GiB is 37,748,736 kB. The adopted run peaked at 30.3 GiB, in its first two iterations, and its fifth iteration stayed below 14 GB. It ran beside the IR checks, the views of build b and a CI run, so its time is longer than attempt 1's. The failed rebuild reached 49,020,412 kB at fourteen threads. Attempt 1 alone took the stage peak from there to 39.6 GB, still over the bound, because glibc kept about 29 GB through the later iterations and the fifth iteration added 9.7 GB in its first two seconds. On the same grid, attempt 3 held 6.1 GB at 50% of iteration 0 where attempt 1 held 23.1 GB, so nearly three quarters of attempt 1's resident size there was freed memory that glibc kept. jemalloc returns it between batches, and the adopted run's resident size falls to 4 to 6 GB there.

The flow's ECO stage then ran with jemalloc on the adopted run's routed database, at six threads: 781 s, 4,732,932 kB peak. It moved the same two flop clock pins as route-07's, routed the same four nets with 0 markers between them and other wiring, and gave the same timing (setup +16.57 ps and hold +3.06 ps in functional mode, +19.72 ps and +3.06 ps with the shift constraints, the flow's figures on the new extraction).

Sign-off's IR check (``signoff run signoff/bwv.toml -j 2 --only ir -D layout=<variant>/6_final``, about 15 minutes each) on build b's final database with each cut pitch:

.. list-table::
   :header-rows: 1

   * - M1-to-M2 cut pitch
     - V1 cuts on the rails
     - VDD drop
     - VSS drop
   * - 36 nm (route-07's grid)
     - 4,771,655
     - 2.07% (14.5 mV)
     - 2.49% (17.4 mV)
   * - 0.18 um (adopted)
     - 957,182
     - 2.19% (15.3 mV)
     - 2.77% (19.4 mV)
   * - 0.27 um
     - about 640,000
     - 2.36% (16.5 mV)
     - 2.93% (20.5 mV)
   * - 0.54 um (build b)
     - 321,192
     - 2.38% (16.7 mV)
     - 2.98% (20.9 mV)

The 36 nm variant reads route-07's own figures. The worst VSS point is the same in every variant, lane 0's gated-clock buffer at (208.8, 65.3) um. The worst VDD point moves from a macro clock buffer at (318.1, 99.6) um with 36 nm cuts to a core clock buffer at (143.0, 74.8) um with the sparser ones. A strong cell's current enters the M1 rail and must reach a cut before it can use M2, and the drop rises quickly once the cuts are further apart than the cell. At 0.54 um the VSS margin was 0.1 mV. 0.18 um keeps 0.23% of margin and still cuts the rail cuts by five.

Build b
-------

Build b is the flow of this record with the 0.54 um grid, routed with glibc (attempt 1). Its stages after the power grid, at six threads and fourteen for the router and the ECO:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, peak memory
   * - 2_3_pdn
     - 99 s, 1.6 GB (build a's 36 nm grid: 199 s, 3.0 GB)
   * - 3_1 to 3_3 placement
     - 54 s, 18 s and 394 s, at most 1.9 GB
   * - 4_1 to 4_3 clock tree, scan reorder, shift balance
     - 309 s, 177 s and 171 s, at most 2.7 GB
   * - 5_1 global route (both sessions)
     - 864 s and 120 s, at most 4.4 GB
   * - 5_2 detailed route
     - 3,878 s, 39.6 GB
   * - 5_3 ECO
     - 720 s, 4.9 GB
   * - 6_final
     - 20 s, 1.5 GB

Synthesis (build a) took 187 s with Yosys' own peak of 532 MB. Every stage but the detailed route stayed under 5 GB. Placement, clock tree and global route printed the same figures in builds a and b, and the ECO stage gave the same timing as route-07's (setup +16.57 ps, hold +3.06 ps, both modes, extracted, the flow's figures). The layout picture and the congestion map of build b are byte for byte those of route-07 (``route-07.png``, ``route-07-congestion.png``).

Views of build b
----------------

``make views`` with the late and early Liberty models (commit b2baa99's ``flow/views.tcl``) ran on build b's final database in a folder of its own, with ``make views-fault`` after it. Every read-back passed in both modes at both corners, and each port group's model figures equalled the block's own timing to within 0.001 ps. The results and capture outputs, earliest and latest clock-to-output (ps)::

   func  slow  results 312.95 / 456.80   capture out 462.10 / 626.33
   func  fast  results 182.69 / 266.77   capture out 282.33 / 358.29
   shift slow  results 410.76 / 547.53   capture out 473.74 / 638.92
   shift fast  results 240.29 / 326.06   capture out 289.54 / 366.12

``make views-fault`` moved the early ``res_tvalid`` clock-to-output of the functional SS model by -25 ps, and the read-back failed on that arc alone::

   FAIL results, early model, clock-to-output: 148 figures, earliest 312.95 ps against the block's 312.95 ps, largest difference 25.000 ps
       res_tvalid rising_edge cell_rise from fh_clk: model 400.57 ps, block 425.57 ps

The views took about an hour one session at a time. Their memory was not recorded.

Not run
-------

- The full sign-off command on any database of this record, the hand-off reports, and the own checks and simulations. Only the IR check and the views ran.
- The adopted grid's final database from the flow itself. Its IR figure comes from the grid variant of build b's final database, which the transplant makes equal to the flow's grid.
- ``make signoff`` from a clean checkout with these changes. That run is the next step, and it measures every stage's peak with the new flow.
