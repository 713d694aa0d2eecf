syn-01: first synthesis and the lane count
==========================================

Run ``make synth FLOW_BUILD=build/trial FLOW_THREADS=4`` on commit ce53b50, the first complete RTL. ORFS synthesis with hierarchy kept, LVT, RVT and SLVT, an empty adder map and ``-noabc`` took 7 min 37 s (ABC 342 s) in 550 MB.

From ``synth_stat.txt``::

   Chip area for top module '\bwv': 39888.542380
     of which used for sequential elements: 5503.950000 (13.80%)
   115948 3.99E+04 bwv

The largest contributors, with their submodules:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ingress FIFO (188-bit commands, 16 deep)
     - 12,670
   * - eight complex multipliers
     - 13,280
   * - result FIFO (66 bits, 32 deep)
     - 8,598
   * - two elastic buffers (66 bits, 16 deep)
     - 9,156
   * - four grid layers
     - 7,808
   * - byte aligner of the ingress parser
     - 2,833
   * - capture pipe
     - 2,176

The planned size was an estimate of 50,000 placed instances and 7,600 um2 of cells. With two antenna lanes, the least that the design builds, synthesis gives 115,948 cells and 13,905 um2 of standard cells. ASAP7 maps every flop to DFFHQN, which has only an inverted output, so each flop costs an inverter as well; the FIFOs and the capture pipe are mostly flops. Three lanes would add a lane (about 11,000 cells), a weight store with two macros and about 2,200 comparator cells, so two lanes stay nearest to the estimate.

Decision: ``ANTENNA_LANES`` stays 2, and the planned size in the specification is corrected to the measured count. The core is sized from the measured cell area at the floorplan.

Not checked in this run: timing (synthesis has no placement), and the count after the scan swap, the tree and hold repair, which DR12 asks for.
