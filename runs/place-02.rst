place-02: registered FIFO read and a scan-enable tree
=====================================================

The flow ran from synthesis on commit 8c973da (``make place FLOW_BUILD=build/place-02 FLOW_THREADS=6``), with the two fixes that place-01 called for: ``bwv_async_fifo`` registers the row it hands out, so the fh-to-core crossing ends at a register, and placement repair bounds fanout at 32, so the scan enable gets a buffer tree. Floorplan and scan figures are as in place-01 (32 chains of 480 to 641 flops, 19,002 scan flops, floorplan check passed).

From ``3_3_detail_place.log``::

   [INFO RSZ-0038] Inserted 4212 buffers in 1376 nets.
   [INFO RSZ-0094] Found 13731 endpoints with setup violations.
          0* | ... | -394.525 |    -7960.7 | -1620656.9 |  13731 | u_writer/grid_wr_row[1]
       final | ... |  -56.800 |     -803.0 |   -46797.8 |   2787 | u_cmp/u_accumulator/write_back_row[0]
   worst slack max -63.11
   tns max -51518.07
   Design area 43095 um^2 55% utilization.

Worst endpoint of each clock, from a report on the saved database (slow corner, ideal clocks, placement parasitics)::

   CLOCK core_clk   u_cmp/u_squarer/saved[17]/D                       -63.11
                    u_weight1/cache_q[1][219]/SE                      -55.41
   CLOCK fh_clk     u_ingress_fifo/u_write/g_row[6].row_data[89]/SE   -22.10
   CLOCK lane0_clk  u_tap0/u_elastic_write/g_row[5].row_data[57]/SE     2.22
   CLOCK lane1_clk  u_tap1/u_elastic_write/g_row[6].row_data[37]/SE   -56.47

.. image:: place-02.png

.. list-table::
   :header-rows: 1

   * - figure
     - place-01
     - place-02
   * - WNS (ps)
     - -139.9
     - -63.1
   * - TNS (ns)
     - -849.7
     - -51.5
   * - failing endpoints after repair
     - 11,172
     - 2,787
   * - hold before the tree (ps)
     - -10
     - -10
   * - placed cells without taps
     - 121,810
     - 120,481
   * - SLVT share of placed cells
     - 29.7%
     - 29.1%
   * - area
     - 43,369 um2, 56%
     - 43,095 um2, 55%

Diagnosis:

* The worst data path runs from a lane's error register into the comparator's first squarer stage: 215 ps to leave the lane (a QN flop and an inverter driving six loads, then the wire to the comparator) and 608 ps of squarer logic. The error register should be duplicated for the comparator, or the first squarer stage cut shorter.
* The scan enable still misses the 600 ps functional-mode bound by up to 56 ps at the far ends of its tree. Either the tree gets built with larger buffers from the pin, or the bound is raised with a reason: the scan enable is static in functional mode.

The placed bar of -41 ps is still missed by 22 ps. Not run: clock tree, global route, DRC.
