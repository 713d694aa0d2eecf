route-07: the closing run with the new grid, the kept scan port buffers and the ECO's clock pin move
====================================================================================================

route-07 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit dbe8c9a, on the same machine as route-06. Its build folder started with route-06's synthesis, floorplan and scan swap (``1_2_yosys.v``, ``2_1_floorplan.odb``, ``2_2_scan_swap.odb``) and their content stamps, copied from route-06's build folder, because their inputs are the same (the stamps of ``synth``, ``2_1_floorplan`` and ``2_2_scan_swap`` were recomputed in the clone and compared equal). Every stage from the power grid on ran afresh.

The clone was fast-forwarded twice while ``make`` ran, each time before the stage that the change reaches:

- to commit 98913a1 at the power grid stage, which removes the pending rows of electrical and ir and changes no stage input;
- to commit 404ce3d during the detailed route, which changes ``flow/eco_repair.tcl`` (eco-07) and no input of any stage before the ECO stage. The ECO stage's content stamp is computed when ``make`` reaches it, after the detailed route.

So every stage input of the run is that of commit 404ce3d, and a clean checkout of 404ce3d builds the same stages.

What changed from route-06
--------------------------

- The power grid keeps the rail stack nearest each row-segment end that lies more than one strap pitch (5.4 um) from a kept stack (pdn-07): 16,822 stacks, 3,521 of them at segment ends, against 13,726 and 425.
- The scan reorder keeps the port buffers of ``scan_in`` and ``scan_out`` (route-06's sign-off found 33 ports without one).
- The scan-enable tree's buffers are named apart from their nets at their source in ``3_3``.
- The ECO stage moves flops off clock tree nets above the leaves (eco-07).

Stages to global route
----------------------

The machine ran other work beside these stages (the IR trials of pdn-07, sign-off on route-06's final database at four threads, and ``make views reports`` on it), so the times are longer than route-06's.

.. list-table::
   :header-rows: 1

   * - stage
     - route-07 wall time, peak memory
     - route-07 result
     - route-06 result
   * - power grid (2_3)
     - 375 s, 3.0 GB
     - 16,822 stacks kept, 3,521 at segment ends
     - 13,726, 425
   * - placement (3_1 to 3_3)
     - 197 s, 47 s and 1,099 s
     - setup -60.73 ps after detailed placement
     - -60.73 ps
   * - clock tree (4_1)
     - 658 s, 2.7 GB
     - setup +6.06 ps after repair
     - +6.06 ps
   * - scan reorder (4_2)
     - 356 s, 2.7 GB
     - 2,117 of 19,061 shift links between clock leaves, 18 repeaters removed (route-06: 82, the 64 port buffers among them); setup +5.91 ps, hold +6.59 ps
     - the same links; +5.91 ps, +6.59 ps
   * - shift balance (4_3)
     - 281 s, 2.4 GB
     - as route-06
     - 
   * - global route, functional (5_1_route_func)
     - 1,548 s, 4.5 GB
     - setup +5.14 ps, hold +3.42 ps (the flow's figures, both corners, estimated wires)
     - +5.04 ps, +10.01 ps
   * - global route, shift (5_1_global_route)
     - 184 s, 3.9 GB
     - shift hold +10.01 ps
     - +10.02 ps

Placement and the clock tree are the same as route-06's by every figure, since the grid's stacks do not block cells. Global route sees the new stacks as blockages on M3 to M7 and gives slightly different figures.

``make congestion-map STAGE=5_1_global_route`` (``route-07-congestion.png``, blue below half of a gcell's capacity through green and yellow to red at full)::

   congestion_map: 704 x 352 gcells, worst usage 0.83 of capacity, 0 gcell directions over

Of the 247,808 gcells, 80,115 read 0.75 to 0.83, about as many as the macros cover, 850 read 0.55 to 0.75 and the other 166,843 read less. In the picture the yellow blocks are the macros.

Detailed route
--------------

The detailed route ran at fourteen threads and ended with 0 violations and 0 antenna violations after 2 h 42 min of routing and 2 h 54 min for the whole stage (10,432 s, peak 48.9 GB by the stage's count, 47.7 GB by the router's). It tracked route-06 iteration for iteration. It ran faster than route-06's, although the IR trials, sign-off on route-06 and eco-07 ran beside its first two iterations.

::

   [INFO DRT-0199]   Number of violations = 27977.
   [INFO DRT-0267] cpu time = 07:29:23, elapsed time = 00:39:03, memory = 39895.52 (MB), peak = 42947.27 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:45:46, elapsed time = 02:42:16, memory = 38795.19 (MB), peak = 47733.99 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - iteration
     - route-07
     - route-06
   * - pin access
     - 7.5 min
     - 8.7 min
   * - 0
     - 27,977 violations, 39.1 min
     - 27,860, 50.1 min
   * - 1
     - 2,750, 48.9 min
     - 2,702, 71.1 min
   * - 2
     - 1,398, 24.7 min
     - 1,384, 28.3 min
   * - 3
     - 43, 12.4 min
     - 49, 15.3 min
   * - 4 to 6
     - 7, 7 and 0; 35.5, 0.7 and 0.9 min
     - 4, 4 and 0; 34.2, 9.1 and 0.6 min
   * - wire, vias
     - 1,111,425 um, 1,223,496
     - 1,110,785 um, 1,217,973

The 3,096 more rail stacks of the new grid cost the router nothing that these counts show: the violations of each iteration are within 4% of route-06's, and the wire is 0.06% longer.

ECO stage
---------

The ECO stage read the routed database with its extracted SPEF. Its first step moved the same two flops as eco-07 did on route-06's database, and neither repair session then added or resized a cell::

   FLOW ECO clock pin u_seq/u_tap_align/stage_q\[0\]\[171\]$_DFF_P_ moved from clknet_7_84_0_core_clock_regs to clknet_leaf_691_core_clock_regs, 37.746 um from that buffer
   FLOW ECO clock pin u_result/u_fifo/u_read/read_binary\[2\]$_SDFFE_PP0P_ moved from clknet_3_7_0_fh_clock_regs to clknet_leaf_85_fh_clock_regs, 32.238 um from that buffer
   FLOW ECO func added or resized 0 cells:
   FLOW ECO shift added or resized 0 cells:
   FLOW ECO round 1: 4 nets to route, 32073 held, 29466 cells kept, 0 keep-outs, DEF in 144 s
   FLOW ECO round 1 checked 6 windows in 92 s: 0 markers between a routed net and another, 0 on one routed net alone, 46 on unchanged wiring
   FLOW ECO 4 nets routed in 1 rounds
   FLOW 5_3_eco: 1732.54 s elapsed, 5109924 kB peak

This is the first closing run whose ECO stage routed anything at fourteen threads: 28.9 minutes for the whole stage, 8.7 of them routing and checking, at 5.1 GB.

.. list-table::
   :header-rows: 1

   * - the flow's figures on the new extraction, both corners
     - route-07
     - route-06 (nothing changed)
   * - functional setup, hold
     - +16.57 ps, +3.06 ps
     - +10.53 ps, +7.10 ps
   * - shift setup, hold
     - +19.72 ps, +3.06 ps
     - +21.24 ps, +7.10 ps

The final stage (40 s) and the GDS followed, and ``make signoff`` started the sign-off command with the views, reports and simulations beside it.

Sign-off
--------

``signoff run signoff/bwv.toml -j 8 --record`` on the final database, started by ``make signoff`` and run beside the views, reports, simulations and lane check, 81 minutes::

   PASS  electrical   13 of 13 items passed, 1423 s
   PASS  slack        36 of 36 items passed, 1455 s
   PASS  ir           2 of 2 items passed, 2491 s
   PASS  routing      6 of 6 items passed, 3877 s
   PASS  drc          3 of 3 items passed, 4408 s
   PASS  clocks       19 of 19 items passed, 4860 s
   SIGNOFF PASS bwv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv``. ``lock`` is not applicable because the clone stood outside the project's work folder, where the locked files are not found; ``signoff lock`` in the project's checkout passes (``LOCK PASS``, 0 of 1 locked files missing or changed), and the signoff files are the same in both.

.. list-table::
   :header-rows: 1

   * - check, limit
     - route-07
     - route-06 (sign-off's checks on its final database)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - no verdict of ``make signoff``; 17 of the layout checks passed
   * - slack: setup at SS, hold over both modes and all corners
     - +16.6 ps, +3.1 ps (FF)
     - +10.5 ps, +7.1 ps
   * - electrical: port buffers, slew at SS (320 ps)
     - every port buffered; worst 299.8 ps
     - 33 scan ports without a buffer
   * - clocks: clock slew at TT (60 ps)
     - 55.2 ps, 0 of 19,101 pins over
     - 111.9 ps, 1 pin over
   * - ir: static drop on VDD and VSS (3%)
     - 2.07% (14.5 mV) and 2.49% (17.4 mV)
     - 3.01% and 3.65%
   * - drc, routing
     - 0 judged markers on 173 of 861 windows, 0 router violations
     - the same
   * - power, bench workload at TT (estimate)
     - 166.0 mW
     - 166.0 mW

The worst IR points are a macro head buffer (VDD) and lane 0's gated-clock buffer within a span (VSS), both where pdn-07 put them on route-06's placement, and no segment end is among them.

Worst paths at sign-off, extracted::

   setup/func/SS   +16.6 ps  u_seq/fill_bundle[1]$_SDFFE_PN0P_/QN to u_seq/next_beam_q[14]$_DFFE_PP_/D
   output_setup/func/SS  +23.2 ps  u_capture/cap_out[484]$_DFF_P_/QN to cap_out[484]
   hold/func/FF    +3.1 ps   u_weight1/weights_q[63]$_DFFE_PP_/QN to u_lane1/weight_i[31]$_DFF_P_/D
   hold/shift/FF   +3.1 ps   the same path
   hold/func/SS    +27.9 ps  u_seq/grid_rd_valid$_SDFF_PN0_/QN to u_seq/next_valid_q$_SDFFE_PP0P_/SI
   setup/shift/SS  +563.5 ps lane0_rst_n to u_lane0_rst_sync/stage[0]$_DFF_P_/D

Views, reports, own checks and simulations
------------------------------------------

``make views reports`` ran beside the sign-off command and ended without a failure: every view was written and read back, and every hand-off report finished. The own checks then ran on the final database with the views' SPEF, and the simulations and the lane check beside them.

.. list-table::
   :header-rows: 1

   * - check, limit
     - route-07
     - route-06
   * - core_clk at SS, 350 ps and 80 ps
     - insertion 369.6 ps (latest at ``u_grid2/u_ram3``, a macro), skew 46.0 ps
     - 375.9 ps, 54.0 ps
   * - core_clk at FF
     - 260.8 ps, 54.4 ps
     - 267.0 ps, 58.9 ps
   * - fh_clk at SS
     - 285.1 ps, 54.5 ps
     - 281.8 ps, 52.8 ps
   * - lane clocks at SS
     - 196.0 ps, 16.5 ps at most
     - 196.3 ps, 16.0 ps at most
   * - scan_clk at SS
     - insertion 428.8 ps, skew 65.1 ps
     - 425.5 ps, 62.7 ps
   * - scan_clk at FF
     - 283.1 ps, 65.8 ps
     - 289.2 ps, 70.9 ps
   * - Gray buses, worst skew and slowest bit, 120 ps and 700 ps
     - 28.2 ps (ingress FIFO write pointer), 296.3 ps; all 8 buses at both corners
     - 28.7 ps, 294.9 ps
   * - SLVT share, 32%
     - 28.22% (35,858 of 127,069)
     - 28.23%
   * - scan shift simulation of the final netlist
     - all 32 chains shift
     - not run
   * - four-state reset simulation, lane runs
     - pass; 8 of 8
     - not run

The moved fh_clk flop is now the latest fh_clk sink (285.1 ps, one leaf level later than before) and no longer the earliest. ``make signoff`` ended with status 2 after 6 h 23 min (22,954 s, peak 48.9 GB), because the own clock check fails on the insertion of core_clk and ``scan_clk`` at SS, the open row in ``signoff/pending``. Nothing else failed.

Hand-off report excerpts
------------------------

The summary of ``make reports`` (``summary.txt``), with the two missed insertion lines:

.. code-block:: text

   timing_func_slow.rpt: PASS, 0 missed, 4 estimates
   clock_tree_func_slow.rpt: FAIL, 1 missed, 0 estimates
       FAIL core_clk, slow corner: insertion 369.6 ps (latest late arrival, at u_grid2/u_ram3/u_macro/clk), limit 350 ps
   timing_func_fast.rpt: PASS, 0 missed, 4 estimates
   clock_tree_func_fast.rpt: PASS, 0 missed, 0 estimates
   timing_shift_slow.rpt: PASS, 0 missed, 4 estimates
   clock_tree_shift_slow.rpt: FAIL, 1 missed, 0 estimates
       FAIL scan_clk, slow corner: insertion 428.8 ps (latest late arrival, at u_result/u_fifo/u_read/read_binary[2]$_SDFFE_PP0P_/CLK), limit 350 ps
   timing_shift_fast.rpt: PASS, 0 missed, 5 estimates
   clock_tree_shift_fast.rpt: PASS, 0 missed, 0 estimates
   gray_bus_slow.rpt: PASS, 0 missed, 0 estimates
   gray_summary_slow.rpt: PASS, 0 missed, 0 estimates
   gray_bus_fast.rpt: PASS, 0 missed, 0 estimates
   gray_summary_fast.rpt: PASS, 0 missed, 0 estimates

Functional mode at SS (``timing_func_slow.rpt``), worst slack and the port budgets:

.. code-block:: text

   PASS setup: worst slack 16.6, total negative 0.0, 0 endpoints violated
   PASS hold: worst slack 27.9, total negative 0.0, 0 endpoints violated
   PASS fronthaul inputs (76 ports), setup slack 666.3: ing_tkeep[1] to u_ingress/u_aligner/count[4]$_SDFF_PP0_/D (fh_clk)
   PASS fronthaul inputs (76 ports), hold slack 1025.5: ing_tdata[18] to u_ingress/u_aligner/words_q[3][18]$_DFFE_PP_/D (fh_clk)
   PASS fronthaul outputs (75 ports), setup slack 846.1: u_fh_rst_sync/stage[1]$_DFF_P_/QN to ing_tready (fh_clk)
   PASS fronthaul outputs (75 ports), hold slack 1358.5: u_result/u_output/res_tdata[30]$_SDFFCE_PP0P_/QN to res_tdata[30] (fh_clk)
   PASS tap lane 0 inputs (67 ports), setup slack 1162.8: tap0_valid to u_tap0/u_elastic_write/g_row[8].u_gate/u_cell/ENA (lane0_clk)
   PASS tap lane 0 inputs (67 ports), hold slack 1042.7: tap0_word[59] to u_tap0/word[59]$_DFF_P_/D (lane0_clk)
   PASS tap lane 1 inputs (67 ports), setup slack 1164.2: tap1_valid to u_tap1/u_elastic_write/g_row[4].u_gate/u_cell/ENA (lane1_clk)
   PASS tap lane 1 inputs (67 ports), hold slack 1044.2: tap1_word[1] to u_tap1/word[1]$_DFF_P_/D (lane1_clk)
   PASS capture inputs (544 ports), setup slack 95.1: cap_in[320] to u_capture/stage1_q[320]$_DFF_P_/D (core_clk)
   PASS capture inputs (544 ports), hold slack 426.3: cap_in[502] to u_capture/stage1_q[502]$_DFF_P_/D (core_clk)
   PASS capture outputs (544 ports), setup slack 36.8: u_capture/cap_out[484]$_DFF_P_/QN to cap_out[484] (core_clk)
   PASS capture outputs (544 ports), hold slack 573.0: u_capture/cap_out[146]$_DFF_P_/QN to cap_out[146] (core_clk)

Gray pointer buses at SS (``gray_summary_slow.rpt``):

.. code-block:: text

   bus                                                  launch      bits  skew (ps)    slowest (ps)  result
   u_ingress_fifo/u_read/u_write_gray_sync              fh_clk       5/5       28.2           294.4  PASS
   u_ingress_fifo/u_write/u_read_gray_sync              core_clk     5/5        7.4           286.5  PASS
   u_result/u_fifo/u_read/u_write_gray_sync             core_clk     6/6       14.9           290.0  PASS
   u_result/u_fifo/u_write/u_read_gray_sync             fh_clk       6/6       12.0           285.7  PASS
   u_seq/u_deskew/u_elastic_read0/u_write_gray_sync     lane0_clk    5/5        6.3           286.6  PASS
   u_tap0/u_elastic_write/u_read_gray_sync              core_clk     5/5       28.0           296.3  PASS
   u_seq/u_deskew/u_elastic_read1/u_write_gray_sync     lane1_clk    5/5       15.7           287.4  PASS
   u_tap1/u_elastic_write/u_read_gray_sync              core_clk     5/5        9.7           289.6  PASS
   8 buses; limits: skew under 120 ps, every bit under 700 ps

Sign-off again from a clean checkout of dbd301b
-----------------------------------------------

The clone of this run was fast-forwarded while it ran, so ``make signoff`` was run once more from a fresh clone of commit dbd301b, whose build folder is this run's. Every stage's content stamp, the SHA-256 of the stage's committed inputs, equalled the one that had built route-07's database, so no stage from synthesis to the GDS was rebuilt. The sign-off command, the views and hand-off reports, the own checks and the simulations all ran again, with the locked limits in place and without ``--record``, so that the ``record`` check compared the figures with those that route-07 wrote to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       FAIL core_clk, slow corner: insertion 369.6 ps (latest late arrival, at u_grid2/u_ram3/u_macro/clk), limit 350 ps
       FAIL scan_clk, slow corner: insertion 428.8 ps (latest late arrival, at u_result/u_fifo/u_read/read_binary[2]$_SDFFE_PP0P_/CLK), limit 350 ps
   PASS all 32 chains shift
   lane variants: 8 passed, 0 failed
   TOTAL 4543.60 s, 13194128 kB peak

The command read the same GDS and final database as route-07's sign-off and release runs (SHA-256 ``a09069e2...`` and ``fb632d40...``). Every figure repeated: setup +16.6 ps, hold +3.1 ps, IR drop 2.49%, power 166.0 mW. The views were written and read back again, and the own checks failed only on the two insertion figures, as in route-07. ``make signoff`` ended with status 2 after 4,544 s.

Not run or not checked
----------------------

- Sign-off's ``lock`` check was not applicable in the clone's sign-off run; the release run checked it and passed.
- DRC ran on the command's sample of 173 of the die's 861 windows.
- The first release run of the sign-off command (``--release``) on the same database was stopped before its last checks finished. It was run again from the start with the locked limits in place and gave ``SIGNOFF PASS bwv: 29 passed`` in 3,614 s (see the release note).
- The clone was fast-forwarded twice during the run (see the top of this record); no stage input changed except the ECO stage's, before that stage ran. The sign-off from a clean checkout of dbd301b (above) found every stage's inputs equal to those that built the database.
