eco-05: the ECO stage routes only the nets that it changes
==========================================================

The ECO stage (``5_3_eco``) repairs the routed database on its extracted parasitics and routes again whatever the repair changed. route-04 was the first run in which it had something to change, and its detailed route had to be stopped after 44 minutes with 455 violations (see route-04). We traced why, rewrote the stage, and ran the new stage on a copy of route-04's ``5_2_detail_route.odb`` and ``5_2_detail_route.spef``, with the constraints of commit 4f65af0 and ``constraints/shift_flow.sdc`` as it stood before its first commit, at four threads.

What route-04's ECO did
-----------------------

The repair inserted 3 buffers on 2 nets for slew and 4 hold buffers, legalized them with every other cell locked, took the wires off the nets on those cells and called ``detailed_route`` in the same session. The router's log::

   #scanned instances     = 148953
   [INFO DRT-0267] cpu time = 00:59:59, elapsed time = 00:07:35, memory = 5407.26 (MB), peak = 5488.36 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 165 violations.
       Completing 50% with 303 violations.
       Completing 80% with 406 violations.
       Completing 100% with 451 violations.
   [INFO DRT-0199]   Number of violations = 455.
   Viol/Layer          M1     M2     V2     M3     M4
   Metal Spacing       63    358      0      0      0
   Recheck              0      1      0      2      1
   Short                0     11      2     17      0
   [INFO DRT-0267] cpu time = 04:33:36, elapsed time = 00:36:25, memory = 44859.04 (MB), peak = 46547.55 (MB)

The router does not route a small change incrementally on a database that it reads afresh:

- Without ``-no_pin_access`` it computes pin access for every instance again, 7.5 minutes here.
- Because nets have wires, ``FlexDR::main`` runs iterations 0 to 2 in the ``INCR`` rip-up mode, in which only nets without wires are routed and no wired net may be ripped up. The iterations are still the optimization flow, though, with a worker for every 7 by 7 gcell tile of the 704 by 352 gcell grid, and in iteration 0 no worker is skipped (a later iteration skips a tile that holds no marker). Every worker loads all the wiring of its tile, so the first iteration costs as much as a full detailed-route pass, 36 minutes and 45 GB at eight threads, for the 13 nets of 7 buffers.

The 455 violations were not traced one by one, since the run wrote no report before it was stopped. The count rose in each of the iteration's four checkerboard passes, each of which covers the whole die, so the markers were spread over the die and not gathered at the 7 cells. The routing stage had ended with 0 violations, but the reloaded database is not clean to the router's checker: ``drt::check_drc`` on the unchanged ``5_2`` database read 61, 45, 153 and 144 markers in four windows of 100 by 50 um, almost all on a single net (end-of-line keep-out, end-of-line and metal spacing on M2 to M5) and the rest corner spacing between two nets. Sign-off's routing check passed the same wiring in route-04. The mix differs from the ECO's table, so these are not shown to be the same markers. What is certain is that in ``INCR`` mode no marker on an old wire can be cleared before iteration 3, and the second iteration still held 445 after 20% of its tiles. A whole-die ``check_drc`` was tried as well and stopped after 10 minutes at 33 GB and rising.

The new stage
-------------

``flow/eco.tcl`` now runs its steps in turn, each in a process of its own:

- ``flow/eco_repair.tcl`` in functional mode: ``repair_design``, setup repair and hold repair with both corners loaded and the extracted SPEF read for each.
- ``flow/eco_repair.tcl`` in shift mode: hold repair only, with ``constraints/shift_flow.sdc`` (``scan_en`` left free) or, where that file is missing, the shift constraints. A change of case analysis within one session had left the timer unusable for repair (RSZ-1008).
- ``flow/eco_route.tcl``: routing, the saved database and extraction.
- ``flow/eco_timing.tcl``, once for each mode: slack on the saved database and its SPEF.

Each repair session records every cell's master, location and the net on each pin. Cells that are new or resized are legalized with every other cell locked. A net loses its wires when it is on a new, resized or moved cell, or when it gained or lost a pin, a pin swap included. The routing session routes exactly the nets that have pins and no wire.

For routing, the database is written as DEF, and every routed net is rewritten as a special net whose wires, vias and patches become special wiring, so that the router can neither move it nor compute pin access for it. Regular wires run half a width past their end points where special wires end flush, so the extension is drawn into each path. Only the cells and the held wiring within 20 um of the pending nets' pins are kept, because pin access is computed for every cell of a kind that a pending net reaches and every pass of the router visits each tile of the die. A scratch session (``flow/eco_patch.tcl``) reads the LEFs and this DEF, routes globally, where only the pending nets are regular nets, and runs the detailed router to iteration 16. If markers remain, the held nets that they name lose their wires too and the round is repeated, at most three times. The routed nets are then written into the database path by path, and the database must give back exactly the router's wiring, which is checked by comparing the DEF text of every routed net. The stage then saves ``5_3_eco.odb``, extracts and writes ``5_3_eco.spef``. It fails if a pending net is left unrouted, if the scratch route keeps a marker after three rounds, or if a routed point lies outside the kept area.

Rerun of route-04's ECO
-----------------------

The functional repair found what route-04's ECO found. The shift session read a worst hold slack of -24.85 ps, where route-04's sign-off had read -24.9 ps at the fast corner::

   worst slack max 5.67
   worst slack min -3.09
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 4 hold buffers.
   FLOW ECO eco_repair.tcl FLOW_ECO_MODE func took 304 s
   worst slack min -24.85
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   FLOW ECO eco_repair.tcl FLOW_ECO_MODE shift took 212 s
   FLOW ECO 37 nets to route: ...
   FLOW ECO round 1: 37 nets to route, 77536 held, 75710 cells kept, DEF in 83 s
   FLOW ECO round 1 left 1 violations, releasing u_tap0/u_lock/_006_
   FLOW ECO round 2: 38 nets to route, 77535 held, 75710 cells kept, DEF in 68 s
   [INFO DRT-0199]   Number of violations = 0.
   FLOW ECO spliced 38 routed nets
   FLOW ECO eco_route.tcl  took 1150 s
   FLOW 5_3_eco: 1667.00 s elapsed, 6324220 kB peak

The marker that round 1 kept was a short on M2 between the held net ``u_tap0/u_lock/_006_`` and the net of a new shift hold buffer beside it, and round 2 routed both clean by iteration 2.

.. list-table::
   :header-rows: 1

   * - figure
     - route-04 ECO
     - eco-05
   * - cells added by repair
     - 7
     - 19 (7 functional, 12 shift hold)
   * - nets routed
     - 13, in a design of 137,205 routed nets
     - 38 (18 that changed, 19 new, 1 released)
   * - pin access
     - 7 min 35 s, 148,953 instances
     - 1 min 56 s and 1 min 28 s, 75,710 instances
   * - detailed route
     - stopped after 44 min, 455 violations after iteration 0, 445 at 20% of iteration 1
     - 4 min 45 s (1 violation left) and 4 min 5 s (0 violations)
   * - router's peak memory
     - 46.5 GB at eight threads
     - 6.2 GB at four threads
   * - whole stage
     - not finished
     - 27.8 min, 6.3 GB for the largest process, 7.8 GB for all of the stage's processes together
   * - setup, functional, SS, extracted
     - +5.67 ps (before the ECO)
     - +5.68 ps
   * - hold, functional, both corners, extracted
     - -3.09 ps
     - +2.88 ps
   * - hold, shift with ``scan_en`` free, both corners, extracted
     - -24.85 ps (before the ECO)
     - +2.88 ps

Of the 27.8 minutes, the two repair sessions took 8.6 and the routing session 19.2, of which each round spent about 1.3 minutes writing and rewriting the DEF, 2 minutes reading it and computing pin access and 4 to 5 minutes in the detailed router. The stage's timing was read in fresh sessions on the saved database and SPEF, 3 minutes for each mode (see below).

Checks
------

- No net other than the routed ones changed. The DEF of the final database against that of route-04's ``5_2_detail_route.odb``: 137,200 nets before and 137,219 after, 19 changed and 19 added, and every one of the 38 is among the routed nets.
- The scratch router's own check ended at 0 violations, and the database gave back the router's wiring for all 38 nets, by DEF text.
- ``design_is_routed`` passed on the final database.
- Sign-off's routing check on the final database fails (``signoff run signoff/bwv.toml -j 4 --only routing``, 26.5 minutes). Opens, shorts and the die edge pass, but four corner-spacing markers remain, each between a routed net and a held one::

     FAIL  routing      5 of 7 items passed, 1591 s
     Corner Spacing/M2: clknet_leaf_253_core_clock_regs and u_ingress_fifo/write_gray[2] at 163.829 194.607 um
     Corner Spacing/M2: net16002 and net5176 at 168.978 187.047 um
     Corner Spacing/M3: u_capture/_0217_ and u_cmp/u_squarer/_00265_ at 287.379 120.089 um
     Corner Spacing/M3: u_tap1/u_lock/_007_ and u_tap1/u_lock/_102_ at 252.639 6.271 um

  The scratch router reported none of them, so it does not hold a new wire to the corner-spacing rule against special wiring, and the held nets' representation hides exactly this rule. An earlier trial showed the same: ``check_drc`` around a routed net on the final database found corner-spacing markers between it and held nets that the scratch route had passed. The stage does not yet catch this, and its database is not yet fit for the final stage. The run record eco-06 later traced each of the four markers to a corner of a patch that the scratch router had added to the new net, so the held nets' representation is not the cause.

Not checked, and weaknesses
---------------------------

- The timer read -411.12 ps of setup slack and -176,953 ps of TNS in the session that had just extracted, where a fresh session on the same database and SPEF read +5.68 ps and 0. The stage therefore reads its timing in fresh sessions (``flow/eco_timing.tcl``), one for each mode. Those two steps were run on the saved database after the measured run, not inside it, so the stage's time above does not include their 6 minutes.
- OpenSTA reads a script while it runs it, so a flow script that is edited during a run executes a mixture of both versions. One trial of the routing session was spoilt that way and is not used here.
- Held clock nets keep their wires but lose their non-default rule in the scratch design, so a new wire beside one keeps only the default spacing from it. None of the 38 nets was checked for that.
- The conversion of regular wiring to special wiring was checked by reading the DEF back and by the router's result, not shape by shape against the database.
- Corner spacing against held wiring is not checked by the scratch route (see Checks). Two ways are open: check the routed nets' surroundings on the final database and release the held net of each corner-spacing marker for another round, or hold the old nets as regular nets in the cropped scratch design and stop the router after iteration 2, when nets with wires may not be ripped up. eco-06 takes the first way.
- The route in round 1 was lost to one marker. Releasing beforehand the held nets that cross a new cell's pins would save that round, which is about 8 minutes.
- ``drt::check_drc`` could not check the final database: on the whole die it was stopped at 33 GB, and in windows it reports markers on wiring that the router and sign-off's routing check pass.
- The shift hold figures come from one session with both corners loaded, not from sign-off's corner-by-corner timing, which was not rerun.
