route-03: the frozen RTL routed, from a clean checkout
======================================================

route-03 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 6bf168b, with an empty build folder, eight threads for every stage and eight for the detailed router. It took the frozen RTL from synthesis to the GDS, the hand-off views, the sign-off run and the project's own checks. Two changes against route-02 made the detailed route possible: fewer supply stacks through M3 to M7, and a global router that keeps M2 and M3 for pin access.

Cause and fix
-------------

route-01's detailed router left 38,100 violations after its first iteration, in 54 minutes and 42 GB on six threads. Three in four were on M2 (11,349 end-of-line keep-out, 5,856 recheck, 3,443 short), where the router also reaches the cell pins, and 4,666 were M6 spacing faults. The global route had put 93% of its guides above M1 on M2 and M3, with the platform's flat capacity of 0.25, while M4 to M7 stayed mostly empty. And pdngen had dropped a single-cut stack from each M2 rail to every M9 strap that it crosses, 31,584 stacks in all, each with pads on M4, M6 and M7.

- ``flow/pdn.tcl`` now keeps the stacks of every fourth strap column, all the stacks of one rail pair in 16 (so that every strap joins the rest through rails that cross the core) and the middle stack of a short rail segment: 13,293 stacks. check_power_grid and sign-off's grid check pass.
- ``flow/route_layers.tcl`` gives the global router 0.75 of M2, 0.6 of M3 and 0.1 above. On route-02's clock tree database, M2 and M3 then held 81% of the guides.

A first iteration of the detailed router on route-02's tree with both changes and three threads, stopped after 70% of that iteration, had a third fewer violations than route-01 at the same point (10,865 against 16,935). It is not kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis to the grid (2_3)
     - 16:30
     - 115,472 cells; rail stacks kept 13,293, removed 18,291
   * - placement (3_3)
     - 17:00
     - as place-04
   * - clock tree and repair (4_1)
     - 17:09
     - as route-02: setup +5.21 ps, hold +5.78 ps, 8,702 hold buffers (placement estimate)
   * - global route and repair (5_1)
     - 17:27
     - no overflow, worst gcell at 0.97 of capacity; setup -22.25 ps before repair, -1.52 ps after; hold +2.85 ps after 272 hold buffers; 44,598 um2, 57%
   * - detailed route (5_2)
     - 19:25
     - 0 violations after seven iterations, 1 h 51 min, peak 47.8 GB
   * - ECO (5_3)
     - 19:30
     - nothing to repair: setup +9.08 ps, hold +3.91 ps with the extracted SPEF
   * - fill, GDS and views
     - 19:40
     - ``6_final.odb``, ``6_final.gds``, LEF, SPEF, Liberty for each corner, netlist, SDC of both modes

The detailed router, from ``5_2_detail_route.log``::

   [INFO DRT-0199]   Number of violations = 27064.
   [INFO DRT-0267] cpu time = 03:51:28, elapsed time = 00:30:36, memory = 40508.29 (MB), peak = 42362.95 (MB)
   [INFO DRT-0199]   Number of violations = 2555.
   [INFO DRT-0199]   Number of violations = 1315.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:49:34, elapsed time = 01:51:01, memory = 37086.17 (MB), peak = 47787.72 (MB)
   Total wire length = 1113670 um.
   Total number of vias = 1252952.

.. list-table:: wire length per layer (um)
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - route-01, first iteration
     - 258,040
     - 359,182
     - 259,453
     - 71,614
     - 178,747
     - 2,736
   * - route-03, routed
     - 124,812
     - 235,127
     - 343,661
     - 173,747
     - 226,800
     - 9,520

The first iteration still left 3,155 M6 spacing faults (route-01: 4,666), which the later iterations cleared. The router's peak of 47.8 GB, in its fifth iteration, is above the machine's 47 GB of memory, and about 4 GB of swap were in use at the time.

With the extracted SPEF (``make stage-report STAGE=6_final``, slow corner for setup, both corners for hold, functional mode), the worst core_clk path ends at a grid macro's write data and the worst hold at another::

   u_grid3/u_ram1/u_macro/wd_in[32] (fakeram_256x128) 1176.16 1167.08    9.08 (MET)
   u_grid1/u_ram3/u_macro/wd_in[73] (fakeram_256x128)  329.06  332.97    3.91 (MET)
   REPORT placed cells 134624 (core cells only: no macro, tap, fill or decap), area 18232 um2, SLVT 26.4%

.. image:: route-03.png

The routed layout, coloured by unit as in route-02. The congestion map of the global route:

.. image:: route-03-congestion.png

Sign-off
--------

``signoff run signoff/bwv.toml --record`` on the routed database and GDS ended in 62 minutes::

   SIGNOFF FAIL bwv (not signed off): 15 passed; failed: routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, record; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Nine of the ten failed checks failed only because ``signoff/pending`` still listed them from the unrouted runs ("nothing fails under the pending row"): routing, antenna, power, ir, drc, lvs, corners and parasitics pass, and record wrote ``runs/signoff.csv``. Those rows are removed. The checks that miss for the design:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - sdc
     - the shift mode's budgets of the capture ports count from the scan_clk pin, 1.543 ns and 2.457 ns from the mean arrival where the tester's 2 ns applies
     - ``constraints/shift.sdc`` set its port delays with ``-clock scan_clk`` instead of from the mean arrival; fixed after this run
   * - rtl
     - 3,517 of 19,131 registers and the ce inputs of the four weight-bank macros differ
     - synthesis merged registers that equal another, so the check found no partner; the RTL that drops them (commit e665bcb) passes the check at the power grid stage and is not routed yet
   * - slack
     - functional mode met: setup +9.1 ps at SS, hold met at SS, TT and FF; shift mode misses hold by 123.4 ps at SS (208 endpoints), 94.3 ps at TT and 83.7 ps at FF
     - the misses are D inputs that cross domains, such as the first stages of the synchronizers, where scan_clk reaches the core tree about 200 ps after the fh tree; the flow repairs hold in functional mode only
   * - clocks
     - 6 of 19,110 clock pins over 60 ps of slew at TT, worst 62.2 ps
     - worst at an ingress FIFO row register behind its row clock gate; not traced further
   * - electrical
     - 266 pins over the 320 ps slew limit at SS (2 at TT and FF), worst 645 ps at the lane clock mux inputs; scan_clk has no buffer after its port
     - the lane clock muxes are fed unbuffered from the south pins, and the scan-enable tree's SE pins reach 404 ps with routed wires; the ECO stage repairs timing only

The main figures: power 162.8 mW on the workload at the typical corner, static drop 2.51% on VDD and 2.58% on VSS (limit 3%), wire length 1,113,670 um, synthesized cells 115,451 (107,270 without buffers and ties), die 80,706 um2. The drc check ran the kit's deck on 173 of the die's 861 windows, as it does by default, found no marker that it judges and set aside 43,707 markers in the 16 rules that stock blocks also break; lvs traced the GDS's metal to the cell pins, since the kit has no LVS deck, and found no open or short. gatesim passed all runs on both netlists from three random starts and from all ones, coverage read 99.5% of lines and 98.6% of branches, and the mutants 28 of 30 and 20 of 20.

The project's own checks on the same database, with the view SPEF (``make own-checks``):

.. list-table:: insertion and skew in ps
   :header-rows: 1

   * - domain
     - slow corner
     - fast corner
   * - core_clk
     - 500.4, 96.1 (miss)
     - 304.6, 67.6
   * - fh_clk
     - 323.1, 37.5
     - 194.9, 33.8
   * - lane0_clk
     - 260.6, 30.2
     - 156.4, 24.3
   * - lane1_clk
     - 227.0, 13.0
     - 135.2, 12.7
   * - scan_clk (shift)
     - 576.2, 217.9 (miss)
     - 341.3, 150.4 (skew misses)

The Gray buses pass, with a worst bit-to-bit skew of 117.9 ps (the result FIFO's read pointer into the fh domain) and a slowest bit of 245.1 ps, and so does the SLVT share (26.40% of 134,647 placed standard cells).

Not done in this run: the ECO stage found nothing to repair, so its editing path has still never run. The views were written but not compared with any consumer, and the Liberty views were written from the SDC with its port driving cells, which adds the driver's delay to every input arc.

The simulations in the same run: the scan shift simulation passed all 32 chains on the routed database (1,298 shift cycles), and the four-state reset simulation passed on the synthesized netlist (no control output unknown after 50 ns). ``make lanes`` passed its eight runs. ``make signoff`` took 4 h 29 min in all and returned an error, as it must while any check fails.

After the shift constraints were fixed (commit fce0f61), ``signoff run --only sdc,slack,clocks,electrical,antenna`` on the same database gave::

   PASS  sdc          26 of 26 items passed
   SIGNOFF PARTIAL bwv (not signed off): 1 passed; open: slack, clocks, electrical; not applicable: antenna

so every remaining miss of this layout stands in ``signoff/pending``, except the rtl check's, which the RTL of commit e665bcb answers and which needs its own routed run.
