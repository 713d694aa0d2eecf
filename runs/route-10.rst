route-10: the planned clock tree routed from a clean checkout (release 1.1)
==========================================================================

route-10 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 18f5eea, in an empty build folder, on a machine of 15 cores and 48 GiB, with the locked limits beside the checkout. No stage was copied from another build. The clock tree, shift balance and global route stages are those of run cts-06 (trial xd); RTL, constraints, floorplan, placement and the router's settings are release 1.0.1's, and the placement came out byte for byte route-09's (``3_3_detail_place.odb``, SHA-256 ``bb0b0a80...``).

``make signoff`` ended with status 0 after 10,793 s (3 h 0 min). The sign-off command gave ``SIGNOFF PASS bwv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and every one of the project's own checks passed, the clock tree check included: core_clk reads 316.2 ps and ``scan_clk`` 342.6 ps of insertion at SS, extracted, against 350 ps. The views and their read-back, the hand-off reports, the reset and scan simulations and the lane check passed too. The block is signed off.

Against route-09
----------------

.. list-table::
   :header-rows: 1

   * - target
     - route-09
     - route-10
   * - insertion at SS, extracted: core_clk, fh_clk, lane0_clk, lane1_clk
     - 369.6 (miss), 285.1, 196.0, 191.4 ps
     - 316.2, 277.8, 174.8, 175.2 ps
   * - ``scan_clk`` insertion at SS, shift mode
     - 428.8 ps (miss)
     - 342.6 ps
   * - skew at SS: core_clk, fh_clk, lanes, ``scan_clk``
     - 46.0, 54.5, 16.5 and 14.2, 65.1 ps
     - 53.0, 29.7, 57.9 and 50.0, 67.0 ps
   * - insertion and skew at FF: core_clk, ``scan_clk``
     - 260.8 and 54.4, 283.1 and 65.8 ps
     - 229.7 and 53.4, 242.4 and 53.4 ps
   * - setup at SS, functional mode (sign-off)
     - +16.6 ps
     - +5.4 ps
   * - hold, every mode and corner (sign-off)
     - +3.1 ps
     - +5.9 ps
   * - tightest output setup (capture outputs, SS)
     - +23.2 ps
     - +23.3 ps
   * - Gray buses: worst skew, slowest bit (8 buses, SS)
     - 28.2, 296.3 ps
     - 30.9, 298.3 ps
   * - SLVT share
     - 28.22%
     - 28.25% (35,813 of 126,763 placed cells)
   * - static IR drop, VDD and VSS
     - 2.19% and 2.77%
     - 2.78% and 2.31%
   * - router violations, judged DRC markers (173 of 861 windows)
     - 0, 0
     - 0, 0
   * - total power and clock power at the bench workload (TT)
     - 166.0 mW, 21.0 mW
     - 166.0 mW, 21.0 mW
   * - bench rate, coverage, mutants
     - 1,474.4 REs/us, 99.85% and 99.23%, 30/30 and 20/20
     - the same
   * - wire, vias
     - 1,111,410 um, 1,223,496
     - 1,111,604 um, 1,222,442

Every target is met. Two figures moved the wrong way, both within their limits. The setup margin fell from +16.6 to +5.4 ps, on a path inside antenna lane 0 (``u_lane0/weight_q[22]`` to ``u_lane0/g_layer[2].u_multiplier/saved_q[7]``). The antenna lanes' gated registers are now the core's earliest sinks, and core_clk's skew rose from 46.0 to 53.0 ps. The path was not analysed further. The VDD drop rose from 2.19% to 2.78% against 3%, and its worst point is now ``clkbuf_top_core_east``, one of the planned top's BUFx24, which stands inside a span of the grid; the VSS drop fell from 2.77% to 2.31% and its worst point is the same buffer. The VSS point of route-09, at a lane 0 gated-tree buffer, no longer leads.

The clock network power at the bench workload, as the sign-off command's ``power`` check reports it, is 21.0 mW in both runs. On the final database 2,590 buffers and inverters drive clock nets, 19 of them BUFx24 (route-09: 2,623, none), beside 1,767 dummy loads (1,777), counted by an odb query outside the repository.

Stages and memory
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, peak
     - result
   * - synthesis to detailed placement
     - 781 s, at most 1.9 GB
     - as route-09
   * - clock tree (4_1)
     - 510 s, 2.7 GB
     - 2 clock buffers moved off route-09's worst VSS point
   * - scan reorder, shift balance (4_2, 4_3)
     - 199 s and 153 s
     - two BUFx24 on each lane's crossing, one BUFx12f on fh's chain
   * - global route (5_1, both modes)
     - 750 s and 99 s, 4.4 GB
     - setup +5.26 ps, hold +10.02 ps on the estimate; worst gcell 0.83 of capacity, 0 over (``route-10-congestion.png``)
   * - detailed route (5_2)
     - 4,012 s, 31,822,124 kB (30.35 GiB)
     - 0 violations, 0 antenna violations
   * - ECO (5_3)
     - 684 s, 4.7 GB
     - 1 flop clock pin moved, 2 nets routed; setup +5.45 ps, hold +5.86 ps
   * - final, GDS
     - 27 s and 19 s
     -
   * - sign-off command
     - 1,989 s, 12.2 GB in its largest process
     - SIGNOFF PASS, 28 checks

The detailed route, at fourteen threads, met 28,676, 2,777, 1,451, 54, 8, 8 and 0 violations in its iterations (route-09: 27,977, 2,750, 1,398, 43, 7, 7 and 0) and peaked at 31,076 MB by the router's count. Every stage stayed under 36 GiB. A sampler of the machine's used memory read 33.6 GB at most, with a read-only review session beside the run.

The global route judgement
--------------------------

At its own global route, route-10 read core_clk 331.0 ps and ``scan_clk`` 368.3 ps at SS (cts-06). Extracted, they read 316.2 and 342.6 ps, so the global route's estimate lay 14.8 and 25.7 ps above, less than route-09's 35.6 and 49.9 ps. cts-06 had predicted about 295 and 319 ps from route-09's errors, so the prediction was 21 and 24 ps optimistic. fh_clk read 300.4 against 277.8 ps (+22.6), and the lanes 184.9 and 187.6 against 174.8 and 175.2 ps (+10.1, +12.4). The errors shrank in the core and fh trees, where the planned top's BUFx24 drive short wires, and stayed as before in the lanes.

``scan_clk``'s latest sink is fh_clk's ingress FIFO row (342.6 ps), 7.4 ps under the limit. The lanes' crossing is routed on M4 and M5 (118.7 and 326.4 um of the 447.0 um of the crossing's nets, with the ``scan_clk`` port net; route-09's crossing used 483.0 um, 79.0 of it on M3).

Clock gates, hold and skew at FF
--------------------------------

``make gate-enables`` on the final database with the views' SPEF times all 84 clock gate enables at both corners. The worst setup at SS is +105.6 ps (a result FIFO row gate) and the worst hold at FF +90.0 ps (a tap 0 elastic buffer row gate). At FF every domain's skew is within 53.4 ps and hold passes by +5.9 ps in both modes (sign-off's ``slack`` check).

Not measured
------------

- The total routed length of the clock nets: ``report_wire_length`` stopped printing after 1,000 nets, and its file output held 1,351 of 2,687 clock nets. The crossing's length per layer is above.
- The IR drop at each new clock buffer: the sign-off check reports only the worst point of each rail, which is a planned top buffer on both.

The layout picture is ``route-10.png`` (``make stage-report STAGE=6_final``), and the global route's congestion map is ``route-10-congestion.png`` (``make congestion-map STAGE=5_1_global_route``).
