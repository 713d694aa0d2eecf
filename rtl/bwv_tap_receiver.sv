// Tap lane receiver: block lock, descrambler and the write side of the elastic buffer.
module bwv_tap_receiver
  import bwv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [65:0] tap_word,
  input  logic tap_valid,
  input  logic descramble,
  output logic locked,
  output logic [15:0][$bits(elastic_entry_t)-1:0] storage,
  output logic [4:0] write_gray,
  output logic write_request,
  output logic write_acknowledge,
  output logic write_in_reset,
  input  logic [4:0] read_gray,
  input  logic read_request,
  input  logic read_acknowledge,
  input  logic read_in_reset
);

  // ADVANCE CLOCK
  // Everything up to the elastic buffer moves only with a valid tap word, so
  // its clock is gated by tap_valid instead of an enable on every flop.
  logic advance_clk;

  bwv_clock_gate u_advance_gate (
    .clk(clk),
    .enable(tap_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  // GEARBOX
  logic [65:0] word;
  logic [65:0] word_previous;
  logic [131:0] window;
  logic [128:0] shift64;
  logic [96:0] shift32;
  logic [80:0] shift16;
  logic [72:0] shift8;
  logic [68:0] shift4;
  logic [66:0] shift2;
  logic [65:0] block;
  logic [6:0] offset;

  always_ff @(posedge advance_clk) begin
    word <= tap_word;
    word_previous <= word;
  end

  // The offset is at most 65, so the largest step comes first and each step
  // keeps only the bits that the smaller steps can still reach.
  assign window = {word, word_previous};
  assign shift64 = offset[6] ? 129'(window[131:64]) : window[128:0];
  assign shift32 = offset[5] ? shift64[128:32] : shift64[96:0];
  assign shift16 = offset[4] ? shift32[96:16] : shift32[80:0];
  assign shift8 = offset[3] ? shift16[80:8] : shift16[72:0];
  assign shift4 = offset[2] ? shift8[72:4] : shift8[68:0];
  assign shift2 = offset[1] ? shift4[68:2] : shift4[66:0];
  assign block = offset[0] ? shift2[66:1] : shift2[65:0];

  // BLOCK LOCK
  logic header_valid;
  logic window_full;

  assign header_valid = block[0] ^ block[1];

  bwv_block_lock u_lock (
    .clk(advance_clk),
    .rst_n(rst_n),
    .header_valid(header_valid),
    .offset(offset),
    .locked(locked),
    .window_full(window_full)
  );

  // DESCRAMBLER
  logic descramble_enabled;
  logic setting_held;           // a symbol start has been taken since reset
  logic [63:0] payload;

  bwv_descrambler u_descrambler (
    .clk(advance_clk),
    .enable(descramble_enabled),
    .scrambled(block[65:2]),
    .payload(payload)
  );

  // BLOCK KIND
  logic symbol_start;
  logic keep_block;
  elastic_entry_t entry;

  assign symbol_start = block[1:0] == HEADER_CONTROL && payload[7:0] == BLOCK_SYMBOL_START;
  // The invalid header that ends lock is not written, since the lane is no
  // longer locked from that block on.
  assign keep_block = locked && !window_full && (block[1:0] == HEADER_DATA || symbol_start || !header_valid);
  assign entry.kind = !header_valid ? ENTRY_BAD_HEADER : symbol_start ? ENTRY_SYMBOL_START : ENTRY_DATA;
  assign entry.payload = payload;

  // The setting follows its input until the first symbol start after reset,
  // because the synchronizer that drives it may still show its reset value.
  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      setting_held <= 1'b0;
    end else if (keep_block && symbol_start) begin
      setting_held <= 1'b1;
    end
  end

  always_ff @(posedge advance_clk) begin
    if (!setting_held || (keep_block && symbol_start)) begin
      descramble_enabled <= descramble;
    end
  end

  // ELASTIC BUFFER
  // A full buffer drops the block, and the deskew finds the gap at the next
  // symbol start, so ready and link_up are not used here.
  /* verilator lint_off PINCONNECTEMPTY */
  bwv_fifo_write #(
    .WIDTH($bits(elastic_entry_t)),
    .DEPTH(16)
  ) u_elastic_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .valid(tap_valid && keep_block),
    .ready(),
    .data(entry),
    .link_up(),
    .storage(storage),
    .write_gray(write_gray),
    .write_request(write_request),
    .write_acknowledge(write_acknowledge),
    .write_in_reset(write_in_reset),
    .read_gray(read_gray),
    .read_request(read_request),
    .read_acknowledge(read_acknowledge),
    .read_in_reset(read_in_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
