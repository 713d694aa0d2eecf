route-11: the release 1.2 RTL laid out and signed off
=====================================================

route-11 lays out the five RTL repairs of release 1.2 (sync header order, accumulator banks taken in turn, the whole slot count in the grid tag, per-lane marker counting, the three-lane issue of a cut RE pair), with the flow's Gray-bus, hand-off report and overflow gate repairs. It was run in three parts on one build folder, on a machine of 15 cores and 48 GiB, with the locked limits beside each checkout.

1. ``make gds`` from a clean checkout of commit c7dfa7d (the RTL repairs and the overflow gate) in an empty build folder. Synthesis to detailed route ran through; the ECO stage stopped with a segmentation fault.
2. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of af57783, with the ECO's setup repair rewritten. The sign-off command failed one item (hold), and the run was stopped.
3. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ddb6897, with the ECO's Vt swap and hold margin corrected. This is the run of record.

Between c7dfa7d and ddb6897 the inputs of every stage up to the detailed route are unchanged except the RTL, where only the three-lane logic of the sequencer and a comment changed (commit 760d6e8, after a review found a backlog in the three-lane build). The synthesis stage of parts 2 and 3 synthesized the new RTL, found the netlist equal to part 1's but for its source-location attributes, and put part 1's netlist back (``FLOW synth: the netlist equals the one before but for source locations, so the later stages stand``, commit 994cf32), so floorplan to detailed route are part 1's, and the ECO and every later stage ran again.

Part 3 ended with status 0 after 4,843 s (synthesis again, then the ECO stage to the GDS, the sign-off command, views, reports, simulations and own checks). The sign-off command gave ``SIGNOFF PASS bwv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 2,049 s, and every one of the project's own checks passed. The views and their read-back, the twelve hand-off reports (now judged by ``make reports``, every one ending in PASS), the reset and scan simulations and the eight lane runs passed too. The block is signed off. The release run of the sign-off command (``signoff run signoff/bwv.toml --release -j 6``) on the same database gave ``SIGNOFF PASS bwv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 2,502 s, with ``lock``, ``goals`` and ``record`` among them.

Synthesis and placement
-----------------------

The new RTL gives 115,356 cells and 39,861.5 um2 with the 21 macros (release 1.1: 115,425 cells). The two-bit header error count, the bank register and its pipeline copies, and the 26-bit tag compare add a few dozen registers; the three-lane flush is not built. Setup at the stages, on the flow's estimates: +6.00 ps after the clock tree, +6.02 ps after the functional global route repair (route-10: +5.26 ps), hold +10.06 ps. Neither global route session wrote a congestion report, which the installed router writes only when a gcell overflows.

The detailed route took 3,763 s at fourteen threads and peaked at 31,741,084 kB (30.27 GiB); its iterations met 27,595, 2,789, 1,343, 42, 3, 3 and 0 violations (route-10: 28,676, 2,777, 1,451, 54, 8, 8 and 0).

The ECO stage
-------------

On the router's SPEF the routed database read setup -2.09 ps and hold -0.45 ps. The setup miss was one endpoint, the result FIFO's read-pointer Gray bit 4 into its synchronizer, 2 ps over the 340 ps upper end of the pointer window.

- Part 1: ``repair_timing -setup`` stopped the session at its first move::

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
       3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
       4# odb::dbInst::swapMaster(odb::dbMaster*)
       5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
       6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

  With the Vt swap moves skipped it stopped the same way in ``SizeUpMove``. A cell swapped with ``replace_cell`` outside the resizer, and ``repair_timing -hold``, ran clean in the same session, so the setup repair became a Vt swap of the failing paths' cells done by the script (af57783).
- Part 2: that swap took 8 cells of the path to SLVT, three of them hold buffers, and the hold repair left +2.27 ps. After the reroute the sign-off command read ``fail hold/func/FF: -0.001482 ns``, on the same bit: the pointer window's lower end (100 ps) now bound. Everything else that had run by then passed (lock, placement, size, grid, structure, bench, design, equiv, coverage, lvs, electrical, parasitics, corners, crossings, macros, power, rtl, gatesim, ir).
- Part 3: hold buffers keep their Vt, and the functional hold repair leaves 5 ps (ddb6897). One round swapped 3 cells (the launching flop, one gate, the first synchronizer stage), and the hold repair inserted 20 buffers. 56 nets were routed again in three rounds, and the stage read setup +15.13 ps and hold +5.10 ps in functional mode, +15.88 and +5.10 ps in shift mode, on its own extraction.

Against route-10
----------------

.. list-table::
   :header-rows: 1

   * - target
     - route-10
     - route-11
   * - setup at SS, functional mode (sign-off, worst of all paths)
     - +5.4 ps (inside antenna lane 0)
     - +12.1 ps (a capture output, ``cap_out[381]``); registers +15.9 ps (a result FIFO Gray bit)
   * - hold, every mode and corner (sign-off)
     - +5.9 ps
     - +5.1 ps (at FF, ``u_weight1`` to ``u_lane1``)
   * - tightest output setup (capture outputs, SS)
     - +23.3 ps
     - +12.1 ps
   * - insertion at SS, extracted: core_clk, fh_clk, lane0_clk, lane1_clk, ``scan_clk``
     - 316.2, 277.8, 174.8, 175.2, 342.6 ps
     - 315.8, 269.2, 177.7, 176.2, 339.8 ps
   * - skew at SS: core_clk, fh_clk, lanes, ``scan_clk``
     - 53.0, 29.7, 57.9 and 50.0, 67.0 ps
     - 44.4, 33.1, 59.8 and 49.3, 59.8 ps
   * - insertion and skew at FF, largest of all domains
     - under 243 ps, under 54 ps
     - 250.5 ps (``scan_clk``), 53.6 ps
   * - Gray buses: worst skew, slowest bit
     - 30.9, 298.3 ps (SS only)
     - 33.0, 299.5 ps at SS; 15.7, 148.3 ps at FF (all 8 buses at both corners)
   * - SLVT share
     - 28.25% (35,813 of 126,763)
     - 29.85% (37,796 of 126,629)
   * - static IR drop, VDD and VSS
     - 2.78% and 2.31%
     - 2.55% (at a grid macro's clock head buffer) and 2.32% (at ``clkbuf_top_core_west``)
   * - router violations, sign-off DRC, worst gcell
     - 0, 0, 0.83
     - 0, 0, 0.83 (0 over)
   * - synthesized cells, placed cells
     - 115,425, 126,763
     - 115,335, 126,629
   * - total and clock power at the bench workload (TT)
     - 166.0, 21.0 mW
     - 166.2, 21.2 mW
   * - bench rate, coverage, mutants
     - 1,474.4 REs/us, 99.85% and 99.23%, 30/30 and 20/20
     - 1,474.4 REs/us, 99.85% and 99.07%, 30/30 and 20/20
   * - wire, vias
     - 1,111,604 um, 1,222,442
     - 1,107,014 um, 1,212,875

Every target is met. The branch coverage fell from 99.23% to 99.07% with the new RTL and bench (6 of 647 branches not taken). The hold margin is 0.8 ps smaller, and the tightest setup is now at the capture outputs.

Time and memory
---------------

Part 1 took 6,650 s from synthesis to the end of the detailed route (detailed route 3,763 s). Part 3 took 4,843 s, of which the ECO stage 1,023 s (4.9 GB), the sign-off command 2,049 s (11.7 GB in its largest process) and the views and reports ran beside it. A clean rebuild therefore takes about 3 h 12 min (11,493 s). A sampler of the machine's used memory, every 15 s, read 32.8 GB at most, during part 1's detailed route, with a CI run beside it.

Not checked
-----------

- The first sign-off of part 2 was stopped after its ``drc`` check had started; only the checks listed above had run.
- ``eco_timing.tcl`` read hold -1.48 ps in part 2 where a fresh session on the same database and SPEF listed no hold path under +2.27 ps, and sign-off read -1.48 ps on the Gray bit. The cause of the difference between the two OpenROAD sessions was not found.
- The shift hold repair's paths and the clock gate enables (``make gate-enables``) were not reported beyond sign-off's checks.

The layout picture is ``route-11.png`` (``make stage-report STAGE=6_final``), and the global route's congestion map is ``route-11-congestion.png`` (``make congestion-map STAGE=5_1_global_route``).

