route-04: the RTL of e665bcb routed, with the shift balance and the lane muxes at their pins
==========================================================================================

route-04 routes the RTL of commit e665bcb, which drops the registers that sign-off's ``rtl`` check could not pair, with the flow of commit 38540a2. It ran as ``make views`` and then the sign-off run in the kept build folder, eight threads for every stage and for the detailed router. The ECO stage was stopped in its detailed route (see below), and the final stage, the GDS, the views and the sign-off run took the detailed route's database instead. Synthesis and the stages up to the power grid were reused from an earlier build of the same inputs (the content stamps matched), so this is not a clean-checkout run.

Cause and fix
-------------

route-03 missed hold in shift mode by 123.4 ps on 208 crossing endpoints. In shift mode ``scan_clk`` reaches every domain through its clock mux, and the domains' trees differ in depth: on this database the mean arrival of the ungated registers was 561.5 ps in the core, 417.7 ps in fh and 512 to 529 ps in the lanes. A register of the fh domain therefore shifted about 140 ps before the core register that it feeds. The new stage ``4_2_shift_balance`` gives ``scan_clk`` a chain of BUFx4f buffers from its pin to the fh and lane scan gates (7, 6 and 7 buffers) and then repairs hold with the shift constraints::

   FLOW before core  mean  561.5 ps, earliest  534.2, latest  621.8
   FLOW before fh    mean  417.7 ps, earliest  397.7, latest  463.2
   FLOW repaired core  mean  512.6 ps, earliest  485.3, latest  571.8
   FLOW repaired fh    mean  505.9 ps, earliest  484.8, latest  550.2
   FLOW repaired lane0 mean  503.7 ps, earliest  501.8, latest  507.5
   FLOW repaired lane1 mean  503.1 ps, earliest  498.5, latest  506.6
   [INFO RSZ-0032] Inserted 38 hold buffers.
   worst slack min 4.87

The core mean fell as well, because the chains took the far lane gates off the ``scan_clk`` pin's own wire.

route-03 also had 645 ps of slew at the lane clock mux inputs. The first tree of this run showed why: the tree builder moves the cell that drives a clock root to the root's location, so the lane muxes ended up about 20 um from their pins whatever placement did (the core mux went to the die centre in the same way). ``flow/cts.tcl`` now places the lane muxes beside their pins and holds them LOCKED through the tree build. That first tree was stopped at global route and rebuilt.

The global-route repair now takes a slew margin of 25% and a capacitance margin of 20%, since route-03's routed slew exceeded the estimate on the scan-enable tree; it fixed 589 slew misses with 546 buffers. The ECO stage repairs slew as well.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - placement (3_3)
     - 22:17
     - setup -60.73 ps, TNS -3,894 ps (place-04 had -30.37 ps on the RTL of c8c81ce); 43,144 um2, 55%; the whole stage took 28 minutes by its log's times (place-04's took 29), so an earlier figure of 75 minutes for its repair_design, which this record gave, is not borne out by the logs
   * - clock tree and repair (4_1)
     - 23:08
     - setup +5.21 ps, hold +0.98 ps, 9,377 hold buffers; 44,586 um2, 57%
   * - shift balance (4_2)
     - 23:11
     - 20 chain buffers, 38 hold buffers, shift hold +4.87 ps (placement estimate)
   * - global route and repair (5_1)
     - 23:36
     - no overflow; setup -60.69 ps before repair, +2.59 ps after; hold +8.98 ps after 417 hold buffers; 44,753 um2, 57%
   * - detailed route (5_2)
     - 01:55
     - 0 violations after iterations of 27,331, 2,740, 1,320, 53, 5, 5 and 0; 2 h 10 min, peak 47.4 GB; 1,106,568 um of wire, 1,258,335 vias; extracted setup +5.67 ps, hold -3.09 ps
   * - ECO (5_3)
     - stopped at 02:54
     - 2 slew misses (3 buffers) and 4 hold endpoints (4 buffers), so the ECO's edit path ran for the first time; its detailed route left 455 violations after the first iteration (36 min, 46.5 GB) and was stopped 8 min into the second
   * - final, GDS and views (6_final)
     - 03:02
     - from the detailed route's database (``FLOW_FINAL_FROM=5_2_detail_route``), without the ECO's 7 cells; 213,144 filler cells

The global route's usage over capacity per gcell (``make congestion-map STAGE=5_1_global_route``) is in ``route-04-congestion.png``. It matches route-03's: the busiest gcells are over the grid macros, where only M5 to M7 are free, and none overflows.

The ECO stage
-------------

This was the first run in which the ECO stage had something to change. It inserted 3 buffers on 2 nets for slew and 4 hold buffers, legalized them with every other cell locked, destroyed the wires of the nets on the 7 cells and routed again. The wire length hardly moved (1,106,581 um against 1,106,568 um), yet the detailed router's first iteration walked the whole die in 36 minutes and left 455 violations, and its second iteration was 20% through after 8 minutes. At that rate the stage would have taken well over an hour, which the session did not have, so it was stopped and the run went on from the detailed route's database. Its extracted misses (hold -3.09 ps and the two slew misses) therefore stand in this run's sign-off. The cause of the 455 violations was not traced.

Own checks on the final database
--------------------------------

``make own-checks`` with the extracted SPEF of the views (``build/flow/views/bwv.spef``), in ps:

.. list-table::
   :header-rows: 1

   * - domain
     - route-03 slow (insertion, skew)
     - route-04 slow
     - route-04 fast
   * - core_clk
     - 500.4, 96.1
     - 505.5, 89.9 (miss)
     - 309.5, 61.4
   * - fh_clk
     - 323.1, 37.5
     - 329.0, 59.0
     - 203.5, 51.3
   * - lane0_clk, lane1_clk
     - 260.6, 30.2 at most
     - 220.5, 20.5 and 211.8, 43.0
     - 132.0, 16.9 and 124.1, 25.1
   * - scan_clk (shift)
     - 576.2, 217.9
     - 546.4, 105.1 (miss)
     - 330.8, 82.3 (skew miss)

The Gray buses pass, with every bit under 275.2 ps (lane 1's write pointer into the core): the worst bit-to-bit skew is 116.0 ps on the ingress write pointer into the core (route-03: 117.9 ps on another bus), and the result FIFO's write pointer, which route-03's shift hold repair would have touched, reads 14.9 ps. SLVT is 24.36% of the placed standard cells (33,085 of 135,820). The four-state reset simulation passes. The layout picture of the final database is ``route-04.png``.

Sign-off
--------

``signoff run signoff/bwv.toml -j 8 --record`` on the final database, 51 minutes::

   SIGNOFF FAIL bwv (not signed off): 23 passed; failed: rtl, ir, clocks; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - route-03
     - route-04
   * - rtl
     - 3,517 registers and 4 macro inputs unpaired
     - passes; it failed only because its pending row had nothing left to cover, and the row is removed
   * - clocks
     - 6 clock pins over 60 ps at TT, worst 62.2 ps
     - passes (worst clock slew 49.5 ps); failed on its stale pending row, now removed
   * - slack, functional
     - setup +9.1 ps, hold met
     - setup +5.7 ps at SS; hold +15.2 ps at SS, +7.5 ps at TT, -3.1 ps at FF (2 endpoints, which the ECO's 4 hold buffers had covered)
   * - slack, shift
     - hold -123.4 ps at SS (208 endpoints), -83.7 ps at FF
     - hold -2.0 ps at SS (1 endpoint), -14.0 ps at TT, -24.9 ps at FF (8 endpoints), worst on the ingress write pointer into its core synchronizer
   * - electrical
     - 266 pins over 320 ps at SS, worst 645 ps at a lane clock mux
     - 32 pins at SS, worst 481 ps on the ``scan_mode`` net to the muxes and reset synchronizers, 19 SE pins up to 338 ps
   * - ir
     - 2.51% VDD, 2.58% VSS
     - 3.72% VDD, 4.27% VSS, at the row ends beside the west lane-1 weight macro (175.4, 40.2 um)

Everything else passed: design, bench (1,474.4 checked REs per microsecond), coverage (99.5% of lines, 98.6% of branches), mutants (93.3%, control 100%), equiv, crossings, lvs, grid, parasitics, corners, macros, power (162.7 mW), gatesim, routing (0 violations), drc (0 judged markers, 43,913 stock markers on the default windows), sdc, exceptions, constrained, placement, size (135,820 placed cells) and structure. The scan shift simulation passed all 32 chains on the final database, and ``make lanes`` its eight runs.

What follows from it:

- ``scan_mode`` is held by case analysis in both modes, so repair leaves it alone, and with the lane muxes at the south pins and the core and fh muxes in the north it now spans the die. It needs buffers placed by the flow (``insert_buffer``).
- The shift balance holds at SS but not at FF, as the review's case C6 predicted: the chains and the trees scale differently between the corners. The chains should be sized for both corners, and shift hold repaired again after global route (case C7).
- The drop near the lane-1 weight macro is new with this placement. The grid keeps one supply stack every 21.6 um of rail, and a row segment that ends at a macro can lie up to that far from its last stack. The grid should keep the stack nearest each segment end as well.
- The ECO stage's detailed route must be made to touch only the changed nets, or given the time it needs.
