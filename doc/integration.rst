Bosun-BWV integration notes
===========================

Bosun-BWV is a flat hard block, ``bwv``, of 401.76 x 200.88 um in ASAP7 with 21 SRAM macros. It takes the fronthaul on ``fh_clk``, the radio's two tap lanes on their recovered clocks and the trace recorder's capture bus on ``core_clk``, and sends result packets back on ``fh_clk``. Its function, ports and registers are given in the specification and the interface note.

This is the integration note of release 1.2. Figures come from run route-11 (``make signoff`` from a clean checkout of commit ddb6897) unless another run is named. route-11 passes the sign-off command (SIGNOFF PASS), in its release run too, and every one of the project's own checks, so the block is signed off. The tables marked as generated are rewritten from a run's reports by ``scripts/integration_figures.py``. The fakeram macros have timing and power views at the typical corner only, so figures that rest on them are marked as estimates.

``make views`` writes GDS, an abstract LEF, a late and an early Liberty model of each mode at the slow (0.63 V, 100 C) and fast (0.77 V, 0 C) corners, the routed netlist, the SPEF under the name of each corner and the SDC of each mode. The abstract obstructs M1 to M9 over the whole die, so the chip routes nothing across the block. route-09's views come from its final database, after its ECO stage.

The Liberty models are written one mode and corner a session, with only that corner's cell libraries loaded, from the mode's constraints without their port drivers, loads and derates. Each arc is tabulated over input slew (10 to 160 ps) and output load, VDD and VSS are ``pg_pin``, and no model carries a derate or clock uncertainty. Each mode and corner has two models, which differ only in their clock-to-output tables.

.. list-table::
   :header-rows: 1

   * - model
     - clock-to-output
     - setup and hold of each input
     - serves
   * - ``bwv_<mode>_<corner>_late.lib``
     - latest arrival
     - the worst over the path ends that the input starts
     - setup checks (max paths)
   * - ``bwv_<mode>_<corner>_early.lib``
     - earliest arrival
     - as in the late model
     - hold checks (min paths)

``<mode>`` is ``func`` or ``shift``, and ``<corner>`` is ``slow`` or ``fast``. In OpenSTA both models of a corner are read into that corner, the late one as its max library and the early one as its min library, and timed with the chip's constraints of the same mode:

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner slow -max bwv_func_slow_late.lib
   read_liberty -corner slow -min bwv_func_slow_early.lib
   read_liberty -corner fast -max bwv_func_fast_late.lib
   read_liberty -corner fast -min bwv_func_fast_early.lib

OpenSTA then takes max paths and setup checks from the late model, and min paths and hold checks from the early one. A chip that reads the late model alone gets an optimistic hold check at every output of the block.

The late model is what OpenSTA's ``write_timing_model`` writes, joined over the characterization slews. That command writes a setup and a hold arc for every input, but its clock-to-output arcs always hold the latest arrival at the output: its source keeps only the maximum, and a run under ``set_operating_conditions -analysis_type single`` gave the same clock-to-output tables. The early tables are therefore made in the same session from OpenSTA's own timing. A value of a late table is the latest arrival at the output plus the change in the output driver's delay from the output's own load to the table's load, so the early table is the late one moved down by the spread between the latest and the earliest arrival at that output, for the same clock edge and output edge. The session stops if a late table, read at the output's own load, differs from OpenSTA's latest arrival by more than 0.01 ps.

Shift mode has models of its own. In shift mode every flop is clocked by ``scan_clk`` through the clock muxes, the functional clock ports are held, and the scan and functional ports are timed against ``scan_clk``. The functional constraints hold ``scan_clk`` low, so the functional models have no arc from it, and a chip-level shift run against them would leave every port of the block unconstrained. The shift hold checks also need the insertion of ``scan_clk`` itself, which is not that of any functional clock. The chip therefore reads the ``shift`` models in its shift-mode run. ``scan_en`` and ``scan_mode`` are held in shift mode and have no arcs there.

``make views`` reads every model back, one mode and corner a session, and times the block itself with the views' netlist, the corner's SPEF and the mode's SDC without port drivers, loads and derates, with every clock port and data input at 40 ps. For every output, the early and late clock-to-output at 40 ps and at the output's own load (its capacitance in the model) are compared with the earliest and latest arrival that OpenSTA gives on the block from the same clock edge, taken over the three data input slews as the tables are joined. For every input, both models' setup and hold at 40 ps are compared with the block's, taken over the path ends that the input starts as the data delay less the capture clock's arrival plus the check's margin (for hold, the clock's arrival less the data delay plus the margin). That is the block's required time without the clock period and uncertainty, which the chip adds. A figure passes within 0.05 ps, because the tables hold the block's figure exactly at that point and are written to 0.0001 ps. A model arc without a block figure, or a block figure without an arc, also fails, and the results are printed by port group. ``make views-fault`` copies the functional SS models with the early ``res_tvalid`` clock-to-output moved by 25 ps, and passes only when the read-back fails on that arc and on nothing else.

In route-11 all four read-backs passed, and every port group's model figures equalled the block's own to within 0.001 ps (136 groups over both modes and corners). ``make views-fault``, run on route-09's views after ``make signoff``, failed the read-back on the moved arc alone, as it must. The earliest and latest clock-to-output of the results and the capture bus outputs (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - results, earliest and latest
     - capture outputs, earliest and latest
   * - func, slow
     - 333.01, 494.48
     - 409.64, 573.72
   * - func, fast
     - 216.64, 298.84
     - 261.05, 348.66
   * - shift, slow
     - 387.74, 500.30
     - 421.55, 587.12
   * - shift, fast
     - 253.63, 311.74
     - 268.57, 357.00

ASAP7 has one set of extraction rules, so the two SPEF files are the same extraction. The two fakeram cells are empty in the GDS, because the kit has no layout for them. ``make reports`` writes the hand-off timing reports (setup, hold and port budgets in both modes at both corners, clock insertion and skew, and every Gray pointer bus), with short excerpts in the run records handoff-05 (route-04), route-07 and route-09.

Pins
----

Pins are placed by the floorplan stage and were read back from route-07's final database. North and south pins are 0.024 x 0.192 um on M5, and west and east pins are 0.192 x 0.024 um on M4, each on a track of its layer. Positions are pin centres along the edge, in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
     - order, west to east or south to north
   * - ``ing_*`` (76)
     - north
     - M5
     - 112.81 to 189.61
     - ``ing_tdata[0]`` to ``[63]``, ``ing_tkeep[0]`` to ``[7]``, ``ing_tlast``, ``ing_tuser``, ``ing_tvalid``, ``ing_tready``
   * - ``fh_rst_n``, ``fh_clk``, ``scan_clk``, ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 197.48, 199.21, 200.94, 202.67, 204.40
     - as listed
   * - ``res_*`` (75)
     - north
     - M5
     - 212.27 to 289.02
     - ``res_tready``, ``res_tdata[0]`` to ``[63]``, ``res_tkeep[0]`` to ``[7]``, ``res_tlast``, ``res_tvalid``
   * - ``tap0_*``, ``lane0_clk``, ``lane0_rst_n`` (69)
     - south
     - M5
     - 112.76 to 173.00
     - ``tap0_word[0]`` to ``[32]``, ``lane0_clk`` (142.00), ``lane0_rst_n`` (142.91), ``tap0_word[33]`` to ``[65]``, ``tap0_valid``
   * - ``scan_*`` (66)
     - south
     - M5
     - 178.14 to 223.79
     - ``scan_in[k]`` beside ``scan_out[k]`` for chains 0 to 15, ``scan_en`` (200.60), ``scan_mode`` (201.32), chains 16 to 31
   * - ``tap1_*``, ``lane1_clk``, ``lane1_rst_n`` (69)
     - south
     - M5
     - 228.88 to 289.12
     - the order of lane 0, with ``lane1_clk`` (258.11) and ``lane1_rst_n`` (259.02)
   * - ``cap_in[543:0]``
     - west
     - M4
     - 2.36 to 198.54
     - bit 0 at the south, pitch 0.336 or 0.384 um
   * - ``cap_out[543:0]``
     - east
     - M4
     - 2.36 to 198.54
     - each bit at exactly the height of the same bit of ``cap_in``

The supply pins are described under supplies below.

Clocks
------

.. generated clocks by scripts/integration_figures.py from route-11

.. list-table:: Clocks, route-11, extracted
   :header-rows: 1

   * - clock
     - period
     - source
     - mean arrival at the registers, SS and FF
     - insertion and skew at SS (limits 350 ps, 80 ps)
     - insertion and skew at FF
   * - ``core_clk``
     - 813.802 ps (1,228.8 MHz)
     - instrument synthesizer
     - 270.6 ps, 189.5 ps
     - 315.8 ps, 44.4 ps
     - 237.3 ps, 51.9 ps
   * - ``fh_clk``
     - 2,560 ps (390.625 MHz)
     - 25GbE MAC
     - 235.6 ps, 157.8 ps
     - 269.2 ps, 33.1 ps
     - 187.2 ps, 30.6 ps
   * - ``lane0_clk``
     - 2,712.67 ps (368.64 MHz)
     - PHY, recovered from tap lane 0
     - 149.9 ps, 102.1 ps
     - 177.7 ps, 59.8 ps
     - 125.7 ps, 42.5 ps
   * - ``lane1_clk``
     - 2,712.67 ps (368.64 MHz)
     - PHY, recovered from tap lane 1
     - 146.2 ps, 97.4 ps
     - 176.2 ps, 49.3 ps
     - 117.7 ps, 25.2 ps
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - tester, shift mode only
     - 293.2 ps, 201.8 ps
     - 339.8 ps, 59.8 ps
     - 250.5 ps, 53.6 ps

.. end clocks

The mean arrivals are the sign-off command's, and insertion and skew come from the hand-off clock reports (``make reports``), both with extracted parasitics. Insertion runs from the clock pin to the latest register or macro clock pin, through the clock mux.

The four functional clocks are asynchronous to one another, so the chip needs no phase relation between any two of them. The two lane clocks are nominally equal, and an offset between them has not been tested. Every crossing is inside the block, through Gray-pointer FIFOs and two-flop synchronizers (the specification, section Clocks, resets and modes).

Each domain's clock passes a ``bwv_clock_mux`` at its root, selected by ``scan_mode``. The muxes are plain gates (an inverter, an AND2 and an AO21 each in route-07), so ``scan_mode`` should change only while the clocks are stopped. ``scan_clk`` must be held low in functional mode, as the functional constraints assume.

The constraints drive every input with a ``BUFx2_ASAP7_75t_L`` and load every output with 5 fF, so a weaker driver or a heavier load at the chip level needs its own check.

Port budgets
------------

A budget counted from the mean arrival starts at the clock edge as it reaches the domain's registers on average, not at the clock pin. When the chip times such a port from its clock source, it must therefore add the block's mean arrival from the table above. The tap lanes count from their clock pins, because the PHY forwards each recovered clock with its words. Each delay is set without ``-min`` or ``-max``, so the hold checks use the same figure.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay
     - counts from
   * - ``ing_tdata``, ``ing_tkeep``, ``ing_tlast``, ``ing_tuser``, ``ing_tvalid``, ``res_tready``
     - ``fh_clk``
     - input 1,020 ps
     - mean arrival
   * - ``ing_tready``, ``res_tdata``, ``res_tkeep``, ``res_tlast``, ``res_tvalid``
     - ``fh_clk``
     - output 1,280 ps
     - mean arrival
   * - ``tapN_word``, ``tapN_valid``
     - ``laneN_clk``
     - input 1,220 ps
     - clock pin
   * - ``cap_in``
     - ``core_clk``
     - input 440 ps
     - mean arrival
   * - ``cap_out``
     - ``core_clk``
     - output 440 ps
     - mean arrival
   * - ``core_rst_n``, ``fh_rst_n``, ``lane0_rst_n``, ``lane1_rst_n``
     - own domain (``scan_clk`` in shift mode)
     - 0 ps, replaced by a bound of 600 ps with no hold check
     - port
   * - ``scan_in``, ``scan_out``, ``scan_en`` (functional mode)
     - ``core_clk``
     - 0 ps, replaced by a bound of 600 ps (700 ps for ``scan_en``) with no hold check
     - port
   * - ``scan_in``, ``scan_out`` and every functional data port (shift mode)
     - ``scan_clk``
     - input and output 2,000 ps
     - mean arrival

The shift-mode figure is the tester's (20% of the scan period), because the specification gives none. On route-11 every port path meets setup and hold at SS, TT and FF in both modes (sign-off's sdc and slack checks). The tightest are the capture bus outputs. The table gives the hand-off reports' worst path of each group.

.. generated ports by scripts/integration_figures.py from route-11

.. list-table:: Port paths, route-11, extracted
   :header-rows: 1

   * - mode
     - paths
     - worst setup slack at SS
     - worst hold slack, SS and FF
   * - functional
     - fronthaul inputs
     - +702.7 ps
     - +1014.5 ps
   * - functional
     - fronthaul outputs
     - +857.1 ps
     - +1335.0 ps
   * - functional
     - tap lane 0 inputs
     - +1178.4 ps
     - +1054.0 ps
   * - functional
     - tap lane 1 inputs
     - +1184.1 ps
     - +1052.8 ps
   * - functional
     - capture inputs
     - +109.8 ps
     - +418.0 ps
   * - functional
     - capture outputs
     - +18.3 ps
     - +509.2 ps
   * - shift
     - scan inputs
     - +7691.0 ps
     - +1947.8 ps
   * - shift
     - scan outputs
     - +7643.6 ps
     - +2058.1 ps
   * - shift
     - functional inputs
     - +7167.9 ps
     - +1939.3 ps
   * - shift
     - functional outputs
     - +7626.4 ps
     - +2048.6 ps

.. end ports

The committed constraints find the mean arrival through the sign-off command's SDC helper (``at_mean_arrival``), and the views' SDC has it written out as a ``-reference_pin`` on one register's clock pin.

Capture bus
-----------

``cap_out[n]`` equals ``cap_in[n]`` two ``core_clk`` edges earlier, in every cycle. The bus passes two register stages (``u_capture``, R1 and R2) with no reset and no enable, so the latency is exactly two cycles (1,627.6 ps), whatever the rest of the block does and during ``core_rst_n`` too. Both stages are scan flops on the core chains, so ``cap_out`` carries chain data during scan shift.

In route-07, R1 stands in one column at x = 114.48 um, the west edge of the centre, and R2 in one column at x = 286.04 um, the east edge. Each bit sits in the row nearest the height of its pins. The hops are therefore about 114 um from the west pin to R1, 172 um from R1 to R2, and 116 um from R2 to the east pin.

.. list-table:: Capture bus slack, route-07 final database with the views' SPEF, functional constraints
   :header-rows: 1

   * - hop
     - setup at SS
     - worst hold
   * - ``cap_in`` to R1
     - +95.1 ps
     - +409.7 ps (FF)
   * - R1 to R2
     - +418.4 ps
     - +52.3 ps (FF)
   * - R2 to ``cap_out``
     - +36.8 ps
     - +515.2 ps (FF)

The port hops are the capture lines of the hand-off timing reports (``make reports``). The R1 to R2 hop was read in a separate OpenSTA session on the same database, parasitics and constraints, one corner a session.

Resets
------

Each of the four resets is active low and sampled into its domain by a two-flop ``bwv_reset_sync``. No flop in the block has an asynchronous reset, so a reset acts only on edges of its own clock, and that clock must run while the reset is asserted. It reaches the ports of its own domain within three cycles of that clock. A core reset passes the ingress FIFO's in-reset flag and a synchronizer into ``fh_clk`` before it reaches ``ing_tready``, so beats can still be taken up to three ``core_clk`` and four ``fh_clk`` cycles after ``core_rst_n`` falls, and up to 13.7 ns with the netlist's clock insertion and crossing delays (the interface note, section Resets). ``scan_mode`` must be 0 in functional operation, because at 1 it holds every synchronized reset inactive.

The specification sets no order between the resets. Each may be asserted and released at any time, alone or with others, and a power-up with every reset asserted starts from known values (the specification, section Ingress FIFO and result FIFO). Each FIFO moves data again only after both its sides have left reset and completed their flush handshake, so ``ing_tready`` stays low until the fronthaul and core domains are both out of reset with their clocks running.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what the chip sees
   * - ``core_rst_n``
     - ``ing_tready`` is low. A result packet on the port is completed with padding beats. Registers, counters and weights are cleared, except ``EAXC_MATCH`` and ``EAXC_MASK``, which keep their values and go on filtering. A register read whose read-back has not reached the port is never answered. Grid rows are kept. The first slot report after the release is partial.
   * - ``fh_rst_n``
     - ``ing_tready`` and ``res_tvalid`` are low. A U-plane or C-plane frame in progress that has written a row or a weight is handled as errored, a configuration frame in progress has no effect, and the MAC must restart at a frame boundary. A report being queued is lost, and checking goes on.
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - The lane's words are dropped and its lock is lost. Checking stops until both lanes are locked and aligned at a new symbol start.

The bench's ``core_reset``, ``fh_reset`` and ``lane_reset`` runs apply each reset alone in mid-traffic, with an access in the first cycle after it. route-11's four-state reset simulation (``make reset-sim``, synthesized netlist) asserts all four resets from time zero with every clock running and releases them together at 100 ns. No control output was unknown after 50 ns, and ``res_tdata`` stayed unknown while ``res_tvalid`` was low.

Scan
----

The block has two modes. In functional mode ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is held low. In shift mode ``scan_mode`` is 1, which selects ``scan_clk`` at every clock mux and holds the synchronized resets inactive, and ``scan_en`` is 1. ``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate. No capture cycle (``scan_mode`` at 1 with ``scan_en`` at 0) is constrained or simulated, because the specification names only these two modes, and no test patterns have been generated.

The flow stitches 32 chains by location after global placement and reorders them along the clock tree once it is built, and no chain mixes clock domains. The chains hold 19,093 scan flops, and the eight reset synchronizer flops stay off them. The scan flop (SDFHx1 to x4) has only an inverted output, so a chain of odd length returns the complement of what was loaded. The lengths below are from route-09's scan reorder stage. Which chains come out one flop longer, and so inverted, changes with each reorder.

.. generated chains by scripts/integration_figures.py from route-11

.. list-table:: Scan chains, route-11
   :header-rows: 1

   * - domain
     - chains
     - length
     - inverted end to end
   * - ``core_clk``
     - 20 (0, 3, 6, 9, 12, 14, 15, 16, 17, 18, 19, 20, 21, 23, 24, 26, 27, 29, 30, 31)
     - 633 or 634
     - 3, 14, 16, 23, 27
   * - ``fh_clk``
     - 6 (1, 2, 5, 7, 10, 13)
     - 640 or 641
     - 5, 7, 13
   * - ``lane0_clk``
     - 3 (4, 8, 11)
     - 434 or 435
     - 8, 11
   * - ``lane1_clk``
     - 3 (22, 25, 28)
     - 434 or 435
     - 25, 28

The chains hold 19,126 scan flops, and the longest takes 641 ``scan_clk`` cycles to load.

.. end chains

A full load takes 641 ``scan_clk`` cycles (6.41 us). ``make scan-sim`` shifted 1,298 cycles through all 32 chains on route-11's final database and compared every bit at ``scan_out``.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (typical corner). Its pins are the M9 straps themselves, 73 for VDD and 74 for VSS, each 1.2 um wide and running over the core height (y = 2.12 to 198.76 um). Each net repeats every 5.4 um, with left edges at x = 2.91 + 5.4k um for VSS and 5.61 + 5.4k um for VDD. Below them are M1 and M2 follow-pin rails and M8 straps over the macros only (the specification, section Floorplan).

The sign-off IR check feeds each net at all its M9 pins as ideal sources. The chip's own drop to those pins therefore adds to the block's figure below, and the two must share the specification's 3%. The grid keeps a rail stack within one strap pitch of every row-segment end (run pdn-07). The M1 and M2 rails are joined by a cut every 0.18 um, which keeps the detailed router within the memory of a 48 GiB machine (run route-08). On route-11 the worst drop is 2.55% (17.9 mV) on VDD, at the clock head buffer of a grid macro, so the chip keeps 3.1 mV of the 21 mV for its own drop to the M9 pins.

.. generated power by scripts/integration_figures.py from route-11

.. list-table:: Power and static IR drop, route-11
   :header-rows: 1

   * - figure
     - value
   * - total power, bench ``workload`` run (120.1 us), functional mode, TT, extracted
     - 166.2 mW (estimate)
   * - of which macros, from their typical views and the specification's 1.8 mW per 256x128 and 1.1 mW per 256x64 macro
     - 106.6 mW (estimate)
   * - of which clock network, sequential cells and combinational cells
     - 21.2, 19.4 and 19.1 mW
   * - leakage, all groups
     - 3.3 mW
   * - static IR drop on VDD, limit 3%
     - 2.55%, 17.9 mV at ``clkbuf_macro_head_u_grid1_u_ram2_u_macro`` (123.1, 133.1 um) (estimate)
   * - static IR drop on VSS, limit 3%
     - 2.32%, 16.2 mV at ``clkbuf_top_core_west`` (145.4, 86.4 um) (estimate)

.. end power

The activity comes from a simulation without cell delays, so glitch power is left out. The worst drop on VSS is at lane 0's gated-clock buffer within a span between two stacks, and on VDD at a core_clk tree buffer in the centre, near its west edge. The grid's current density has not been checked.

What was run
------------

route-11 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ddb6897, with the locked limits beside it, on a build folder whose stages up to the detailed route came from the same run's ``make gds`` on a clean checkout of c7dfa7d (their inputs differ only in the RTL's three-lane logic and comments, and the netlist was found equal but for source locations; ``runs/route-11.rst``): the synthesis again, the ECO stage to the GDS, the sign-off command, ``make views reports``, the project's own clock, Gray-bus and SLVT checks with the extracted SPEF, ``make reset-sim``, ``make scan-sim`` and ``make lanes``. The sign-off command passed 28 checks, among them the lock, the bench (1,474.4 checked REs per microsecond against 1,467), coverage and mutants, gate simulation of every bench run on the synthesized and final netlists, equivalence, clock-domain crossings, LVS, DRC (173 of 861 windows) and routing. Every view was written and read back, all twelve hand-off reports ended in PASS, the reset and scan simulations and the eight lane runs passed, and every own check passed, the clock-tree insertion included (core_clk 315.8 ps and ``scan_clk`` 339.8 ps at SS). The release run of the sign-off command (``--release``, with the locked limits) on the same database passed 29 checks.

Not run or not settled:

* Timing paths that touch a macro rest on the typical-only views with a 10% derate and are estimates.
* We have not checked whether the sign-off's gate simulation uses cell delays.
* The early clock-to-output tables take their load dependence and output slew from the latest path, and only their offset from the earliest arrival.
* The models give the resets, and the scan ports in functional mode, setup arcs against their clock at the port instead of the 600 ps and 700 ps bounds that the constraints set on them, and no hold arcs, because those paths carry no hold check.
* The read-back compares the models with the block at a clock slew of 40 ps, a data slew of 40 ps for setup and hold, and the output's own load. The other table points are those of ``write_timing_model`` and are not compared with the block.
* The shift constraints hold ``scan_en`` at 1, which stops OpenSTA's clock at every clock gate. Ports that reach only gated registers in shift mode, such as the tap words and the scan ports of some chains, therefore have no timing in OpenSTA under the shift constraints and no arcs in the shift models. The shift-mode hand-off reports leave ``scan_en`` free, so they time those registers, and say so.
* The bench does not test saturation of the 32-bit event counters, a frequency offset between the tap lanes or an elastic buffer near full (the specification, section Verification).

Open items
----------

``signoff/pending`` has no row, so the file is gone. The design review's minor rows on the clock tree (U1 to U3) are open and change no figure here.
