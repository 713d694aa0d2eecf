cts-04: SLVT clock buffers, muxes at their pins and two-buffer macro copies
=========================================================================

route-04 read core_clk at 505.5 ps insertion and 89.9 ps skew at SS, extracted, and ``scan_clk`` at 546.4 ps and 105.1 ps. Every tree so far used LVT buffers, so this run changed the clock cells and where the tree starts, and kept the tree builder's own clustering. All figures are on route-04's placed database (``3_3_detail_place.odb``) with the placement estimate of ``make check-clocks`` (clock wires on M5), at four threads. Each idea was first judged on the tree alone. The chosen one then ran as the full stage ``4_1_cts`` with its repair, and ``flow/shift_balance.tcl`` ran on that result (``FLOW_SHIFT_INPUT=4_1_cts``). Nothing was routed.

Cause and fix
-------------

The path to route-04's latest core sink, at SS on the placement estimate, in ps:

.. list-table::
   :header-rows: 1

   * - step
     - route-04 (``u_grid3/u_ram3``)
     - cts-04 (``u_cmp/u_table``)
   * - port wire to the mux input
     - 71.5 (mux at the die centre, 100 um away)
     - 3.4 (mux beside the pin)
   * - mux ``AO21x2``
     - 54.5
     - 61.3 (drives 33 um to the first trunk buffer)
   * - trunk to the core centre
     - 84.1 (three delay buffers and ``clkbuf_regs_0``, 17 ps each)
     - 86.7 (``delaybuf_14``, ``delaybuf_15``, ``clkbuf_regs_0``, over 100 um)
   * - tree levels below the centre
     - 229.3, seven BUFx12f (LVT) levels of 23 to 32 ps and 5 to 11 ps of wire each
     - 187.9, seven BUFx12f (SLVT) levels of 19 to 26 ps and 3 to 9 ps of wire each
   * - macro copy
     - 84.6 (BUFx8 at the pin, fed from the leaf input 150 um away: 25.0 of wire, 59.6 of cell)
     - 48.6 (BUFx12f beside the feed driver, 19.4, then BUFx12f at the pin, 2.8 and 24.4)
   * - sink pin
     - 2.8
     - 2.9
   * - total
     - 526.8
     - 390.8

Four changes account for the 136 ps:

- SLVT clock buffers. A loaded SLVT BUFx12f stage takes 16 to 28 ps at SS, against 23 to 32 ps for the LVT one (trial t1: 465.8 ps).
- The core and fh muxes beside their pins, held LOCKED through the tree build as the lane muxes already were. The port wire was driven by the port's BUFx2 and the mux saw 146 ps of slew (trial t2: 422.2 ps).
- The macro copy's feed chosen by measured arrival. Each copy is tried on the leaf input and the three levels above it, and keeps the level whose macro arrival at SS lies nearest the middle of the register arrivals (trial t7: 422.1 ps, 65.3 ps skew).
- A second buffer at the head of each copy. With the 70 to 200 um wire to the macro hung on the feed net, the registers of the same net came up to 23 ps later (``clkbuf_4_10_0`` input at 306.9 ps against 283.5 ps without it). The head buffer beside the feed driver takes that wire off the net (trial t10: 394.4 ps, 36.9 ps skew).

Trials
------

Each trial is the tree without repair, measured with ``clock_tree_report.tcl`` in functional mode; insertion and skew in ps.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk SS
     - core_clk FF
     - fh_clk SS
   * - route-04
     - stage ``4_1_cts`` of route-04
     - 526.8, 87.6
     - 322.0, 58.5
     - 370.7, 65.5
   * - t1
     - SLVT buffers (BUFx12f root, BUFx8 and BUFx12f)
     - 465.8, 67.8
     - 301.4, 52.8
     - 368.1, 80.7
   * - t2
     - t1 with all four muxes at their pins
     - 422.2, 67.8
     - 276.4, 52.8
     - 341.9, 80.7
   * - t3
     - t2 with the macros left on the tree as sinks and SLVT clock gates (ICGx4 for the lanes, ICGx2 for the FIFO rows)
     - 430.9, 106.5
     - 284.7, 60.8
     - 329.4, 80.6
   * - t4
     - t2 with a BUFx24 (SLVT) after the core and fh muxes, and the copy feed by level
     - 522.4, 63.9
     - 357.3, 67.4
     - 388.1, 80.7
   * - t5
     - t4 with clusters of 30 sinks within 60 um
     - 513.7, 75.1
     - 349.2, 74.7
     - 353.4, 37.2
   * - t6
     - t4 with BUFx12f and BUFx16f and clusters of 40 within 80 um
     - 505.0, 73.0
     - 359.0, 82.2
     - 375.3, 68.6
   * - t7
     - t2 with the copy feed by level
     - 422.1, 65.3
     - 278.4, 54.8
     - 341.9, 80.7
   * - t8
     - t7 with clusters of 30 sinks within 60 um (282 leaves)
     - 434.7, 97.6
     - 284.2, 60.1
     - 310.3, 54.4
   * - t9
     - t7 with SLVT for core_clk and LVT for the other clocks, in two calls of the tree builder
     - failed
     - failed
     - failed
   * - t10
     - t7 with a head buffer on each copy, as kept
     - 394.4, 36.9
     - 258.6, 35.0
     - 341.9, 80.7

What did not work:

- A BUFx24 after the mux (t4 to t6) made the builder insert 43 delay buffers instead of 16 to balance the clock gate branches, and the latest register came about 100 ps later.
- Macros as sinks of the tree (t3) put them in the builder's macro and gate tree, clustered four at a time within 168 um, and the grid macros came early (skew 106.5 ps). The SLVT clock gates were not judged on their own.
- Wider clusters (t5, t6, t8) cut the leaves from 969 to between 211 and 282, but the skew rose.
- A second call of the tree builder in the same session (t9) stopped with ``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023``, so fh_clk and the lane clocks could not keep LVT buffers while core_clk took SLVT.
- Placing the one-buffer copy beside the feed driver, with the copy driving the wire and the macro pin's 25 fF at its far end, brought ``u_grid3/u_ram3`` to 481.8 ps. That run was stopped during its repair.

No non-default rule or upper-level layer was tried.

The full stage
--------------

``flow/cts.tcl`` as committed, run through the ORFS wrapper at four threads into ``/var/cache/bwv-build/cts-04``, then ``make check-clocks`` and ``make check-slvt`` on its database by hand, since make would rebuild the earlier stages in a new build folder. The stage no longer repairs hold, because the scan chain reorder that follows it changes most shift paths, and nine hold buffers in ten pad shift paths.

.. list-table:: insertion and skew in ps, placement estimate
   :header-rows: 1

   * - domain, corner
     - route-04 ``4_1_cts``
     - cts-04 ``4_1_cts``
   * - core_clk, SS
     - 526.8, 87.6 (miss)
     - 390.8, 36.0 (insertion miss)
   * - core_clk, FF
     - 322.0, 58.5
     - 256.2, 34.5
   * - fh_clk, SS
     - 370.7, 65.5 (insertion miss)
     - 341.2, 80.6 (skew miss by 0.6 ps)
   * - fh_clk, FF
     - 229.0, 56.6
     - 233.9, 77.6
   * - lane0_clk, lane1_clk, SS
     - 227.1, 22.2 and 218.2, 47.4
     - 199.6, 14.0 and 197.5, 15.7
   * - lane0_clk, lane1_clk, FF
     - 136.2, 18.9 and 126.6, 28.2
     - 128.3, 15.7 and 127.8, 17.3

Other figures of the stage:

- 2,530 clock buffers from the tree builder (route-04: 2,560), 30 of them delay buffers, and 42 BUFx12f for the 21 macro copies.
- Setup at SS was -65.82 ps with the tree. The repair reached +5.08 ps (136 resized, 5 buffers inserted, 4 removed, 1 cloned), and +6.74 ps after legalization, with no TNS left. route-04 had +5.21 ps after its hold repair.
- Hold at SS is -52.88 ps, left to the stage after the scan chain reorder.
- SLVT share 28.75% (36,055 of 125,398 placed standard cells), against the limit of 32%. route-04 had 24.36% of 135,820, with 9,377 hold buffers among them.
- 43,897 um2, 56% (route-04: 44,586 um2 with its hold buffers).
- The macro copies arrive at 369 to 391 ps at SS against a middle of 380.0 ps, and 14 of the 21 are fed from a level above their leaf.

Shift mode
----------

``flow/shift_balance.tcl`` now reads the database named by ``FLOW_SHIFT_INPUT`` (``4_2_scan_reorder`` by default) and writes ``4_3_shift_balance``. It measures the mean arrival of each domain's ungated registers at both corners, and each round adds the count of BUFx4f stages that makes the larger of the SS and FF differences from the core's mean smallest. A domain that needs no delay gets BUFx12f (SLVT) repeaters instead. On this tree the lanes arrive after the core, 500 ps against 463 ps, because ``scan_clk`` reaches their muxes over 200 um of wire, so the lanes got six repeaters each and the fh gate five BUFx4f::

   FLOW before core  mean  463.2 ps at SS,  278.1 ps at FF, slow earliest  449.4, latest  485.5
   FLOW before fh    mean  371.4 ps at SS,  219.1 ps at FF, slow earliest  353.0, latest  433.6
   FLOW before lane0 mean  500.2 ps at SS,  350.5 ps at FF, slow earliest  498.4, latest  505.4
   FLOW repaired core  mean  426.0 ps at SS,  261.5 ps at FF, slow earliest  412.2, latest  449.1
   FLOW repaired fh    mean  433.5 ps at SS,  257.3 ps at FF, slow earliest  414.5, latest  495.1
   FLOW repaired lane0 mean  412.1 ps at SS,  269.3 ps at FF, slow earliest  410.3, latest  415.5
   FLOW repaired lane1 mean  406.4 ps at SS,  265.2 ps at FF, slow earliest  402.4, latest  409.7
   [INFO RSZ-0032] Inserted 308 hold buffers.
   worst slack min 3.01

``make check-clocks`` in shift mode on the balanced database, in ps:

.. list-table::
   :header-rows: 1

   * - scan_clk, corner
     - route-04 ``4_2_shift_balance``
     - cts-04 ``4_3_shift_balance``
   * - SS
     - 571.8, 100.5 (miss)
     - 495.1, 98.6 (miss)
   * - FF
     - 346.1, 80.0 (skew miss)
     - 313.6, 77.9

The latest sink at SS is fh's ``u_result/u_fifo/u_read/read_binary[1]`` and the earliest a lane 1 register, so the fh tree's own spread (80.6 ps) sets most of the shift skew. The lanes end 20 ps early at SS and 6 to 8 ps late at FF, where one more stage would have made FF worse by more than it helped SS.

What is open
------------

- core_clk insertion misses the limit by 40.8 ps at SS. The mux output (65 ps, as it drives 33 um to the first trunk buffer) and the seven levels below the core centre set it. The next step is fewer levels, for example a trunk that feeds the grid channels and the centre separately, while keeping the gate branches balanced without delay buffers.
- fh_clk skew reads 80.6 ps at SS, 0.6 ps over, with its latest sink on the result FIFO read side (``read_binary[1]``) and its earliest in the output stage. route-04 read 59.0 ps on the same fh tree structure once routed. The fh tree was not changed beyond SLVT buffers and its mux.
- The hold repair moved to the stage after the scan chain reorder, which is not part of this run, so no functional hold figure is given here. Shift hold was repaired on this run's database without the reorder (308 buffers, +3.01 ps).
- The shift balance measures ungated registers only, since ``scan_en`` is held at 1. Nothing was routed, so every figure here is the placement estimate.
