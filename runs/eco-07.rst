eco-07: flops on tree nets above the leaves
===========================================

eco-07 reruns the ECO stage on route-06's routed database with a new first step, which moves each flop that the tree builder hung on a clock tree net above the leaves to the nearest tree buffer's output. It ran on copies of route-06's ``5_2_detail_route.odb`` and ``5_2_detail_route.spef`` in a build folder of its own, at four threads, beside route-07's detailed route, with the flow of commit 404ce3d.

Cause
-----

Sign-off on route-06's final database (see route-06, "Sign-off on the final database") failed its clocks check on one pin of 19,101::

   fail slew/func/TT: 111.91 ps (at most 60), u_result/u_fifo/u_read/read_binary[2]$_SDFFE_PP0P_/CLK; 1 of 19101 pins over
   fail slew/shift/TT: 111.91 ps (at most 60), u_result/u_fifo/u_read/read_binary[2]$_SDFFE_PP0P_/CLK; 1 of 19101 pins over

The database shows why. The flop's clock pin is on ``clknet_3_7_0_fh_clock_regs``, a net of the fh_clk tree's third level. Its driver, a BUFx12f at (231.2, 198.2) um, also drives ten leaf buffers spread to x = 318 um, and the flop stands at (290.4, 152.6) um, about 100 um of wire from it. The pin was there from the clock tree stage on (4_1 to 5_2 of route-06, and 4_3 of route-07). A search of route-07's ``4_3_shift_balance.odb`` for flops on nets that also feed tree buffers (``clkbuf_N_`` and ``clkbuf_leaf_N_``, not the macro copies) found one more, ``u_seq/u_tap_align/stage_q[0][171]`` on a seventh-level core_clk net, whose slew sign-off passed; the two lane clock gates on their leaf nets are gates, not flops.

Change
------

``flow/eco_repair.tcl``, functional session, before repair: every flop clock pin on a net that also loads a tree buffer moves to the output net of the nearest such buffer (Manhattan distance between cell origins). The cell record taken before it makes the stage's repair, legalization and router treat both nets of each move as rewired.

Run
---

::

   FLOW ECO clock pin u_seq/u_tap_align/stage_q\[0\]\[171\]$_DFF_P_ moved from clknet_7_84_0_core_clock_regs to clknet_leaf_691_core_clock_regs, 37.746 um from its driver
   FLOW ECO clock pin u_result/u_fifo/u_read/read_binary\[2\]$_SDFFE_PP0P_ moved from clknet_3_7_0_fh_clock_regs to clknet_leaf_85_fh_clock_regs, 32.238 um from its driver
   FLOW ECO 2 flop clock pins moved off tree nets above the leaves
   FLOW ECO func added or resized 0 cells:
   FLOW ECO func unrouted 4 nets: clknet_3_7_0_fh_clock_regs clknet_leaf_85_fh_clock_regs clknet_7_84_0_core_clock_regs clknet_leaf_691_core_clock_regs
   FLOW ECO round 1 checked 6 windows in 113 s: 1 markers between a routed net and another, 0 on one routed net alone, 73 on unchanged wiring
   FLOW ECO   Corner Spacing: u_result/pop_beat[58] and clknet_3_7_0_fh_clock_regs at (281.4400, 196.2180) - (281.4430, 196.2360) on Layer M2
   FLOW ECO round 2 checked 4 windows in 95 s: 1 markers between a routed net and another, 0 on one routed net alone, 65 on unchanged wiring
   FLOW ECO round 3 checked 4 windows in 85 s: 0 markers between a routed net and another, 0 on one routed net alone, 65 on unchanged wiring
   FLOW ECO 4 nets routed in 3 rounds
   FLOW 5_3_eco: 2277.34 s elapsed, 4984096 kB peak

(The distance in these lines is to the buffer that the pin moved to; the message now says so.)

.. list-table::
   :header-rows: 1

   * - figure
     - route-06's ECO (nothing changed)
     - eco-07
   * - cells added or resized, nets rewired
     - 0, 0
     - 0, 4 (2 pins moved)
   * - routing
     - none
     - 4 nets in 3 rounds, 20.7 min; no marker left between a routed net and another
   * - functional setup, hold (flow, both corners, extracted)
     - +10.53 ps, +7.10 ps
     - +10.53 ps, +7.10 ps
   * - shift hold (flow)
     - +7.10 ps
     - +6.13 ps
   * - slew at ``read_binary[2]``'s clock pin, slow corner
     - 115.6 ps
     - 34.6 ps
   * - slew at ``stage_q[0][171]``'s clock pin, slow corner
     - 44.1 ps
     - 32.0 ps
   * - worst clock pin slew, slow corner
     - 115.6 ps
     - 59.3 ps (``u_ingress_fifo/u_write/g_row[5].row_data[72]``, unchanged)
   * - stage time, peak memory
     - 17.6 min at 14 threads, 4.9 GB
     - 38.0 min at 4 threads beside a detailed route, 5.0 GB

The slews come from a scratch OpenSTA session of the flow (both corners loaded, the stage's own SPEF), which printed the largest slew over the corners at every register clock pin; it is not kept. Sign-off's limit is at TT, which this session does not load.

Not checked
-----------

- Sign-off's clocks check was not run on eco-07's database. The figures above are at the slow corner, where the limit does not apply; route-07 runs sign-off on the stage's result.
- The routing stage's SPEF of route-06 names the scan-enable buffers and their nets alike, and the stage's timer could not place some of its pins (STA-1652); route-07 names them apart.
- The step moves flops only. A latch or a macro on such a net would stay.
