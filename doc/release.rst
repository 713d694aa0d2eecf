Bosun-BWV release 1.2
=====================

Release 1.2 is the hand-off of the routed ``bwv`` block from run route-11, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ddb6897. It repairs five RTL defects found by driving the block at its ports, and two of the project's own checks that could not fail. The block is signed off: the sign-off command passes it, and every one of the project's own checks passes. An integrator rebuilds the layout and every view with ``make signoff`` from ddb6897 or any later commit that changes no stage input, since nothing of the layout is committed.

Changes from release 1.1
------------------------

RTL (each change with its reason in its commit):

- The tap receivers take the sync header in IEEE 802.3 clause 49 order: a data block is sent 0 then 1 and reads 2'b10, a control block 2'b01. Release 1.1 had the two reversed, so a standard 64b/66b stream locked but no symbol start was recognised.
- Slots take the comparator's two accumulator banks in turn as they open, in place of the slot count's parity. A slot closed on one bank and a slot opened on the same bank a few cycles later lost the new slot as an overrun with no back-pressure: the slot after an uplink slot of a TDD carrier, and the rest of a slot after checking stopped and the lanes aligned again. A realignment within a slot now gives a second, partial report of that slot.
- Grid rows are tagged with the whole 13-bit slot count (row bits 125:113, valid bit 126), so rows alias only when the slot count wraps, every 5,120 slots (2.56 s), not every 2,048.
- ``HEADER_ERRORS`` counts each lane's marker: two markers at one word position add 2.
- With three antenna lanes, an RE pair cut short by a symbol start or a stop is issued with the words it holds, up to its last antenna slot, and counted as the usual rules say; before, its words were counted nowhere.

Flow and checks:

- ``make check-gray`` judges every Gray bus at both corners; release 1.1's check judged SS only.
- ``make reports`` fails when a hand-off report ends in FAIL, and the shift-mode hand-off reports time the registers behind clock gates (``scan_en`` free) and say so.
- The overflow gate ahead of detailed routing reads the report of the shift hold session's global route as well as the functional one's.
- The synthesis stage puts the previous netlist back when the new one differs only in source-location attributes, so that the later stages stand.
- The ECO stage repairs setup by moving the cells of each failing path to their SLVT twins, outside the resizer, because ``repair_timing -setup`` stops with a segmentation fault on the routed database once it resizes a cell. Hold buffers keep their Vt, and the functional hold repair leaves 5 ps.

Constraints, floorplan, power grid, clock tree, placement and the router's settings are release 1.1's.

Verdict
-------

- ``make signoff SIGNOFF_ARGS=--record`` (route-11), with the locked limits beside the checkout: ``SIGNOFF PASS bwv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and ``make signoff`` ended with status 0, so every own check, view and read-back, hand-off report (all twelve ending in PASS) and simulation passed. Setup +12.1 ps at SS (registers +15.9 ps), hold +5.1 ps over both modes and all corners, static IR drop 2.55% and 2.32%, 0 router violations, 0 judged DRC markers on 173 of 861 windows. Clock insertion at SS, extracted: core_clk 315.8 ps and ``scan_clk`` 339.8 ps against 350 ps. The build folder held the stages up to the detailed route from the same run's ``make gds`` on a clean checkout of c7dfa7d, whose stage inputs differ from ddb6897's only in the RTL's three-lane logic and comments; the synthesis stage found the netlist equal but for source locations (``runs/route-11.rst``).
- ``signoff run signoff/bwv.toml --release -j 6`` on the same database, with the locked limits in place: ``SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 2,502 s. The ``lock``, ``goals`` and ``record`` checks ran and passed, the last against the 18 figures that route-11 wrote to ``runs/signoff.csv``. The run read the GDS with SHA-256 ``73d5b65d...`` and the final database ``eb88b637...``.

Memory and time of a rebuild
----------------------------

On a machine of 15 cores and 48 GiB a clean rebuild takes about 3 h 12 min: route-11's ``make gds`` ran from synthesis to the end of the detailed route in 6,650 s, and ``make signoff`` then took 4,843 s from the synthesis (which kept the netlist) through the ECO stage (1,023 s), the sign-off command (2,049 s, 11.7 GB in its largest process), the views and reports beside it, and the own checks. The detailed route, at fourteen threads, peaked at 31,741,084 kB (30.27 GiB), and every other flow stage at under 5.5 GB. The machine's used memory, sampled every 15 s, peaked at 32.8 GB.

Known gaps
----------

- With three antenna lanes, the words of an RE pair cut short are judged when the next symbol start or a stop arrives, so they count as stale where the next symbol's U-plane has overwritten their rows by then (design review V2). A slot of one short symbol that opens within about 520 core cycles of the close of the slot opened two before it is lost with no back-pressure (V3).
- On an unscrambled lane, a run of idle blocks can lock one bit early; that lock is lost once data blocks of varying payload follow (interface note, Tap lanes).
- The known gaps of release 1.1 below still hold, except the first: the setup margin and the IR drop are given above.

Release 1.1
-----------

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
