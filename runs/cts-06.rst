cts-06: the clock tree judged at global route, and the scan_clk crossing
=========================================================================

cts-05 judged its trees on the placement estimate, which takes every clock wire at M5's RC and read 5 to 62 ps above route-09's extracted figures. That error was as large as the gap left to the specification's 350 ps, so this time every trial ran on through global route and was judged on the global route's own parasitics, which give each wire its layer's RC. Four trials changed the ``scan_clk`` crossing, the core's entry in shift mode and the gate heads of tree C. The best of them, xd, reads core_clk 331.0 ps and ``scan_clk`` 368.5 ps at SS on that estimate, against 405.2 ps and 478.7 ps for route-09 on the same estimate, and it is now the flow's clock tree stage. Run route-10, the clean rebuild of that flow at eight threads, read the same figures at its own global route within 1.1 ps (core_clk 331.0 ps, ``scan_clk`` 368.3 ps) and then routed it.

Every trial copied route-09's rebuilt build folder up to ``3_3_detail_place.odb`` (route-10's clean rebuild produced the same file, SHA-256 ``bb0b0a80...``), ran ``make .../5_1_global_route.odb FLOW_THREADS=4`` in a folder of its own, and then ``make check-clocks``, ``check-gray``, ``check-slvt`` and ``clock-paths`` on ``5_1_route_func.odb`` with the SPEF that the global route stage writes (``5_1_route_func_slow.spef``; the fast file is byte for byte the same). Four trials ran side by side at four threads each. One took 41 to 42 minutes.

The global route's estimate
---------------------------

``make check-clocks`` on three of route-09's databases, in ps: after shift balance on the placement estimate, after the functional global route on its SPEF, and the final database with the extracted SPEF of the views. Each cell gives the error against the extracted figure for the latest sink and the earliest sink of each domain.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - extracted, latest and earliest
     - placement estimate, error
     - global route, error
   * - core_clk, SS
     - 369.6, 323.6
     - +24.7, +33.8
     - +35.6, +41.2
   * - core_clk, FF
     - 260.8, 206.4
     - -2.2, +17.2
     - +11.0, +21.7
   * - fh_clk, SS
     - 285.1, 230.6
     - +56.7, +30.5
     - +40.9, +33.8
   * - fh_clk, FF
     - 194.1, 141.0
     - +40.1, +15.3
     - +22.5, +15.9
   * - lane0_clk, SS
     - 196.0, 179.5
     - +5.2, +7.9
     - +9.8, +10.0
   * - lane0_clk, FF
     - 125.3, 109.1
     - +2.7, +4.7
     - +5.6, +6.0
   * - lane1_clk, SS
     - 191.4, 177.2
     - +6.1, +7.1
     - +8.8, +11.5
   * - lane1_clk, FF
     - 124.9, 107.8
     - +3.0, +4.0
     - +5.0, +6.7
   * - ``scan_clk`` (shift), SS
     - 428.8, 363.7
     - +62.4, +29.5
     - +49.9, +25.4
   * - ``scan_clk`` (shift), FF
     - 283.1, 217.3
     - +28.6, +16.5
     - +14.0, +20.1

The global route's estimate is not closer. It lies above the extraction in every domain at both corners, by 5 to 50 ps, and above the placement estimate for core_clk and the lanes. It does give each clock a steadier error between its latest and earliest sink than the placement estimate does, and it sees the layers that a change moves wires to, which the placement estimate cannot. We therefore judged each trial by its global route figure less route-09's error for the same clock and sink. That assumes the new tree's wires are routed like route-09's, which route-10 checks.

The trials
----------

All four keep tree C of cts-05 and change these parts of it:

- **T2.** Every group of core gates gets a BUFx24 head on its feed and a BUFx12f at the group, a single gate too. Before, a single gate's buffer moved beside its feed and drove the wire to the gate (151.7 um and 112 ps of slew for the lane 1 gate).
- **T1.** A head no longer stands beside its feed's driver, where the core centre's BUFx24 and the result FIFO's heads stood in adjacent rows. xa to xc placed each head a quarter of the way from the driver to its group. xd places it 5 um from the driver towards its group, and further out in 4 um steps until no other head stands within 4 um.
- **T3.** Clock buffers within 2 um of route-09's worst VSS point (208.8, 65.3) um move 4 um north. Two moved in every trial.
- **The crossing.** The shift balance builds the lanes' crossing from the ``scan_clk`` root to each lane mux with BUFx24 SLVT repeaters, evenly spaced, in place of a BUFx12f every 50 um: one in xa, two in xb to xd.
- **The core's entry.** In xc and xd the core's scan gate stays on the ``scan_clk`` port net, beside the pin, and the root BUFx24 drives only the other three domains' gates.

.. list-table:: global route estimate, SS, insertion and skew in ps
   :header-rows: 1

   * - clock
     - route-09
     - xa
     - xb
     - xc
     - xd
   * - core_clk
     - 405.2, 40.4
     - 359.4, 69.0
     - 359.4, 69.0
     - 359.4, 69.1
     - 331.0, 46.4
   * - fh_clk
     - 326.0, 61.6
     - 302.4, 33.9
     - 301.9, 33.4
     - 301.9, 33.4
     - 301.5, 36.1
   * - lane0_clk, lane1_clk
     - 205.8, 16.3 and 200.2, 11.5
     - 184.8, 59.9 and 187.5, 58.1
     - 184.6, 59.7 and 187.6, 58.3
     - 184.6, 59.7 and 187.3, 58.7
     - 184.9, 60.0 and 187.5, 58.2
   * - ``scan_clk`` (shift)
     - 478.7, 89.6
     - 409.9, 82.1
     - 407.1, 76.5
     - 381.9, 69.1
     - 368.5, 76.0
   * - core_clk and ``scan_clk`` at FF
     - 271.8 and 297.1
     - 257.0 and 289.1
     - 257.0 and 286.6
     - 257.0 and 269.9
     - 239.4 and 252.5

xa to xc put core_clk's skew up to 69 ps and its latest sink 28 ps later than xd. Their heads, a quarter of the way to the groups, hung that wire on the shared top nets, and the shift balance's means showed every ungated core register 32 ps later than in tree C (368.6 against 336.7 ps at SS on the placement estimate). xd's heads stand 5 um out and take none of it.

The crossing, step by step on the global route's estimate at SS (xd, lane 0, from the ``scan_clk`` pin to the lane's scan gate):

.. list-table::
   :header-rows: 1

   * - step
     - cell, wire
     - arrival at the next cell
   * - port wire, ``clkbuf_root_scan`` (BUFx24), 83.9 um
     - 27.8, 20.3
     - 59.5
   * - first BUFx24, 86.1 um
     - 33.3, 16.4
     - 109.2
   * - second BUFx24, 86.8 um
     - 31.6, 13.4
     - 154.3

In xa the single BUFx24 ended the crossing at 142.6 ps, over two spans of 128 um with 40.5 ps and 26.3 ps of wire, and xb's two at 148.3 ps. The six BUFx12f of tree C took 148 ps on the placement estimate. xd keeps two, because the lanes now arrive early in shift mode and a faster crossing only widens the skew (below).

With the core's scan gate on the port net (xc, xd), the core's shift path loses the root buffer: the port wire and the gate now reach the mux in 29.9 ps, and the core's mean arrival in shift mode fell by 24 ps (343.5 against 367.2 ps at SS on the placement estimate, xc against xb). The lanes are then the earliest shift sinks (292.5 ps), and ``scan_clk``'s latest is fh_clk's ingress FIFO row at 368.5 ps, reached through fh's root BUFx24, which drives 139.8 um of wire (35.4 ps) to the builder's first buffer.

xd's other figures at global route: every domain passes insertion and skew at FF, the Gray buses pass (worst bit-to-bit skew 17.4 ps with the launch clocks), the SLVT share is 28.26%, the scan reorder inserted 643 hold buffers (tree C 602, route-09 903), and the global route stage ended at setup +5.02 ps and hold +10.02 ps in functional mode and +10.03 ps of shift hold. It has 2,589 clock buffers, 19 of them BUFx24, and 48,676 um of clock net half perimeter.

By route-09's errors, xd's extracted figures would be about 295 ps for core_clk and about 319 ps for ``scan_clk`` at SS.

The crossing on M6 and M7
-------------------------

The plan was to put the crossing's nets on M6 and M7, which have about 60% of M5's resistance, with a layer range for those nets alone. The router has no layer range for a single net, only one for signal nets and one for non-leaf clock nets.

- Narrowing the clock range to M6-M7 and reconnecting the crossing's pins inside ``global_route -start_incremental`` and ``-end_incremental`` left the crossing on M4 and M5 (guides of xa and xd). That was the only form of it that ran in the trials, so in xa to xd the crossing lies on M4 and M5.
- Destroying each crossing net and creating it again inside the incremental route, with the clock range at M6-M7, put the five nets on M6 and M7 and nothing else (a probe on xd's placement, not part of the flow). The other non-leaf clock nets stay where the full route put them.

The probe's timing, with the crossing on M4 and M5 against M6 and M7 on the same database (a shift balance that had marked the crossing as clock, and so added a BUFx4f to each lane, see below): the lanes arrived 15.6 ps earlier on M6 and M7 (earliest shift sink 307.5 against 291.9 ps), ``scan_clk``'s latest moved from a lane register (375.3 ps) to fh's ingress FIFO row (372.9 ps), and its skew rose from 67.8 to 81.0 ps at SS. Once the core's entry is fixed the lanes are the earliest shift sinks, so a faster crossing widens the skew and does not lower the insertion. The flow therefore leaves the crossing to the router, marked as clock so that it stays on M4 and above with the tree.

The shift balance at first marked the crossing as clock when it built it. The placement estimate then gave the crossing M5's clock RC instead of the signal estimate, the balance found the lanes 26 ps early and added a BUFx4f to each, and at global route a lane register became the latest shift sink at 375.3 ps against xd's 368.5 ps. The marking moved to the global route stage, so the shift balance is xd's.

Not done
--------

- The T1 spread was judged on the estimate only. Its effect on the IR drop is measured in route-10.
- fh_clk's root wire (139.8 um from the root BUFx24 to the builder's first buffer, 35.4 ps at SS) now limits ``scan_clk``. It was not changed.
- xd ran at four threads and route-10 at eight, so their clock tree stages differ in the repair and their figures differ slightly.
