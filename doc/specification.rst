Bosun-BWV specification
=======================

Bosun-BWV recomputes a radio's downlink precoding from the fronthaul that drives it and compares the result with what the radio taps out of its own frequency-domain path. One block owns 16 antenna paths of a 100 MHz, 30 kHz carrier (273 PRBs, 3,276 REs a symbol, 28,000 symbols a second) with up to four layers. For every antenna RE that the taps deliver, an antenna lane forms y = sum over layers of w(antenna, layer, bundle) x(layer, RE), the comparator squares the difference between the tap and y, and the squares are summed per beam ID and slot.

The block is implemented flat in ASAP7 as one level, ``bwv``, with 21 SRAM macros. The ports, frame formats, result packets and registers are given in the interface note. This document gives the function and structure behind them.

Rates
-----

* The taps deliver 16 x 3,276 x 28,000 = 1,467.6 M antenna REs/s over two 64b/66b lanes at 368.64 MHz. A data word carries two REs of one antenna, so each lane carries eight antennas at 99.5% of its word slots.
* ``ANTENNA_LANES`` antenna lanes at 1,228.8 MHz recompute one antenna RE each per cycle: 2,457.6 M REs/s with two lanes, busy 60% of cycles.
* The sustained workload of the testbench drives both tap lanes back to back over at least two whole symbols and prints ``FIGURE checked_res_per_us``. The bar is 1,467 REs/us. Back-to-back taps are the heaviest load the lanes can carry, and they give about 1,474 REs/us.

Fixed point
-----------

All values are two's complement. For each antenna *a*, RE *r* and layer *l* in use:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - definition
   * - grid sample *x*
     - 8-bit I and Q, 4-bit exponent *e* per PRB and layer
     - value (x_I + j x_Q) 2^e
   * - weight *w*
     - 8-bit I and Q
     - no compression
   * - product *p*
     - 17-bit I and Q
     - p_I = w_I x_I - w_Q x_Q, p_Q = w_I x_Q + w_Q x_I
   * - aligned product
     - 32-bit I and Q
     - p shifted left by *e*
   * - layer sum *s*
     - 34-bit I and Q
     - sum of the aligned products of the layers in use (an unused layer adds zero)
   * - recomputed value *y*
     - 17-bit I and Q
     - for a shift *k* from ``ROUND_SHIFT``: *s* when *k* = 0, else floor((*s* + 2^(k-1)) / 2^k); then saturated to -65,536 to 65,535
   * - error *d*
     - 18-bit I and Q
     - tap minus *y*; the tap is 16 bits, so *d* never overflows
   * - squared error
     - 35 bits
     - d_I^2 + d_Q^2, below 2^35 since \|d\| is at most 98,303
   * - sample sum
     - 36 bits
     - the squared errors of all antenna lanes in one cycle, below 2^36 for up to three lanes
   * - beam sum
     - 40 bits
     - saturating sum of sample sums
   * - beam count
     - 24 bits
     - saturating count of checked antenna REs

The reference model (``model/``) follows this table bit for bit and also computes *y* in floating point from the same inputs, as in "Design of Real-Time Digital Multi-Beamformer of Digital Array Antenna System for MFR", sections 2.2 and 2.4. The two differ only by the rounding of the last step (at most half an LSB of *y*) and by saturation.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - clock
     - contents
   * - ingress parser
     - ``u_ingress``
     - ``fh_clk``
     - framing, Ethernet and VLAN, eCPRI, U-plane, C-plane type 1 with extension type 1, configuration frames, errored frames, the fronthaul copies of ``EAXC_MATCH`` and ``EAXC_MASK``
   * - ingress FIFO
     - ``u_ingress_fifo``
     - ``fh_clk`` to ``core_clk``
     - ingress commands, 16 deep, Gray pointers
   * - writer
     - ``u_writer``
     - ``core_clk``
     - grid row and weight writes, the section table, invalidation after errored frames, configuration commands
   * - grid layer
     - ``u_grid0`` to ``u_grid3``
     - ``core_clk``
     - four 256x128 macros of one layer, depth-stacked into a 1,024-row ring, 4:1 macro select, read register, 6:1 RE select and tag check
   * - weight store
     - ``u_weight0``, ``u_weight1`` (and ``u_weight2``)
     - ``core_clk``
     - two 256x64 macros per antenna lane (bank = slot parity) and a double-buffered bundle cache
   * - tap receiver
     - ``u_tap0``, ``u_tap1``
     - ``lane0_clk``, ``lane1_clk``
     - block lock with a 66-position bit slip, descrambler, elastic buffer write side (16 deep)
   * - deskew and sequencer
     - ``u_seq``
     - ``core_clk``
     - elastic buffer read sides, lane alignment on symbol starts, RE and antenna counting, grid and weight read addresses, stale decision, tap alignment buffer
   * - antenna lane
     - ``u_lane0``, ``u_lane1`` (and ``u_lane2``)
     - ``core_clk``
     - four complex multipliers, exponent alignment, adder tree, rounding and error
   * - comparator
     - ``u_cmp``
     - ``core_clk``
     - squarers, 40-bit running accumulator with bypass, one 256x64 table, slot bookkeeping, read-out into slot reports, table clear after reset
   * - result
     - ``u_result``
     - ``core_clk`` to ``fh_clk``
     - packet arbitration, result FIFO (32 deep, Gray pointers), AXI4-Stream output stage
   * - capture pipe
     - ``u_capture``
     - ``core_clk``
     - the recorder's 544-bit bus through two register stages
   * - configuration
     - ``u_config``
     - ``core_clk``
     - registers, status counters, read-back beats

The antenna lane count is the package parameter ``ANTENNA_LANES``, 2 (the default) or 3. One lane is not built, because one lane's bank cannot hold a slot of weights for the 12 antennas it would check (276 rows against 256). Each lane owns a fixed set of antennas:

.. list-table::
   :header-rows: 1

   * - lanes
     - lane 0
     - lane 1
     - lane 2
   * - 2
     - 0 to 7
     - 8 to 15
     -
   * - 3
     - 0 to 5
     - 6 to 10
     - 11 to 15

All lanes work on the same RE in the same cycle, so one grid read and one RE select serve them all. With two lanes, a pair of words (one from each tap lane, same position) is issued over two cycles, RE 2\ *q* then RE 2\ *q* + 1, and lane *k* takes the word of tap lane *k*. With three lanes, the sequencer collects the 16 words of an RE pair from both tap lanes and issues them over 12 cycles, antenna slot by antenna slot, each RE pair's two REs in turn; a lane with fewer antennas is idle in its last two cycles. An RE pair cut short by a symbol start or a stop in checking is issued with the words it holds, up to the last antenna slot that holds one, and the antennas of the missing words are counted nowhere. The words are issued only when that symbol start or stop arrives, so they are judged against the grid rows and weights of that moment. Where the next symbol's U-plane has overwritten their rows by then (the ring keeps one and a half symbols), they count as stale, where the two-lane build, which issues each word as it arrives, would have checked them.

Size
----

The plan estimated 50,000 placed instances. The first synthesis (run syn-01) gives 115,948 cells and 13,905 um2 of standard cells with two antenna lanes, the fewest that the design builds. ASAP7 maps every flop to DFFHQN, whose only output is inverted, so each of the 18,900 flops also costs an inverter, and the FIFOs, elastic buffers and capture pipe are mostly flops. Three lanes would add about 14,000 cells and two macros. ``ANTENNA_LANES`` is therefore 2, and the planned size is corrected to the measured count: about 116,000 synthesized cells, 121,000 after placement repair and 135,000 after the clock tree and hold repair (runs place-03 and route-01), which add about 8,300 hold buffers, nine in ten of them on scan shift paths.

The core is sized at the floorplan, after the scan swap and the taps, for 54% utilization: 15,832 um2 of cells, 382 um2 of taps and 25,983 um2 of macros over a core of 397.44 x 196.56 um (die 401.76 x 200.88 um). Each bank is four macro columns of 16.72 um and two channels of about 15 um, and two stacked 256x128 macros leave a gap of 28.5 um, so no hard blockage is needed between them.

Grid and tags
-------------

A grid row holds six REs of one PRB half, its exponent and a tag:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 16\ *k* + 15 to 16\ *k*
     - RE *k* of the half (0 to 5): I in the upper byte, Q in the lower
   * - 99:96
     - exponent
   * - 108:100
     - PRB
   * - 112:109
     - symbol
   * - 125:113
     - slot count
   * - 126
     - valid
   * - 127
     - zero

Row *n* of the ring is row *n* mod 256 of macro ``u_ram``\ (*n* div 256). The ring mapping, and the period after which rows alias, are given in the interface note. A layer's row is current for an RE when it is valid, its tag equals the RE's slot, symbol and PRB, and it is not in the range of a U-plane frame still in progress. The writer keeps that range (layer, first row and row count) and the grid layers compare against it.

Weights and sections
--------------------

Each weight store has one macro per slot parity. Row ``8b + 4m + l`` of a bank holds layer *l* of bundle *b* for the lane's antenna quad *m* (its first four antennas, then the rest), four antennas of 16 bits each, the lane's lowest antenna of the quad in bits 15:0, I in the upper byte. A bank uses 184 rows. Whole rows are written, since the macro has no write mask.

The section table lives in the writer. For each bank it holds the slot count of the weights, and for each layer and bundle a valid bit and the 15-bit beamId. The first weights of a slot that arrive for a bank holding another slot count clear all the bank's valid bits. A C-plane frame records which valid bits it set, and an errored or malformed frame clears them again.

Before each bundle, the sequencer has the lane's weight store fill the idle half of its bundle cache with the bundle's eight rows, and reads the bundle's valid bits and beam IDs from the section table. The halves swap at the first RE of the bundle. A fill waits for a write in progress and then holds the macro; writes wait for it.

Stale decision
--------------

For every layer the sequencer combines the grid layer's current flag with the valid bit of the slot's weights. The rules in the interface note then give in use, unused or stale for the RE, and the beam ID of the lowest layer in use. An RE is also stale when a bad-header marker stands at its word position on either lane, or at an earlier position of its symbol, when its slot was dropped by the overrun rule, or when the bank of its slot holds another slot count's weights. The marker and overrun causes are kept with each word and reach the comparator per lane, because with three lanes one cycle can carry words from both sides of a marker. The lanes recompute stale REs too, so that the comparator sees a steady stream. Every layer is then unused unless another lane of the same cycle has a checked RE, and only the sideband says what to count and which lanes to square.

Pipeline
--------

The tap alignment buffer holds a tap value for the time it takes to read the grid and recompute y, so that a grid read address becomes an error sample within 11 core cycles. Edges are numbered from the sequencer register that holds the read address.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - read row, RE select, expected tag, antenna index
     - sequencer
   * - 1
     - macro samples the address
     - grid channel
   * - 2
     - 4:1 select, read register
     - grid channel
   * - 3
     - 6:1 RE select and tag check land in the lane input register, weights from the bundle cache, tap from the alignment buffer
     - lane edge
   * - 4, 5
     - complex multiply (carry-save products, then 17-bit products)
     - lane
   * - 6
     - exponent alignment and a 4-to-2 compression of the layers
     - lane
   * - 7
     - 34-bit layer sum
     - lane
   * - 8
     - shift, round bit and saturation decision
     - lane
   * - 9
     - subtract the tap, with the round bit as borrow
     - lane end
   * - 10
     - error register beside the squarers
     - comparator
   * - 11, 12
     - square and sum of all lanes
     - comparator
   * - 13
     - running accumulator
     - comparator

The accumulator loop (40-bit saturating add and its bypass mux) closes in one cycle. The accumulator table has one port, which serves in this order: the read of a new row, the write-back of a finished row, a read-out step and a clear step. A read-out step reads a row and writes zero in one access, so a 130-beat slot report takes about 520 cycles. Within a slot, two checked samples that open new table rows are at least two cycles apart, and a slot closes at least two cycles after its first checked sample; the sequencer keeps both rules with an idle cycle at each bundle boundary. Rows that open three cycles apart make a write-back meet a new-row read on the port. The write-back then waits one cycle in the write-back register, and a read of the same row takes the port register's copy. Only the write-back register's own bypass, which needs new-row reads in two consecutive cycles, cannot be reached. When the table row (bank and beam ID) changes, the comparator reads the new row ahead from the sideband, which it sees at edge 3, and writes the finished row back. A bypass handles a row that is read back before its write-back has reached the macro. The running sum is also written back when a slot closes, so that two slots of one bank are never merged.

Unit interfaces
---------------

Signals below are in the core domain unless the unit says otherwise. Arrays are packed, index 0 first.

Antenna lane (``bwv_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane registers its inputs at edge 3 and presents its outputs after edge 9: ``out_valid`` follows ``in_valid`` by ``LANE_LATENCY`` = 7 cycles. It contains its own clock gate, enabled while any stage holds a valid sample.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, synchronized reset, clock-gate test enable
   * - ``in_valid``
     - in
     - a sample for this lane
   * - ``x_i[3:0][7:0]``, ``x_q[3:0][7:0]``, ``x_exp[3:0][3:0]``
     - in
     - grid sample of each layer
   * - ``layer_use[3:0]``
     - in
     - layer in use; an unused layer adds zero
   * - ``w_i[3:0][7:0]``, ``w_q[3:0][7:0]``
     - in
     - weights of each layer for this antenna
   * - ``tap_i[15:0]``, ``tap_q[15:0]``
     - in
     - tap value of this antenna and RE
   * - ``round_shift[4:0]``
     - in
     - *k* of the fixed-point table
   * - ``out_valid``, ``err_i[17:0]``, ``err_q[17:0]``
     - out
     - error *d*

Comparator (``bwv_comparator``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sideband arrives at edge 3 with the lane inputs; the comparator delays it by ``LANE_LATENCY`` itself and uses the early copy to read rows ahead.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - function
   * - ``lane_valid[ANTENNA_LANES-1:0]``, ``err_i``, ``err_q``
     - in
     - outputs of every lane, ``[ANTENNA_LANES-1:0][17:0]``
   * - ``side_valid``
     - in
     - a sample for every lane in ``side_lanes``
   * - ``side_lanes[ANTENNA_LANES-1:0]``
     - in
     - lanes that carry an antenna RE in this cycle
   * - ``side_checked[ANTENNA_LANES-1:0]``
     - in
     - the RE of each lane in ``side_lanes`` is checked (else stale); only checked lanes are squared
   * - ``side_beam_high[ANTENNA_LANES-1:0]``
     - in
     - the RE of each lane is stale because the beam ID is 128 or above
   * - ``side_row[7:0]``
     - in
     - table row: bank in bit 7, beam ID in bits 6:0
   * - ``slot_open``, ``slot_open_count[12:0]``, ``slot_open_bank``, ``slot_open_partial``, ``slot_open_overrun``
     - in
     - a slot starts on the given bank with the next sample (edge 3 timing); partial and overrun flags for its report
   * - ``slot_close``, ``slot_close_partial``
     - in
     - the open slot ends after the last sample already sent; partial when it started late, missed a symbol, ended before symbol 13 or was cut by a stop in checking
   * - ``bank_busy[1:0]``
     - out
     - bank still holds a closed slot not yet read out, or is being cleared after reset
   * - ``table_ready``
     - out
     - the table clear after reset has finished
   * - ``report_valid``, ``report_ready``, ``report_data[63:0]``, ``report_last``
     - out, in, out, out
     - slot report beats in order, as in the interface note
   * - ``total_checked[31:0]``, ``total_stale[31:0]``
     - out
     - wrapping totals for ``CHECKED_RES`` and ``STALE_RES``

Deskew (``bwv_deskew``, inside ``u_seq``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deskew holds the read sides of both elastic buffers and hands the sequencer aligned words.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - function
   * - elastic buffer read ports
     - in, out
     - to ``bwv_fifo_read`` of each lane (entry ``elastic_entry_t``)
   * - ``lane_locked[1:0]``
     - in
     - lock status of each tap lane, synchronized
   * - ``pair_valid``, ``pair_ready``
     - out, in
     - a pair of entries, one per lane, at the same position
   * - ``pair_kind``
     - out
     - ``ENTRY_DATA``, ``ENTRY_SYMBOL_START`` (both lanes, equal fields) or ``ENTRY_BAD_HEADER`` (either lane)
   * - ``pair_payload[1:0][63:0]``
     - out
     - payload of each lane
   * - ``aligned``
     - out
     - both lanes locked and aligned; falls on lock loss or a misaligned pair
   * - ``pair_markers[1:0]``
     - out
     - number of markers in the pair on offer
   * - ``misaligned``, ``excess_word``, ``markers_dropped[1:0]``
     - out
     - one-cycle events for ``HEADER_ERRORS``, the last the number of markers discarded

Tap receiver (``bwv_tap_receiver``, lane domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs ``tap_word``, ``tap_valid``, ``descramble`` (synchronized ``LANE_CONTROL`` bit); outputs ``locked`` and the write side of the lane's elastic buffer. Lock losses are counted in the core from the falls of the synchronized ``locked``, and bad headers from the markers that the receiver writes into the elastic buffer. The gearbox keeps the last two words and cuts one block from them per word at the lock offset, through a seven-level shifter. The receiver's clock is gated by ``tap_valid``. Entries are written only while locked; the block that completes lock is not written, and the invalid header that ends lock slips one bit, as in IEEE 802.3. The 64-block error window starts at lock.

The deskew registers both buffer heads and takes at most one decision every other core cycle (614 M pairs/s). A marker goes out as a pair with the other lane's head, so it stands for one word position; a marker that replaced an idle block therefore costs one position, and at the end of the symbol the deskew drops the extra data word of the marker's lane while the other lane's symbol start waits. The sequencer adds the pair's marker count, and the deskew counts the markers that it discards per lane, so that ``HEADER_ERRORS`` counts every marker once, two at one position as two. Data words, symbol starts and bad-header markers (while locked) are written; idle and other control blocks are not. ``descramble`` is followed from reset until the lane's first symbol-start block, and from then on sampled at each symbol-start block.

Writer (``bwv_writer``)
~~~~~~~~~~~~~~~~~~~~~~~

Reads ``ingress_command_t`` from the FIFO and issues grid row writes (one layer at a time, port ``grid_wr_*``), weight row writes (one per lane and cycle, ``weight_wr_*``), section table updates, configuration writes and reads (``cfg_*``). A write waits while the target macro is being read. It keeps the pending U-plane range, and on an errored U-plane end rewrites each row of the range with valid low. When the FIFO link goes down (reset of the fronthaul side), a U-plane or C-plane frame in progress that has written rows or weights is ended as errored.

Ingress FIFO and result FIFO (``bwv_async_fifo``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameters ``WIDTH`` and ``DEPTH`` (a power of two). Each side has ``clk``, ``rst_n`` (that domain's synchronized reset), ``valid``, ``ready``, ``data`` and ``link_up``. The write side's ``ready`` and the read side's ``valid`` are low unless both sides have left reset and both pointers have been cleared since the last reset on either side. The storage rows are written through clock gates, and the read side registers the row it hands out, so that the crossing ends at a register and its bound covers no logic of the reader. The elastic buffers use the two halves, ``bwv_fifo_write`` and ``bwv_fifo_read``, in separate units; the deskew registers their heads itself.

Each side sends the other its Gray pointer and three single-bit flags through unreset two-flop synchronizers: a level that is high while the side is in reset, and a four-phase request and acknowledge. After every reset a side completes one request and acknowledge cycle, in which the acknowledge rises only once the peer is down with its pointer seen at zero. Pointers are cleared only while the peer's flags are seen, never by a side's own reset, so that the peer never trusts a pointer that jumps. ``link_up`` requires no pending request, no own acknowledge and no peer flag. An acknowledge is also cleared while its own side is in reset and sees the peer in reset, where neither side can complete a request, so that a power-up with every reset asserted starts from known values. Data accepted in the few cycles before a side learns of the other side's reset is flushed. The handshake was checked on an exhaustive scratch model of a two-entry FIFO, not kept in the repository, with either side clocked next and resets at any edge (about 15 million states), and by random traffic with dense resets on eight clock pairs. That clearing came later and was not in that model; it is checked by the bench's reset runs and the four-state reset simulation.

Result (``bwv_result``)
~~~~~~~~~~~~~~~~~~~~~~~

Takes whole packets from the comparator's report stream and from the configuration unit's read-back stream (one beat, ``last`` high), never interleaving them, and pushes ``result_beat_t`` words into the result FIFO. The fronthaul output stage drives ``res_*`` and completes a packet with padding beats when the FIFO link goes down mid-packet.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - row
   * - grid
     - ``fakeram_256x128``
     - 16
     - six REs, exponent, tag
   * - weights
     - ``fakeram_256x64``
     - 4 (6 with three lanes)
     - four antennas of one layer and bundle
   * - accumulator
     - ``fakeram_256x64``
     - 1
     - 40-bit sum in bits 63:24, 24-bit count in bits 23:0; rows 0 to 127 bank 0, 128 to 255 bank 1, which slots take in turn as they open

Every macro sits behind a wrapper, ``bwv_sram_256x128`` or ``bwv_sram_256x64``, whose instance of the macro is ``u_macro``. The macros are single-port and read every enabled cycle; a read of a row written in the same cycle returns the old row.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 813.8 ps
     - everything not listed below
   * - ``fh_clk``
     - 2,560 ps
     - ingress parser, ingress FIFO write side, result FIFO read side and output stage
   * - ``lane0_clk``, ``lane1_clk``
     - 2,712.67 ps
     - tap receiver and elastic buffer write side of that lane
   * - ``scan_clk``
     - 10 ns
     - every flop in scan shift

* The modes are ``func`` and ``shift``. Each domain's clock passes a ``bwv_clock_mux`` at its root, selected by ``scan_mode``, so ``scan_clk`` reaches every flop in shift.
* Each reset is asserted asynchronously and released through a ``bwv_reset_sync`` in its domain. Functional flops use the synchronized reset synchronously, because ASAP7's scan flops have no asynchronous reset. ``scan_mode`` holds every synchronized reset inactive.
* Crossings: the four asynchronous FIFOs (Gray pointers through two-flop synchronizers, storage read under the pointer), lane lock status and one ``LANE_CONTROL`` bit per lane through ``bwv_sync``, the reset synchronizers and each FIFO's reset handshake. A ``LANE_CONTROL`` bit is a single static bit, so a synchronizer is enough and no handshake is needed. Each crossing has a ``set_max_delay -ignore_clock_latency`` under 700 ps with ``set_false_path -hold``.
* Clock gates (``bwv_clock_gate``, ICGx1 with its test enable on ``scan_en``) stop each antenna lane and the FIFO storage rows when idle.

Floorplan
---------

The outline is 2:1, with west and east as the short edges. The four grid layers stand in two banks at the short edges, layers 0 and 1 in the west and 2 and 3 in the east. Each layer has two columns of two stacked 256x128 macros, flush with the core's top and bottom edges, whose pins face a shared channel of about 15 um (orientations MY and R0). The channel is meant for the layer's address and write registers, its 4:1 select and read register, so that only the selected RE, the exponent and a current flag leave it; in run place-01 about 94% of each grid layer's cells were placed in its bank. Soft blockages keep the channel mouths open.

The centre holds the fronthaul logic, lane 0's weight macros and the accumulator macro along the north edge, lane 1's weight macros between the tap receivers along the south edge, and the lanes, sequencer and comparator between them. The capture registers R1 and R2 stand in one column each at the west and east edges of the centre, one row per bit at the height of its pins, so that each pin hop is about 100 um and the register-to-register hop about 160 um.

.. list-table:: Pins
   :header-rows: 1

   * - ports
     - edge
   * - ``ing_*``
     - north, west half of the centre
   * - ``res_*``
     - north, east half of the centre
   * - ``core_clk``, ``core_rst_n``, ``fh_clk``, ``fh_rst_n``, ``scan_clk``
     - north centre
   * - ``tap0_*``, ``lane0_clk``, ``lane0_rst_n``
     - south, west side
   * - ``tap1_*``, ``lane1_clk``, ``lane1_rst_n``
     - south, east side
   * - ``scan_*``
     - south centre
   * - ``cap_in``, ``cap_out``
     - west and east edges, spread along them

The power grid has follow-pin rails on M1 and M2, M9 straps of 1.2 um every 5.4 um per net with the block's supply pins on them, and M8 straps over the macros only, where stacks drop onto the macros' M4 supply stripes. An M8 strap over the rows would cut off the stacks of the other net. The M9 pitch is set by the 6.6 um row segments at the core edge rather than by IR drop. Signals use M2 to M7.

Each single-cut stack from an M2 rail to an M9 strap takes a signal track on M3 to M7 and leaves pads on M4, M6 and M7. With a stack at every crossing (31,584 stacks), the detailed router of route-01 met 4,666 M6 spacing faults beside them. The rails therefore keep only the stacks of every fourth strap column, one every 21.6 um of rail. One rail pair in 16 keeps all its stacks, so that every strap joins the others through rails that run across the core, and a short segment (a row in a grid channel or an outer channel) keeps its middle stack. A segment end that lies more than one strap pitch (5.4 um) from a kept stack also keeps the stack nearest to it, which is the first strap of its net that the segment crosses. On route-06's floorplan this leaves 16,822 stacks, 3,521 of them at segment ends, and the farthest end lies 5.67 um (VDD) and 5.72 um (VSS) from a kept stack (run pdn-07). Run pdn-05 had set that reach at half the kept pitch (10.8 um), which left 425 stacks at segment ends.

We bound the static drop of a rail with the resistances that sign-off's IR check uses and the cell current of route-04, whose workload draws 162.7 mW, 56.1 mW of it in standard cells. The M9 straps carry the supply pins and count as ideal.

- The M1 and M2 follow-pins are 18 nm wide at 1.268 and 0.832 ohm a square (70.4 and 46.2 ohm/um), so a rail has r = 27.9 ohm/um.
- A stack from M2 to M9 has one cut on each of V2 to V8, R = 80.7 ohm.
- A rail feeds the half rows on both sides of it. The median 21.6 um of rail draws 0.3 uA/um, and the densest draws j = 5.2 uA/um (113 uA, in the centre).

Between two kept stacks s = 21.6 um apart, the middle of the span drops j r s²/8 = 8.5 mV, and each stack carries s um of rail, j s R = 9.1 mV, so 17.6 mV together against 21 mV (3% of 0.7 V). Beyond the last stack of a segment the rail is fed from one side only, and an end d um out drops j r d²/2. At d = s that is four times the middle of a span (34 mV), and the stack, which then carries 1.5 s of rail, adds 14 mV. Route-04 had such ends beside the lane-1 weight macro, 18.3 um (VDD) and 21.0 um (VSS) beyond their last stacks. With d at most s/2, an end drops no more than the middle of a span and its stack carries at most s um of rail, so no end is worse than an interior span. The grid therefore holds 3% for any placement whose densest 21.6 um of rail draws less than 6.2 uA/um. The bound is for current spread along the rail. A strong cell at an end is a point load and drops I r d, twice as much as the same current spread over d. Route-06 placed a macro clock buffer (about 70 uA) at a top-row segment end 8.9 um beyond its last VSS stack, and it dropped 25.5 mV (3.65%). With d at most 5.72 um, a point load at an end sees r d = 160 ohm of rail, about the same as one in the middle of a 21.6 um span (two 10.8 um halves in parallel, 151 ohm), so an end is no worse than an interior span for a point load either. A 70 uA cell then drops about 70 uA x (160 + 80.7) ohm = 17 mV, against 21 mV; route-06's worst interior point, a gated-clock buffer of lane 0, read 17.4 mV on VSS.

Sign-off's IR check of route-04's routed database with this grid in place of its own (run pdn-05) read 18.3 mV (2.62%) on VDD, at an fh_clk leaf buffer at the end of a top-row segment west of the accumulator macro, 9.1 um beyond its last stack, and 15.6 mV (2.23%) on VSS within a centre span. With route-04's own grid it read 26.1 mV (3.72%) and 29.9 mV (4.27%). Route-06, routed on pdn-05's grid, read 21.1 mV (3.01%) on VDD and 25.5 mV (3.65%) on VSS at the macro clock buffer of the north-east grid macro's top-row segment end. The same database with the grid of one-pitch reach in place of its own (run pdn-07) read 14.7 mV (2.11%) on VDD, at a macro clock buffer, and 17.4 mV (2.49%) on VSS, at lane 0's gated-clock buffer within a span. The chip's own drop to the M9 pins adds to these figures. The IR check cannot judge a placed database, because the power that gives its currents needs extracted parasitics, so a grid change is checked on a routed database.

The global router's capacity is 0.75 of M2, 0.6 of M3 and 0.1 of M4 to M7 (the platform gives 0.25 on every layer), because M2 and M3 also carry the pin access. On route-02's clock tree database, M2 and M3 then held 81% of the route guides above M1, against 93% with the platform's setting, and the router's usage was 47% on M2, 40% on M3, 37% on M4, 16% on M5 and 20% on M6, without overflow.

The detailed router divides the core into tiles of 7 by 7 gcells (about 4 um square) and routes them in batches of up to 1,024 tiles. Each tile keeps a rule checker with its own copy of every fixed shape within 2 um of it until its batch ends, so the router's memory follows the fixed shapes per tile, not its thread count. pdngen joins the M1 and M2 rails with a cut every 36 nm by default, 4.77 million V1 cuts on this floorplan, which are 56% of the 8.49 million fixed shapes that the router indexes. With them the router held 40.6 GB after its first iteration (run route-08), and release 1.0's rebuild was stopped by a 48 GiB machine. Two changes bring it under 36 GiB:

* The rails are joined by one cut every 0.18 um (957,182 cuts). A cell's current reaches M2 through the nearest cut, so a strong cell sees more of the M1 rail as the cuts spread. Sign-off's IR check of one routed database read VSS drops of 2.49% with cuts every 36 nm, 2.77% every 0.18 um and 2.98% every 0.54 um, and VDD drops of 2.07%, 2.19% and 2.38%.
* The router and the ECO stage run with jemalloc. glibc's allocator kept the memory of each finished batch, about three quarters of the resident size, and the large tiles of the router's first guide tiles iteration, each a whole route guide that touches a violation, came on top of it (38.6 GB with cuts every 0.54 um). jemalloc returns freed pages within a second. Neither change alters the route, iteration by iteration.

With both, the router peaked at 31.8 GB (30.3 GiB) in its first two iterations, and its first guide tiles iteration stayed below 14 GB (route-08). The full rebuild of release 1.0.1 from a clean checkout peaked at 31.7 GB in the detailed route and under 5 GB in every other stage (route-09).

Clock trees and scan
--------------------

The plan was a buffered trunk from the north-centre ``core_clk`` pin through its scan mux to the die centre, an H-tree to taps over the four centre quadrants and the four grid channels, LVT buffers (BUFx12f) with clock wires estimated on M5, and the lane clock gates at the H-tree taps, for an insertion delay of about 270 to 300 ps against the 350 ps limit. A trial of that tree (run cts-03) read no better than the tree builder's own and needed 3,000 more hold buffers, because a loaded LVT stage takes 45 to 65 ps at SS, about twice the plan's figure. The clock plan was therefore changed, and the change has its own rows in the design review.

* Each domain gets the tree builder's tree below its clock mux, built from SLVT buffers (BUFx12f root, BUFx8 and BUFx12f) with the clock wires estimated on M5. Since runs cts-05 and cts-06 the flow's clock tree stage adds the following to it. Releases 1.1 (route-10) and 1.2 (route-11) are routed with them, and release 1.0.1 (route-09) has the tree without them.
* Each clock mux drives a BUFx24 beside it, held there through the build. The core's scan gate stays on the ``scan_clk`` port net beside the pin, and a BUFx24 under the pin drives the other three domains' scan gates, which spares the core registers that buffer in shift mode (24 ps of mean arrival at SS, cts-06). The builder had put its first buffer at the centre of the sinks, so the core mux drove 33 to 100 um of wire.
* The core and lane clock gates come off the tree for the build, and the builder makes a tree below each gate. Each group of core gates (eight FIFO rows, or one lane gate) then hangs on the register tree through a BUFx24 head on its feed and a BUFx12f at the group, the head 5 um or more from the feed's driver and 4 um from any other head, at the level that brings its registers to the middle of the ungated ones, and the lane gates hang on their root net. With the gates on the tree, the builder held every core register back by two delay buffers (67 ps in route-09). fh_clk keeps its gates on the tree, because most of its registers are gated. Every gate stands at the centre of its registers, and the fh registers east of the accumulator macro have a tap of their own.
* Above the third branch level of the core tree, the builder's buffers are replaced by two levels of BUFx24, one at the centre of the eight third-level buffers and one at the centre of each half's four.
* All four clock muxes, with their scan gates, stand beside their pins and are held there through the tree build, because the builder moves the cell that drives a root to the root's location. A lane pin's wire to a mux 20 um away reached 645 ps of slew in route-03, and the core mux at the die centre left 100 um of unbuffered port wire (72 ps at SS) ahead of the tree in route-04.
* The 21 macro clock pins come off the clock nets for the build. Each macro then gets a BUFx12f beside its pin on the channel side, driven by a second BUFx12f beside the driver of its feed, so that the long wire to the macro does not load the tree. The feed is the input of the leaf buffer that drives the register nearest the pin, or one of the three levels above that leaf, whichever brings the macro's arrival at SS nearest the middle of the core registers' arrivals.
* A leaf buffer whose registers see over 65 ps of clock slew at SS on the placement estimate is sized up to BUFx12f, for the 60 ps clock slew limit at TT.
* In shift mode the domains' trees differ in depth, so ``scan_clk`` reached the core registers about 140 ps after the fh registers (route-03), and crossings between the domains missed hold by 123 ps. The stage ``4_3_shift_balance``, which follows the scan chain reorder, therefore gives ``scan_clk`` a chain of BUFx4f buffers from its pin to the fh and lane scan gates, at most 50 um apart, and then repairs hold with the shift constraints. The chains and the trees do not scale alike from FF to SS, so no count matches both corners. The count is the one that makes the larger of the SS and FF differences from the core's mean arrival smallest. The lanes, behind about 250 um of ``scan_clk`` wire, first get a crossing of two evenly spaced BUFx24, and a later round adds delay only if they still arrive early. In functional mode ``scan_clk`` is held low, so the chains carry no clock there. The mean is taken over each domain's ungated registers, because OpenSTA passes no edge through a clock gate while ``scan_en`` is held at 1.

The core tree has 12,665 sinks over the 397 x 197 um core: 8,410 ungated registers, 2,122 behind the two lane gates, 2,112 behind the 32 result FIFO row gates, and the 21 macros. Its sizes follow from the floorplan and from the stage delays measured at SS in run cts-04:

* Leaf clusters hold up to 30 sinks within 50 um. Thirty scan flops load a leaf BUFx8 with 14 fF of clock pins (0.46 fF each) before its wire (0.17 fF/um on M5). The builder's own clustering, bounded by the buffer's capacitance, chose these figures (969 leaves), and a leaf stage takes 27 to 31 ps at SS. A wider cluster of 30 sinks within 60 um cut the leaves to 282 but raised core_clk skew at SS from 65.3 to 97.6 ps, so the builder's own clustering is kept.
* The trunk from the north-centre pin to the core centre is 100 um. On M5 (19.3 ohm/um) an unbuffered 100 um has about 17 ps of wire delay and puts 1.9 kohm ahead of the next input, so the builder places a buffer about every 33 um along it.
* A loaded SLVT BUFx12f stage takes 16 to 28 ps at SS, against 23 to 32 ps for the LVT one, and each level's wire adds up to 9 ps. The mux output is reached at 65 ps, because the mux drives 33 um of wire to the first trunk buffer, and the core centre at 151 ps. The seven levels below the centre and the leaf add about 200 ps, so the insertion delay comes to 355 to 391 ps. The limit of 350 ps would need two fewer levels.
* M6 has 11.9 ohm/um against M5's 19.3, which would take a few ps off each trunk and upper-level wire. No layer or non-default rule was set for the upper levels, because the global router assigns clock layers from M4 up, and the own checks estimate clock wires on M5.

The tree's figures for each run are in the README's targets table. In route-11 every domain meets both limits at SS and FF, extracted: core_clk 315.8 ps of insertion and 44.4 ps of skew at SS, ``scan_clk`` 339.8 ps and 59.8 ps. ``scan_clk``'s latest sink is a row of tap 0's elastic buffer, at the end of lane 0's crossing. The lanes' crossing from the ``scan_clk`` pin is two BUFx24 a lane, routed on M4 and M5. A crossing on M6 and M7 arrived 15.6 ps earlier on the global route's estimate, but the lanes are already the earliest shift sinks, so it would only widen the skew (cts-06).

Scan is inserted by the flow's own scripts, because ``scan_replace`` fails on ASAP7: every DFFHQN is swapped for SDFHx1 after the floorplan, and the flops are stitched by location after global placement into 32 chains that never mix clock domains. After the clock tree the stage ``4_2_scan_reorder`` orders each domain's flops along its tree, so that a shift link joins flops of one leaf where it can, and cuts them into the same chains again: 20 core chains of 632 to 633 flops, 6 fronthaul chains of 640 to 641, and 3 chains of 434 to 435 for each tap lane (19,093 scan flops of the RTL of e665bcb, run route-05). Reset synchronizer flops stay off the chains, and no chain ends on a synchronizer's first stage. SDFHx1 has only an inverted output, so a chain may invert end to end; the flow records that for each chain.

Verification
------------

The reference model in ``model/`` follows the fixed-point table and the stale rules, and writes the case that the testbench's ``model`` run compares against the block. The top-level testbench in ``tb/`` is written from this document and the interface note. It recomputes every slot report from its own stimulus and compares all 130 beats, and reads back the status registers at the end of each run.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - two whole symbols with both tap lanes back to back and four layers; prints ``FIGURE checked_res_per_us`` and checks that checked plus stale equal the REs delivered
   * - ``skew``
     - 11.0 ns of lane-to-lane skew each way, with every RE checked and exact sums; then each lane in turn overflowing its elastic buffer while the other is silent, a symbol whose words are paired three positions off after the loss, and a steady 32.4 ns skew over two symbol starts with recovery, each with exact reports
   * - ``lock``
     - 15 markers keep lock, a burst of invalid headers loses it, relock, and an outage across a whole slot of equal parity gives separate reports; a symbol start against a data word of the other lane, in mid-symbol and right after a start, lone and older symbol starts while searching, a lock loss while not aligned, and a slot that misses one symbol
   * - ``core_reset``, ``fh_reset``, ``lane_reset``
     - each domain's reset alone in mid-traffic, with an access in the first cycle after it; a result packet held by back-pressure is completed with padding; frames cut by a core reset keep their rows and lose their remaining beats, also over twelve short pulses during the FIFO handshakes; an fh reset loses a report being queued and ends a C-plane frame as errored
   * - ``errored``
     - errored U-plane, C-plane and configuration frames, an errored U-plane frame whose sections step back in PRB order, malformed C-plane sections, foreign frames with and without a VLAN tag, overlapping U-plane sections and PRBs beyond 272
   * - ``rank``
     - ranks 1 to 4, a slot without C-plane, lost weights with current data, the beam ID of the lowest layer in use, beam IDs of 128 and above
   * - ``beams``
     - one beam across slot boundaries, stale grid rows, weight bank swaps, an overrun under long back-pressure, and table rows that change three cycles apart after late U-plane data
   * - ``config``
     - every register, writes during traffic, the eAxC filter, an unscrambled lane, more than eight records, a partial record in a partial last beat
   * - ``saturation``
     - saturation of the beam sum and of the recomputed value, one bad sync header that makes the rest of a symbol stale, and one in place of an idle block
   * - ``model``
     - the block against the reference model's case

``make lanes`` builds the bench with two and with three antenna lanes and passes its ``rank``, ``beams``, ``lock`` and ``saturation`` runs at both.

A second bench in ``tests/bench/`` reuses the testbench's packages and adds two runs in which a core reset cuts work in flight.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``read_cut``
     - the result stream is held inside a slot report while two register reads wait behind it, one as a read-back and one in the writer; after the core reset neither is answered, and later reads are
   * - ``count_cut``
     - a core reset cuts the checking of a symbol at each of eight successive core cycles after a lane 0 edge, with REs counted as checked and then as stale; ``CHECKED_RES`` and ``STALE_RES`` read zero after every reset

The REs of a cycle reach ``CHECKED_RES`` and ``STALE_RES`` one cycle later, so a reset can meet a count in flight. While a symbol was checked in ``count_cut``, a count came at least every third core cycle (seen with a probe in the RTL that is not kept), so some of the eight resets meet one. Sign-off runs this bench in its coverage and mutant checks, and a failing run fails the coverage check. At a release only the testbench's own runs count there.

Known gaps in verification:

* Every mutant of the default draw is caught (30 of 30). The lost accumulator write-back is caught by the ``beams`` case whose table rows change three cycles apart, and the tap elastic buffer's full detection by the ``skew`` run's overflow phases. The ``beams`` case depends on the lane clocks' phase: only one of its three held words lands three cycles before the next row.
* The testbench's runs covered 99.85% of the RTL's lines and 99.07% of its branches in route-11's sign-off, and ``make bench`` gives the same figures with the second bench's runs added. What is left cannot be reached at the ports: the write-back register's own bypass in the accumulator (it needs new-row reads in two consecutive cycles), the saturation of a beam count (a slot of 14 symbols carries at most 733,824 antenna REs, against 2^24 - 1) and of ``DROPPED_RECORDS``, the scan clock select, and the weight store's guard for lanes of fewer than eight antennas, which only three lanes build.
* Saturation of the 32-bit event counters is not tested. The counters are read-only, the fastest of them (``HEADER_ERRORS`` on excess words) needs about 12 s of taps to saturate, and the bench reaches nothing inside the block. Three antenna lanes beyond those four runs, a frequency offset between the tap lanes, and the skew at which words are lost while both lanes stream (somewhat below 17 words) are not tested either.
* An errored U-plane frame whose sections step back in PRB order invalidates every row of its layer from its first row forward to its last, across the ring, because the writer keeps one forward range. The interface note gives this outcome and the ``errored`` run checks it. A good frame of that shape arriving while another symbol is being checked is not tested.
* With three antenna lanes, lanes 1 and 2 both check five antennas, so their lane and stale flags in the sequencer stay equal and synthesis merges them. Sign-off's ``rtl`` check then finds no partner for them. Only the two-lane build, where one flag serves both lanes, is signed off.
* Sign-off's gatesim runs all twelve bench runs on the synthesized and the routed netlist (route-03, route-04, route-07 and route-09 passed it); we have not checked whether it uses cell delays. The four-state reset simulation (``make reset-sim``) runs on the synthesized netlist and the scan shift simulation (``make scan-sim``) on the routed database; neither simulates a capture cycle.
