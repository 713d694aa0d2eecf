route-06: the closing run from a clean checkout, to the GDS
===========================================================

route-06 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0d4d548 with an empty build folder. It rebuilds the block from the RTL of commit e665bcb through every stage to the GDS, the ECO stage included, and then runs the sign-off command with the views, reports, own checks and simulations. Nothing was copied from an earlier build. It ran on a new machine of the same kind (15 cores of a 2.0 GHz Xeon, 47 GB of memory, with 40 GB of swap added for the detailed router).

The run reached the GDS but not the sign-off command. Up to global route it repeats route-05 exactly, about 1.2 to 1.7 times slower. Its detailed route ran first at eight threads, too slowly for the time available, and was restarted at fourteen.

Stages to global route
----------------------

Every figure of these stages equals route-05's, and the congestion map of the global route is the same file byte for byte, because the inputs and the thread count are the same. Only the times differ.

.. list-table::
   :header-rows: 1

   * - stage
     - route-06 wall time, peak memory
     - route-05 wall time
     - result (both runs)
   * - synthesis
     - 5.9 min, 0.6 GB
     - copied from route-04
     - 115,425 cells
   * - floorplan, scan swap (2_1, 2_2)
     - 28 s, 23 s
     - copied from route-04
     - starting utilization 53.97%, 19,093 flops swapped
   * - power grid (2_3)
     - 294 s, 3.0 GB
     - 276 s
     - 13,726 supply stacks kept, 425 of them at segment ends
   * - placement (3_1 to 3_3)
     - 85 s, 26 s and 857 s
     - 77 s, 25 s and 687 s
     - setup -60.73 ps after detailed placement
   * - clock tree (4_1)
     - 513 s, 2.7 GB
     - 432 s
     - setup +6.06 ps after repair
   * - scan reorder (4_2)
     - 351 s, 2.7 GB
     - 256 s
     - 2,117 of 19,061 shift links between clock leaves; setup +5.91 ps, hold +6.59 ps
   * - shift balance (4_3)
     - 344 s, 2.4 GB
     - 230 s
     - mean ``scan_clk`` arrival at SS 422.6 ps core, 429.6 ps fh, 408.9 and 403.1 ps in the lanes
   * - global route, functional (5_1_route_func)
     - 1,724 s, 4.5 GB
     - 1,038 s
     - no overflow; setup +5.04 ps, hold +10.01 ps; 44,087 um2, 56%
   * - global route, shift (5_1_global_route)
     - 264 s, 3.8 GB
     - 168 s
     - shift hold +10.02 ps

The layout and congestion map of this global route are route-05's pictures (route-05.png and route-05-congestion.png: worst gcell at 0.83 of its capacity, none over).

Detailed route
--------------

At eight threads the router's first iteration took 73.9 minutes and left 27,860 violations, against 32.5 minutes in route-04 and 45.8 minutes in route-05. At that pace the whole stage would have taken about five hours, since route-04's later iterations took three times as long as its first. The router was therefore stopped as its second iteration began, and restarted from the same global route at fourteen threads.

The restart also settles what the router's memory follows, which earlier records had only inferred. At the same points of the first iteration the two runs held nearly the same memory, and they reported the same violation counts::

   8 threads:   Completing 20% with 5380 violations.   elapsed time = 00:08:44, memory = 30991.86 (MB).
   14 threads:  Completing 20% with 5380 violations.   elapsed time = 00:06:46, memory = 31786.58 (MB).
   8 threads:   Completing 80% with 15051 violations.  elapsed time = 00:48:08, memory = 37824.68 (MB).
   14 threads:  Completing 80% with 15051 violations.  elapsed time = 00:33:47, memory = 39562.20 (MB).

.. list-table::
   :header-rows: 1

   * - point of the first iteration
     - 8 threads
     - 14 threads
   * - pin access
     - 11.8 min
     - 8.7 min
   * - 20%
     - 8.7 min, 31.0 GB
     - 6.8 min, 31.8 GB
   * - 50%
     - 25.2 min, 34.2 GB
     - 17.1 min, 34.9 GB
   * - 80%
     - 48.1 min, 37.8 GB
     - 33.8 min, 39.6 GB
   * - end
     - 73.9 min, peak 41.7 GB
     - 50.1 min, peak 44.1 GB

The memory is held by the router whatever its thread count (2.4 GB more at the peak with six more threads), and fourteen threads run the iteration 1.47 times faster. The flow's default for the router is now fourteen threads (``FLOW_ROUTE_THREADS``). Where the memory goes was not traced.

The first iteration's violations, the same in both runs, lie mostly on M2 (end-of-line keep-out and rechecks at the cell pins) and in M6 spacing::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       60    424      0    130      0    667      0    360      0   3101      0      5
   Recheck             28   4963      0   3224      0   1231      0    212      0     58      0      4
   Short                0   1081     53    202      5    505     28    113      8    199      0      0
   eolKeepOut           0   7743      0    281      0   1129      0    160      0     71      0     11

At fourteen threads the router then followed route-04 iteration for iteration and ended with 0 violations and 0 antenna violations, after 3 h 29 min of routing and 3 h 41 min for the whole stage (peak 48.9 GB by the stage's own count, with no page swapped out). Its fourth and fifth iterations each had a handful of violations but took 34 and 9 minutes, with about 2.4 and 1 cores busy.

.. list-table::
   :header-rows: 1

   * - iteration
     - route-06, 14 threads
     - route-04, 8 threads
   * - 0
     - 27,860 violations, 50.1 min
     - 27,331, 32.5 min
   * - 1
     - 2,702, 71.1 min, peak 47.4 GB
     - 2,740
   * - 2
     - 1,384, 28.3 min
     - 1,320
   * - 3
     - 49, 15.3 min
     - 53
   * - 4 to 6
     - 4, 4 and 0; 34.2, 9.1 and 0.6 min
     - 5, 5 and 0
   * - wire, vias
     - 1,110,785 um, 1,217,973
     - 1,106,568 um, 1,258,335

This machine is slower than route-04's: the same first iteration took 50.1 minutes at fourteen threads against 32.5 at eight. On it, ``make signoff`` took 1 h 26 min to global route and 3 h 41 min of detailed routing, so the ECO, final and GDS stages ended 6 h 52 min after the start, 85 minutes of which went to the stopped eight-thread attempt.

ECO stage
---------

The ECO stage read the routed database with its extracted SPEF, repaired in both modes and found nothing to change, so it routed no net and kept the routing stage's SPEF. It took 17.6 minutes, and the final stage and the GDS followed::

   FLOW ECO func added or resized 0 cells:
   worst slack max 10.53
   worst slack min 7.10
   FLOW ECO shift added or resized 0 cells:
   worst slack max 21.24
   worst slack min 7.10
   FLOW ECO no net changed, 5_3_eco.spef is a copy of 5_2_detail_route.spef
   FLOW 5_3_eco: 1053.42 s elapsed, 4884504 kB peak

These are the flow's own figures with both corners loaded. route-04, extracted and without its stopped ECO, read setup +5.7 ps and hold -3.1 ps in functional mode and hold -24.9 ps in shift mode at sign-off.

Own checks, extracted
---------------------

``make check-clocks``, ``check-gray`` and ``check-slvt`` on the detailed route's database with its extracted SPEF. The ECO changed nothing, so the final database has the same cells and wires.

.. list-table::
   :header-rows: 1

   * - check, limit
     - route-06
     - route-04
   * - core_clk at SS, 350 ps and 80 ps
     - insertion 375.9 ps (latest at ``u_grid3/u_ram2``, a macro), skew 54.0 ps
     - 505.5 ps, 89.9 ps
   * - core_clk at FF
     - 267.0 ps, 58.9 ps
     - 309.5 ps, 61.4 ps
   * - fh_clk at SS
     - 281.8 ps, 52.8 ps
     - 329.0 ps, 59.0 ps
   * - lane clocks at SS
     - 196.3 ps, 16.0 ps at most
     - 220.5 ps, 43.0 ps at most
   * - scan_clk at SS
     - insertion 425.5 ps, skew 62.7 ps
     - 546.4 ps, 105.1 ps
   * - scan_clk at FF
     - 289.2 ps, 70.9 ps
     - 330.8 ps, 82.3 ps
   * - Gray buses, worst bit-to-bit skew and slowest bit, 120 ps and 700 ps
     - 28.7 ps (ingress FIFO, write pointer into the read side), 294.9 ps
     - 109.2 ps, 275.2 ps
   * - SLVT share, 32%
     - 28.23% (35,855 of 126,993)
     - 24.36%

Every clock now meets the skew limit at both corners, and only the insertion of core_clk and scan_clk at SS still misses, by 25.9 ps and 75.5 ps. The fourth tree (cts-04) therefore holds on the extracted layout, and the clock-tree row stays open on insertion alone.

Sign-off on the detailed route
------------------------------

The full sign-off could not run in the time left, so ``signoff run --only slack,electrical,ir -D layout=build/flow/5_2_detail_route`` was run on the routed database, which the ECO stage left unchanged (fill aside)::

   OPEN  ir           0 of 1 items passed, 595 s
           error run: yosys exited with 1: .../layout/final.v:137775: ERROR: Cannot add cell `\scan_enable_0_0'
           because a signal with the same name was already created at .../layout/final.v:118639.7-118639.22!
   OPEN  electrical   12 of 13 items passed, 738 s
           fail port_buffers: 33 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10],
           scan_in[11], scan_in[13], scan_in[14] and 28 more
   FAIL  slack        36 of 37 items passed, 740 s
           fail pending/*: nothing fails under the pending row bwv:slack: remove the row
   figures: period_ns=0.8138 setup_slack_ns=0.010532 hold_slack_ns=0.007098

.. list-table::
   :header-rows: 1

   * - check
     - route-04
     - route-06, detailed route
   * - slack
     - setup +5.7 ps; hold -3.1 ps at FF in functional mode and -24.9 ps in shift mode
     - 36 of 37 items pass, and the 37th is the stale pending row, now removed: setup +10.5 ps, hold +7.1 ps over both modes and all corners
   * - electrical
     - 32 pins over the 320 ps slew limit
     - every slew and capacitance item passes; ``port_buffers`` fails on 33 ports (new)
   * - ir
     - 3.72% VDD, 4.27% VSS
     - did not run: Yosys rejects the layout's netlist

The slack and slew misses of route-04 are closed by the flow's changes. Two new faults came out:

- The scan-enable tree of ``3_3`` names each buffer after the net it drives (``scan_enable_0_0`` is both). OpenROAD accepts that, but Verilog keeps instances and nets in one name space, and Yosys stops on the netlist, so sign-off's netlist checks (``ir``'s activity, and ``gatesim``) cannot run. The final stage now renames such buffers with a suffix. On route-06's final database it renamed 1,056 instances, and Yosys then read the written netlist without an error, where it had failed on the old one.
- 22 ``scan_in`` ports, read from the final database, drive their chain's first flop (SDFHx1) with no buffer. The restitch of ``4_2_scan_reorder`` disconnects every SI pin and ``scan_out`` port, removes the repeaters left without a load, the port buffers among them, and joins each chain's ends to the port nets. Later hold and slew repair put a buffer back on some ports only. This cause is read from the script, not yet confirmed by a run with a fix. A fix in the reorder reruns every stage from ``4_2``. One in the ECO stage reruns only the ECO, final and sign-off.

With the final stage's renaming, ``make 6_final.gds`` and ``signoff run --only ir`` on the final database (commit 6ecee8e, 24 minutes) ran to the end::

   OPEN  ir           0 of 2 items passed, 1430 s
           fail drop/VDD: 3.0116 % (at most 3), 21.1 mV at clkbuf_macro_u_grid3_u_ram2_u_macro (361.8, 198.45)
           fail drop/VSS: 3.6467 % (at most 3), 25.5 mV at clkbuf_macro_u_grid3_u_ram2_u_macro (361.8, 198.18)

The drop is lower than route-04's (3.72% and 4.27%) and has moved from the lane-1 weight macro to the top row beside the north-east grid macro, where the macro's clock buffer sits. It is still over 3% on both rails, so the grid change of pdn-05 is not enough on this placement. The cause at that point has not been analysed.

Sign-off on the final database
------------------------------

In the next session the rest of the sign-off command ran on route-06's final database, with the configuration of commit 98913a1 (the pending rows of electrical and ir removed): ``signoff run signoff/bwv.toml -j 4 --only`` with every check that reads the layout but ir, beside route-07's stages, in 103 minutes::

   PASS  size, placement, structure, grid, crossings, lvs, macros, parasitics, slack, corners, power,
         routing, gatesim, constrained, exceptions, sdc, drc (173 of 861 windows)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 33 ports meet logic with no buffer or pad between: scan_in[0], ... and 28 more
   FAIL  clocks       17 of 19 items passed
           fail slew/func/TT: 111.91 ps (at most 60), u_result/u_fifo/u_read/read_binary[2]$_SDFFE_PP0P_/CLK; 1 of 19101 pins over
           fail slew/shift/TT: 111.91 ps (at most 60), the same pin
   ERROR goals        1 of 2 items passed
           error bench_checked_res_per_us: this run measured no figure bench_checked_res_per_us
   figures: die_area_um2=80706 cell_area_um2=17723 wire_length_um=1.1108e+06 power_mw=165.98
            setup_slack_ns=0.010532 hold_slack_ns=0.007098
   SIGNOFF FAIL bwv (not signed off): 17 passed; failed: clocks, electrical, goals

- ``goals`` errs only because ``--only`` left out the bench, which measures its figure.
- ``electrical`` is the scan port fault above, fixed in the flow since (commit dbe8c9a).
- ``clocks`` is new: the tree builder hung one flop on a third-level net of the fh_clk tree, about 100 um of wire from its driver. The ECO stage now moves such flops one level down (eco-07).

``make views reports`` with the scripts of commit 98913a1 on the same final database (build folder of its own, 49 minutes) ended with status 0: every view was written and read back, the Liberty models of both corners passed their read-back, and every hand-off report finished. From ``reports/handoff/summary.txt`` and the reports:

.. list-table::
   :header-rows: 1

   * - report, slow corner, functional mode
     - route-06
   * - setup, hold
     - +10.5 ps, +28.3 ps (fast corner and shift mode: all pass)
   * - tightest port budgets, setup
     - capture outputs +31.6 ps, capture inputs +91.9 ps, fronthaul inputs +689.4 ps
   * - paths at the macros (typical-only views, estimates)
     - setup +59.2 ps into ``u_grid2/u_ram1``, hold +72.9 ps
   * - Gray buses, worst skew and slowest bit
     - 28.7 ps and 294.9 ps (ingress FIFO write pointer), all 8 buses pass at both corners
   * - clock trees
     - core_clk insertion 375.9 ps (missed), scan_clk 425.5 ps (missed); every skew passes

Not run or not checked
----------------------

- ``make signoff`` started the sign-off command, the views, reports and simulations at 18:27, 6 h 53 min after the start, and they were stopped after four minutes, because they could not end within the time left. So route-06 has no sign-off verdict of ``make signoff`` and no ``--record``, and the new tail of ``make signoff`` has still not run on the real target. The sign-off checks and the views and reports above were run later, separately, on its final database. The GDS, the final database and every stage before them are saved in the run's build folder.
- The ECO stage ran at fourteen threads (peak 4.9 GB), but it routed nothing, so its routing memory at fourteen threads is still unknown.
- The clock and Gray figures above are the project's own checks. Of the sign-off command only slack, electrical and ir were run, on the detailed route's database (ir could not run there), and ir again on the final database.
- Where the router's 40 GB goes was not traced, so whether the design could route in less is open.
- The eight-thread run was stopped, not finished, so its time for the whole stage is a projection from route-04's iterations.
