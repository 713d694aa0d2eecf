`timescale 1ns/1ps

package bwv_bench_pkg;

  // CARRIER AND STREAM SIZES
  localparam int PRBS = 273;
  localparam int RES_PER_PRB = 12;
  localparam int RES_PER_ROW = 6;
  localparam int PAIRS_PER_SYMBOL = 1638;
  localparam int WORDS_PER_SYMBOL = 13104;
  localparam int WORDS_PER_PAIR = 8;
  localparam int PAIRS_PER_BUNDLE = 72;
  localparam int BUNDLES = 23;
  localparam int PRBS_PER_BUNDLE = 12;
  localparam int LAYERS = 4;
  localparam int ANTENNAS = 16;
  localparam int BEAMS = 128;
  localparam int REPORT_BEATS = 130;
  localparam int RING_ROWS = 1024;
  localparam int ROWS_PER_SYMBOL = 546;
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int SLOTS = 5120;

  // The lane count of the build, as the RTL package takes it. The issue
  // order of an RE pair depends on it.
`ifdef BWV_ANTENNA_LANES
  localparam int ANTENNA_LANES = `BWV_ANTENNA_LANES;
`else
  localparam int ANTENNA_LANES = 2;
`endif

  // FRAME CODES
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [7:0] TYPE_UPLANE = 8'h00;
  localparam logic [7:0] TYPE_CPLANE = 8'h02;
  localparam logic [7:0] TYPE_CONFIG = 8'h3E;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;

  // REGISTER INDICES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_ROUND_SHIFT = 8'h02;
  localparam logic [7:0] REG_EAXC_MATCH = 8'h03;
  localparam logic [7:0] REG_EAXC_MASK = 8'h04;
  localparam logic [7:0] REG_LANE_CONTROL = 8'h05;
  localparam logic [7:0] REG_CHECKED_RES = 8'h10;
  localparam logic [7:0] REG_STALE_RES = 8'h11;
  localparam logic [7:0] REG_LINK_STATUS = 8'h12;
  localparam logic [7:0] REG_LOCK_LOSSES = 8'h13;
  localparam logic [7:0] REG_HEADER_ERRORS = 8'h14;
  localparam logic [7:0] REG_ERRORED_FRAMES = 8'h15;
  localparam logic [7:0] REG_OVERRUNS = 8'h16;
  localparam logic [7:0] REG_DROPPED_RECORDS = 8'h17;
  localparam logic [31:0] BLOCK_ID = 32'h4257_5601;

  // RESULT PACKETS
  localparam logic [7:0] PACKET_SLOT_REPORT = 8'h01;
  localparam logic [7:0] PACKET_READ_BACK = 8'h02;

  // TAP BLOCKS
  // Bit 0 of a block is the first bit on the line, so a data block is sent
  // 0 then 1, as in IEEE 802.3 clause 49.
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] BLOCK_IDLE = 8'h1E;
  localparam logic [7:0] BLOCK_SYMBOL_START = 8'h78;

  // CLOCK PERIODS IN NS
  localparam real CORE_PERIOD = 0.813802;
  localparam real FH_PERIOD = 2.56;
  localparam real LANE_PERIOD = 2.71267;
  localparam real SCAN_PERIOD = 10.0;

  // SATURATION LIMITS
  localparam longint SUM_LIMIT = (64'sd1 <<< 40) - 1;
  localparam longint COUNT_LIMIT = (64'sd1 <<< 24) - 1;

  typedef logic [7:0] frame_t[$];

  typedef struct {
    logic [1:0] header;
    logic [63:0] payload;
    bit symbol_start;
  } block_t;

  // C-plane section faults, each one makes a frame malformed
  typedef enum int {
    SECTION_GOOD,
    SECTION_TYPE,
    SECTION_EF,
    SECTION_EXTENSION_TYPE,
    SECTION_EXTENSION_EF,
    SECTION_EXTENSION_LENGTH,
    SECTION_IQ_WIDTH,
    SECTION_COMPRESSION,
    SECTION_START_PRB,
    SECTION_BUNDLE_RANGE
  } section_fault_t;

  // Xorshift keeps the stimulus independent of the simulator's own seed.
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(ref logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = next_random(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // Self-synchronous scrambler x^58 + x^39 + 1, payload bit 0 first. The
  // state follows the line bits also when scrambling is off, as the
  // descrambler does.
  function automatic logic [63:0] scramble(input logic [63:0] payload, input bit enable, ref logic [57:0] state);
    logic [63:0] line;
    for (int i = 0; i < 64; i++) begin
      line[i] = enable ? payload[i] ^ state[38] ^ state[57] : payload[i];
      state = {state[56:0], line[i]};
    end
    return line;
  endfunction

  // SLOT NUMBERING
  function automatic int frame_of(input int slot);
    return slot / 20;
  endfunction

  function automatic int subframe_of(input int slot);
    return (slot % 20) / 2;
  endfunction

  function automatic int slot_id_of(input int slot);
    return slot % 2;
  endfunction

  function automatic int ring_row(input int slot, input int symbol, input int prb, input int half);
    int absolute;
    int base;
    absolute = (SYMBOLS_PER_SLOT * slot + symbol) % 512;
    base = (absolute * ROWS_PER_SYMBOL) % RING_ROWS;
    return (base + 2 * prb + half) % RING_ROWS;
  endfunction

  function automatic logic [63:0] symbol_start_payload(input int slot, input int symbol);
    logic [63:0] payload;
    payload = '0;
    payload[7:0] = BLOCK_SYMBOL_START;
    payload[15:8] = 8'(frame_of(slot));
    payload[19:16] = 4'(subframe_of(slot));
    payload[25:20] = 6'(slot_id_of(slot));
    payload[29:26] = 4'(symbol);
    return payload;
  endfunction

  function automatic logic [63:0] idle_payload();
    return {56'd0, BLOCK_IDLE};
  endfunction

  // FIXED POINT
  function automatic longint aligned_product(input logic [7:0] weight_a, input logic [7:0] sample_a,
                                             input logic [7:0] weight_b, input logic [7:0] sample_b,
                                             input bit subtract, input int exponent);
    longint product;
    product = longint'($signed(weight_a)) * longint'($signed(sample_a));
    if (subtract)
      product = product - longint'($signed(weight_b)) * longint'($signed(sample_b));
    else
      product = product + longint'($signed(weight_b)) * longint'($signed(sample_b));
    return product <<< exponent;
  endfunction

  function automatic longint round_saturate(input longint sum, input int shift);
    longint value;
    if (shift == 0)
      value = sum;
    else
      value = (sum + (64'sd1 <<< (shift - 1))) >>> shift;
    if (value > 65535)
      value = 65535;
    if (value < -65536)
      value = -65536;
    return value;
  endfunction

  function automatic longint clamp_tap(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint saturate(input longint value, input longint limit);
    return value > limit ? limit : value;
  endfunction

  function automatic logic [63:0] data_payload(input longint first_i, input longint first_q,
                                               input longint second_i, input longint second_q);
    return {16'(second_q), 16'(second_i), 16'(first_q), 16'(first_i)};
  endfunction

  // FRAME BUILDERS
  function automatic int header_bytes(input bit vlan);
    return vlan ? 18 : 14;
  endfunction

  function automatic void put_word16(ref frame_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put_word32(ref frame_t frame, input logic [31:0] value);
    put_word16(frame, value[31:16]);
    put_word16(frame, value[15:0]);
  endfunction

  // Ethernet, optional VLAN tag and eCPRI common header; the payload size
  // is filled in by finish_frame.
  function automatic void start_frame(ref frame_t frame, input bit vlan, input logic [15:0] tci,
                                      input logic [7:0] message_type);
    frame.delete();
    put_word32(frame, 32'h02005E10);
    put_word16(frame, 16'h0001);
    put_word32(frame, 32'h02005E20);
    put_word16(frame, 16'h0002);
    if (vlan) begin
      put_word16(frame, ETHERTYPE_VLAN);
      put_word16(frame, tci);
    end
    put_word16(frame, ETHERTYPE_ECPRI);
    frame.push_back(8'h10);
    frame.push_back(message_type);
    put_word16(frame, 16'h0000);
  endfunction

  function automatic void finish_frame(ref frame_t frame, input bit vlan);
    int size;
    size = frame.size() - header_bytes(vlan) - 4;
    frame[header_bytes(vlan) + 2] = 8'(size >> 8);
    frame[header_bytes(vlan) + 3] = 8'(size);
  endfunction

  function automatic void put_timing(ref frame_t frame, input int slot, input int symbol);
    frame.push_back(8'h90);
    frame.push_back(8'(frame_of(slot)));
    put_word16(frame, {4'(subframe_of(slot)), 6'(slot_id_of(slot)), 6'(symbol)});
  endfunction

  function automatic void put_section_start(ref frame_t frame, input int section_id, input int start_prb);
    logic [23:0] field;
    field = {12'(section_id), 1'b0, 1'b0, 10'(start_prb)};
    frame.push_back(field[23:16]);
    frame.push_back(field[15:8]);
    frame.push_back(field[7:0]);
  endfunction

  // U-plane header up to the first section.
  function automatic void put_uplane_header(ref frame_t frame, input logic [15:0] eaxc, input int sequence_number,
                                            input int slot, input int symbol);
    put_word16(frame, eaxc);
    put_word16(frame, 16'(sequence_number));
    put_timing(frame, slot, symbol);
  endfunction

  // A numPrbu of 0 stands for every PRB from the start to 272.
  function automatic void put_uplane_section(ref frame_t frame, input int section_id, input int start_prb,
                                             input int prbs_field);
    put_section_start(frame, section_id, start_prb);
    frame.push_back(8'(prbs_field));
  endfunction

  function automatic void put_prb(ref frame_t frame, input logic [7:0] compression,
                                  input logic [7:0] samples_i[RES_PER_PRB], input logic [7:0] samples_q[RES_PER_PRB]);
    frame.push_back(compression);
    for (int re = 0; re < RES_PER_PRB; re++) begin
      frame.push_back(samples_i[re]);
      frame.push_back(samples_q[re]);
    end
  endfunction

  function automatic void put_cplane_header(ref frame_t frame, input logic [15:0] eaxc, input int sequence_number,
                                            input int slot, input int sections, input bit wrong_type);
    put_word16(frame, eaxc);
    put_word16(frame, 16'(sequence_number));
    put_timing(frame, slot, 0);
    frame.push_back(8'(sections));
    frame.push_back(wrong_type ? 8'd3 : 8'd1);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
  endfunction

  // Section of type 1 with extension type 1 for one bundle, or with one
  // broken field.
  function automatic void put_cplane_section(ref frame_t frame, input int section_id, input int bundle,
                                             input int beam, input logic [7:0] weights_i[ANTENNAS],
                                             input logic [7:0] weights_q[ANTENNAS], input section_fault_t fault);
    int start_prb;
    int prbs;
    logic ef;
    logic [7:0] extension;
    logic [7:0] length;
    logic [7:0] compression;
    start_prb = PRBS_PER_BUNDLE * bundle;
    prbs = (bundle == BUNDLES - 1) ? PRBS - start_prb : PRBS_PER_BUNDLE;
    ef = (fault != SECTION_EF);
    extension = 8'h01;
    length = 8'd9;
    compression = 8'h80;
    case (fault)
      SECTION_EXTENSION_TYPE: extension = 8'h02;
      SECTION_EXTENSION_EF: extension = 8'h81;
      SECTION_EXTENSION_LENGTH: length = 8'd8;
      SECTION_IQ_WIDTH: compression = 8'h90;
      SECTION_COMPRESSION: compression = 8'h81;
      SECTION_START_PRB: start_prb = start_prb + 1;
      SECTION_BUNDLE_RANGE: start_prb = PRBS_PER_BUNDLE * BUNDLES;
      default: ;
    endcase
    put_section_start(frame, section_id, start_prb);
    frame.push_back(8'(prbs));
    put_word16(frame, {12'hFFF, 4'd14});
    put_word16(frame, {ef, 15'(beam)});
    frame.push_back(extension);
    frame.push_back(length);
    frame.push_back(compression);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      frame.push_back(weights_i[antenna]);
      frame.push_back(weights_q[antenna]);
    end
    frame.push_back(8'h00);
  endfunction

  function automatic void put_record(ref frame_t frame, input logic [7:0] opcode, input logic [7:0] index,
                                     input logic [31:0] value);
    frame.push_back(opcode);
    frame.push_back(index);
    put_word16(frame, 16'h0000);
    put_word32(frame, value);
  endfunction

  // SLOT REPORTS
  class slot_record;
    int slot;
    bit partial;
    bit overrun;
    longint checked;
    longint stale;
    longint stale_high;
    longint sums[BEAMS];
    longint counts[BEAMS];
    int first_symbol;
    int last_symbol;
    bit contiguous;
    int bank;                           // accumulator bank, taken in turn by opened slots

    function new(input int slot_count, input int symbol);
      slot = slot_count;
      bank = -1;
      partial = 1'b0;
      overrun = 1'b0;
      checked = 0;
      stale = 0;
      stale_high = 0;
      foreach (sums[beam]) begin
        sums[beam] = 0;
        counts[beam] = 0;
      end
      first_symbol = symbol;
      last_symbol = symbol;
      contiguous = 1'b1;
    endfunction

    function logic [63:0] beat(input int index);
      if (index == 0)
        return {PACKET_SLOT_REPORT, 13'(slot), partial, overrun, 9'd0, 32'(checked)};
      if (index == 1)
        return {32'(stale), 32'(stale_high)};
      return {40'(saturate(sums[index - 2], SUM_LIMIT)), 24'(saturate(counts[index - 2], COUNT_LIMIT))};
    endfunction
  endclass

  function automatic string beat_field(input int index);
    if (index == 0)
      return "header (type, slot, partial, overrun, checked)";
    if (index == 1)
      return "stale and stale by beam ID";
    return $sformatf("beam %0d sum and count", index - 2);
  endfunction

  // RECEIVED PACKETS
  class result_packet;
    logic [63:0] beats[$];
    bit padded;
    int data_beats;
  endclass

endpackage
