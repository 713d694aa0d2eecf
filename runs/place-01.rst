place-01: first placement of the full design
============================================

The flow ran on the RTL of commit 280c883 (``make flow-ci``, then the detailed-placement stage on its database, 8 threads). Synthesis gave 116,019 cells; after the scan swap the cell area is 15,832 um2 with 18,874 flops. The floorplan sized the core to 397.44 x 196.56 um (die 401.76 x 200.88 um, 2:1) for a starting utilization of 54.02%. ``make flow-ci`` took 17.5 minutes; repair and detailed placement took another 50 minutes, most of it in ``repair_design``.

From ``3_3_detail_place.log``::

   [INFO RSZ-0038] Inserted 3961 buffers in 1434 nets.
   [INFO RSZ-0094] Found 18020 endpoints with setup violations.
       final |  72 | 1542 | 257 | 259 | 92 | +0.2% | -140.766 | -105625.6 | -853434.6 | 11172 | u_ingress/u_aligner/words_q[3][56]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -139.89
   tns max -849674.88
   Design area 43369 um^2 56% utilization.

Setup is timed at the slow corner with ideal clocks, 25 ps uncertainty and 5% derates. Hold before the tree read -10 ps.

.. image:: place-01.png

Cells are coloured by unit: lanes red, comparator salmon, grid layers blue, weight stores teal, sequencer green, tap receivers light green, ingress purple, writer lilac, result brown, configuration ochre, capture grey; macros are black.

Diagnosis, from the endpoint report and the picture:

* Ingress FIFO read, 2,018 endpoints. ``bwv_fifo_read`` hands the storage row to the writer combinationally, so the 600 ps bound of the fh-to-core crossing also covers the writer's decode logic. It read -499 ps at global placement and -140 ps after repair. The read data must be registered in the read half, inside the crossing.
* ``scan_en``, 8,870 scan-enable pins over the 600 ps bound in functional mode. Repair does not build a proper buffer tree for a net of this fanout; the scan stage must buffer it as a tree.
* Core logic, 2,232 endpoints, worst -134 ps in the sequencer, and the address pins of ``u_grid3/u_ram1`` at -120 ps.
* The grid read addresses come from the sequencer in the centre and run 100 to 150 um to the outer channels. About 94% of each grid layer's cells sit in its bank (counted from the DEF: 1,911 of 2,030 for ``u_grid0``), so the channel logic stayed where the plan puts it; the late pins are the address wires themselves. The weight stores' bundle caches (teal, about 5,900 cells each) sit in the centre beside the lanes.

Figures: WNS -139.9 ps (bar -41 ps), TNS -849.7 ns, hold -10 ps, 43,369 um2 at 56%. Not run: clock tree, global route (so no overflow figure), DRC.

Next: register the FIFO read data and build a scan-enable buffer tree, then a new placement run (place-02).
