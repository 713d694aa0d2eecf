// Shared sizes, codes and command formats of the Bosun-BWV block.
package bwv_pkg;

  // LANE COUNT
`ifdef BWV_ANTENNA_LANES
  parameter int ANTENNA_LANES = `BWV_ANTENNA_LANES;
`else
  parameter int ANTENNA_LANES = 2;          // 2 or 3
`endif
  parameter int ANTENNAS = 16;
  parameter int TAP_LANE_ANTENNAS = 8;      // antennas carried by each tap lane
  parameter int LANE_ANTENNAS_MAX = (ANTENNA_LANES == 2) ? 8 : 6;

  // First antenna and antenna count of each antenna lane (0-7, 8-15, or 0-5, 6-10, 11-15).
  function automatic int lane_first_antenna(int lane);
    if (ANTENNA_LANES == 2) begin
      return 8 * lane;
    end
    return (lane == 0) ? 0 : 5 * lane + 1;
  endfunction

  function automatic int lane_antennas(int lane);
    if (ANTENNA_LANES == 2) begin
      return 8;
    end
    return (lane == 0) ? 6 : 5;
  endfunction

  // CARRIER
  parameter int PRBS = 273;
  parameter int RES_PER_SYMBOL = 3276;
  parameter int RE_PAIRS_PER_SYMBOL = 1638;
  parameter int WORDS_PER_SYMBOL = 13104;   // data words per tap lane and symbol
  parameter int BUNDLES = 23;
  parameter int PRBS_PER_BUNDLE = 12;
  parameter int SYMBOLS_PER_SLOT = 14;
  parameter int SLOTS_PER_FRAME = 20;
  parameter int LAYERS = 4;

  // GRID RING
  parameter int GRID_ROWS = 1024;
  parameter int ROWS_PER_SYMBOL = 546;
  parameter int RES_PER_ROW = 6;

  // GRID ROW IMAGE
  parameter int ROW_EXP_LSB = 96;
  parameter int ROW_PRB_LSB = 100;
  parameter int ROW_SYMBOL_LSB = 109;
  parameter int ROW_SLOT_LSB = 113;
  parameter int ROW_VALID_BIT = 126;

  // WEIGHT STORE
  parameter int WEIGHT_ROWS_USED = 184;

  // PIPELINE
  parameter int LANE_LATENCY = 7;           // lane input register to error register, in cycles

  // ACCUMULATOR
  parameter int BEAMS_PER_BANK = 128;
  parameter int SUM_BITS = 40;
  parameter int COUNT_BITS = 24;
  parameter int ERROR_BITS = 18;
  parameter int SQUARE_SUM_BITS = 36;

  // TAP BLOCKS
  // Bit 0 is the first bit on the line, so a data block (sent 0 then 1) reads 2'b10.
  parameter logic [1:0] HEADER_DATA = 2'b10;
  parameter logic [1:0] HEADER_CONTROL = 2'b01;
  parameter logic [7:0] BLOCK_IDLE = 8'h1E;
  parameter logic [7:0] BLOCK_SYMBOL_START = 8'h78;

  // ELASTIC BUFFER ENTRY KINDS
  typedef enum logic [1:0] {
    ENTRY_DATA = 2'd0,
    ENTRY_SYMBOL_START = 2'd1,
    ENTRY_BAD_HEADER = 2'd2
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t kind;
    logic [63:0] payload;
  } elastic_entry_t;

  // INGRESS
  parameter logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  parameter logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  parameter logic [7:0] MSG_IQ_DATA = 8'h00;
  parameter logic [7:0] MSG_REALTIME_CONTROL = 8'h02;
  parameter logic [7:0] MSG_CONFIGURATION = 8'h3E;
  parameter logic [7:0] OP_WRITE = 8'h01;
  parameter logic [7:0] OP_READ = 8'h02;

  // INGRESS COMMANDS
  typedef enum logic [2:0] {
    CMD_GRID_ROW = 3'd0,
    CMD_WEIGHTS = 3'd1,
    CMD_FRAME_END = 3'd2,
    CMD_CONFIG_WRITE = 3'd3,
    CMD_CONFIG_READ = 3'd4
  } command_kind_t;

  typedef enum logic [1:0] {
    PLANE_USER = 2'd0,
    PLANE_CONTROL = 2'd1,
    PLANE_CONFIGURATION = 2'd2
  } plane_t;

  // Fields of a command share one 128-bit data word and one header.
  typedef struct packed {
    command_kind_t kind;
    logic [1:0] layer;          // GRID_ROW, WEIGHTS
    logic [9:0] row;            // GRID_ROW: ring row
    logic half;                 // WEIGHTS: 0 for antennas 0-7, 1 for 8-15
    logic [4:0] bundle;         // WEIGHTS
    logic [12:0] slot;          // WEIGHTS: slot count, frame * 20 + subframe * 2 + slot
    logic [14:0] beam;          // WEIGHTS: beam ID of the section
    plane_t plane;              // FRAME_END
    logic errored;              // FRAME_END
    logic [7:0] index;          // CONFIG_WRITE, CONFIG_READ: register index
    logic [127:0] data;         // GRID_ROW row image, WEIGHTS 8 antennas, CONFIG_WRITE value in [31:0]
  } ingress_command_t;

  parameter int COMMAND_BITS = $bits(ingress_command_t);

  // RESULT STREAM
  parameter logic [7:0] PACKET_SLOT_REPORT = 8'h01;
  parameter logic [7:0] PACKET_READ_BACK = 8'h02;

  typedef struct packed {
    logic last;
    logic padding;
    logic [63:0] data;
  } result_beat_t;

  // REGISTERS
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CONTROL = 8'h01;
  parameter logic [7:0] REG_ROUND_SHIFT = 8'h02;
  parameter logic [7:0] REG_EAXC_MATCH = 8'h03;
  parameter logic [7:0] REG_EAXC_MASK = 8'h04;
  parameter logic [7:0] REG_LANE_CONTROL = 8'h05;
  parameter logic [7:0] REG_CHECKED_RES = 8'h10;
  parameter logic [7:0] REG_STALE_RES = 8'h11;
  parameter logic [7:0] REG_LINK_STATUS = 8'h12;
  parameter logic [7:0] REG_LOCK_LOSSES = 8'h13;
  parameter logic [7:0] REG_HEADER_ERRORS = 8'h14;
  parameter logic [7:0] REG_ERRORED_FRAMES = 8'h15;
  parameter logic [7:0] REG_OVERRUNS = 8'h16;
  parameter logic [7:0] REG_DROPPED_RECORDS = 8'h17;
  parameter logic [31:0] BLOCK_ID = 32'h4257_5601;

endpackage
