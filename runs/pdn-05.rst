pdn-05: a supply stack near every far row end
=============================================

pdn-05 changes the rail stacks of the power grid so that no row end hangs far beyond its last stack, and measures the new grid with sign-off's IR check on route-04's routed database. Nothing was placed or routed again.

Cause and fix
-------------

route-04 missed the specification's 3% static drop on both rails at the row ends beside the west lane-1 weight macro. The grid keeps one stack every 21.6 um of rail, counted from the first strap column, so where a row is cut by a macro the last kept stack can lie up to that far from the end. Beside ``u_weight1/u_ram0`` the rails of y = 33 to 46 um end at x = 175.7 um, 18.3 um beyond the last VDD stack (157.4 um) and 21.0 um beyond the last VSS stack (154.7 um), and the tap alignment cells were placed there::

   drop/VDD  3.7224 % (at most 3), 26.1 mV at u_seq/u_tap_align/_520_ (175.392, 40.23)
   drop/VSS  4.271 % (at most 3), 29.9 mV at u_seq/u_tap_align/stage_q[0][9]$_DFFE_PP_ (174.933, 39.96)

A rail end d um beyond its last stack drops j r d²/2, four times the middle of a full span when d equals the span. route-03 placed other cells there and read 2.51% and 2.58% on the same grid.

``flow/pdn.tcl`` now also keeps, for each rail segment, the stack nearest to an end that lies more than half the kept pitch (10.8 um) from a kept stack. The specification's power-grid paragraphs derive the limit: with d at most s/2, an end drops no more than the middle of a span, and its stack carries at most one span of rail.

What was run
------------

- Stage 2_3_pdn with the ORFS wrapper, on a copy of route-04's ``2_2_scan_swap.odb``, four threads. check_power_grid passes on both nets::

     FLOW rail stacks kept 13726 (425 at segment ends), removed 17858
     [INFO PSM-0040] All shapes on net VDD are connected.
     [INFO PSM-0040] All shapes on net VSS are connected.

  route-04's log of the same stage reads ``kept 13301, removed 18283``. The farthest row end from a kept stack is now 9.07 um on VDD and 10.64 um on VSS.
- Sign-off's IR check on route-04's placed database (``3_3_detail_place``), ``signoff run signoff/bwv.toml -j 4 --only ir -D layout=.../flow/3_3_detail_place``. It cannot judge a placed database. After 40 minutes, most of them in the workload simulation, it stopped with ``error run: extraction found no routed net``, because the power check that gives the IR check its currents needs extracted parasitics.
- A transplant in a scratch script of the build folder, not kept. It read route-04's ``6_final.odb``, destroyed the special wires and the block pins of VDD and VSS, ran the grid part of ``flow/pdn.tcl`` and wrote a copy. Run with route-04's own ``flow/pdn.tcl`` (unchanged since commit 6bf168b), it rebuilt exactly route-04's grid: every M1, M2, M8 and M9 shape and every via, by layer and position, equals the final database's. Run with the new script, it gave the same counts as the stage and the same shapes as the new ``2_3_pdn.odb``.
- Sign-off's IR check on the new transplant, ``signoff run signoff/bwv.toml -j 4 --only ir -D layout=.../pdn-05/transplant_new``, 22 minutes for the check itself. Because the old grid rebuilt exactly, route-04's own sign-off run (signoff 1.6d, the same ``6_final.odb`` by its hash) serves as the figure before the change. The power file differs from route-04's only in the last digits of some wire loads (128.378 against 128.379 mW of Liberty power, 162.7 mW with the macros' stated power in both).

::

   drop/VDD  2.6207 % (at most 3), 18.3 mV at clkbuf_leaf_67_fh_clock_regs (209.25, 198.45)
   drop/VSS  2.231 % (at most 3), 15.6 mV at clkbuf_7_73_0_core_clock_regs (230.58, 60.48)
   pending/* nothing fails under the pending row bwv:ir: remove the row

The check's verdict is FAIL only on that last item, since the pending row names route-04's database, which keeps its old grid.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-04 grid
     - pdn-05 grid
   * - rail stacks (at segment ends)
     - 13,301
     - 13,726 (425)
   * - farthest row end from a kept stack, VDD and VSS
     - 18.3 and 21.0 um
     - 9.1 and 10.6 um
   * - worst drop on VDD
     - 26.1 mV (3.72%), row end beside ``u_weight1/u_ram0`` (175.4, 40.2 um)
     - 18.3 mV (2.62%), an fh_clk leaf buffer at the end of a top-row segment west of the accumulator macro, 9.1 um beyond its last stack (209.3, 198.5 um)
   * - worst drop on VSS
     - 29.9 mV (4.27%), same place
     - 15.6 mV (2.23%), a core_clk buffer within a centre span (230.6, 60.5 um)
   * - worst drop within 160 to 178 um by 33 to 47 um, VDD and VSS
     - 26.1 and 29.9 mV
     - 10.2 and 6.7 mV

The new worst points were there before at the same values: with the old grid, the fh_clk leaf buffer read 18.3 mV and the centre span 15.6 mV.

Routing cost
------------

All 425 new stacks stand in six columns of 70 to 72, each on an M9 strap that already carried the stacks of the tie rails:

- x = 170.9 (VSS) and 173.6 um (VDD), west of ``u_weight1/u_ram0``, y = 2.7 to 45.9 um
- x = 227.6 (VDD) and 230.3 um (VSS), east of ``u_weight1/u_ram1``, y = 2.7 to 45.9 um
- x = 208.7 um (VSS), west of the accumulator macro ``u_cmp/u_table``, y = 155.0 to 198.7 um
- x = 233.0 um (VDD), east of the accumulator macro, y = 155.3 to 198.5 um

A stack lands on its M2 rail and takes no other M2 track. Its pads are 18 x 34 nm on M3, 84 x 24 nm on M4, 46 x 54 nm on M5, 54 x 54 nm on M6, 32 x 70 nm on M7 and 188 x 40 nm on M8. Within a column the pads follow each other every 0.54 um, so each column takes one vertical track on each of M3, M5 and M7 over about 43 um (18 track lengths in all). On M4 and M6 they add 425 pads, each on one horizontal track where a rail lies. That is 3.2% more stacks than route-04's. The lane-1 weight macros have their pins on the sides facing each other, away from these columns, but the accumulator macro (R0) has its pins on its west edge, 3 um from the VSS column at 208.7 um.

Not checked
-----------

- The new grid has not been placed and routed, so its effect on the detailed router (0 violations in route-04) and on timing is not measured. The track figures above are counted from the shapes, not from a router.
- The figures come from route-04's placement, with route-04's grid replaced in the routed database and no signal wire moved. Where a new stack overlaps a signal wire, the database is not a legal layout, and only the IR check was run on it.
- The bound in the specification holds for current spread along a rail. A strong cell at a row end is a point load, and the VDD worst point is such a case.
- Sign-off writes no drop map picture, and none was made.
- A one-dimensional estimate of each rail segment (stacks to ideal straps, route-04's cell currents), run in the build folder and not kept, was used to choose the 10.8 um reach. It read 15 to 20% above sign-off at the worst points.
