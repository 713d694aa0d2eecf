hold-05: scan chains in tree order, hold in both modes after global route, and Gray pointer windows
===================================================================================================

route-04 inserted 9,377 hold buffers after the tree, nine in ten of them on scan shift links, and its sign-off missed hold by 3.1 ps at FF in functional mode and by up to 24.9 ps at FF in shift mode. The worst Gray pointer bus (the ingress write pointer into the core) read 116.0 ps of bit-to-bit skew against the specification's 120 ps. This run measures three changes on route-04's own databases, at four threads, with the placement estimate and with global-routed trials. Nothing was detailed-routed, and no sign-off run was made on the result.

Cause and fix
-------------

**Shift links across clock leaves.** The stitch at 3_2 orders each chain by location, before the tree exists. On route-04's tree 12,486 of the 19,061 shift links join flops of different leaf buffers or clock gates, and each such link carries the skew between two leaves into a functional hold check at core_clk (the links are timed in functional mode, where ``scan_en`` is free). The new stage ``4_2_scan_reorder`` (``flow/scan_reorder.tcl``) traces the chains as stitched, walks each domain's tree depth first from its root (a buffer's own flops in nearest-neighbour order, then its children, the nearest first) and cuts that order into the domain's chains again. Each domain keeps its chain count and ports, lengths differ by one at most, no chain ends on a synchronizer's first stage, and ``scan_chains.txt`` is written anew. Repeaters left without a load on the old links are removed. Then the stage repairs slew, setup and hold with both corners loaded::

   FLOW 19093 scan flops on 32 chains traced, 12486 shift links between clock leaves
   FLOW 82 repeaters on the old shift links removed
   FLOW 19061 shift links, 2145 of them between clock leaves
   [INFO RSZ-0046] Found 534 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 973 hold buffers.

The first version repaired only slew and hold, and setup fell to -117.9 ps: a new link hangs up to 24 fF of wire on a functional output (``u_seq/grid_rd_row[0]``, 308 ps of slew). A setup repair before the hold repair now takes it back to +6.5 ps by resizing 15 cells.

**Shift mode after global route.** The flow's shift analysis held ``scan_en`` at 1, so OpenSTA passed no clock edge through a clock gate, and no stage after the shift balance repaired shift mode. ``constraints/shift_flow.sdc`` is a flow-only copy of the shift constraints with ``scan_en`` free (and a tester budget on it), so the gated registers are timed. Sign-off still reads ``constraints/shift.sdc``. The global route stage is split into two sessions, because a new session cannot estimate parasitics from saved guides (``GRT-0008``) and one session cannot change mode and repair again (``RSZ-1008``):

- ``flow/global_route.tcl`` (``5_1_route_func``) routes, repairs functional slew, setup and hold, and writes its global route estimate as SPEF for each corner (``5_1_route_func_slow.spef``, ``5_1_route_func_fast.spef``) beside the guides.
- ``flow/global_route_shift.tcl`` (``5_1_global_route``) reads those, repairs shift hold with the flow copy and both corners, and routes the changed nets incrementally after ``read_guides``. That incremental route after ``read_guides`` was first tried on route-04's ``5_1_global_route.odb``: 4 shift hold buffers, routed and written without error.

**Gray pointer windows.** route-04's skew came from the shift hold repair, which padded four bits of the ingress write pointer to about 250 ps and left the fifth at 143.9 ps. Each pointer bit in ``constraints/func.sdc`` now has a window of 100 ps (``set_min_delay``, binding at the fast corner) to 340 ps (``set_max_delay``), both with ``-ignore_clock_latency``, in place of the 600 ps bound and the hold waiver. On route-04's extracted database these paths took at least 2.16 times as long at the slow corner as at the fast one, so at the slow corner every bit arrives between 216 ps and about 315 ps (the bound less the setup time), and a bus spreads under 100 ps. The flow copy of the shift constraints carries the same 340 ps bound, so that the shift hold repair cannot push a bit past it. The window is final in this form. A first window of 100 to 300 ps was too narrow (see below).

Hold buffers on route-04's tree
-------------------------------

The database without hold buffers came from a copy of ``flow/cts.tcl`` without its ``repair_timing -hold`` line, run on a copy of route-04's ``3_3_detail_place.odb`` (setup +5.21 ps, hold -33.30 ps after it, the same setup as route-04's 4_1). Both columns then ran the same repair (``repair_design``, setup repair with a 5 ps margin, hold repair with a 10 ps margin), the first on the chains as stitched and the second after the reorder. Figures are in ps with the placement estimate, functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - chains as stitched
     - chains in tree order
   * - shift links between clock leaves
     - 12,486 of 19,061
     - 2,145 of 19,061
   * - hold endpoints failing before repair, worst
     - 7,961, -52.4
     - 534, -53.6
   * - hold buffers inserted
     - 9,536
     - 973
   * - cells after repair
     - 134,944
     - 126,368
   * - standard cell area after repair (um2)
     - 44,600
     - 43,980
   * - setup WNS, slow
     - +5.21
     - +6.50
   * - hold WNS, slow
     - +22.44
     - +24.61
   * - hold WNS, fast
     - +5.90
     - +6.65
   * - Gray bus skew, worst (slow, ``gray_bus_report.tcl``)
     - 27.7 (read pointer into ``u_tap1``)
     - 26.0 (ingress write pointer)
   * - slowest Gray bit (slow)
     - 297.4
     - 294.6

route-04's own 4_1 had 9,377 hold buffers with the 600 ps Gray bounds. The count of the stitched column includes the new Gray floor (about 45 bits). Note that ``RSZ-0032`` printed 676 for the same repair on a first run whose window was 100 to 300 ps, which stopped with ``RSZ-0064``; the counts above are from runs that closed to the 10 ps margin. Shift mode at this stage comes before the shift balance, so both columns read the same unbalanced shift hold (-137.0 and -134.7 ps at the slow corner, -95.3 and -94.3 ps at the fast corner, with sign-off's shift constraints), and the reorder neither helps nor harms it. The scan shift simulation (``make scan-sim`` on ``4_2_scan_reorder.odb``) traced 19,093 scan flops on 32 chains, with the lengths and inversions that ``scan_chains.txt`` states, and passed all 32 chains.

Global route trial
------------------

The trial ran ``flow/global_route.tcl`` and then ``flow/global_route_shift.tcl`` on a copy of route-04's ``4_2_shift_balance.odb`` (named ``4_3_shift_balance.odb`` for the new stage order), so it has route-04's chain order. It ran twice. The first run read the first Gray window (100 to 300 ps), and its functional hold repair stopped on the lane 0 write pointer::

   [INFO RSZ-0046] Found 582 endpoints with hold violations.
       final |       0 |       1 |            0 |    +0.1% |  -8.949 | -44.324 | u_seq/u_deskew/u_elastic_read0/u_write_gray_sync/stage[0]$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The second run read the final window. Its functional session took 39 minutes at four threads (the first, on a busier machine, 76 minutes, 40 of them in ``pin_access``), and its hold repair reached +6.92 ps, short of the 10 ps margin on the ingress write pointer::

       final |       0 |       1 |            0 |    +0.1% |   6.922 |   0.000 | u_ingress_fifo/u_read/u_write_gray_sync/stage[0]$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 2.40
   worst slack min 6.86

Its shift session took 3 minutes. It found 102 endpoints under its 10 ps margin, worst -0.44 ps on ``u_lane0_locked_sync``, and closed them with 103 hold buffers. New nets there carry no wire (``EST-0027``), as the script's comment says. The final database was then read again in each mode with the functional session's SPEF. Figures in ps, global route estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - route-04, 5_1 (its sign-off, extracted)
     - trial, final window
   * - functional setup WNS, slow
     - +2.59 (+5.7)
     - +10.54 on core_clk, +6.54 on the Gray bound (+2.40 in the session before the SPEF was written and read back)
   * - functional hold WNS, slow and fast
     - +8.98 (+15.2 SS, -3.1 FF)
     - +21.81 and +5.24; the fast figure is the ingress write pointer's floor, and every other group reads +10.00 or more
   * - shift hold WNS, sign-off's constraints, slow and fast
     - not measured (-2.0 SS, -24.9 FF)
     - +25.68 and +10.01
   * - shift hold WNS, flow copy, slow and fast
     - -
     - +21.81 and +10.00 (-0.44 before the shift session)
   * - cells added in the stage
     - 962 (546 for slew, 417 hold)
     - 1,106 in the functional session (546 for slew), 103 in the shift session
   * - Gray bus skew, worst, and slowest bit (slow)
     - 116.0 and 275.2 (extracted)
     - 32.3 (result FIFO read pointer) and 310.7
   * - overflow
     - none
     - none (no congestion report written)

The Gray figures of this trial come from the current ``gray_bus_report.tcl``, which compares the arrivals at the D pins with the launch clock included (32.1 ps without it). The figures at 4_2 came from its earlier version, without the launch clock.

The ingress write pointer sits near both ends of its window: 6.5 ps from the bound at the slow corner and 5.2 ps above the floor at the fast corner. Its bits are mostly hold buffers, and such paths take about 2.8 times as long at the slow corner (about 310 ps against 110 ps here), where the wire-dominated paths that set the 2.16 take less. The window holds a bus together, as the 32.3 ps shows, but it leaves little room for routing on the most padded bus.

What failed or was not run
--------------------------

- The first reorder run lost 117.9 ps of setup (see above), and the first Gray window (100 to 300 ps) was too narrow: the hold margin of 10 ps at the fast corner put some bits at 286 ps against 275 ps (300 less the setup time), and the hold repair stopped with ``RSZ-0064``.
- The stage order 4_1 tree, 4_2 reorder, 4_3 shift balance, 5_1 global route was not run end to end. The reorder was measured on its own, and the global route trial started from route-04's ``4_2_shift_balance.odb`` (route-04's chain order), so the trial does not show the reorder's effect after global route.
- The first global route trial read the first Gray window, and its figures are not used above. The second reached only +6.92 ps of the 10 ps hold margin on the ingress write pointer (``RSZ-0064``).
- No detailed route, extraction or sign-off run was made on these databases, so none of the figures is a sign-off figure. The Gray window's reasoning rests on the corner ratio that route-04's extracted paths showed, not on a check of its own at both corners.
- Sign-off's ``constrained`` check asks that a crossing keep a bound with ``set_false_path -hold``, and the Gray bits now have a floor instead. ``signoff run signoff/bwv.toml --only sdc,constrained,exceptions`` on route-04's final database passed all three (19, 3 and 26 items), with the first window's text, which differs from the final one only in the bound's value. The other checks were not run.
