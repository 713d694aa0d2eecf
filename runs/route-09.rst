route-09: release 1.0.1, rebuilt from a clean checkout
======================================================

route-09 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 53bdff9, in an empty build folder, on a machine of 15 cores and 48 GiB. No stage was copied from another build. The locked limits stood beside the checkout, so sign-off's ``lock`` check ran. The flow is release 1.0's except for the two changes of route-08: the M1 and M2 rails are joined by a cut every 0.18 um instead of every 36 nm, and the detailed route and ECO stages run with jemalloc. The views now hold a late and an early Liberty model for each mode and corner. RTL, constraints and floorplan are those of release 1.0.

The run took 9,567 s (2 h 39 min), 6,476 s of it from synthesis to the GDS. ``make signoff`` ended with status 2, because the project's own clock check misses the insertion limit at SS, as in route-07. Nothing else failed.

Stages and memory
-----------------

Each stage line of ``make`` gives ``/usr/bin/time``'s wall time and peak resident size. route-07 ran on a slower machine with other work beside it, so only its results are compared here.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, peak
     - route-09 result
     - route-07 result
   * - synthesis
     - 198 s, 0.55 GB
     - 115,425 cells
     - the same
   * - floorplan, scan swap (2_1, 2_2)
     - 20 s and 16 s, at most 1.0 GB
     - core 397.44 x 196.56 um, 19,093 flops swapped, starting utilization 53.97%
     - the same
   * - power grid (2_3)
     - 129 s, 1.8 GB
     - 16,822 rail stacks kept, 3,521 at segment ends
     - the same
   * - placement (3_1 to 3_3)
     - 55 s, 19 s and 444 s, at most 1.9 GB
     - 32 chains stitched
     - the same
   * - clock tree (4_1)
     - 301 s, 2.7 GB
     - setup +6.06 ps after repair
     - +6.06 ps
   * - scan reorder (4_2)
     - 173 s, 2.7 GB
     - 2,117 of 19,061 shift links between clock leaves, 18 repeaters removed; setup +5.91 ps, hold +6.59 ps
     - the same
   * - shift balance (4_3)
     - 130 s, 2.4 GB
     - as route-07
     - 
   * - global route, functional (5_1_route_func)
     - 662 s, 4.4 GB
     - setup +5.14 ps, hold +3.42 ps (estimated wires)
     - +5.14 ps, +3.42 ps
   * - global route, shift (5_1_global_route)
     - 94 s, 3.9 GB
     - shift hold +10.01 ps; worst gcell 0.83 of capacity, 0 over
     - the same
   * - detailed route (5_2)
     - 3,522 s, 31,749,160 kB (30.3 GiB)
     - 0 violations, 0 antenna violations
     - the same, 48.9 GB
   * - ECO (5_3)
     - 671 s, 4.7 GB
     - 2 flop clock pins moved, 4 nets routed; setup +16.57 ps, hold +3.06 ps
     - the same
   * - final, GDS (6_final, 6_gds)
     - 24 s and 17 s, at most 1.5 GB
     - 
     - 
   * - sign-off command
     - 1,801 s, 11.5 GB in its largest process
     - SIGNOFF PASS, 28 checks
     - 27 checks (lock not applicable)

36 GiB, three quarters of the machine, is 37,748,736 kB. Only the detailed route came near it. A sampler of the machine's used memory (``free``, every 15 s, outside the repository) read 31.9 GB at most, during the detailed route's first iterations. From the GDS to the end of the sign-off command, with the views, hand-off reports and simulations running beside it, the machine used 26.2 GB at most. The machine has a 40 GiB swap file, and 72 kB of it was in use at the end.

``make congestion-map STAGE=5_1_global_route`` and the layout picture of the final database (``route-09.png``, ``make stage-report STAGE=6_final``) are byte for byte those of route-07 (``route-07-congestion.png``, ``route-07.png``), since the rail cuts lie under the M2 rails and the picture shows neither.

Detailed route
--------------

Fourteen threads, with jemalloc preloaded by ``flow/flow.mk``::

   [INFO DRT-0199]   Number of violations = 27977.
   [INFO DRT-0267] cpu time = 02:46:01, elapsed time = 00:12:33, memory = 4191.12 (MB), peak = 30741.74 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:17:12, elapsed time = 00:55:06, memory = 3418.47 (MB), peak = 31005.04 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - iteration
     - route-09
     - route-07
   * - 0
     - 27,977 violations, 12.6 min
     - 27,977, 39.1 min
   * - 1
     - 2,750, 16.7 min
     - 2,750, 48.9 min
   * - 2
     - 1,398, 8.3 min
     - 1,398, 24.7 min
   * - 3
     - 43, 4.5 min
     - 43, 12.4 min
   * - 4 to 6
     - 7, 7 and 0; 12.2, 0.3 and 0.4 min
     - 7, 7 and 0; 35.5, 0.7 and 0.9 min
   * - wire, vias
     - 1,111,425 um, 1,223,496
     - 1,111,425 um, 1,223,496

The route is route-07's: every iteration's count, the wire length and the via count are equal. The router's own peak, 31,005 MB, was reached in iteration 1 and did not rise after it. The first guide tiles iteration (4), where release 1.0's rebuild was stopped, ended at 3,758 MB. route-07 peaked at 47,734 MB by the router's count.

ECO stage
---------

The ECO stage moved the same two flop clock pins as route-07's and routed the same four nets::

   FLOW ECO 2 flop clock pins moved off tree nets above the leaves
   FLOW ECO func added or resized 0 cells:
   FLOW ECO shift added or resized 0 cells:
   FLOW ECO round 1 checked 6 windows in 29 s: 0 markers between a routed net and another, 0 on one routed net alone, 46 on unchanged wiring
   FLOW 5_3_eco: 670.86 s elapsed, 4737664 kB peak

The flow's figures on the new extraction, both corners, are route-07's: setup +16.57 ps and hold +3.06 ps in functional mode, +19.72 ps and +3.06 ps with the shift constraints.

Sign-off
--------

``signoff run signoff/bwv.toml -j 8 --record``, started by ``make signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  ir           2 of 2 items passed, 1077 s
   PASS  routing      6 of 6 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  clocks       19 of 19 items passed, 1790 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bwv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 16 recorded figures equal route-07's, so ``runs/signoff.csv`` came out unchanged. The command read the GDS with SHA-256 ``67532b6c...`` and the final database ``3b5cb3d1...``. The grid differs from route-07's, so both differ from route-07's files (``a09069e2...``, ``fb632d40...``).

Worst paths, extracted, as in route-07::

   setup/func/SS   +16.6 ps  u_seq/fill_bundle[1]$_SDFFE_PN0P_/QN to u_seq/next_beam_q[14]$_DFFE_PP_/D
   output_setup/func/SS  +23.2 ps  u_capture/cap_out[484]$_DFF_P_/QN to cap_out[484]
   hold/func/FF    +3.1 ps   u_weight1/weights_q[63]$_DFFE_PP_/QN to u_lane1/weight_i[31]$_DFF_P_/D
   hold/func/SS    +27.9 ps  u_seq/grid_rd_valid$_SDFF_PN0_/QN to u_seq/next_valid_q$_SDFFE_PP0P_/SI
   setup/shift/SS  +563.5 ps lane0_rst_n to u_lane0_rst_sync/stage[0]$_DFF_P_/D

The IR check::

   drop/VDD  2.19 % (at most 3), 15.3 mV at clkbuf_7_1_0_core_clock_regs (143.046, 74.79)
   drop/VSS  2.7716 % (at most 3), 19.4 mV at clkbuf_4_10__f_u_lane0/gated_clk (208.764, 65.34)

These are the figures that route-08 measured on a grid variant of an earlier routed database with the same cut pitch.

Views, reports, own checks and simulations
------------------------------------------

``make views reports`` ran beside the sign-off command. Every view was written, each Liberty session in 178 s to 355 s at 2.1 GB at most, and each read-back in 159 s to 266 s. All four read-backs passed, with every port group's model figures equal to the block's own to within 0.001 ps (136 groups), and the GDS read back. ``make views-fault``, run by hand on this database after ``make signoff``, failed the read-back on the moved arc alone, as it must::

   FAIL results, early model, clock-to-output: 148 figures, earliest 312.95 ps against the block's 312.95 ps, largest difference 25.000 ps
       res_tvalid rising_edge cell_rise from fh_clk: model 400.57 ps, block 425.57 ps
   FAULT the read-back failed on the changed arc, as it must

The summary of the hand-off reports, with the two missed insertion lines of the own clock check:

.. code-block:: text

   timing_func_slow.rpt: PASS, 0 missed, 4 estimates
   clock_tree_func_slow.rpt: FAIL, 1 missed, 0 estimates
   timing_func_fast.rpt: PASS, 0 missed, 4 estimates
   clock_tree_func_fast.rpt: PASS, 0 missed, 0 estimates
   timing_shift_slow.rpt: PASS, 0 missed, 4 estimates
   clock_tree_shift_slow.rpt: FAIL, 1 missed, 0 estimates
   timing_shift_fast.rpt: PASS, 0 missed, 5 estimates
   clock_tree_shift_fast.rpt: PASS, 0 missed, 0 estimates
   gray_bus_slow.rpt: PASS, 0 missed, 0 estimates
   gray_summary_slow.rpt: PASS, 0 missed, 0 estimates
   gray_bus_fast.rpt: PASS, 0 missed, 0 estimates
   gray_summary_fast.rpt: PASS, 0 missed, 0 estimates
   FAIL core_clk, slow corner: insertion 369.6 ps (latest late arrival, at u_grid2/u_ram3/u_macro/clk), limit 350 ps
   FAIL scan_clk, slow corner: insertion 428.8 ps (latest late arrival, at u_result/u_fifo/u_read/read_binary[2]$_SDFFE_PP0P_/CLK), limit 350 ps
   PASS SLVT share 28.22% (35858 of 127069 placed standard cells end in _SL), limit 32%
   PASS all 32 chains shift
   PASS no control output unknown after 50.0 ns
   lane variants: 8 passed, 0 failed

Every clock, Gray-bus and port figure of the reports equals route-07's (``route-07.rst``), and the generated tables of the integration notes, rewritten from this run, changed only in the IR rows.

The README's targets against route-07
-------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - route-07
     - route-09
     - change and cause
   * - checked REs per microsecond
     - 1,474.4
     - 1,474.4
     - none; the RTL and bench are unchanged
   * - lane-to-lane skew absorbed
     - 11.0 ns each way, every RE checked, RTL and both netlists
     - the same (sign-off's bench and gatesim passed)
     - none
   * - core_clk setup at SS
     - +16.6 ps
     - +16.6 ps
     - none; placement, clock tree and route give route-07's figures at every stage
   * - hold at SS and FF
     - +3.1 ps
     - +3.1 ps
     - none
   * - other clocks' setup
     - met
     - met
     - none
   * - port budgets
     - pass; tightest output setup +23.2 ps at the capture outputs
     - the same
     - none
   * - clock skew and insertion
     - skew met; insertion 369.6 ps (core_clk) and 428.8 ps (scan_clk) at SS
     - the same, every figure
     - none; the clock tree is built before the route and was not changed
   * - Gray pointer buses
     - skew 28.2 ps, slowest bit 296.3 ps
     - the same
     - none
   * - SLVT share
     - 28.22%
     - 28.22%
     - none
   * - outline
     - 401.76 x 200.88 um
     - the same
     - none
   * - starting utilization
     - 53.97%
     - 53.97%
     - none
   * - routing layers
     - M2 to M7, 0 router violations, 0 judged DRC markers on 173 of 861 windows
     - the same
     - none
   * - static IR drop
     - 2.07% (VDD) and 2.49% (VSS)
     - 2.19% and 2.77%
     - the rail cuts stand 0.18 um apart instead of 36 nm (route-08), so a strong cell's current runs further along M1 before it reaches M2. The worst VDD point moved from a macro clock head buffer to a core_clk tree buffer, and the worst VSS point stayed at lane 0's gated-clock buffer.
   * - planned size
     - 115,425 synthesized, 127,069 placed
     - the same
     - none
   * - coverage and mutants
     - 99.85% of lines, 99.23% of branches; 30 of 30 and 20 of 20 mutants caught
     - the same
     - none
   * - reset and scan simulations
     - pass; all 32 chains shift
     - the same
     - none

Release run
-----------

``signoff run signoff/bwv.toml --release -j 12 --out build/signoff/release`` on the same database, started once the ``make signoff`` sign-off command had ended and run beside the own checks:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: 1715.68 s elapsed, 12277856 kB peak of its largest process

It read the same GDS and final database (``67532b6c...``, ``3b5cb3d1...``). Its ``record`` check compared the 16 figures with those that this run had written to ``runs/signoff.csv``.

Not run or not checked
----------------------

- ``make views-fault`` is not part of ``make signoff``. It was run by hand after it, on this run's views.
- The machine's total memory was sampled outside the repository. ``make`` prints the peak of each stage and of the sign-off command's largest process only.
- DRC ran on the command's sample of 173 of the die's 861 windows.
- The release run overlapped the own checks and simulations at the end of ``make signoff``, so the machine's memory after 8,574 s counts both.
