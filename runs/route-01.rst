route-01: first clock tree and routing
======================================

The first full pass took place-03 (commit f175a31) on through the project's own stages, with the scripts of commit cac44ed and the fixes noted below: ``make cts`` and ``make route`` with eight threads, detailed routing with six. The RTL of this run is older than the frozen RTL (syn-02), and the scan-enable bound in its SDC is 800 ps, not the 700 ps that the specification allows and that the committed SDC now sets.

Clock tree and hold repair (4_1)
--------------------------------

The tree builder ran with BUFx12f at the root and BUFx8 and BUFx12f below, clustering, level balancing and its own net repair, and clock wires estimated on M5. The macro clock pins were taken off for the build and hung on the leaf net of their nearest register afterwards. The SDC was then read again, so that the port budgets refer to the mean register arrival, and setup and hold were repaired at both corners.

From ``4_1_cts.log``::

   [INFO CTS-0018]     Created 1222 clock buffers.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 8.
   worst slack max -79.85            (after the tree, before repair)
   worst slack min -61.22
       final |  0 | 101 |  2 |  1 |  1 | +0.0% |  5.299 |  0.0 |  0.0 |  0 | u_cmp/u_accumulator/running_sum\[22\]...
   [INFO RSZ-0046] Found 7695 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3750 hold buffers.
   Design area 44603 um^2 57% utilization.

``make stage-report STAGE=4_1_cts`` (propagated clocks, placement estimate)::

   worst slack max 4.72
   worst slack min 5.52
   REPORT placed cells 134710 (core cells only: no macro, tap, fill or decap), area 18237 um2, SLVT 26.9%

The worst hold misses before repair were the fakeram write data inputs, which need 50 ps at every corner. Of the 8,735 hold buffers in the saved database, though, only 221 drive macro write data, and 7,161 pad scan shift paths against the tree's skew (counted in route-02). The project's own checks on this database (placement estimate, the mode's clock wire resistance) gave:

.. list-table::
   :header-rows: 1

   * - domain
     - insertion, slow (ps)
     - skew, slow (ps)
     - limits (ps)
   * - core_clk (12,653 sinks with 21 macros)
     - 638.3
     - 199.0
     - 350, 80
   * - fh_clk (3,848 sinks)
     - 390.1
     - 82.8
     - 350, 80
   * - lane0_clk, lane1_clk (1,308 sinks each)
     - 268.8, 251.7
     - 26.8, 25.8
     - 350, 80
   * - scan_clk in shift mode (19,117 sinks)
     - 728.6
     - 328.0
     - 350, 80

The Gray buses pass (slowest bit 243.3 ps, worst bus skew 118.9 ps on the result FIFO's read pointer, close to its 120 ps limit) and so does the SLVT share (26.9%). The clock tree misses DR5 and DR14: runs/cts-02 traces why and what the next tree must do.

.. image:: route-01-cts.png

Global route and repair (5_1)
-----------------------------

Global routing on M2 to M7 finished without overflow, so no congestion report was written. With global-route parasitics the design read WNS -51.5 ps and hold -33.6 ps; repair met setup (+5.3 ps) and added 342 hold buffers, but after legalization and the incremental reroute the stage ended at WNS -28.7 ps, TNS -698 ps and hold -15.9 ps, which the ECO stage is meant to take up::

   worst slack max -28.74
   worst slack min -15.90
   tns max -698.20
   Design area 44647 um^2 57% utilization.

The congestion map (``make congestion-map STAGE=5_1_global_route``, the worse direction of each gcell, blue below half, green to yellow to red at full capacity) shows the grid macros in orange and red: over them only M5 to M7 are free, and the bank crossings take most of that. Averaged over 20 um columns, M6 is used to 50 to 55% of its capacity over the banks, as DR4 expected, and the horizontal layers to at most 81% in the outer macro columns. No gcell is over capacity.

.. image:: route-01-congestion.png

The scan chains survive the clock tree and both repairs: ``make scan-sim SCAN_DATABASE=build/flow/5_1_global_route.odb`` traced the 32 chains through the added buffers and shifted random bits through each of them in shift mode (``PASS all 32 chains shift``, 1,298 cycles of scan_clk).

Detailed route (5_2)
--------------------

The first attempt stopped at once: this OpenROAD refuses ``-bottom_routing_layer``, and the stage now takes its layers from the platform's settings. The second, with ten threads, grew to 45 GB during its first iteration (40.8 GB at 90%, with 22,205 violations) and the machine stopped it. The third runs with six threads and at most 12 iterations.

The third attempt finished its first iteration after 54 minutes at 42 GB, with 38,100 violations::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    248      0    176      0     19      0      5      0
   EOL                  0      0   2038      0    257      0    128      0     11      0      3      0      0
   Metal Spacing       77      0    842      0    417      0    417      0    121      0   4666      0      4
   Recheck             42      0   5856      0   3457      0   1117      0    128      0     33      0      0
   Short                0      2   3443    105    606      0    299     26     34     12    223      0      0
   eolKeepOut           0      0  11349      0   1074      0    647      0    124      0     82      0     12
   Total wire length = 1129775 um.
   Total number of vias = 1371640.

Most of them are on M2, where the pins, the follow-pin rails and the first routing layer meet, and 4,666 are M6 spacing faults. M6 is the one west-east layer over the banks, and it also holds a landing of every M2-to-M9 supply stack, one every 5.4 um along each strap. The M6 faults are the first thing to read in the next run's DRC report, with the strap pitch as the likely cause.

The second iteration reached 10% in 5.5 minutes, so the twelve iterations would have taken about ten more hours on six threads. We stopped the router there, and route-01 ends without a routed database. No DRC report was written, because the first report falls due at the fourth iteration.

Not run in route-01: the rest of detailed routing, the ECO stage, fill, the GDS, the hand-off views, extraction, and the sign-off checks that need them (routing, antenna, parasitics, corners, slack, clocks, electrical, power, ir, drc, lvs). The final stage and the GDS merge were tried on a copy of the clock-tree database, and the merge wrote a GDS. That only shows that the scripts run.

What the next full pass needs, from this run:

* The clock tree as planned (runs/cts-02).
* Fewer supply stacks through M3 to M7. Every M9 strap drops a one-cut stack onto every rail of its net, one every 5.4 um along each strap, and those landings are where the M6 faults sit. The grid holds 252,721 via shapes on the two supply nets. A trial on place-04's stitched database that only widened the M9 pitch to 10.8 um failed pdngen's connectivity check, with 1,001 unconnected M1 shapes on VDD in the short rows between stacked macros. Those rows need straps of their own before the core's pitch can grow.
* A router run that fits the machine: about 40 GB with six threads, so either fewer violations from the first iteration or a larger machine.
