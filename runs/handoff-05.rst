handoff-05: hand-off views and timing reports of route-04
==========================================================

handoff-05 builds the views and the timing reports that go to chip integration from route-04's final database (the detailed route's database with fill, see the record of route-04). We ran ``make views`` and ``make reports`` on a copy of that database, its netlist and its GDS, in a kept build folder, with the constraints of commit c0aef47, which equal route-04's. Every openroad session ran with two threads. Nothing of the flow was rebuilt (``make -n`` first, and ``-o`` on the copied database and GDS).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - how it is made
     - read back
   * - ``bwv.gds``
     - the flow's merged GDS
     - KLayout: one top cell ``bwv`` of 401.760 x 200.880 um, a cell for each of the 220 masters of the database; the two fakeram cells are empty, because the kit has no layout for them
   * - ``bwv.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - OpenROAD: the macro's size equals the die, and its 1,448 signal pins equal the database's ports in name and direction, each with a shape
   * - ``bwv.v``
     - the final stage's netlist, fill left out
     - OpenROAD: links with the ASAP7 and fakeram libraries and has the database's 1,448 ports
   * - ``bwv_slow.spef``, ``bwv_fast.spef``
     - one OpenRCX extraction, written once and linked under both names
     - every driver with a load is annotated
   * - ``bwv_func.sdc``, ``bwv_shift.sdc``
     - ``write_sdc`` of each mode, one mode a session
     - read with the netlist and the SPEF, they give what the database gives: setup +5.67 ps and hold +15.20 ps in functional mode at SS, hold -24.85 ps in shift mode at FF
   * - ``bwv_slow.lib``, ``bwv_fast.lib``
     - characterized over input slew and output load, one corner a session
     - OpenROAD: the cell ``bwv`` with the database's ports, VDD and VSS as ``pg_pin``, tables over input slew, and clock tree arcs that move with the clock slew

ASAP7's extraction rules hold a single model, so the slow and fast SPEF files are the same extraction. Each read-back runs in a fresh session, the slow corner's with the functional constraints and the fast corner's with the shift constraints, and any failed item fails ``make views``.

Two read-backs failed on the first pass and were fixed in ``flow/views.tcl``. ``write_timing_model`` gives the supply ports VDD and VSS as plain input pins, so a top would have seen two unconstrained inputs. They are now written as ``pg_pin`` with a ``voltage_map``. The SPEF left 1,838 drivers unannotated, 1,787 of them the tree's dummy loads (``clkload*``) and the rest unused macro outputs and a tie cell. None of them has a load, and the check now fails only on an unannotated driver whose net has one.

Timing models
-------------

The Liberty views of route-04 were ``write_timing_model`` runs on the functional constraints, which drive every input with a BUFx2 and load every output with 5 fF. Their tables ran over output load only, at the one input slew that the BUFx2 gave, and every arc carried the BUFx2's own delay into the clock port. For handoff-05 each corner's session reads a copy of the functional SDC without ``set_driving_cell`` and ``set_load`` (written by the SDC view), sets the slew of the clock ports and of the data inputs separately to 10, 40 and 160 ps, writes a model at each of the nine pairs, and joins them:

- clock-to-output and input-to-output arcs: input slew down, the output driver's seven loads (1.44 to 92.16 fF) across
- setup and hold: clock slew down, data slew across
- clock tree arcs (insertion, earliest and latest): over the clock slew

The nine models took about 14 minutes a corner, the two corners side by side. An arc should not depend on the other port class's slew. The largest spread seen was 1.47 ps at SS and 1.18 ps at FF, and the more pessimistic value is kept (the larger for a latest path, the smaller for an earliest one). Some arcs at SS, in ps (the latest clock tree path is the core_clk insertion that a top balances against):

.. list-table::
   :header-rows: 1

   * - arc
     - route-04's view (BUFx2 driver)
     - handoff-05, 10 ps slew
     - handoff-05, 160 ps slew
   * - ``core_clk`` latest clock tree path, rise and fall
     - 481.5, 508.8
     - 437.5, 467.4
     - 437.7, 492.0
   * - ``ing_tready`` from ``fh_clk``, rise, 5.76 fF
     - 666.8
     - 648.8
     - 654.8
   * - ``cap_in[217]`` setup to ``core_clk``, rise, both slews equal
     - -210.8
     - -168.8
     - -147.5

Without the driver the ``core_clk`` clock tree arcs lose 41 to 44 ps, the BUFx2's delay into the 20.7 fF of that pin, and the capture bus's setup arcs move by the same amount less the driver's delay into a data pin. ``ing_tready`` loses 18 ps, since ``fh_clk`` loads its driver with 5.7 fF.

The models carry no derate and no uncertainty, since ``write_timing_model`` sets the constraints' derates aside. Their clock-to-output tables hold the latest path, so a top's hold check against them is optimistic by the spread between the block's earliest and latest output paths. Arcs through the SRAM macros rest on their typical-only views, so the models' ``comment`` marks them as estimates.

Timing reports
--------------

``make reports`` times the final database with the SPEF of the views, one mode and one corner a session (2 to 3 minutes each), with the constraints' derates and uncertainty. The reports and their summary are written to ``reports/handoff`` in the build folder. Setup, hold, port budgets and the macros' own paths come from ``scripts/handoff_reports.tcl``, clock insertion and skew from the project's clock check and the Gray buses from its Gray check, summed up by bus. A report that stops without its closing verdict fails the target. A missed limit does not, and is listed at the end. Slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - functional, SS
     - +5.7
     - +15.2
   * - functional, FF
     - +177.6
     - -3.1 (2 endpoints, tap alignment into lane 1)
   * - shift, SS
     - +559.8
     - -2.0 (1 endpoint)
   * - shift, FF
     - +580.4
     - -24.9 (5 endpoints, worst on the ingress write pointer into its core synchronizer)

The shift-mode figures at FF differ from sign-off's in the count only (5 endpoints here, 8 in sign-off, which extracts its own parasitics). Port budgets, by the worst port of each interface at SS in functional mode::

   PASS fronthaul inputs (76 ports), setup slack 671.5: ing_tkeep[1] to u_ingress/u_aligner/count[4]$_SDFF_PP0_/D (fh_clk)
   PASS fronthaul outputs (75 ports), setup slack 858.7: u_fh_rst_sync/stage[1]$_DFF_P_/QN to ing_tready (fh_clk)
   PASS tap lane 0 inputs (67 ports), setup slack 1170.5: tap0_valid to u_tap0/u_elastic_write/g_row[12].u_gate/u_cell/ENA (lane0_clk)
   PASS tap lane 1 inputs (67 ports), setup slack 1182.0: tap1_valid to u_tap1/u_elastic_write/g_row[8].u_gate/u_cell/ENA (lane1_clk)
   PASS capture inputs (544 ports), setup slack 86.7: cap_in[217] to u_capture/stage1_q[217]$_DFF_P_/D (core_clk)
   PASS capture outputs (544 ports), setup slack 35.3: u_capture/cap_out[196]$_DFF_P_/QN to cap_out[196] (core_clk)

Every interface also meets hold at both corners, the closest being the capture inputs with 383.3 ps at SS and 390.2 ps at FF. In shift mode every port meets its tester budget by more than 1.9 ns.

Paths that start or end at an SRAM macro are reported on their own and marked, since they rest on the fakeram's typical-only view::

   PASS paths launched by the 21 macros, setup slack 133.6 (estimate): u_weight0/u_ram0/u_macro/rd_out[57] to u_weight0/cache_q[217]$_DFFE_PP_/D (core_clk)
   PASS paths captured by the 21 macros, setup slack 76.9 (estimate): u_writer/grid_wr_data[18]$_SDFFE_PP0P_/QN to u_grid2/u_ram1/u_macro/wd_in[18] (core_clk)
   PASS paths captured by the 21 macros, hold slack 3.9 (estimate): u_writer/weight_wr_valid[0]$_SDFFE_PN0P_/QN to u_weight0/u_ram1/u_macro/ce_in (core_clk)

The first two are at SS and the third at FF, the closest of each kind.

Clock insertion and skew (limits 350 ps and 80 ps):

.. list-table::
   :header-rows: 1

   * - domain
     - SS insertion, skew
     - FF insertion, skew
   * - core_clk
     - 505.5 (miss, estimate), 89.9 (miss)
     - 309.5 (estimate), 61.4
   * - fh_clk
     - 329.0, 59.0
     - 203.5, 51.3
   * - lane0_clk
     - 220.5, 20.5
     - 132.0, 16.9
   * - lane1_clk
     - 211.8, 43.0
     - 124.1, 25.1
   * - scan_clk, shift mode
     - 546.4 (miss, estimate), 105.1 (miss)
     - 330.8 (estimate), 82.3 (miss)

The latest core_clk and scan_clk sink is a grid macro's clock pin, whose load comes from the typical-only view, so those two insertion figures are estimates too.

Every Gray pointer bus, at SS (limits: skew under 120 ps, every bit under 700 ps)::

   bus                                                  launch      bits  skew (ps)    slowest (ps)  result
   u_ingress_fifo/u_read/u_write_gray_sync              fh_clk       5/5      116.0           259.9  PASS
   u_ingress_fifo/u_write/u_read_gray_sync              core_clk     5/5       71.1           195.9  PASS
   u_result/u_fifo/u_read/u_write_gray_sync             core_clk     6/6       14.9           248.4  PASS
   u_result/u_fifo/u_write/u_read_gray_sync             fh_clk       6/6      111.5           236.1  PASS
   u_seq/u_deskew/u_elastic_read0/u_write_gray_sync     lane0_clk    5/5       36.8           272.1  PASS
   u_tap0/u_elastic_write/u_read_gray_sync              core_clk     5/5       33.5           160.7  PASS
   u_seq/u_deskew/u_elastic_read1/u_write_gray_sync     lane1_clk    5/5       40.4           275.2  PASS
   u_tap1/u_elastic_write/u_read_gray_sync              core_clk     5/5       29.5           153.2  PASS

The Gray check covers all eight buses, one in each direction of the ingress FIFO, the result FIFO and the two elastic buffers, and its figures equal route-04's own check (worst skew 116.0 ps, slowest bit 275.2 ps).

What failed or was not checked
------------------------------

- The Gray buses are reported at SS only. ``scripts/gray_bus_report.tcl`` names the slow corner in its code, so a fast-corner session cannot run it.
- The Liberty views model functional mode only.
- The models were not compared arc by arc against the flat netlist with its SPEF. The read-back checks their ports, supplies, table axes and that the clock tree arcs follow the clock slew.
- Sign-off's ``rebuilt`` check compares committed views with built ones. The project commits no view, so it has nothing to judge, as in route-04's sign-off.
- Hold misses at FF (functional, 2 endpoints) and in shift mode, and the core_clk and scan_clk tree misses, stand as in route-04's sign-off.
