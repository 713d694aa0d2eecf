cts-02: clock tree trials on place-03
=====================================

The clock tree of route-01 (``flow/cts.tcl`` on place-03) missed the specification's insertion delay and skew in the core domain, so we traced its paths and tried three changes on the same placed database (``3_3_detail_place.odb`` of place-03, commit f175a31). Each trial built the tree only, with no repair, in a scratch folder, and was measured by ``make check-clocks`` with the placement estimate, so the figures compare trials with each other and are not sign-off figures.

The clock path of an ordinary core register in route-01 (slow corner, M5 clock wires)::

   70.8   70.8  core_clk (in)                      BUFx2 port driver, 18.3 fF of wire to the mux
   57.7  128.6  u_core_clk_mux/_4_/Y  AO21x2_SL    16.5 fF
   32.9  161.5  delaybuf_18_core_clk/Y             latency balancing
   18.0  179.5  delaybuf_19_core_clk/Y             latency balancing
   ...          ten BUFx12f levels of the register tree, 17 to 35 ps each
   35.1  473.4  clkbuf_leaf_474_core_clock_regs/Y  BUFx8
    0.2  473.6  u_cmp/bank_checked[16]$_DFFE_PP_/CLK

Registers of the core domain arrive between 430 and 505 ps (median about 465 ps) and the 21 macros between 484 and 614 ps. Three causes add up: 129 ps before the first tree buffer, because the clock mux is not at the pin; about 50 ps of delay buffers that balance the register tree against the tree builder's separate tree for the 34 clock gates; and ten levels of BUFx12f in the register tree. The macros come last because each hangs on a leaf net that already drives about ten registers, and a macro clock pin adds 25 fF.

.. list-table:: core_clk and scan_clk at the slow corner, placement estimate
   :header-rows: 1

   * - trial
     - change
     - core insertion (ps)
     - core skew (ps)
     - scan_clk insertion (ps)
     - scan_clk skew (ps)
   * - route-01 (after repair)
     - as in ``flow/cts.tcl``
     - 638.3
     - 199.0
     - 728.6
     - 328.0
   * - A
     - macro on the leaf net whose driver is nearest its clock pin
     - 672.5
     - 231.6
     - 762.9
     - 359.3
   * - B
     - A, with clusters of 30 within 60 um, buffers 100 um apart, no level balancing
     - 711.3
     - 277.6
     - 801.7
     - 396.9
   * - C
     - each macro gets its own copy of its leaf buffer, fed from that buffer's input, at the clock pin
     - 612.1
     - 171.2
     - 702.5
     - 298.9

Trial C helps the macros by about 26 ps and skew by about 28 ps, and A and B make things worse, so only C is kept: ``flow/cts.tcl`` now places each copy beside the macro's clock pin on the channel side, and the same trial with legalization (D) gave 609.3 ps and 167.5 ps for core_clk. None of them comes near 350 ps, because the register tree itself reaches about 465 ps. The next tree follows the plan instead: the clock muxes placed at their pins by the floorplan, with the root buffer beside them, a placed trunk and H-tree to taps over the four centre quadrants and the four grid channels with the lane clock gates at the taps, and the tree builder only below the taps (``-clk_nets``). The fh tree misses insertion by about 40 ps for the same first two causes. Not tried here: any change to the placement, and the hold buffers that each trial would need.
