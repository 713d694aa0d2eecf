Bosun-BWV release 1.0
=====================

Release 1.0 is the hand-off of the routed ``bwv`` block from run route-07. Its flow, constraints and RTL are those of commit 404ce3d; the commits after it change only documents, run records, ``runs/signoff.csv``, the wording of the row in ``signoff/pending``, the script that writes the integration tables, and the CI target ``make test`` with the lane check's call. No stage input changed, which the sign-off from a clean checkout of dbd301b confirms. An integrator rebuilds the layout and every view with ``make signoff`` from 404ce3d or any later commit of release 1.0, since nothing of the layout is committed.

Verdict
-------

Release 1.0 is not signed off. The sign-off command passes the block, but one of the project's own checks misses its limit (below), and signing off needs both.

- ``make signoff SIGNOFF_ARGS=--record`` (route-07): ``SIGNOFF PASS bwv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Setup +16.6 ps at SS, hold +3.1 ps over both modes and all corners, static IR drop 2.07% and 2.49%, 0 router violations, 0 judged DRC markers on 173 of 861 windows.
- ``signoff run signoff/bwv.toml --release -j 12`` on the same database, in the same clone with the locked limits in place: ``SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 3,614 s. The ``lock``, ``goals`` (the die area goal, 80,705.5 um2) and ``record`` checks ran and passed there. The release bars do not see the open row, because it belongs to a check of the project's own, which the command does not run. The run read the GDS with SHA-256 ``a09069e2...`` and the final database ``fb632d40...``.
- ``make signoff`` from a clean checkout of commit dbd301b, in route-07's build folder: every stage's content stamp equalled the one that built the database, so no stage was rebuilt, and the sign-off command gave ``SIGNOFF PASS bwv: 29 passed`` with the same figures (its ``record`` check compares them with route-07's).
- ``make signoff`` itself ends with a failure, because the project's own clock check misses the insertion limit.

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
- The Liberty models hold the latest clock-to-output path only, so a hold check at the chip against them is optimistic. The flow after release 1.0 also writes an early model of each mode and corner, read back against the block's own timing.
- Rebuilding release 1.0 needs about 49 GB of memory. route-07's detailed route peaked at 48.9 GB, and a rebuild from a clean checkout of bbfafe5 on a machine of 48 GiB was stopped in the router's fifth iteration. The flow after release 1.0 joins the M1 and M2 rails with a cut every 0.18 um instead of every 36 nm and runs the router with jemalloc, which took the router to 31.8 GB on the same route, at a static IR drop of 2.19% and 2.77% (run route-08).
- No capture cycle of scan (``scan_mode`` at 1 with ``scan_en`` at 0) is constrained, and no test patterns have been generated.
- The bench does not test saturation of the 32-bit event counters, a frequency offset between the tap lanes or an elastic buffer near full.
- DRC ran on the sign-off command's sample of windows, not the whole die.
- Only the two-lane build is signed off. With three lanes, synthesis merges two equal lane flags and sign-off's ``rtl`` check finds no partner for them.
- Sign-off's ``lock`` check was not applicable in route-07's own sign-off run; the release run checked the lock and passed it.
