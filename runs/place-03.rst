place-03: squarer input register and a one-period scan-enable bound
===================================================================

The flow ran from synthesis on commit f175a31 (``make place FLOW_THREADS=8``) with the two fixes that place-02 called for. The squarer registers the lane errors beside itself before it squares them, so the lane-to-comparator wire and the carry-save square are in separate cycles; the comparator's sideband moves one stage later with it. The scan enable's functional-mode bound is one core period (800 ps) instead of 600 ps, with its reason in the SDC: it is static in functional mode and serves the 10 ns scan clock. Synthesis, floorplan and scan were otherwise as in place-02. Placement with detailed repair took 29 minutes.

From ``3_3_detail_place.log``::

   [INFO RSZ-0038] Inserted 4143 buffers in 1348 nets.
   [INFO RSZ-0094] Found 2650 endpoints with setup violations.
       final |  2 |  443 |  7 |  0 |  2 | +0.0% | -1.066 | -1.6 | -1.6 | 2 | u_seq/next_beam_high_q\[3\]$_DFFE_PP_/D
   worst slack max -26.84
   tns max -46.72
   Design area 43156 um^2 55% utilization.

Worst endpoint of each path group from ``make stage-report STAGE=3_3_detail_place`` (ideal clocks, placement parasitics, slow corner)::

   max_delay   u_grid1/tag_1_q[13]$_DFFE_PP_/SE               8.84 (MET)
   core_clk    u_grid3/u_ram3/u_macro/addr_in[6]             -26.84 (VIOLATED)
   fh_clk      u_ingress/u_aligner/count[4]$_SDFF_PP0_/D    747.30 (MET)
   lane0_clk   u_tap0/u_elastic_write/g_row[1].u_gate/u_cell/ENA   1154.29 (MET)
   lane1_clk   u_tap1/u_elastic_write/g_row[1].u_gate/u_cell/ENA   1148.21 (MET)

.. image:: place-03.png

.. list-table::
   :header-rows: 1

   * - figure
     - place-02
     - place-03
   * - WNS (ps)
     - -63.1
     - -26.8
   * - TNS (ns)
     - -51.5
     - -0.047
   * - failing endpoints after repair, before legalization
     - 2,787
     - 2
   * - hold before the tree, fast corner (ps)
     - -10
     - -10.5
   * - placed cells without taps
     - 120,481
     - 120,917
   * - SLVT share of placed cells
     - 29.1%
     - 29.6%
   * - area
     - 43,095 um2, 55%
     - 43,156 um2, 55%

The placed bar (core_clk no worse than -41 ps, every other clock met) is met. The squarer path is gone from the worst list, and the scan-enable tree reaches its farthest flop at 731 ps, 9 ps inside its bound.

The worst core path is now the sequencer's grid read row (``u_seq/grid_rd_row``) into the east bank's macro addresses: the register sits in the centre, one BUFx6f drives 148 fF to 32 loads across the bank crossing, and the AND3 of the read and write address select in the channel sees 478 ps of wire. The plan puts the address register in the channel beside the macro pins, and the RTL does not yet, so this path should get a channel register (one more cycle from read address to error sample, within the 11-cycle limit) if it still misses after the clock tree. Hold at the fast corner misses by 10.5 ps at the accumulator table's write data before any hold repair.

Not run at this stage: clock tree, hold repair, routing, the fast corner's setup beyond the worst endpoint per clock.
