pdn-07: a supply stack within one strap pitch of every row-segment end
=======================================================================

pdn-07 shortens the reach at which a row-segment end keeps its nearest rail stack, from half the kept pitch (10.8 um, pdn-05) to one strap pitch (5.4 um), and measures the new grid with sign-off's IR check on route-06's routed database. Nothing was placed or routed again here; run route-07 routes the new grid.

Cause
-----

Route-06 was placed and routed on pdn-05's grid. Sign-off's IR check on its final database (``signoff run signoff/bwv.toml -j 8 --only ir``, commit 6ecee8e) read::

   drop/VDD  3.0116 % (at most 3), 21.1 mV at clkbuf_macro_u_grid3_u_ram2_u_macro (361.8, 198.45)
   drop/VSS  3.6467 % (at most 3), 25.5 mV at clkbuf_macro_u_grid3_u_ram2_u_macro (361.8, 198.18)

The voltage files show what lies there. The top rows east of the north-east grid macro form a rail segment from x = 361.2 to 372.3 um. Its kept stacks stand at x = 368.0 um (VDD) and 370.7 um (VSS), because pdn-05 keeps the stack nearest an end only when the end lies more than 10.8 um from a kept stack, and this end lies 6.8 and 9.5 um away. The flow placed the macro clock buffer of ``u_grid3/u_ram2`` at the segment's west end (x = 361.8 um). Along the top row the drop falls from 25.5 mV at the buffer to 18.0 mV 4.1 um east of it, so nearly all of it is the buffer's own current flowing through the rail to the stack. With r = 27.9 ohm/um of rail and 80.7 ohm of stack, 25.5 mV over 8.9 um of rail and a stack comes to about 70 uA. The specification's bound for pdn-05 holds for current spread along a rail; a strong cell at an end is a point load that drops I r d, and the 10.8 um reach allowed d up to 10.8 um.

Change
------

``flow/pdn.tcl``: a segment end that lies more than one strap pitch (5.4 um) from a kept stack keeps the stack nearest to it, which is the first strap of its net that the segment crosses. The farthest end then lies 5.7 um from a kept stack, where a point load sees 160 ohm of rail, about the 151 ohm that it sees in the middle of a 21.6 um span.

A second variant kept the nearest stack at every segment end, whatever its distance. Both were tried; the table gives the figures.

What was run
------------

- A transplant in the build folder, not kept as a script: it read route-06's ``6_final.odb``, destroyed the special wires and block pins of VDD and VSS, ran the grid part of ``flow/pdn.tcl`` (the lines from SUPPLIES to the rail stacks) of each variant, ran ``check_power_grid`` on both nets and wrote a copy. pdn-05 showed that this transplant rebuilds a run's own grid exactly.
- ``signoff run signoff/bwv.toml -j 4 --only ir -D layout=<copy>/6_final`` on each copy, 27 minutes each, the two side by side.
- ``scripts/ir_map.py`` on the VSS voltage files of route-06 and of the one-pitch variant: ``pdn-07-route06-vss.png`` and ``pdn-07-vss.png``. Each pixel is the worst node of one square um, blue at no drop, through green and yellow to red at 3% and magenta beyond; black has no node (macros).
- An odb script, run in the build folder and not kept, that measures the farthest rail-segment end from a kept stack on each grid.
- Stage 2_3_pdn of run route-07 printed the same stack counts as the transplant.

::

   one-pitch reach:  FLOW rail stacks kept 16822 (3521 at segment ends), removed 14762
   nearest at every end:  FLOW rail stacks kept 17102 (3801 at segment ends), removed 14482
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

   one-pitch reach:
   drop/VDD  2.1069 % (at most 3), 14.7 mV at clkbuf_macro_head_u_grid3_u_ram1_u_macro (318.114, 99.63)
   drop/VSS  2.4896 % (at most 3), 17.4 mV at clkbuf_4_10__f_u_lane0/gated_clk (208.764, 65.34)

Both checks ended FAIL on one more item, ``pending/*: nothing fails under the pending row bwv:ir: remove the row``, since the pending row then named route-06's own grid. The row is removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - pdn-05 grid (route-06)
     - one-pitch reach (adopted)
     - nearest at every end
   * - rail stacks (at segment ends)
     - 13,726 (425)
     - 16,822 (3,521)
     - 17,102 (3,801)
   * - farthest segment end from a kept stack, VDD and VSS
     - 9.07 and 10.64 um
     - 5.67 and 5.72 um
     - not measured
   * - worst drop on VDD
     - 21.1 mV (3.01%), macro clock buffer at a top-row segment end (361.8, 198.5)
     - 14.7 mV (2.11%), a macro clock buffer of ``u_grid3/u_ram1`` (318.1, 99.6)
     - 14.7 mV (2.11%), the same
   * - worst drop on VSS
     - 25.5 mV (3.65%), the same buffer (361.8, 198.2)
     - 17.4 mV (2.49%), lane 0's gated-clock buffer within a span (208.8, 65.3)
     - 17.4 mV (2.49%), the same
   * - nodes over 3% (VDD, VSS)
     - 4, 8
     - 0, 0
     - 0, 0

Keeping the stack at every end gave the same worst points with 280 more stacks, so the one-pitch reach is adopted. The worst VSS point is now within a span, where the grid did not change; it read 17.4 mV on route-06's own grid too.

Routing cost
------------

The grid keeps 3,096 more stacks than pdn-05's (22.6% more). They stand at segment ends, in columns along the macro edges and the channel mouths, and each takes a signal track on M3 to M7 and leaves pads on M4, M6 and M7. Their effect on the detailed router and on timing is measured only by route-07.

Not checked
-----------

- The figures come from route-06's placement with its grid replaced in the routed database and no signal wire moved. Where a new stack overlaps a signal wire, that database is not a legal layout, and only the IR check was run on it.
- The worst interior point (17.4 mV, a point load within a span) is bounded by the specification's estimate, not by a check that covers any placement.
- The chip's drop to the block's M9 pins adds to these figures, which take the pins as ideal.
