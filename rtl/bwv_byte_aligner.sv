// Byte ring that takes whole stream beats and gives up fields from any byte position.
module bwv_byte_aligner (
  input  logic         clk,
  input  logic         rst_n,

  // TAIL
  input  logic         append,
  input  logic [63:0]  append_data,
  input  logic [3:0]   append_bytes,
  input  logic         flush,         // drops every byte held before this cycle's append

  // HEAD
  input  logic [4:0]   take_bytes,
  output logic [127:0] head,
  output logic [5:0]   count
);

  localparam int WORDS = 4;

  logic [63:0]  words_q [WORDS];
  logic [1:0]   write_q;              // next word to write
  logic [4:0]   read_q;               // first byte not yet taken
  logic [5:0]   count_q;
  logic [375:0] ring;                 // 32 bytes, then the first 15 again
  logic [247:0] window_16;
  logic [183:0] window_8;
  logic [151:0] window_4;
  logic [135:0] window_2;

  // RING
  // Beats are written whole at word boundaries. Only the last beat of a frame can be
  // partial, and the ring is flushed before the next frame, so no byte is ever shifted.
  always_ff @(posedge clk) begin
    if (append) begin
      words_q[write_q] <= append_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (append) begin
        write_q <= write_q + 2'd1;
      end
      if (flush) begin
        read_q <= {write_q, 3'b000};
        count_q <= append ? {2'b00, append_bytes} : 6'd0;
      end else begin
        read_q <= read_q + take_bytes;
        count_q <= count_q - {1'b0, take_bytes} + (append ? {2'b00, append_bytes} : 6'd0);
      end
    end
  end

  // HEAD
  // The rotation takes its largest step first, so that each later step is narrower.
  assign ring = {words_q[1][55:0], words_q[0], words_q[3], words_q[2], words_q[1], words_q[0]};
  assign window_16 = read_q[4] ? ring[128+:248] : ring[0+:248];
  assign window_8 = read_q[3] ? window_16[64+:184] : window_16[0+:184];
  assign window_4 = read_q[2] ? window_8[32+:152] : window_8[0+:152];
  assign window_2 = read_q[1] ? window_4[16+:136] : window_4[0+:136];
  assign head = read_q[0] ? window_2[8+:128] : window_2[0+:128];
  assign count = count_q;

endmodule
