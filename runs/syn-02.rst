syn-02: synthesis and floorplan of the frozen RTL
=================================================

``make synth floorplan FLOW_BUILD=build/syn-02`` on commit c8c81ce, whose RTL is the one frozen in this release. Since syn-01 the RTL gained the squarer's input register, per-lane stale flags at three lanes, the earlier symbol start and the FIFO acknowledge clearing; the cell count moved by less than 0.5%. Synthesis took 4 min 43 s in 550 MB.

From ``synth_stat.txt`` and the floorplan stages::

   115472 3.99E+04 bwv
   Chip area for top module '\bwv': 39868.261600
     of which used for sequential elements: 5572.476000 (13.98%)
   FLOW core 397.44 x 196.56 um, taps 382.1 um2, starting utilization 53.98%
   FLOW swapped 19102 flops, 8 reset synchronizer flops kept
   FLOW starting utilization 53.98% (42170.9 um2 of 78120.8 um2)

.. list-table::
   :header-rows: 1

   * - figure
     - syn-01 (ce53b50)
     - syn-02 (c8c81ce)
   * - synthesized cells
     - 115,948
     - 115,472
   * - area with the 21 macros (um2)
     - 39,889
     - 39,868
   * - core and die (um)
     - 397.44 x 196.56, 401.76 x 200.88
     - 397.44 x 196.56, 401.76 x 200.88
   * - starting utilization after the scan swap and taps
     - 54.02%
     - 53.98%

This run stopped at the power grid; it fixes the figures of the RTL freeze. The routed run of this release, route-01, was made from commit f175a31, before the last RTL changes.
