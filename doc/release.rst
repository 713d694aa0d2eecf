Bosun-BWV release 1.1
=====================

Release 1.1 is the hand-off of the routed ``bwv`` block from run route-10, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 18f5eea in an empty build folder. The block is signed off: the sign-off command passes it, and every one of the project's own checks passes. An integrator rebuilds the layout and every view with ``make signoff`` from 18f5eea or any later commit that changes no stage input, since nothing of the layout is committed.

Changes from release 1.0.1
--------------------------

- The clock tree stage is new (runs cts-05 and cts-06). Each clock mux drives a BUFx24 beside it. The core and lane clock gates come off the tree builder's tree for the build, each gate moves to the centre of its registers, and each group of core gates hangs on the register tree through a BUFx24 head beside its feed and a BUFx12f at the group, at the level that brings its registers to the middle of the others. The lane gates hang on their lane's root. Above the core tree's third branch level the builder's buffers give way to a planned top of three BUFx24. Clock buffers keep off route-09's worst VSS point.
- In shift mode the core's scan gate stays on the ``scan_clk`` port net, and a BUFx24 under the pin drives the other domains' gates. Each lane's crossing from the pin to its mux on the south edge is two BUFx24, and the global route keeps it on M4 and above as a clock net.
- ``make gate-enables`` lists the setup and hold slack at every clock gate's enable in functional mode at both corners. It is a report, not part of ``make signoff``.

RTL, constraints, floorplan, placement, power grid and the router's settings are release 1.0.1's, and route-10's placement is byte for byte route-09's.

Verdict
-------

- ``make signoff SIGNOFF_ARGS=--record`` (route-10), with the locked limits beside the checkout: ``SIGNOFF PASS bwv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and ``make signoff`` ended with status 0, so every own check, view and read-back, hand-off report and simulation passed. Setup +5.4 ps at SS, hold +5.9 ps over both modes and all corners, static IR drop 2.78% and 2.31%, 0 router violations, 0 judged DRC markers on 173 of 861 windows. Clock insertion at SS, extracted: core_clk 316.2 ps and ``scan_clk`` 342.6 ps against 350 ps.
- ``signoff run signoff/bwv.toml --release -j 10`` on the same database, with the locked limits in place: ``SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 1,876 s. The ``lock``, ``goals`` and ``record`` checks ran and passed, the last against the 18 figures that route-10 wrote to ``runs/signoff.csv``. The run read the GDS with SHA-256 ``96faca77...`` and the final database ``01fd7cbc...``.

Memory and time of a rebuild
----------------------------

On a machine of 15 cores and 48 GiB, ``make signoff`` from a clean checkout took 3 h 0 min (10,793 s), 2 h 11 min of it to the GDS. The detailed route, at fourteen threads, peaked at 31,822,124 kB (30.35 GiB), and every other flow stage at under 5 GB. The sign-off command's largest process reached 12.2 GB. The machine's used memory, sampled every 15 s, peaked at 33.6 GB, with a read-only review session beside the run.

Known gaps
----------

- The setup margin is +5.4 ps, against +16.6 ps in release 1.0.1, on a path inside antenna lane 0. The VDD drop is 2.78% against 3%, at a BUFx24 of the core tree's planned top. ``scan_clk``'s insertion is 7.4 ps under its limit.
- A lane gate's BUFx24 head stands beside the core root and drives about 140 um to the gate's buffer, with about 94 ps of slew at that buffer's input, extracted. No limit applies there, and the registers' clock slew passes sign-off's check (48.5 ps at TT against 60 ps). See the design review, U1 to U3.
- The known gaps of release 1.0.1 below still hold, with two exceptions: the clock-tree row is closed, and the router stages' content stamp now covers the allocator, its settings and the router's thread count.

Release 1.0.1
-------------

Release 1.0.1 is the hand-off of the routed ``bwv`` block from run route-09, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 53bdff9 in an empty build folder. It is a patch release of release 1.0: the RTL, constraints and floorplan are as released, and every figure of the README was measured again on the rebuilt database. The commits from 53bdff9 to f943fc1 change only documents, run records, the layout picture and the wording of the row in ``signoff/pending``. An integrator rebuilds the layout and every view of release 1.0.1 with ``make signoff`` from 53bdff9 or f943fc1, since nothing of the layout is committed. Later commits change the flow (the clock tree and shift balance stages after run cts-05, and the router stages' content stamp) and are not part of this release; their layout has not been routed.

Changes from release 1.0
------------------------

- The power grid joins the M1 and M2 rails with a cut every 0.18 um instead of every 36 nm (957,182 cuts against 4,771,655). Each tile of a detailed router batch kept its own copy of the rail cuts around it, so release 1.0's router needed 48.9 GB and did not rebuild on a machine of 48 GiB (run route-08). The static IR drop rises from 2.07% and 2.49% to 2.19% and 2.77%, against 3%.
- The detailed route and ECO stages run with jemalloc (Debian's libjemalloc2, preloaded by ``flow/flow.mk``), and fail if it is missing. glibc's allocator kept each finished router batch's memory, and the router's first guide tiles iteration allocated its tiles on top of it.
- ``make views`` writes a late and an early Liberty model for each mode (``func``, ``shift``) and corner. Release 1.0's models held the latest clock-to-output only, so a hold check at the chip against them was optimistic. The read-back compares every port group's earliest and latest figures of both models with the block's own timing, and ``make views-fault`` shows that it fails on one moved arc. The integration notes say which model serves which check.
- ``make`` prints the wall time and peak memory of synthesis, each flow stage, the GDS, each view session and the sign-off command.

Placement, clock tree and route are those of release 1.0: every stage of route-09 printed route-07's figures, the router's violations matched iteration by iteration, and the wire length and via count are equal.

Verdict
-------

Release 1.0.1 is not signed off. The sign-off command passes the block, but one of the project's own checks misses its limit (below), and signing off needs both.

- ``make signoff SIGNOFF_ARGS=--record`` (route-09), with the locked limits beside the checkout: ``SIGNOFF PASS bwv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Setup +16.6 ps at SS, hold +3.1 ps over both modes and all corners, static IR drop 2.19% and 2.77%, 0 router violations, 0 judged DRC markers on 173 of 861 windows. The 16 recorded figures equal route-07's, so ``runs/signoff.csv`` is unchanged.
- ``signoff run signoff/bwv.toml --release -j 12`` on the same database, with the locked limits in place: ``SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 1,716 s. The ``lock``, ``goals`` (the die area goal, 80,705.5 um2, and the bench rate) and ``record`` checks ran and passed there, the last against the figures that route-09 wrote. The release bars do not see the open row, because it belongs to a check of the project's own, which the command does not run. The run read the GDS with SHA-256 ``67532b6c...`` and the final database ``3b5cb3d1...``.
- ``make signoff`` itself ends with a failure, because the project's own clock check misses the insertion limit. Every other own check, every view and its read-back, the hand-off reports and the simulations passed.

Memory and time of a rebuild
----------------------------

On a machine of 15 cores and 48 GiB, ``make signoff`` from a clean checkout took 2 h 39 min (9,567 s), 1 h 48 min of it to the GDS. The detailed route, at fourteen threads, peaked at 31,749,160 kB (30.3 GiB), and every other flow stage at under 5 GB. The sign-off command's largest process reached 11.5 GB, with the views and reports beside it. The machine's used memory, sampled every 15 s, peaked at 31.9 GB, so a rebuild needs about 32 GB of memory. It has been run only on a machine of 48 GiB. Release 1.0 needed about 49 GB.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``clock-tree`` (the project's own check, in ``signoff/pending``)
     - core_clk insertion 369.6 ps and ``scan_clk`` 428.8 ps at SS against 350 ps; both meet it at FF, and every skew is met
     - core_clk passes seven tree levels of 19 to 26 ps below a 151 ps trunk, and ``scan_clk`` passes the core mux and the whole core tree. Four different tree attempts have missed.

Known gaps
----------

- The fakeram macros have typical-only timing and power views, so paths at the macros, power and IR drop are estimates.
- The early Liberty tables take their load dependence and output slew from the latest path. The read-back compares one table point (40 ps slews, the output's own load) with the block.
- The shift constraints hold ``scan_en`` at 1, which stops OpenSTA's clock at the clock gates. The tap words and the scan ports of some chains have no shift timing in the block and no arcs in the shift models.
- No capture cycle of scan (``scan_mode`` at 1 with ``scan_en`` at 0) is constrained, and no test patterns have been generated.
- The bench does not test saturation of the 32-bit event counters, a frequency offset between the tap lanes or an elastic buffer near full.
- DRC ran on the sign-off command's sample of windows, not the whole die.
- Only the two-lane build is signed off. With three lanes, synthesis merges two equal lane flags and sign-off's ``rtl`` check finds no partner for them.
- The router stage's content stamp does not cover ``flow/flow.mk``, so a change of the allocator alone would not rerun the stage.
- ``make`` prints the sign-off command's memory for its largest process only. The total was measured outside the repository (above).

Release 1.0
-----------

Release 1.0 is the hand-off of the routed ``bwv`` block from run route-07. Its flow, constraints and RTL are those of commit 404ce3d; the commits after it change only documents, run records, ``runs/signoff.csv``, the wording of the row in ``signoff/pending``, the script that writes the integration tables, and the CI target ``make test`` with the lane check's call. No stage input changed, which the sign-off from a clean checkout of dbd301b confirms. An integrator rebuilds the layout and every view with ``make signoff`` from 404ce3d or any later commit of release 1.0, since nothing of the layout is committed, but only on a machine with about 49 GB of memory (see its known gaps).

Release 1.0 verdict
~~~~~~~~~~~~~~~~~~~

Release 1.0 is not signed off. The sign-off command passes the block, but one of the project's own checks misses its limit (below), and signing off needs both.

- ``make signoff SIGNOFF_ARGS=--record`` (route-07): ``SIGNOFF PASS bwv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Setup +16.6 ps at SS, hold +3.1 ps over both modes and all corners, static IR drop 2.07% and 2.49%, 0 router violations, 0 judged DRC markers on 173 of 861 windows.
- ``signoff run signoff/bwv.toml --release -j 12`` on the same database, in the same clone with the locked limits in place: ``SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 3,614 s. The ``lock``, ``goals`` (the die area goal, 80,705.5 um2) and ``record`` checks ran and passed there. The release bars do not see the open row, because it belongs to a check of the project's own, which the command does not run. The run read the GDS with SHA-256 ``a09069e2...`` and the final database ``fb632d40...``.
- ``make signoff`` from a clean checkout of commit dbd301b, in route-07's build folder: every stage's content stamp equalled the one that built the database, so no stage was rebuilt, and the sign-off command gave ``SIGNOFF PASS bwv: 29 passed`` with the same figures (its ``record`` check compares them with route-07's).
- ``make signoff`` itself ends with a failure, because the project's own clock check misses the insertion limit.

Release 1.0 open items
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``clock-tree`` (the project's own check, in ``signoff/pending``)
     - core_clk insertion 369.6 ps and ``scan_clk`` 428.8 ps at SS against 350 ps; both meet it at FF, and every skew is met
     - core_clk passes seven tree levels of 19 to 26 ps below a 151 ps trunk, and ``scan_clk`` passes the core mux and the whole core tree. Four different tree attempts have missed.

Release 1.0 known gaps
~~~~~~~~~~~~~~~~~~~~~~

- The fakeram macros have typical-only timing and power views, so paths at the macros, power and IR drop are estimates.
- The Liberty models hold the latest clock-to-output path only, so a hold check at the chip against them is optimistic. The flow after release 1.0 also writes an early model of each mode and corner, read back against the block's own timing.
- Rebuilding release 1.0 needs about 49 GB of memory. route-07's detailed route peaked at 48.9 GB, and a rebuild from a clean checkout of bbfafe5 on a machine of 48 GiB was stopped in the router's fifth iteration. The flow after release 1.0 joins the M1 and M2 rails with a cut every 0.18 um instead of every 36 nm and runs the router with jemalloc, which took the router to 31.8 GB on the same route, at a static IR drop of 2.19% and 2.77% (run route-08).
- No capture cycle of scan (``scan_mode`` at 1 with ``scan_en`` at 0) is constrained, and no test patterns have been generated.
- The bench does not test saturation of the 32-bit event counters, a frequency offset between the tap lanes or an elastic buffer near full.
- DRC ran on the sign-off command's sample of windows, not the whole die.
- Only the two-lane build is signed off. With three lanes, synthesis merges two equal lane flags and sign-off's ``rtl`` check finds no partner for them.
- Sign-off's ``lock`` check was not applicable in route-07's own sign-off run; the release run checked the lock and passed it.
