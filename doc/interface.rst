Bosun-BWV interface
===================

Bosun-BWV takes the fronthaul that drives one 16-antenna group of a 64T64R radio, recomputes the antenna signals from the layer data and the beamforming weights, and compares them with the radio's own frequency-domain taps. This note gives everything that can be seen at the block's ports: the signals, the frames it accepts, the tap words, the result packets and the registers. It also gives the outcome wherever two requests meet on one address or resource. Sizes and derivations are in the specification.

Ports
-----

All ports are synchronous to the clock in the third column. Resets are active low and may be asserted at any time; their release is synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``core_clk``
     - in
     - 
     - 1,228.8 MHz instrument clock, ten times the 122.88 Msps sample rate
   * - ``core_rst_n``
     - in
     - async
     - core domain reset
   * - ``fh_clk``
     - in
     - 
     - 390.625 MHz clock of the 25GbE MAC
   * - ``fh_rst_n``
     - in
     - async
     - fronthaul domain reset
   * - ``lane0_clk``, ``lane1_clk``
     - in
     - 
     - 368.64 MHz clocks recovered by the PHY for tap lanes 0 and 1
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - in
     - async
     - tap lane resets
   * - ``ing_tdata[63:0]``, ``ing_tkeep[7:0]``, ``ing_tlast``, ``ing_tuser``, ``ing_tvalid``
     - in
     - ``fh_clk``
     - ingress AXI4-Stream from the MAC
   * - ``ing_tready``
     - out
     - ``fh_clk``
     - ingress ready
   * - ``res_tdata[63:0]``, ``res_tkeep[7:0]``, ``res_tlast``, ``res_tvalid``
     - out
     - ``fh_clk``
     - result AXI4-Stream to the host MAC
   * - ``res_tready``
     - in
     - ``fh_clk``
     - result ready
   * - ``tap0_word[65:0]``, ``tap0_valid``
     - in
     - ``lane0_clk``
     - tap lane 0, antennas 0 to 7
   * - ``tap1_word[65:0]``, ``tap1_valid``
     - in
     - ``lane1_clk``
     - tap lane 1, antennas 8 to 15
   * - ``cap_in[543:0]``
     - in
     - ``core_clk``
     - capture bus of the trace recorder
   * - ``cap_out[543:0]``
     - out
     - ``core_clk``
     - ``cap_in`` delayed by exactly two ``core_clk`` cycles
   * - ``scan_clk``
     - in
     - 
     - 100 MHz scan shift clock
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` on every flop and holds the synchronized resets inactive
   * - ``scan_en``
     - in
     - ``scan_clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``scan_clk``
     - 32 scan chains; ``scan_out`` carries the chain ends and has no meaning in functional mode

The capture bus has no reset and no function inside the block. ``cap_out`` equals ``cap_in`` two ``core_clk`` edges earlier, in every cycle, whatever the state of the rest of the block.

Ingress stream
--------------

Beat *i* of a frame carries bytes 8\ *i* to 8\ *i* + 7, byte 8\ *i* + *k* in ``ing_tdata[8k+7:8k]``. Only the last beat (``ing_tlast``) may be partial, and its ``ing_tkeep`` is then a contiguous run of ones from bit 0. The frame has no FCS. ``ing_tuser`` is read on the ``ing_tlast`` beat only and marks the frame as errored (FCS or PHY error).

Every frame is parsed as Ethernet, with one optional VLAN tag, followed by an eCPRI common header. Multi-byte fields are big-endian. Below, *E* is 14 for an untagged frame and 18 for a tagged one.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - rule
   * - 0 to 11
     - destination and source MAC
     - not checked
   * - 12, 13
     - EtherType
     - 0xAEFE, or 0x8100 followed by a 2-byte TCI and 0xAEFE at bytes 16 and 17
   * - *E*
     - eCPRI revision and concatenation
     - not checked
   * - *E* + 1
     - eCPRI message type
     - 0x00 U-plane, 0x02 C-plane, 0x3E configuration (a type that eCPRI reserves)
   * - *E* + 2, *E* + 3
     - eCPRI payload size
     - not checked; the frame ends at ``ing_tlast``
   * - *E* + 4, *E* + 5
     - eAxC ID (U-plane and C-plane)
     - accepted when ``(eAxC & EAXC_MASK) == (EAXC_MATCH & EAXC_MASK)``; bits 1:0 give the layer
   * - *E* + 6, *E* + 7
     - sequence ID
     - not checked

A frame with another EtherType or message type, or an eAxC ID that is not accepted, is read to its end and has no effect. It is not counted in ``ERRORED_FRAMES``, even when errored.

U-plane frames
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - *E* + 8
     - data direction, payload version, filter index (not checked)
   * - *E* + 9
     - frameId
   * - *E* + 10, *E* + 11
     - subframeId in bits 15:12, slotId in bits 11:6, symbolId in bits 5:0
   * - *E* + 12 onwards
     - sections, back to back, up to the end of the frame

Each section is a 4-byte header followed by its PRBs. The header holds sectionId (bits 23:12, not checked), rb and symInc (bits 11 and 10, not checked) and startPrbu (bits 9:0) in three bytes, then numPrbu in one byte (0 means every PRB from startPrbu to 272). Each PRB is 25 bytes: udCompParam, whose bits 3:0 are the block exponent, then REs 0 to 11 as I and Q bytes in that order (8-bit block floating point, two's complement mantissas). Bytes left over at the end of the frame that do not make a whole section header, and PRBs at or beyond 273, are ignored. A PRB cut by the frame end is written up to its last whole half (REs 0 to 5 once its first 13 bytes have arrived).

The slot count of a frame is frameId x 20 + subframeId x 2 + slotId (0 to 5,119, 30 kHz numerology). PRB *p* of symbol *s* in slot count *n* is stored in two rows of its layer's 1,024-row ring:

* row = (base + 2\ *p* + *h*) mod 1024, where *h* is 0 for REs 0 to 5 and 1 for REs 6 to 11,
* base = ((a mod 512) x 546) mod 1024, with a = 14\ *n* + *s*.

Each row is tagged with its whole slot count, symbol and PRB, so rows alias only when the slot count comes round, every 5,120 slots (2.56 s).

A symbol takes 546 rows, so the ring keeps the latest symbol whole and most of the one before it. The U-plane data of symbol *s* must be complete before the taps of that symbol reach the block. The data of symbol *s* + 1 may arrive while symbol *s* is checked, but its PRBs 239 to 272 wrap onto the rows of PRBs 0 to 33 of symbol *s*, so they must not arrive before the taps of symbol *s* have passed PRB 33 (an eighth of the symbol). REs whose rows were overwritten or not yet written are found by their tags and counted as stale. Data that arrives late, while its symbol is checked, is used for the REs whose taps arrive after its frame has ended. With three antenna lanes an RE pair is checked only once all its words have arrived, so a pair whose words arrive on both sides of the frame's end is checked against the new data as a whole. While a frame is received, the rows of its range (see Errored frames) count as not current, so a frame whose sections step back to lower PRBs also makes REs of the other symbols stale until its end.

C-plane frames
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - *E* + 8
     - data direction, payload version, filter index (not checked)
   * - *E* + 9
     - frameId
   * - *E* + 10, *E* + 11
     - subframeId, slotId, startSymbolId (as in the U-plane; startSymbolId is not used)
   * - *E* + 12
     - numberOfSections
   * - *E* + 13
     - sectionType, must be 1
   * - *E* + 14, *E* + 15
     - udCompHdr and reserved (not checked)
   * - *E* + 16 onwards
     - numberOfSections sections of 44 bytes

.. list-table:: Section of type 1 with extension type 1
   :header-rows: 1

   * - offset
     - field
     - rule
   * - 0 to 2
     - sectionId, rb, symInc, startPrbc
     - startPrbc (bits 9:0) must be 12\ *b* for a bundle *b* from 0 to 22
   * - 3
     - numPrbc
     - not checked; a section describes exactly one 12-PRB bundle (9 PRBs for bundle 22)
   * - 4, 5
     - reMask, numSymbol
     - not checked; weights hold for the whole slot
   * - 6, 7
     - ef (bit 15), beamId (bits 14:0)
     - ef must be 1
   * - 8
     - ef (bit 7), extType (bits 6:0)
     - extType must be 1; ef must be 0
   * - 9
     - extLen
     - must be 9 (4-byte words)
   * - 10
     - bfwCompHdr
     - bfwIqWidth (bits 7:4) must be 8, bfwCompMeth (bits 3:0) must be 0
   * - 11 to 42
     - bfwI and bfwQ of antennas 0 to 15, in that order
     - 8-bit two's complement
   * - 43
     - padding
     - not checked

A frame whose sectionType, ef, extType, extLen, bfwCompHdr or startPrbc breaks these rules, or that ends before its numberOfSections sections are complete, is malformed. Sections before the first broken one are written, and the frame end then clears every valid bit that the frame set, as for an errored frame. The weights of a section apply to its layer, to its bundle and to the slot given in the header, for every symbol of that slot.

Configuration frames
~~~~~~~~~~~~~~~~~~~~

From byte *E* + 4 the frame holds 8-byte records: opcode, register index, two zero bytes and a 32-bit value. The two zero bytes are not checked. Opcode 0x01 writes the value to the register and 0x02 reads the register, whose value is then sent as a read-back packet on the result stream. Other opcodes are ignored and take no place. At most eight write or read records of a frame are kept. Each further one is dropped and counted in ``DROPPED_RECORDS``, even when the frame is errored. A partial record at the end of the frame is ignored. The records take effect in order, and only after the frame ends without ``ing_tuser``.

Errored frames
~~~~~~~~~~~~~~

``ing_tuser`` arrives after the frame's rows and weights have been written. The block handles an errored frame as follows.

* U-plane: every row of the frame's range is invalid. The range starts at the first row that the frame wrote and runs forward in ring order to the farthest row that it wrote, so it also holds rows that the frame skipped. For sections in ascending PRB order without gaps, it holds exactly the rows written. A frame whose sections step back to lower PRBs reaches around the ring: with PRBs 9 to 16 and then 0 to 3 of one symbol, every row of the layer is invalidated except those of PRBs 4 to 8 of that symbol, and the rows of the other symbols in the ring are lost with them. A row joins the range when the frame reaches it, and REs that read it from then on are stale. After ``ing_tlast`` the rows of the range are rewritten as invalid, at up to one row per core cycle.
* C-plane: every weight valid bit that the frame set is cleared again. REs of bundles that used those weights before the clear are checked with them.
* Configuration: no record takes effect.

Each errored or malformed frame of at least *E* + 12 bytes (U-plane), *E* + 16 bytes (C-plane) or *E* + 4 bytes (configuration) adds one to ``ERRORED_FRAMES``. A shorter frame has no effect and is counted nowhere.

Ready
~~~~~

``ing_tready`` is low while the fronthaul or core domain is in reset, and until the ingress FIFO has been flushed on both sides. It also falls within three beats when the ingress FIFO fills, since the parser holds up to 24 bytes of a frame. A frame that is in progress when the core domain enters reset keeps the grid rows it wrote before the reset (they hold correct data with their own tags), and its remaining beats are accepted and discarded once ``ing_tready`` is high again. A U-plane or C-plane frame cut by a loss of the fronthaul side is handled as the ``fh_rst_n`` row under Resets says. After a reset of the fronthaul domain the first beat accepted starts a new frame, so the MAC must restart at a frame boundary with that reset.

Tap lanes
---------

Each tap lane delivers a 64b/66b stream from the radio's frequency-domain tap, as 66-bit words on its recovered clock whenever ``tapN_valid`` is high. Bit 0 of ``tapN_word`` is the earliest bit on the line. Words are not aligned to blocks: the block finds the 66-bit block boundary itself.

.. list-table:: Block format
   :header-rows: 1

   * - bits of the block
     - field
   * - 1:0
     - sync header, first bit in bit 0: 2'b10 (bit 0 low, bit 1 high) is a data block, 2'b01 a control block, others are invalid
   * - 65:2
     - 64-bit payload, scrambled by the self-synchronous scrambler x^58 + x^39 + 1; payload bit 0 is sent first

After descrambling, payload bits hold:

.. list-table::
   :header-rows: 1

   * - block
     - payload
   * - data
     - I of RE 2\ *q* in bits 15:0, Q of RE 2\ *q* in 31:16, I of RE 2\ *q* + 1 in 47:32, Q of RE 2\ *q* + 1 in 63:48 (16-bit two's complement)
   * - control, symbol start
     - block type 0x78 in bits 7:0, frameId in 15:8, subframeId in 19:16, slotId in 25:20, symbolId in 29:26, zero above
   * - control, idle
     - block type 0x1E in bits 7:0
   * - control, any other type
     - ignored

After each symbol start, a lane carries the symbol's 13,104 data words: for each RE pair *q* from 0 to 1,637, one word for each of its eight antennas in ascending order (lane 0 carries antennas 0 to 7, lane 1 antennas 8 to 15). Idle blocks may stand anywhere between words. A symbol may also end early: the next symbol start ends it, and the REs that were not delivered are counted nowhere. Short symbols may follow each other back to back if each carries at least two RE pairs (17 blocks a lane with its symbol start). A longer run of shorter symbols needs idle blocks between them, because every symbol start costs the sequencer a few cycles, and without them an elastic buffer overflows and checking stops at the next symbol start. The descrambler is enabled by ``LANE_CONTROL`` and may be disabled for a PHY that descrambles itself. Block lock relies on a payload that varies, as the scrambler makes it. On an unscrambled lane, a run of idle blocks also alternates at the bit before the sync header, so the slip search can lock one bit early there. That lock is lost once data blocks of varying payload follow, and the lane then locks again at the true boundary. Symbol starts in between are not recognised.

Block lock follows the usual 64b/66b rules. The receiver slips one bit position after each invalid header while unlocked, and locks after 64 consecutive valid headers. A locked receiver counts invalid headers in windows of 64 blocks and loses lock at the 16th invalid header in one window. A lock loss adds one to that lane's count in ``LOCK_LOSSES``.

Deskew and checking
~~~~~~~~~~~~~~~~~~~

Checking starts once both lanes are locked and a symbol-start block with the same frame, subframe, slot and symbol has been taken from both lanes. The elastic buffers absorb a lane-to-lane skew of at least 10.9 ns (four to five words); about 25 ns (nine words) has been seen to align. Data words taken before the first aligned symbol start are discarded and counted nowhere. While the lanes are searched, a symbol start that finds no symbol start at the head of the other lane within 32 core cycles is dropped; of two symbol starts with different fields, the one that is behind (compared modulo 256 frames) is dropped.

Beyond that skew, the outcome depends on whether the lanes are aligned.

* While the lanes are searched, a steady skew longer than the 32-cycle window (26.0 ns) lets no symbol start be taken. Every data word is discarded and counted nowhere, no slot is opened and ``LINK_STATUS`` bit 2 stays low. Checking starts at the first symbol start after the skew is back within the window.
* While the lanes are aligned, the block keeps at most 17 words of a lane that the other lane has not yet matched, 16 in its elastic buffer and one at the deskew's head. A receiver passes a block on only at a valid cycle after the word that completes it, so a lane that holds ``tapN_valid`` low keeps back the last two blocks that it has started to send. Counted at the ports, a lane can therefore lead the other by:

  - 17 words while the other lane sends idle blocks (the 18th is lost),
  - 15 words while the other lane holds ``tapN_valid`` low,
  - 19 words when the leading lane holds its own ``tapN_valid`` low right after building the lead.

  While both lanes stream, the write side sees freed entries a few lane cycles late through the pointer synchronizer, so blocks are lost at a somewhat smaller lead. Blocks that arrive while the buffer is full are lost and counted nowhere. Words of that lane that follow the loss in the same symbol are paired with later positions of the other lane and counted with them. Checking stops at the next symbol start, which meets a data word of the other lane (see the table below), and the lanes align again at that symbol start if the other lane's symbol start follows within the window.

While checking, each pair of data words (one per lane, same position in the symbol) gives four antenna REs, and every one of them is counted once, as checked or as stale:

* checked, when every layer is either in use or unused and at least one layer is in use, and the RE's beam ID is below 128;
* stale, in every other case.

A layer is in use for an RE when its weights for the RE's slot and bundle are valid and its grid row holds the RE's slot, symbol and PRB with a valid tag. A layer is unused when neither holds. A layer with valid weights but no current row, or with a current row but no valid weights, makes the RE stale. The beam ID of an RE is the beamId of the lowest layer in use.

A checked RE adds the squared error of the recomputed antenna value against the tap, ``(tap_I - y_I)^2 + (tap_Q - y_Q)^2``, to its beam's sum, and one to its beam's count, in the bank of its slot. The fixed-point recomputation is defined in the specification.

.. list-table:: Events that stop checking or mark REs stale
   :header-rows: 1

   * - event
     - outcome
   * - block with an invalid sync header while locked
     - A marker takes the block's place. The REs of its word position on both lanes and of every later position up to the next symbol start are stale. ``HEADER_ERRORS`` counts every marker once, when the deskew takes or discards it, so two markers at one word position count two (the header that ends lock counts in ``LOCK_LOSSES`` instead).
   * - marker in place of an idle block between two data words
     - The marker costs one word position, so at the end of the symbol its lane has one data word more than the other. That word is dropped and counted nowhere while the other lane's symbol start waits, and checking goes on.
   * - marker on one lane at the position of the other lane's symbol start (a corrupted symbol start)
     - The deskew pairs the marker with the other lane's symbol start, so no symbol start is taken and the next symbol's words continue the symbol before. If the symbol before holds all 13,104 words, the pair is discarded and every word position of the next symbol is an excess word: ``HEADER_ERRORS`` counts the marker and the 13,104 positions, and none of those REs is counted. If it is shorter, the pair takes the marker's position, and the next symbol's words are stale REs at the positions after it (beyond 13,104 they are excess). Checking goes on at the following symbol start, and the slot's report is partial.
   * - marker in place of an idle block between a lane's last data word and its symbol start (a corrupted idle block before a symbol start)
     - The deskew pairs the marker with the other lane's symbol start as in the row above, and ``HEADER_ERRORS`` counts it. The marker's own symbol start then meets the other lane's data words, which are dropped for 32 core cycles, and then checking stops and ``HEADER_ERRORS`` counts one more. No RE of the symbol that the marker cut off is counted, and the REs of the marker's position are stale when the symbol before was short. The slot is closed with a partial report, and the lanes align again at the next symbol start, which opens its slot as a new slot (see below).
   * - symbol start on one lane while the other lane has a data word
     - Checking stops and alignment is searched again, and ``HEADER_ERRORS`` counts it. After a marker in the same symbol, the other lane's data words are first dropped for up to 32 core cycles, and checking goes on if its symbol start arrives within them.
   * - elastic buffer of a lane full while checking (the lane further ahead of the other than the limits above)
     - the lane's further blocks are lost and counted nowhere until the buffer has room; checking goes on to the next symbol start, which then meets a data word of the other lane
   * - more than 13,104 data words in a symbol
     - the extra words are discarded and counted in ``HEADER_ERRORS``, once per word position of both lanes
   * - lock loss or reset of either tap lane
     - checking stops until both lanes are locked and aligned again
   * - ``CONTROL`` bit 0 low at a symbol start
     - words are discarded and counted nowhere until it is high at a symbol start; no slot is opened meanwhile, so such a slot has no report

When checking stops, or when a symbol start brings a new slot count, the slot that was being checked is closed. Its bank is then read out into a slot report and cleared, which takes about 520 core cycles without back-pressure. The comparator has two banks, and slots take them in turn as they open: a slot takes the bank that the slot opened before it did not take, and the first slot after a core reset takes bank 0. A slot whose bank is still being read out when it opens is lost. This happens under long back-pressure on the result stream or a long fronthaul reset, and also without either when the slot opens less than about 520 core cycles (423 ns) after the close of the slot opened two before it, as with slots of one short symbol each. It leaves both banks untouched and gets no report. All its REs count in ``STALE_RES`` and ``OVERRUNS`` counts it. The next slot that opens tries the same bank, and its report carries the overrun flag.

A slot count that opens again after its slot was closed is a new slot. This happens when the lanes align again at a symbol start of the slot in which checking stopped, and when ``CONTROL`` bit 0 is low at one symbol start and high at a later one of the same slot. Checking then resumes, and the slot gives a second report with the same slot count. The report of the part before the close and the second report are both partial.

Result stream
-------------

Every beat has ``res_tkeep`` = 0xFF, except padding beats, which have ``res_tkeep`` = 0x00 and ``res_tdata`` = 0. Once ``res_tvalid`` is high it stays high, with the beat unchanged, until ``res_tready`` takes the beat, unless the fronthaul domain is reset. ``res_tvalid`` may be low between the beats of a packet. Fields below are bit ranges of ``res_tdata``.

.. list-table:: Slot report, 130 beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63:56
     - 0x01
   * - 0
     - 55:43
     - slot count (0 to 5,119)
   * - 0
     - 42
     - partial: checking did not run from symbol 0 to symbol 13 of the slot, or its symbols did not follow one another from 0 to 13, or the slot followed a core reset
   * - 0
     - 41
     - overrun: one or more slots were lost between the opening of the slot before this one and the opening of this slot
   * - 0
     - 40:32
     - zero
   * - 0
     - 31:0
     - checked REs of the slot
   * - 1
     - 63:32
     - stale REs of the slot
   * - 1
     - 31:0
     - stale REs of the slot that would have been checked but for a beam ID of 128 or above
   * - 2 + *b*
     - 63:24
     - beam *b* (0 to 127): sum of squared errors, saturating at 2^40 - 1
   * - 2 + *b*
     - 23:0
     - beam *b*: checked REs, saturating at 2^24 - 1

Beat 129 carries ``res_tlast``.

.. list-table:: Read-back packet, one beat
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - 0x02
   * - 55:48
     - register index
   * - 47:32
     - zero
   * - 31:0
     - register value (0 for an index that is not in the map)

Packets are never interleaved. A read-back waits for the slot report in progress. If the core domain is reset while a packet is being sent, the beat on the port is held until ``res_tready`` and the packet is then completed with padding beats to its full length (130 beats for a slot report), the last of them with ``res_tlast``.

Registers
---------

Registers are written and read only through configuration frames. Every register is 32 bits wide; unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - read
     - 0x42575601
     - block identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x1
     - bit 0: checking enabled
   * - 0x02
     - ``ROUND_SHIFT``
     - read, write
     - 0x0
     - bits 4:0: right shift of the layer sum before rounding
   * - 0x03
     - ``EAXC_MATCH``
     - read, write
     - 0x0
     - bits 15:0: eAxC value accepted
   * - 0x04
     - ``EAXC_MASK``
     - read, write
     - 0x0
     - bits 15:0: eAxC bits compared
   * - 0x05
     - ``LANE_CONTROL``
     - read, write
     - 0x3
     - bit 0: descrambler of lane 0 enabled; bit 1: lane 1
   * - 0x10
     - ``CHECKED_RES``
     - read
     - 0
     - checked REs since reset, wrapping
   * - 0x11
     - ``STALE_RES``
     - read
     - 0
     - stale REs since reset, wrapping
   * - 0x12
     - ``LINK_STATUS``
     - read
     - 0
     - bit 0: lane 0 locked; bit 1: lane 1 locked; bit 2: lanes aligned and checking
   * - 0x13
     - ``LOCK_LOSSES``
     - read
     - 0
     - bits 15:0 lane 0, bits 31:16 lane 1, each saturating; every fall of the lane's lock counts, and a lane reset counts only when the lane was locked
   * - 0x14
     - ``HEADER_ERRORS``
     - read
     - 0
     - tap blocks and word counts found in error, saturating
   * - 0x15
     - ``ERRORED_FRAMES``
     - read
     - 0
     - errored and malformed ingress frames, saturating
   * - 0x16
     - ``OVERRUNS``
     - read
     - 0
     - slots lost to an undrained bank, saturating
   * - 0x17
     - ``DROPPED_RECORDS``
     - read
     - 0
     - configuration records beyond eight in a frame, saturating

A write to a read-only register or to an index outside the map has no effect.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - takes effect
   * - ``CONTROL``, ``ROUND_SHIFT``
     - A write takes effect at a symbol start, and the symbol in progress keeps the old value. A write whose frame's last beat is taken more than 25 ns before a symbol start reaches both tap ports takes effect at that symbol, and one taken more than 6 ns after it with two antenna lanes, or 45 ns with three, at the next. Between them either may hold, and the bounds leave about 3 ns beyond the paths below. The write reaches the register 8.3 to 9.2 ns after the last beat as the first record of its frame, and 2.56 ns later for each record ahead of it (27.2 ns as the eighth). The symbol start is taken 5.9 to 12.2 ns after it reaches both tap ports with two lanes. With three lanes it is taken from 7.4 ns on, once the previous symbol's REs have been issued, which takes up to 50.2 ns when short symbols come back to back and up to 20.1 ns after a symbol of 13,104 words. The window holds for any lane skew up to 10.9 ns and for ``tapN_valid`` gaps of one cycle. Each further cycle with ``tapN_valid`` low after the word that completes the symbol start adds one lane cycle (2.7 ns) to the later bound, because a receiver passes a block on only at its next valid cycle. A read record ahead of the write waits for the result stream, so the window assumes none.
   * - ``EAXC_MATCH``, ``EAXC_MASK``
     - for the next frame after the configuration frame
   * - ``LANE_CONTROL``
     - in each lane, from the block after the next symbol-start block of that lane, and at once until the lane's first symbol-start block after its reset

A read returns the value written last, even before it takes effect.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - U-plane row write and a grid read on one macro in one cycle
     - the read goes first and the write waits one cycle; the read returns the old row
   * - U-plane row write to a row that the taps are reading
     - the order is free; the tag decides whether the RE is checked or stale
   * - weight write to the bank of the slot being checked
     - a bundle's weights and valid bits are fetched when the bundle before it starts, so a write takes effect from the second bundle after the one being checked at the latest
   * - first weights of a new slot for a bank that still holds an older slot
     - the bank takes the new slot count and all its valid bits are cleared before the write
   * - slot read-out against accumulation in the accumulator table
     - accumulation goes first; the read-out uses free cycles and completes before a slot takes the bank again, or the overrun rule applies
   * - configuration write during traffic
     - takes effect as listed under "When settings take effect"; a read-back packet waits for any slot report in progress

Resets
------

A reset of one domain leaves the others running. An asserted reset reaches the ports of its own domain within three cycles of that domain's clock. A core reset reaches ``ing_tready`` through its reset synchronizer and the ingress FIFO's in-reset flag (three ``core_clk`` edges), then a two-flop synchronizer into ``fh_clk`` and the write side's link register (three ``fh_clk`` edges). ``ing_tready`` falls at the third or fourth ``fh_clk`` edge after ``core_rst_n`` falls, and a beat can still be taken at that edge. Every beat is refused from the next edge on, at most three ``core_clk`` and four ``fh_clk`` cycles (12.7 ns) after ``core_rst_n`` falls. In the netlist the core clock insertion delay and the flag's 600 ps crossing budget add up to 1 ns (13.7 ns), and the fall can come at the fifth edge. Beats taken before the fall are discarded with the frame that the reset cuts. No port accepts a transfer while the logic behind it is in reset, and every asynchronous FIFO on the domain's boundary is flushed on both sides before either side moves data again.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``core_rst_n``
     - ``ing_tready`` is low. The ingress FIFO, the result FIFO and both elastic buffers are flushed, and a result packet on the port is completed with padding beats. Registers, counters and weight valid bits are cleared, except ``EAXC_MATCH`` and ``EAXC_MASK``, which keep their values and go on filtering. Configuration commands not yet carried out, and read-backs not yet on the port, are dropped, so such a read is never answered. Grid rows keep their contents and tags, including rows of a U-plane frame cut by the reset. After release the accumulator table is cleared, one row per ``core_clk`` cycle (210 ns with the reset synchronizer). A symbol start that reaches both tap ports within 203 ns of the release is dropped, not held, and one from 205 ns on is taken. The first slot report is partial.
   * - ``fh_rst_n``
     - ``ing_tready`` and ``res_tvalid`` are low, and both FIFOs are flushed. ``EAXC_MATCH`` and ``EAXC_MASK`` return to their reset values. A U-plane or C-plane frame in progress that has written a row or a weight is handled as errored, and so may be one whose last beat was taken within one ``fh_clk`` cycle before ``fh_rst_n``. A configuration frame in progress has no effect and is not counted. After its last beat a configuration frame sends its records one per ``fh_clk`` cycle, and only those sent before the reset takes effect apply. A slot report being queued is lost, and checking goes on.
   * - ``lane0_rst_n`` or ``lane1_rst_n``
     - the lane's words are dropped and its lock is lost; its elastic buffer is flushed; checking stops and resumes once both lanes are locked and aligned at a new symbol start; the lane takes the current ``LANE_CONTROL`` bit at its first symbol-start block
