place-04: the frozen RTL with the committed constraints
=======================================================

``make place FLOW_BUILD=build/place-04 FLOW_THREADS=4`` on commit 3ae6c75: the frozen RTL of syn-02 and the committed SDC, in which the scan enable's bound is the specification's 700 ps instead of place-03's 800 ps. Nothing else differs from place-03.

From ``3_3_detail_place.log`` and ``make stage-report``::

   worst slack max -30.37
   worst slack min -9.79
   tns max -1003.53
   Design area 43176 um^2 55% utilization.
   REPORT placed cells 121146 (core cells only: no macro, tap, fill or decap), area 16810 um2, SLVT 29.0%

Worst endpoint of each path group (slow corner, ideal clocks, placement parasitics)::

   max_delay   u_capture/stage1_q[219]$_DFF_P_/SE               -23.71 (VIOLATED)
   core_clk    u_lane1/use_pipe[3]$_DFF_P_/D                     -30.37 (VIOLATED)
   fh_clk      u_ingress/u_aligner/count[4]$_SDFF_PP0_/D         742.76 (MET)
   lane0_clk   u_tap0/u_elastic_write/g_row[2].u_gate/u_cell/ENA  1152.59 (MET)
   lane1_clk   u_tap1/u_elastic_write/g_row[2].u_gate/u_cell/ENA  1151.57 (MET)

.. image:: place-04.png

.. list-table::
   :header-rows: 1

   * - figure
     - place-03 (f175a31)
     - place-04 (3ae6c75)
   * - WNS core_clk (ps)
     - -26.8
     - -30.4
   * - TNS (ps)
     - -47
     - -1,004
   * - scan-enable bound, worst slack (ps)
     - +8.8 against 800
     - -23.7 against 700
   * - placed cells without taps
     - 120,917
     - 121,146
   * - SLVT share of placed cells
     - 29.6%
     - 29.0%

The placed bar (core_clk no worse than -41 ps, every other clock met) holds for the frozen RTL too. The scan enable misses its tighter bound by 23.7 ps at the capture pipe's far end, a delay-bound path rather than a clock. The core's worst path now starts at the east bank's row tag register: the tag compare in the channel ends in an AND5 that drives 24.7 fF across the bank crossing to the sequencer's stale decision, with a 275 ps slew at the far end. In route-01 the same kind of path was met after the tree and repair. If it is not, the compare result should be registered in the channel, as the plan keeps the tag check there.
