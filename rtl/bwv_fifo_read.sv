// Read half of an asynchronous FIFO with first-word fall-through and flush handshake.
module bwv_fifo_read #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic valid,
  input  logic ready,
  output logic [WIDTH-1:0] data,
  output logic link_up,
  input  logic [DEPTH-1:0][WIDTH-1:0] storage,
  input  logic [$clog2(DEPTH):0] write_gray,
  input  logic write_request,
  input  logic write_acknowledge,
  input  logic write_in_reset,
  output logic [$clog2(DEPTH):0] read_gray,
  output logic read_request,
  output logic read_acknowledge,
  output logic read_in_reset
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // WRITE SIDE STATE
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic write_request_seen;
  logic write_acknowledge_seen;
  logic write_in_reset_seen;
  logic peer_flushing;
  logic peer_cleared;

  bwv_sync #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(write_gray),
    .q(write_gray_seen)
  );

  bwv_sync u_write_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(write_request),
    .q(write_request_seen)
  );

  bwv_sync u_write_acknowledge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(write_acknowledge),
    .q(write_acknowledge_seen)
  );

  bwv_sync u_write_in_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(write_in_reset),
    .q(write_in_reset_seen)
  );

  assign peer_flushing = write_request_seen | write_acknowledge_seen | write_in_reset_seen;
  assign peer_cleared = write_gray_seen == '0;

  // FLUSH HANDSHAKE
  // The in-reset level holds the peer down while this side is in reset. After
  // every reset this side completes one request, which the peer acknowledges
  // once it is down with its pointer cleared. Request and acknowledge change
  // only in four-phase order, so that no answer in flight is taken for the
  // answer to a newer request. The peer synchronizers have no reset, so that a
  // reset does not hide the peer flags.
  logic request_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_reset <= 1'b1;
      read_request <= read_request | !write_acknowledge_seen;
      request_pending <= 1'b1;
      link_up <= 1'b0;
    end else begin
      read_in_reset <= 1'b0;
      if (request_pending && !read_request && !write_acknowledge_seen) begin
        read_request <= 1'b1;
      end
      if (read_request && write_acknowledge_seen && peer_cleared) begin
        read_request <= 1'b0;
        request_pending <= 1'b0;
      end
      link_up <= !request_pending && !read_acknowledge && !peer_flushing;
    end
  end

  // The acknowledge answers the peer in and out of reset, so that it keeps
  // four-phase order with the peer request. It is cleared only while both sides
  // are in reset, where neither side completes a request, so that a power-up
  // with every reset asserted starts from a known state.
  always_ff @(posedge clk) begin
    if (!rst_n && write_in_reset_seen) begin
      read_acknowledge <= 1'b0;
    end else if (write_request_seen) begin
      read_acknowledge <= 1'b1;
    end else if (peer_cleared) begin
      read_acknowledge <= 1'b0;
    end
  end

  // READ POINTER
  // The top bits of the binary and Gray pointers are equal, so only the Gray
  // pointer holds it.
  logic [ADDRESS_BITS-1:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic pop;

  assign valid = rst_n & link_up & (write_gray_seen != read_gray);
  assign pop = valid & ready;
  assign read_binary_next = {read_gray[ADDRESS_BITS], read_binary} + 1'b1;

  // The pointer is cleared while the write side flushes and never by the own
  // reset, so that the write side cannot see it jump before it sees the request.
  always_ff @(posedge clk) begin
    if (peer_flushing) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next[ADDRESS_BITS-1:0];
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Rows behind the synchronized write pointer are stable, so the read needs no synchronizer.
  assign data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
