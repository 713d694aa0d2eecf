Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second reading of the plan raised five more cases (R1 to R5). Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. A run named here that does not exist yet is marked as open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With one antenna lane, 12 antennas need 276 weight rows per bank against 256, double buffering is lost, and the checked rate (about 1,100 REs/us) misses the 1,467 bar.
     - serious
     - Two or three lanes only, each owning a fixed set of at most two antenna quads (184 rows).
     - ``make lanes`` builds and passes the ``rank`` and ``beams`` runs at 2 and 3 lanes; the lane count was chosen against the first synthesis count (run syn-01).
   * - DR2
     - A 273-PRB U-plane frame has written 546 rows before ``ing_tuser`` flags it on ``tlast``; errored C-plane and configuration frames would also take effect.
     - serious
     - Rows of the frame in progress are not current until a clean end, and are rewritten as invalid after an errored one; an errored C-plane frame clears the valid bits it set; configuration records wait for a clean end.
     - Bench run ``errored``.
   * - DR3
     - A rank-2 slot leaves layers 2 and 3 with old tags, so every RE would be stale; a lost C-plane leaves the weights of slot n-2 in the bank.
     - serious
     - Each bank keeps its slot count and a valid bit per layer and bundle; a layer with neither weights nor current data adds zero.
     - Bench run ``rank``.
   * - DR4
     - Over the grid macros only M6 runs west to east, and the column next to the centre carried about 1,088 nets (about 80% after adjustment, over 100% beside the weight macros).
     - serious
     - RE select and tag check in the channel, one write bus per bank, the gap between stacked macros kept for routing, weight macros moved to the centre's north and south edges: about 750 nets, 55%.
     - Global route of route-01: no overflow; M6 over the banks at 50 to 55% of its capacity and the busiest horizontal usage 81% in the outer macro columns (congestion map in runs/route-01). In run place-01 about 94% of each grid layer's cells sit in its bank, so only the selected RE, exponent and flags cross it.
   * - DR5
     - An RVT clock tree from the north-centre pin to the farthest grid macros gives about 450 ps of insertion against 350.
     - serious
     - LVT clock buffers, clock wire RC on M5, the scan mux at the pin, lane gates at the H-tree taps.
     - Skew and insertion script on route-01's tree: core_clk insertion 638 ps and skew 199 ps at the slow corner with the placement estimate, so the fix is not yet in place (open). The register tree alone reaches about 465 ps because the mux is not at the pin and the tree builder adds levels; runs/cts-02 traces it. Routed (route-03, extracted): 500.4 ps and 96.1 ps at the slow corner, 304.6 ps and 67.6 ps at the fast corner; fh_clk and the lane clocks pass. A planned trunk and H-tree with the mux at the pin (cts-03) did no better, because a loaded LVT stage takes 45 to 65 ps at SS, about twice the plan's figure.
   * - DR6
     - A test with one beam never writes back, and a beam across a slot boundary merges into the next slot.
     - minor
     - Write-back and read-ahead on a change of table row (bank and beam ID), and at every slot close.
     - Bench run ``beams``, including table rows that change three cycles apart so that a write-back meets a new-row read.
   * - DR7
     - A window of whole symbols at the radio's own timing that holds a slot's first symbol reads 1,462 REs/us although every RE was checked.
     - minor
     - The workload drives the taps back to back over at least two whole symbols and checks that checked plus stale equal delivered.
     - Bench run ``workload`` and its ``FIGURE`` line.
   * - DR8
     - A setting that the parser reads changes unsynchronized while the next frame is parsed; lane settings change mid-traffic.
     - minor
     - Parser settings live in the fronthaul domain and change at a clean ``tlast``; each lane takes its single ``LANE_CONTROL`` bit through a synchronizer at its symbol-start blocks.
     - Bench run ``config``; crossings check.
   * - DR9
     - Flushing the result FIFO under back-pressure drops ``res_tvalid`` before the handshake and leaves the packet without ``tlast``.
     - minor
     - The output stage holds the beat until taken and ends the packet with padding beats (``tkeep`` 0) and ``tlast``.
     - Bench run ``core_reset``.
   * - DR10
     - The accumulator table is never cleared after reset, so the first slot adds onto old contents.
     - minor
     - All 256 rows are cleared after a core reset before the first symbol start; that slot's report is partial.
     - Bench run ``core_reset``; gate simulation from all ones.
   * - DR11
     - Four words of skew (10.85 ns) is less than the required 10.9 ns.
     - minor
     - The skew test uses at least 10.9 ns.
     - Bench run ``skew``.
   * - DR12
     - About 2,600 macro inputs need 50 ps of hold each, so thousands of delay cells appear after the lane count is chosen.
     - minor
     - Driving registers beside the macro pins; the lane count is confirmed against the placed cell count after the tree and hold repair.
     - route-01: 134,710 placed cells after the tree and hold repair, against 50,000. Of its 8,735 hold buffers only 221 drive macro inputs, and 7,161 pad scan shift paths against the tree's skew; the size estimate is corrected in the specification, and the lane count stays at the fewest the design builds.
   * - DR13
     - A core sized from the synthesized netlist starts at about 56% after the scan swap and taps.
     - minor
     - Starting utilization is measured at the floorplan after the swap and taps.
     - Floorplan check in CI: 54.01% at the floorplan of place-01.
   * - DR14
     - ``scan_clk`` at the south edge added about 70 ps before the whole core tree in shift mode.
     - minor
     - ``scan_clk`` enters at the north centre beside ``core_clk``.
     - Skew and insertion script in shift mode on route-01's tree: scan_clk insertion 729 ps and skew 328 ps (open, with DR5). Routed (route-03, extracted): 576.2 ps and 217.9 ps at the slow corner; the skew between the core and fh trees in shift mode also gives the shift-mode hold misses of route-03.
   * - R1
     - A layer whose C-plane was lost or errored, or cleared by a core reset, is treated as unused while its U-plane data is current, so its power is counted as error on checked REs.
     - serious
     - Every layer's tag is checked; current data without valid weights, or valid weights without current data, makes the RE stale. Only a layer with neither adds zero.
     - Bench runs ``rank`` and ``errored``; reference model test.
   * - R2
     - With several layers in a bundle the beam of an RE was undefined, there was no place to store beam IDs, and 15-bit beam IDs were cut to the bank's 128 rows.
     - serious
     - The lowest layer in use gives the beam ID; the section table keeps each layer's beamId per bank and bundle; an RE with a beam ID of 128 or above is stale and counted in the slot report.
     - Bench run ``rank``; reference model test.
   * - R3
     - Long result back-pressure leaves a bank partly read out when its next slot starts, and that slot would add onto the old sums.
     - serious
     - A busy flag per bank; a slot that starts on a busy bank is all stale, leaves the bank untouched and is reported as an overrun.
     - Bench run ``beams``.
   * - R4
     - After a tap outage, two slots of equal parity with the same beam were merged, and the first was never read out.
     - serious
     - The running sum is written back and the slot closed whenever checking stops or the slot count changes.
     - Bench run ``lock``.
   * - R5
     - One corrupted sync header shifts every later word of the symbol onto the wrong antenna or RE.
     - serious
     - The receiver writes a bad-header marker in order through the elastic buffer; the rest of that symbol is stale.
     - Bench run ``saturation``.

Clock tree change
-----------------

The planned trunk and H-tree (cts-03) missed, so the clock plan was changed: the tree builder's own tree below each clock mux, the lane muxes held at their pins, and a shift-mode balance of ``scan_clk`` (see the specification's clock section). The changed plan was reviewed by a reviewer who had only the requirements and a description of the change with its figures. Two of the eight cases did not hold against the reports, and the table says why.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The core_clk pin drives about 100 um of wire to its mux, which the tree builder moves to the root of the tree. A lane pin with 20 um of wire had reached 645 ps of slew.
     - minor
     - None needed so far: the core_clk pin wire was not among the slew misses of route-03, and the placement estimate gives 128 ps at the mux. The lane pins' slew came from their routing, not from the length alone.
     - Sign-off's electrical check on route-04.
   * - C2
     - The flow's shift analysis holds ``scan_en`` at 1, so OpenSTA passes no edge through a clock gate. The registers behind the lane and FIFO row gates get no shift arrival, and the balance and shift hold repair do not see their paths.
     - serious
     - A flow copy of the shift constraints leaves ``scan_en`` free, so that the gated registers are timed, and the global route and ECO stages repair shift hold with it in a session of their own. Sign-off keeps ``scan_en`` held and times the gated registers itself.
     - hold-05 global route trial: shift hold +25.7 ps at SS and +10.0 ps at FF with sign-off's shift constraints (route-04: -2.0 and -24.9 ps at sign-off); eco-05: +2.9 ps after the ECO.
   * - C3
     - The two delay buffers at the core root add about 50 ps to every sink and balance nothing.
     - not a fault
     - The path report shows them on the ungated register branch only (``clkbuf_regs_0``), where they balance it against the gated subtrees.
     - route-04 clock path report.
   * - C4
     - The macro clock pins get their leaf buffer copies after the tree is balanced, so the latest core sink is a top grid macro and the skew reaches 86.5 ps at the placement estimate.
     - serious
     - Each macro copy is a buffer at the pin fed through a head buffer beside the tree net whose measured arrival lies nearest the middle of the register arrivals, tried on the leaf input and the three levels above it.
     - cts-04, placement estimate: the 21 macros arrive at 369 to 391 ps against a register middle of 380 ps, core_clk skew 36.0 ps at SS (route-04: 87.6 ps on the same estimate).
   * - C5
     - fh_clk insertion reads 371.7 ps at the placement estimate, over the 350 ps limit, where route-03 met it routed (323.1 ps).
     - serious
     - None needed: the fh tree's path matches route-03's to within 4 ps at the leaf, and routed it meets both limits.
     - ``make check-clocks`` on route-04, extracted: 329.0 ps and 59.0 ps at SS, 203.5 ps and 51.3 ps at FF.
   * - C6
     - The chains are sized at the slow corner only. Wire and buffer delay scale differently between corners, so the balance drifts at the fast corner, where scan_clk skew is 82.5 ps.
     - serious
     - The chains are sized against both corners (cts-04). The balance equalizes mean arrivals only, so the domains' own spreads remain.
     - cts-04, placement estimate: scan_clk skew 98.6 ps at SS and 77.9 ps at FF; open at SS (see S1).
   * - C7
     - Every repair after the balance runs in functional mode, where the crossings have no hold check, so global routing, its repair and the extracted wires can reopen shift hold.
     - serious
     - The global route stage repairs shift hold in a second session, and the ECO stage in a session of its own after its functional repair.
     - hold-05 and eco-05 (see C2).
   * - C8
     - The shift hold misses are on the D pins of first synchronizer stages, which load nothing while ``scan_en`` is 1, and hold buffers on Gray bits use up the 120 ps bit-to-bit budget.
     - minor
     - The chains remove the cause, the skew between the domain trees, rather than add delay to the D pins. No exception is written for the D pins. Each pointer bit now has a window of 100 ps at FF to 340 ps, which keeps hold padding from spreading a bus (see S4).
     - ``make check-gray`` on route-04, extracted: worst bus skew 116.0 ps; hold-05 global route trial: 32.3 ps.

Second clock and scan change
----------------------------

The fourth clock tree attempt (cts-04: SLVT clock buffers, every clock mux at its pin, macro copies fed from a measured level), the scan chain reorder after the tree, the split hold repair, the Gray pointer windows and the power grid's end stacks (hold-05, pdn-05, eco-05) were reviewed by a reviewer who had only the requirements and a description of the change with its figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The tree misses the limits on its own placement figures: core_clk 390.8 ps at SS, scan_clk 495.1 ps and 98.6 ps, fh_clk skew 80.6 ps. scan_clk passes the core mux and then the whole core tree, so its insertion is at least core_clk's, and a balance of mean arrivals leaves at least the widest domain's spread as scan_clk skew.
     - serious
     - None within this attempt. core_clk would need about two fewer tree levels (about 320 ps routed) and each domain's window, not its mean, would have to be balanced. The clock-tree row stays in the pending list with its best figures.
     - ``make check-clocks`` on the next routed run.
   * - S2
     - The shift hold sessions time functional D-pin paths on scan_clk, so their buffers can lengthen functional paths and the Gray bits, and in the ECO stage no functional repair follows them.
     - serious
     - The ECO stage times both modes afresh on its saved database. A restriction of the shift repair to scan links was not made.
     - hold-05 trial: functional setup +10.5 ps after the shift session; eco-05: +5.7 ps setup and +2.9 ps hold after the ECO; sign-off's slack check on the next run.
   * - S3
     - Sign-off holds ``scan_en`` at 1, so registers behind clock gates would be left untimed in shift mode, and the flow copy and sign-off could disagree on a path.
     - not a fault
     - Sign-off times the registers behind a clock gate whose enable or test enable is held, which OpenSTA alone does not. The flow copy exists because the flow's own timer does not.
     - Sign-off's slack and constrained checks in shift mode.
   * - S4
     - The window alone allows 240 ps between the bits of a bus; the claim of under 100 ps rests on the ratio of slow to fast delay measured on route-04, and the bounds leave out the launch clock arrivals.
     - serious
     - The Gray report now compares the bits' arrivals at the D pins with their launch clock arrivals, at both corners, and the window is a flow target only. The launch registers are not grouped under one leaf.
     - ``make check-gray`` and ``make reports`` on the next routed run; on route-04 the launch clocks moved a bus's skew by at most 6.8 ps.
   * - S5
     - The IR figure of the new grid (2.62%) was read on route-04's placement and tree, and one strong cell at a row end, such as a macro copy's buffer, adds about 0.3 mV per uA beyond the uniform load that the derivation assumes.
     - serious
     - None yet. The next routed run is read with sign-off's ``ir`` check.
     - Sign-off's ``ir`` check on the next routed run.
   * - S6
     - route-04's hold buffer count after the tree is given as 9,377 and as 9,536.
     - minor
     - Both stand: 9,377 is route-04's own stage with the 600 ps bounds, and 9,536 is hold-05's repeat of it with the Gray floor, against which the reorder's 973 is compared.
     - hold-05.


Clock plan cases after route-06
-------------------------------

Where each case of the two tables above stands on route-06's extracted layout: sign-off's layout checks on its final database, ``make check-clocks`` and ``make check-gray`` on its detailed route with the SPEF, and ``make reports`` (the run record route-06). S5 and R1 are settled by route-07's sign-off, which also repeats the other figures within a few picoseconds (the run record route-07).

.. list-table::
   :header-rows: 1
   :widths: 6 12 50 32

   * - id
     - status
     - evidence
     - left open
   * - C1
     - closed
     - Sign-off's electrical check passes every slew and capacitance item, and its clocks check every clock slew item but one pin that C1 does not concern (see R1).
     - 
   * - C2
     - closed
     - Sign-off's slack check passes shift mode at SS, TT and FF with ``scan_en`` held (hold +7.1 ps over both modes); the flow's shift sessions time the gated registers.
     - 
   * - C3
     - not a fault
     - 
     - 
   * - C4
     - skew closed, insertion open
     - core_clk skew 54.0 ps at SS and 58.9 ps at FF with the 21 macro pins among the sinks.
     - The latest core_clk sink is still a grid macro pin (``u_grid3/u_ram2``, 375.9 ps at SS against 350 ps); the clock-tree row in ``signoff/pending``.
   * - C5
     - closed
     - fh_clk 281.8 ps and 52.8 ps at SS.
     - 
   * - C6
     - closed
     - scan_clk skew 62.7 ps at SS and 70.9 ps at FF.
     - scan_clk insertion, see S1.
   * - C7
     - closed
     - Shift hold passes at sign-off at every corner after the global route's and the ECO's shift sessions.
     - 
   * - C8
     - closed
     - All eight Gray buses pass at both corners; worst bit-to-bit skew 28.7 ps with the launch clock arrivals, slowest bit 294.9 ps.
     - 
   * - S1
     - open
     - core_clk 375.9 ps and scan_clk 425.5 ps of insertion at SS against 350 ps; both meet it at FF (267.0 ps and 289.2 ps).
     - The clock-tree row, after four different attempts.
   * - S2
     - closed
     - Sign-off's slack check passes both modes (setup +10.5 ps, hold +7.1 ps).
     - 
   * - S4
     - closed
     - As C8.
     - 
   * - S5
     - closed
     - Route-06 read 3.01% and 3.65% at a macro clock buffer at a row-segment end, the point load that S5 named. pdn-07 keeps a stack within one strap pitch of every end, and route-07 reads 2.07% and 2.49% at sign-off, with no segment end among the worst points.
     - 
   * - S6
     - not a fault
     - 
     - 
   * - R1
     - closed
     - Found by sign-off's clocks check on route-06: the tree builder hung one fh_clk flop on a third-level net, 111.9 ps of clock slew at TT against 60 ps. The ECO stage moves such flops one level down (eco-07), and route-07's clocks check passes with 55.2 ps at worst.
     - 

Third clock change
------------------

The tree of run cts-05 (root buffers beside the muxes and under the ``scan_clk`` pin, the clock gates taken off the builder's tree and hung at a measured level, and a planned top above the core tree's third branch level) was routed in run route-10, with the changes of run cts-06. A reviewer who had no part in it read the tree, its trial figures on route-09's placement (placement estimate, after shift balance) and the specification's limits, with a few read-only timing queries on the trial's database.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 24 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - T1
     - The centre BUFx24 and the four result FIFO gate heads stand in adjacent rows at x 195.9 um, y 97.2 to 98.3 um, with the lane 0 gate's buffer in the next row. All switch every core cycle. route-09's worst VSS drop (2.77% against 3%) came from one BUFx12f, and the drop at the new buffers is not measured.
     - serious
     - Heads stand 5 um from their feed's driver towards their group and further out until no other head is within 4 um (cts-06). The result FIFO heads now stand 5 to 17 um from the centre buffer, but the rule counts heads only (U3).
     - route-10's ``ir`` check: 2.78% on VDD and 2.31% on VSS, both at ``clkbuf_top_core_east`` of the planned top, within 3%.
   * - T2
     - A gate group of one gate has its buffer moved beside its feed, not kept at the gate. The lane 1 gate's buffer stands at (202.4, 198.2) um beside the core root and drives 151.7 um to the gate, 112.3 ps of clock slew at SS on the estimate against the stage's own 65 ps guard.
     - minor
     - A single gate now gets a head and a buffer at the gate, like a group (cts-06). The head still stands beside the core root, so the wire moved to the head's output (U1).
     - route-10: sign-off's ``clocks`` check passes (register clock slew 48.5 ps at TT); U1 stays open.
   * - T3
     - A buffer of a lane 0 gated tree stands 0.5 um from route-09's worst VSS point, and the lane gates now hang on a BUFx24 root net with 19 loads.
     - minor
     - Clock buffers within 2 um of the point move 4 um north (cts-06). U2 shows that the moved buffer is still mid-span and that dummy loads were left.
     - route-10's ``ir`` check: VSS 2.31%, and the worst point is no longer there.
   * - T4
     - The core gates' clock pins arrive up to 189.8 ps before the registers that drive their enables. On the estimate the enable setup slack is +82.4 ps and +119.7 ps at the lane gates at SS, and hold +203.4 ps and +195.5 ps at FF. No report gives the result FIFO gates' enable slack.
     - not a fault on the estimate
     -
     - route-10, ``make gate-enables``: worst setup +105.6 ps at SS, worst hold +90.0 ps at FF, all 84 enables timed.
   * - T5
     - Skew at FF is 26.5 to 45.1 ps in every domain, and hold at FF +5.56 ps (functional) and +5.51 ps (shift). Lane skew at SS rose from 13.7 to 58.7 ps, 21 ps under the limit, and route-09 lost 3.5 ps of hold between the scan reorder and extraction.
     - minor
     -
     - route-10: hold +5.9 ps at FF in both modes, skew at FF 53.4 ps at most, lane skew at SS 57.9 ps.
   * - T6
     - SLVT share 28.35% after shift balance against 32%.
     - not a fault
     -
     - ``make check-slvt`` on the final database.
   * - T7
     - No new buffer stands in a grid channel. About 30 um of the west arm's net lies in the west channel (y 86.2 to 114.7 um).
     - not a fault
     -
     - route-10's congestion map: worst gcell 0.83 of capacity, 0 over, as route-09.
   * - T8
     - 2,581 clock buffers (2,606) and 48,071 um of clock net half perimeter (47,812 um), 602 hold buffers after the reorder (903). Nothing points to more router memory than route-09's 30.3 GiB, but it is not measured.
     - not a fault
     -
     - route-10: detailed route peak 30.35 GiB.
   * - T9
     - The clocks created on the gated nets for the build are deleted right after it, and every later stage and view reads the constraints afresh.
     - not a fault
     -
     - ``report_clock_skew`` in the stage log lists only the four functional clocks.
   * - T10
     - The run record's figures match the trial reports, but it leaves out the setup of -81.07 ps before the stage's repair (route-09: -65.82 ps), the Gray bus check was not run on the trial although the lane Gray pointer registers are now the earliest lane sinks, and the shift balance's comment that OpenSTA passes no edge through a gate with ``scan_en`` held looks stale (a query with ``scan_en`` free gave the same +5.51 ps of shift hold).
     - minor
     - The record now lists the first two. A later query found the comment right (U7).
     - cts-06 and route-10: ``make check-gray`` passes (worst bus skew 30.9 ps, slowest bit 298.3 ps extracted).

Fourth clock change
-------------------

The tree of run cts-06 (the core's scan gate on the ``scan_clk`` port net, two BUFx24 on each lane's crossing, a head for every gate group, heads spread beside their feeds, buffers moved off route-09's worst VSS point) was read by a reviewer who had no part in it, against its global route figures on route-09's placement (trial xd) and the detailed route of route-10, with read-only timing queries.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 24 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - U1
     - The lane 1 gate's head hangs on the core root and stands 5 um from the mux at (204.55, 189.13) um, so it drives 140.3 um of wire to the gate's buffer. That buffer's input slew is 101.7 ps on the global route's estimate and 94.3 ps extracted (detailed route), against the stage's own 65 ps guard. The lane 0 gate's buffer sees 94.2 ps and the result FIFO group buffers 88.8 to 89.1 ps.
     - minor
     - Place a head by the length of its wire to the group. Not done.
     - Open. route-10 passes sign-off's clock slew check at the registers.
   * - U2
     - The moved lane 0 buffer stays mid-span on its new rail (10.9 and 10.8 um from the VSS stacks), and two dummy loads (``clkload1105``, ``clkload262``) stay at the point, because the search skips buffers without an output net.
     - minor
     - Move towards a stack column and include dummy loads. Not done.
     - route-10's ``ir`` check: VSS 2.31%, worst point elsewhere.
   * - U3
     - The head clearance rule counts other heads only. The lane heads stand 4.9 and 8.7 um from three abutting BUFx24 roots (fh, scan, core) in one row at y 197.64 um.
     - minor
     - Add root, top and macro buffers to the rule. Not done.
     - route-10's ``ir`` check: the worst points are elsewhere.
   * - U4
     - ``make gate-enables`` passed its check as text and always stopped with an error, after printing every slack.
     - minor
     - Fixed: the check is evaluated.
     - route-10, ``make gate-enables`` on the final database: PASS.
   * - U5
     - The trial xd ran a global route script that rerouted the crossing incrementally with a narrowed clock layer range, which left it on M4 and M5. The commit marks the crossing as clock instead.
     - minor
     - cts-06 says so, and gives route-10's own global route figures, which are within 1.1 ps of xd's.
     - cts-06.
   * - U6
     - ``scan_clk`` fails 350 ps on the global route's estimate (368.5 ps), and its extracted margin is thin.
     - not a fault
     -
     - route-10: 342.6 ps extracted, 7.4 ps of margin.
   * - U7
     - With the shift constraints, 9,786 of 19,122 register clock pins get no ``scan_clk`` arrival; with ``scan_en`` free, none miss one. The shift balance's comment is therefore right.
     - not a fault
     -
     -
   * - U8
     - Router memory: 30.35 GiB against route-09's 30.28 GiB; violations per iteration as route-09's.
     - not a fault
     -
     - route-10.
   * - U9
     - M6 clock wire over the grid macros is 1,121.4 um on 66 nets (route-09: 1,120.2 um), and 94 clock buffers stand in the grid channels (route-09: 105). Every new BUFx24 and crossing repeater lies between x 142 and 278 um.
     - not a fault
     -
     - route-10's congestion map.
   * - U10
     - Insertion, skew, hold and gate enables pass on the detailed route's parasitics in every domain.
     - not a fault
     -
     - route-10's own checks and sign-off.


Release 1.2 RTL change
----------------------

The five RTL repairs of release 1.2 (clause 49 sync header order, accumulator banks taken in turn, the whole slot count in the grid tag, per-lane marker counting, the three-lane issue of a cut RE pair) were read by a reviewer who had no part in them, against the interface note and the specification, with cases run in simulation at both lane counts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 24 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - V1
     - Three lanes. One slot of 14 symbols sent back to back, each a symbol start, two RE pairs and one word a lane. The cut RE pair was issued over all twelve antenna-slot cycles after the pair before it, and the next symbol start waited for both, so the issue fell behind the taps every symbol. Both elastic buffers were full at 3.2 us, checking stopped (``HEADER_ERRORS`` + 1), and the second of two partial reports held 408 checked REs with a sum of 268,289,403 where one report of 952 REs and a sum of 3,777 was due. With two RE pairs and two words a slot was lost. The two-lane build passes.
     - serious (three lanes)
     - Fixed: a cut RE pair's issue ends at the last antenna slot that holds a word.
     - The reviewer's cases pass at both lane counts on the fixed RTL; a bench case of back-to-back short symbols cut inside an RE pair runs in ``make lanes``.
   * - V2
     - Three lanes. Slot n's symbol 13 ends inside RE pair 10, idle blocks follow, and slot n + 2's symbol-0 U-plane arrives before its taps. Its rows overwrite those of the cut pair, which is issued only at n + 2's symbol start, so 12 REs count as stale where the two-lane build checks them.
     - minor
     - The specification states when the words of a cut RE pair are judged. A flush on idle time cannot serve, because idle blocks may stand anywhere in a symbol.
     - The specification, three-lane issue.
   * - V3
     - Both lane counts, ``res_tready`` high. Slots of one short symbol each, back to back: a slot that opens within about 520 core cycles of the close of the slot opened two before it finds its bank still being read out and is lost. The slot-parity rule lost the same slots.
     - minor
     - The interface note's overrun rule names this case, and the sequencer's comment does too.
     - The interface note, Deskew and checking.
   * - V4
     - A close and the next open five cycles apart, a lost slot followed by a stop and a realignment, a core reset during a read-out, the 5,120-slot wrap of the tag, the flush in ``ST_STOP`` and at a symbol start, and the two-bit header error sum (no two of its events fall in one cycle) behave as the documents state.
     - not a fault
     -
     - The bench's cases for items of release 1.2 at both lane counts.
