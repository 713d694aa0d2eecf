eco-06: the ECO stage checks its routed nets on the database
============================================================

The ECO stage of eco-05 routed its nets clean by the scratch router's count, but sign-off's routing check found four corner-spacing markers on M2 and M3, each between a newly routed net and an old one (see eco-05). We traced the markers, added a check of the routed nets on the saved database, and reran the stage on a copy of route-04's ``5_2_detail_route.odb`` and ``5_2_detail_route.spef`` at four threads. The constraints were those of the current checkout (last changed in 1edb659), so the functional mode now has the Gray pointer windows, which eco-05 did not have.

Cause
-----

Each of the four markers lies at a corner of a patch that the scratch router added to the new net. In ``net16002``, for example, the patch ``M2 ( 168957 187029 ) RECT ( 14 -9 19 9 )`` ends at x 168.976 um, and the marker runs from 168.976 to 168.979 um. The router did not report any of them, and it puts the same patch back when it routes the same nets again. In the first trial below, ``u_result/u_fifo/u_write/_0037_`` and ``_2186_`` were both routed as regular nets in rounds 4 and 5. The router ended each time with 0 violations, and the check on the database found the same marker at (315.198, 155.885) um, at the corner of the patch ``M3 ( 315189 155916 ) RECT ( -9 -32 9 -17 )``. The held wiring therefore hides nothing here. What the scratch router misses is the corner of its own patches, so the description in eco-05 (no corner spacing against special wiring) was wrong.

We traced six markers this way, the four of eco-05 and two of this run. The others were not traced.

Choice of method
----------------

Two ways were open: check the routed nets on the final database in small windows, or hold the old nets as regular nets in the scratch design and stop the router early.

- The windowed check was tried first on eco-05's final database. With the guides removed, ``drt::check_drc`` in one window per routed net (38 windows, boxes in DBU) took 223 s and 5.1 GB at four threads. It found exactly the four markers of sign-off's routing check among the markers that name a routed net. The other markers in the windows named only old wiring.
- Holding the old nets as regular nets was not tried. It would not help, because the markers come from the router's own patches (see above). eco-05 had also shown that with wired regular nets the router walks every tile, and that markers on old wiring cannot be cleared in its first three iterations.

A whole-die ``check_drc`` was not tried again. A first version of the windowed check read the patch offsets as points and gave five windows of about 40% of the die each. That session peaked at 47 GB.

The stage
---------

``flow/eco_route.tcl`` now runs rounds. Each round writes the scratch design, routes the pending nets, splices them into the database and checks the database, as follows:

- The routed nets' windows are their extent plus 1 um, or the 20 um tiles that their wires cross where the extent is larger than 800 um². Overlapping windows are joined up to 800 um².
- The database is written, and ``flow/eco_patch.tcl`` runs ``check_drc`` on each window in a session of its own. That session first removes the guides, because ``check_drc`` reads all 1.36 million of them again for every window.
- A marker between a net that the stage has routed and another net sends the routed nets back to the router. The marker's box becomes a routing blockage in the scratch design for every later round. The old net keeps its wiring.
- A marker on one routed net alone is only counted. The scratch route held that net to all of its own rules, and the checker gives such markers on the routing stage's unchanged wiring too.
- Markers that name only unchanged wiring are left to sign-off.

The stage fails if markers between routed nets and others remain after five rounds, or if the check reports on fewer windows than it was given. When neither repair session changed a cell or a net, the stage writes ``5_3_eco.odb`` and copies the routing stage's SPEF to ``5_3_eco.spef`` instead of extracting again. Each repair session now writes how many cells and nets it changed, and how many cells it removed, into ``reports/5_3_eco_<mode>.changes``.

First trial, which released both nets
-------------------------------------

The first version sent both nets of each marker back to the router without wires, and added no blockage. It failed after five rounds and 58 minutes, as it should have::

   FLOW ECO round 2 checked 16 windows in 200 s: 18 markers at routed nets, 42 on unchanged wiring
   FLOW ECO round 2 sends 20 nets back to the router: ...
   FLOW ECO round 3 checked 9 windows in 130 s: 9 markers at routed nets, 52 on unchanged wiring
   FLOW ECO round 4 checked 5 windows in 103 s: 6 markers at routed nets, 60 on unchanged wiring
   FLOW ECO round 5 checked 3 windows in 40 s: 2 markers at routed nets, 0 on unchanged wiring
   Error: eco_route.tcl, 627 FLOW ECO 2 markers remain at routed nets after 5 rounds, see .../5_3_eco_drc.rpt

An old net that went back without wires was routed afresh and met its own neighbours. For example, ``u_ingress_fifo/u_read/_06220_`` came back in round 3 with a marker against ``_06222_``. One new net moved between two places (``u_tap1/u_elastic_write/_0029_`` against ``u_capture/_0473_`` in rounds 2 and 4, against ``net16084`` in rounds 3 and 5). The counts in this trial include the markers on one net alone, which the stage now only counts.

The blockages were then tried on that trial's last database. Round 1 cleared both remaining markers and moved ``_0029_`` back to its other place. Round 2 blocked that place too and ended with no marker.

Rerun of route-04's ECO
-----------------------

::

   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 147 hold buffers.
   FLOW ECO eco_repair.tcl FLOW_ECO_MODE func took 361 s
   [INFO RSZ-0032] Inserted 6 hold buffers.
   FLOW ECO eco_repair.tcl FLOW_ECO_MODE shift took 219 s
   FLOW ECO round 1 left 2 violations, releasing u_tap0/u_lock/_006_ u_tap0/u_elastic_write/u_read_gray_sync/_20_
   FLOW ECO round 2 checked 16 windows in 174 s: 9 markers between a routed net and another, 9 on one routed net alone, 42 on unchanged wiring
   FLOW ECO round 3: 9 nets to route, 37290 held, 35672 cells kept, 9 keep-outs, DEF in 85 s
   FLOW ECO round 3 checked 6 windows in 65 s: 1 markers between a routed net and another, 9 on one routed net alone, 9 on unchanged wiring
   FLOW ECO round 4: 2 nets to route, 7430 held, 7312 cells kept, 10 keep-outs, DEF in 79 s
   FLOW ECO round 4 checked 1 windows in 18 s: 0 markers between a routed net and another, 0 on one routed net alone, 0 on unchanged wiring
   FLOW ECO 268 nets routed in 4 rounds
   FLOW 5_3_eco: 3232.35 s elapsed, 8904888 kB peak

The functional hold repair is much larger than in eco-05 (147 hold buffers where eco-05 had 4), because the Gray pointer windows now hold each bit to at least 100 ps. The worst functional hold slack was -51.85 ps before repair.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-05
     - eco-06
   * - constraints
     - commit 4f65af0
     - current checkout, with the Gray pointer windows
   * - cells added by repair
     - 19 (7 functional, 12 shift hold)
     - 156 (150 functional, 6 shift hold)
   * - nets routed
     - 38
     - 268
   * - rounds
     - 2
     - 4 (one after a scratch-route marker, two after the database check)
   * - markers between a routed net and another after the last round
     - not checked in the stage, 4 at sign-off
     - 0 by the database check
   * - whole stage
     - 27.8 min (timing sessions not included)
     - 53.9 min, timing sessions included
   * - peak memory
     - 6.3 GB
     - 8.9 GB, the largest process
   * - setup, functional, SS, extracted
     - +5.68 ps
     - +5.67 ps, TNS 0
   * - hold, functional, both corners, extracted
     - +2.88 ps
     - +2.61 ps
   * - setup, shift with ``scan_en`` free
     - not given
     - +9.03 ps, TNS 0
   * - hold, shift with ``scan_en`` free, both corners, extracted
     - +2.88 ps
     - +2.88 ps

Of the 53.9 minutes, the two repair sessions took 9.7, the routing session 38.3 and the two timing sessions 5.9. Most of the routing session went to rounds 1 and 2, which routed 266 and 268 nets in a scratch design of 86,392 cells. The database checks took 4.3 minutes in all. The memory figure is that of the largest process from ``/usr/bin/time``, and a sampled sum over the stage's processes read at most 8.8 GB. During this run the main flow's detailed route (8 threads, 40 GB) ran on the same machine, and the machine swapped.

Sign-off
--------

Sign-off's routing check passes on the stage's database (``signoff run signoff/bwv.toml -j 4 --only routing``, 22.6 minutes)::

   PASS  routing      6 of 6 items passed, 1355 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Its items read 0 of 137,354 signal nets open, 0 shorts, 0 rule violations, no wire outside the die and no net above M7. The markers on one routed net alone, which the stage only counts, are not among sign-off's violations. As the note says, sign-off holds clock nets to the LEF's spacing and not to their non-default rule. No other sign-off check was run on this database.

Stage with nothing to change
----------------------------

We ran the stage again with the database and SPEF that it had just written as its input. Neither repair session changed anything, and the routing session only saved the database and copied the SPEF::

   FLOW ECO func added or resized 0 cells:
   FLOW ECO shift added or resized 0 cells:
   FLOW ECO 0 nets to route:
   FLOW ECO no net changed, 5_3_eco.spef is a copy of 5_2_detail_route.spef
   FLOW ECO eco_route.tcl  took 28 s
   FLOW 5_3_eco: 1066.68 s elapsed, 4755520 kB peak

The 17.8 minutes went to the two repair sessions (6.3 and 4.9 minutes), which must run to find that nothing changes, and to the two timing sessions (6.1 minutes). The timing read the same slack as the repair sessions: +5.67 ps setup and +2.61 ps hold in functional mode, +9.03 ps and +2.88 ps in shift mode. The timing sessions could be skipped when nothing changed, which would save 6 minutes, but the stage does not do that. The machine was swapping during this run as well.

Not checked, and weaknesses
---------------------------

- Only six of the markers were traced to patches. The claim that the router does not report its own patch corners rests on them and on the two repeated rounds of the first trial. The router's code was not read to confirm it.
- A marker on one routed net alone is not acted on. The same kind of marker (metal spacing and end-of-line keep-out, 8 nm by 18 nm) stands on ``u_result/u_fifo/u_write/_0037_`` and ``u_ingress_fifo/u_write/u_read_gray_sync/net16120``, and the checker reports it on unchanged wiring as well. Sign-off's routing check decides whether it is real.
- A blockage that covers a pin's only access would make the scratch route fail, and the stage would then stop. This has not happened yet.
- The DEF of the final database was not compared net by net with that of route-04's ``5_2`` database, as it was in eco-05. The stage's own check compares the DEF text of every routed net with the router's wiring.
- Held clock nets still lose their non-default rule in the scratch design (see eco-05). Whether the database check applies a clock net's rule spacing was not checked.
- The shift timing comes from one session with both corners loaded, not from sign-off's corner-by-corner timing, which was not run.
