route-02: clock tree of the frozen RTL
======================================

route-02 continues place-04, the frozen RTL with the committed constraints, with the clock tree stage of commit 36f1d5a: each macro now gets its own copy of its leaf clock buffer at its clock pin (runs/cts-02). It ran ``make`` of ``5_1_global_route.odb`` in ``build/place-04`` with six threads, to judge the tree and the global route before any more detailed routing.

Clock tree and hold repair (4_1)
--------------------------------

From ``4_1_cts.log``::

   worst slack max -92.78            (after the tree, before repair)
   worst slack min -24.85
       final |  2 | 150 | 28 |  0 | 10 | +0.0% |  5.162 |  0.0 |  0.0 |  0 | u_lane0/use_pipe\[1\]$_DFF_P_/D
   [INFO RSZ-0046] Found 7731 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8702 hold buffers.
   Design area 44575 um^2 57% utilization.

``make stage-report`` and the project's own checks (placement estimate, slow corner)::

   worst slack max 5.21
   worst slack min 5.78
   REPORT placed cells 134334 (core cells only: no macro, tap, fill or decap), area 18209 um2, SLVT 26.4%

.. list-table::
   :header-rows: 1

   * - domain
     - route-01 insertion, skew (ps)
     - route-02 insertion, skew (ps)
   * - core_clk
     - 638.3, 199.0
     - 590.2, 164.5
   * - fh_clk
     - 390.1, 82.8
     - 409.1, 86.7
   * - lane0_clk
     - 268.8, 26.8
     - 273.1, 32.6
   * - lane1_clk
     - 251.7, 25.8
     - 243.1, 17.7
   * - scan_clk (shift)
     - 728.6, 328.0
     - 680.0, 263.0

The macro buffers take 48 ps off the core insertion and 35 ps off its skew, as the trials promised, and the limits (350 ps and 80 ps) are still far off for core_clk, fh_clk and scan_clk. The Gray buses pass (slowest bit 242.7 ps, worst bus skew 114.6 ps) and so does the SLVT share (26.44%). Hold repair reported 8,702 inserted buffers, where route-01's log reported 3,750. The two logs count differently, though: route-01's database holds 8,735 cells named ``hold*``, and route-02's holds 8,322. A count of what those cells drive (``build/diag``, not kept)::

   route-01 (4_1)  8735 hold buffers: scan input 7161, macro write data 221, other cell pins 177, another hold buffer 1408
   route-02 (4_1)  8322 hold buffers: scan input 7432, macro write data 3, other cell pins 119, another hold buffer 846

So nine in ten pad the shift paths from one flop to its neighbour's scan input against the tree's skew of 165 to 200 ps. With its own buffer at the clock pin each macro is clocked as early as its registers, and its write data needs almost none. A tree within the 80 ps skew target should remove most of the rest.

.. image:: route-02-cts.png

Global route and repair (5_1)
-----------------------------

Global routing finished without overflow. With global-route parasitics the design read WNS -47.3 ps and hold -3.5 ps. Repair and the incremental reroute left one setup endpoint 7.9 ps short, which is the ECO stage's job. Hold ended at +4.6 ps after 276 more hold buffers::

   worst slack max -47.29            (before repair)
   worst slack min -3.52
   [INFO RSZ-0032] Inserted 276 hold buffers.
   worst slack max -7.89
   worst slack min 4.59
   tns max -7.89
   Design area 44604 um^2 57% utilization.

The congestion map matches route-01's: M6 at up to 55% of its capacity over the banks, the horizontal layers at up to 81% in the outer macro columns, and no gcell over capacity.

.. image:: route-02-congestion.png

Against route-01 at the same stage, WNS went from -28.7 to -7.9 ps and hold from -15.9 to +4.6 ps. Detailed routing was not started, because route-01's router needed about 54 minutes and 42 GB for its first iteration alone.

On this database signoff's grid and placement checks pass (``--only grid,placement -D layout=build/place-04/5_1_global_route``): the supply pins of the cells that repair added are now tied at each stage.
