route-05: the fourth clock tree, chains in tree order, split hold repair and the new grid, to global route
==========================================================================================================

route-05 takes the RTL of commit e665bcb through the flow as it stands after cts-04, hold-05, pdn-05 and the scan-enable tree of commit 0838a54, to global route and into detailed routing. It ran stage by stage in a build folder of its own (``/var/cache/bwv-build/flow-05``) at eight threads, with synthesis and the first two floorplan stages copied from route-04, whose content stamps matched. It is not a clean-checkout run. Figures before detailed routing are estimates: the clock and Gray checks read the global routing estimate, and the stage report reads the placement estimate.

Cause and fix
-------------

route-04 missed the clock limits, shift hold at FF, slew on ``scan_mode`` and the scan enable, and the IR drop. The flow now carries these changes, each judged on route-04's databases first:

- Clock tree (cts-04): SLVT clock buffers, every clock mux held at its pin during the tree build, and macro copies fed through a head buffer from the tree level whose arrival is nearest the registers'. There is no hold repair in ``4_1_cts`` any more.
- Chains in tree order (hold-05): ``4_2_scan_reorder`` orders each domain's flops along its clock tree and repairs functional hold, so far fewer shift links cross between clock leaves.
- Shift hold after global route (hold-05): the global route stage repairs functional mode (``5_1_route_func``), then shift hold in a session of its own with ``scan_en`` free (``5_1_global_route``).
- Gray pointer windows of 100 to 340 ps in place of the 600 ps bounds (hold-05).
- The supply stack nearest each far row-segment end is kept (pdn-05).
- ``scan_mode`` and ``scan_en`` get trees of their own in ``3_3_detail_place``. The scan-enable tree also cut the stage from 32 to 11 minutes. Stack samples of the slow stage showed ``repair_design`` in ``primDijkstra`` and ``ReduceToPi`` under ``repairNet``: each split of the 19,177-pin net estimated the remaining net's Steiner tree afresh. ``insert_buffer`` does the same, so the tree is built with database calls::

   FLOW scan_en level 0: 19177 loads in 1024 groups
   FLOW scan_en level 1: 1024 loads in 32 groups
   FLOW 3_3_detail_place: 687.21 s elapsed, 1867544 kB peak

The first attempt of this run had started ``3_3`` with the old script, and ``flow/detail_place.tcl`` was edited while that stage ran. OpenROAD reads a script as it runs it, so after its last command the stage read the edited file's remainder and stopped with ``invalid command name "x"`` (its database had been saved). That attempt's ``3_3`` (1,938 s, the same WNS of -60.73 ps and TNS of -3,899 ps) was set aside, and the run restarted from ``3_3`` with the committed script.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, peak memory
     - result
   * - power grid (2_3)
     - 276 s, 3.0 GB
     - 13,726 supply stacks kept, 425 of them at segment ends
   * - placement (3_1 to 3_3)
     - 77 s, 25 s and 687 s
     - setup -60.73 ps, TNS -255 ps (route-04: -3,894 ps); 43,207 um2, 55%
   * - clock tree (4_1)
     - 432 s, 2.7 GB
     - setup +6.06 ps after repair, hold -52.88 ps (not repaired here); 43,959 um2, 56%
   * - scan reorder (4_2)
     - 256 s, 2.7 GB
     - 2,117 of 19,061 shift links between clock leaves (12,448 as stitched); 903 hold buffers; setup +5.91 ps, hold +6.59 ps; 44,030 um2
   * - shift balance (4_3)
     - 230 s, 2.4 GB
     - mean ``scan_clk`` arrival at SS 422.6 ps core, 429.6 ps fh, 408.9 and 403.1 ps in the lanes (before: 461.6, 369.8, 499.8 and 499.2 ps); 20 hold buffers, shift hold +5.19 ps
   * - global route, functional (5_1_route_func)
     - 1,038 s, 3.7 GB
     - no overflow; setup -22.31 ps before repair and +5.04 ps after, hold +10.01 ps; 277 slew buffers, 59 hold buffers; 125,892 cells, 44,087 um2, 56%
   * - global route, shift (5_1_global_route)
     - 168 s, 3.8 GB
     - shift hold -7.11 ps before repair and +10.02 ps after, 13 hold buffers
   * - detailed route (5_2)
     - started 08:57, stopped with the session at 10:45
     - iteration 0 left 27,860 violations in 45.8 min at 38.6 GB (route-04: 27,331 in 32.5 min, on a machine without other jobs); iteration 1 held 7,717 at 90% after 43.9 min (route-04: 7,676); the router was stopped there, so this run has no routed database

The congestion map of the global route (usage over capacity per gcell) has its worst gcell at 0.83 and none over:

.. image:: route-05-congestion.png

The layout after global route, with the cells coloured by unit as in route-04:

.. image:: route-05.png

Checks at global route
----------------------

``make own-checks`` on ``5_1_global_route.odb``, with the global routing estimate. route-04's figures are extracted and so are not like for like; route-04's own figures at this stage were not taken with the global routing estimate.

.. list-table::
   :header-rows: 1

   * - check
     - route-05, global routing estimate
     - route-04, extracted
   * - core_clk insertion, skew at SS
     - 279.2 ps, 88.4 ps (earliest sink ``u_grid3/u_ram2``, a macro)
     - 505.5 ps, 89.9 ps
   * - core_clk at FF
     - 177.7 ps, 61.4 ps
     - 309.5 ps, 61.4 ps
   * - fh_clk at SS
     - 186.2 ps, 59.4 ps
     - 329.0 ps, 59.0 ps
   * - lane clocks at SS
     - 175.9 ps, 21.7 ps at most
     - 220.5 ps, 43.0 ps at most
   * - scan_clk at SS, FF
     - 311.7 ps and 88.4 ps, 196.0 ps and 61.4 ps
     - 546.4 ps and 105.1 ps, 330.8 ps and 82.3 ps
   * - Gray buses, worst skew
     - 69.4 ps (ingress write pointer)
     - 109.2 ps by the same measure (116.0 ps without the launch clocks)
   * - SLVT share
     - 28.23% of 126,993 standard cells
     - 24.36%

The global routing estimate reads far less clock insertion than the placement estimate did on the same tree in cts-04 (390.8 ps for core_clk at SS), so these clock figures are not taken as a result until the extracted ones of the detailed route exist. The skew is set by the macros, which now arrive early on this estimate.

Not run or not checked
----------------------

- Sign-off's ``ir`` check cannot read a placed or globally routed database (it needs extracted parasitics, pdn-05), so the new grid is not yet checked on this run's placement.
- The detailed route was stopped in its second iteration when the session ended, so nothing of this run was extracted, and its ECO stage, final stage, views and sign-off were not run. Up to that point it followed route-04's detailed route closely, violation for violation.
