cts-03: a planned trunk and H-tree for core_clk
===============================================

The stock tree of route-02 misses the specification's insertion delay (350 ps) and skew (80 ps) in the core, fh and scan domains, so we built core_clk's tree the way the plan draws it and measured it on the same placed database, place-04's ``3_3_detail_place.odb`` (the frozen RTL). The trial ran ``flow/cts.tcl`` of commit 6bf168b with its ``clock_tree_synthesis`` call replaced by a script of about 430 lines, at four threads in a scratch folder, with the repair that ``cts.tcl`` runs after the tree. The script was not kept in the repository, because the tree did not beat the stock one where it matters.

What the script built:

- the core_clk mux placed in the row under the core_clk pin, driving a BUFx16f beside it, one trunk stage to the core centre and a BUFx24 as the H-tree root
- west and east H-tree nodes (BUFx16f) on the centre line, feeding eight taps: the four centre quadrants and the four grid channels, found from the grid macros' edges
- the lane clock gates moved to the centre of their registers, and each group of clock gates (the lane gates and the 32 result FIFO row gates) on its own buffer from the root
- ``clock_tree_synthesis -clk_nets`` on the tap nets and the gated nets only, with the macro clock pins hung on the register tree as before
- BUFx2 delay buffers from the taps down, chosen to suit both corners (999 of them)

.. list-table:: insertion and skew in ps, ``make check-clocks`` with the placement estimate
   :header-rows: 1

   * - domain, corner
     - route-02 (stock tree)
     - cts-03 (H-tree)
   * - core_clk, slow
     - 590.2, 164.5
     - 555.4, 101.4
   * - core_clk, fast
     - 387.8, 126.7
     - 412.8, 130.1
   * - fh_clk, slow
     - 409.1, 86.7
     - 398.5, 38.6
   * - scan_clk (shift), slow
     - 680.0, 263.0
     - 652.4, 198.4
   * - setup WNS after repair
     - +5.21
     - +2.82
   * - hold WNS after repair
     - +5.78
     - -7.65, not closed (RSZ-0064)
   * - hold buffers
     - 8,702
     - 11,739

Skew fell at the slow corner, but the fast corner and every insertion figure still miss, and hold repair needed 3,000 more buffers and did not finish. Three causes came out of the paths:

- A loaded BUFx16f or BUFx24 stage takes 45 to 65 ps at SS and 0.63 V, about twice the plan's 28 ps. The taps are reached at about 225 ps, and the tree builder then adds three or four levels (110 to 180 ps) below each tap for 1,700 to 2,700 sinks.
- BUFx2 delay buffers make up for missing wire at one corner only, because wire delay hardly changes between the corners and buffer delay does. Fast-corner skew stayed near 130 ps.
- Every FIFO row has its own clock gate and subtree, and the scan chains step from row to row, so most of the new hold misses are shift paths between rows of one FIFO (the ingress FIFO had 2,539 at the fast corner).

The trial also showed two weaknesses of our own. ``scripts/clock_tree_report.tcl`` estimates clock wires with the platform's 51 ohm/um where the tree is built for M5 (19 ohm/um), so with the placement estimate it reads about 100 ps more insertion than the flow's own estimate. With M5 wires the H-tree read 452.9 ps and 77.8 ps for core_clk at the slow corner, against 534.5 ps and 114.2 ps for the stock tree. Routed figures, from the extracted SPEF, do not depend on this. And ``cts.tcl`` hangs each macro on the leaf of the nearest register, which for the top grid macros is 72 to 120 um away.

Next, in this order: stitch the chains within each tap region and the FIFO rows in row order, so that shift links share a gate; give the top grid macros their own channel tap; balance scan_clk in a separate step with the shift constraints loaded (a trial of that took scan_clk skew from 263 to 89.5 ps, but left the timing session unusable for the repair that followed, RSZ-1008).
