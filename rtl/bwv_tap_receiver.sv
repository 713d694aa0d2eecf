// Tap lane receiver: gearbox, block lock, descrambler and elastic buffer write side.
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
  output logic lock_lost,
  output logic bad_header,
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
  // WORD REGISTERS
  logic [65:0] word_q;
  logic [65:0] previous_q;
  logic word_valid_q;

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      word_q <= tap_word;
      previous_q <= word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= tap_valid;
    end
  end

  // GEARBOX
  // Each word gives exactly one block, cut from the last two words at the lock offset.
  logic [6:0] offset;
  logic [131:0] joined;
  logic [65:0] block_q;
  logic block_valid_q;

  assign joined = {word_q, previous_q};

  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      block_q <= 66'(joined >> offset);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid_q <= 1'b0;
    end else begin
      block_valid_q <= word_valid_q;
    end
  end

  // BLOCK LOCK
  bwv_block_lock u_block_lock (
    .clk(clk),
    .rst_n(rst_n),
    .block_valid(block_valid_q),
    .header(block_q[1:0]),
    .offset(offset),
    .locked(locked),
    .lock_lost(lock_lost),
    .bad_header(bad_header)
  );

  // DESCRAMBLER
  logic descramble_active_q;
  logic [63:0] payload;
  logic is_data;
  logic is_symbol_start;

  bwv_descrambler u_descrambler (
    .clk(clk),
    .advance(block_valid_q),
    .enable(descramble_active_q),
    .scrambled(block_q[65:2]),
    .plain(payload)
  );

  assign is_data = block_q[1:0] == HEADER_DATA;
  assign is_symbol_start = block_q[1:0] == HEADER_CONTROL && payload[7:0] == BLOCK_SYMBOL_START;

  // While locked the setting changes only at a symbol start, so a symbol is never descrambled in
  // two ways. Before lock it follows the input, whose synchronizer leaves reset with this lane.
  always_ff @(posedge clk) begin
    if (!locked || (block_valid_q && is_symbol_start)) begin
      descramble_active_q <= descramble;
    end
  end

  // ELASTIC BUFFER ENTRY
  elastic_entry_t entry_q;
  logic entry_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic entry_ready;                        // a lane cannot wait, so a full buffer drops the entry
  logic link_up;                            // ready already carries the link state
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= block_valid_q && locked && !lock_lost && (is_data || is_symbol_start || bad_header);
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid_q) begin
      entry_q.payload <= payload;
      if (bad_header) begin
        entry_q.kind <= ENTRY_BAD_HEADER;
      end else if (is_data) begin
        entry_q.kind <= ENTRY_DATA;
      end else begin
        entry_q.kind <= ENTRY_SYMBOL_START;
      end
    end
  end

  // A lane has no back-pressure: an entry that finds the buffer full or flushing is lost.
  bwv_fifo_write #(
    .WIDTH($bits(elastic_entry_t)),
    .DEPTH(16)
  ) u_elastic_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .valid(entry_valid_q),
    .ready(entry_ready),
    .data(entry_q),
    .link_up(link_up),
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
endmodule
