// Write half of an asynchronous FIFO with its storage rows and flush handshake.
module bwv_fifo_write #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic valid,
  output logic ready,
  input  logic [WIDTH-1:0] data,
  output logic link_up,
  output logic [DEPTH-1:0][WIDTH-1:0] storage,
  output logic [$clog2(DEPTH):0] write_gray,
  output logic write_request,
  output logic write_acknowledge,
  output logic write_in_reset,
  input  logic [$clog2(DEPTH):0] read_gray,
  input  logic read_request,
  input  logic read_acknowledge,
  input  logic read_in_reset
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam logic [ADDRESS_BITS:0] FULL_DIFFERENCE = {2'b11, {(ADDRESS_BITS - 1){1'b0}}};

  // READ SIDE STATE
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic read_request_seen;
  logic read_acknowledge_seen;
  logic read_in_reset_seen;
  logic peer_flushing;
  logic peer_cleared;

  bwv_sync #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(read_gray),
    .q(read_gray_seen)
  );

  bwv_sync u_read_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(read_request),
    .q(read_request_seen)
  );

  bwv_sync u_read_acknowledge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(read_acknowledge),
    .q(read_acknowledge_seen)
  );

  bwv_sync u_read_in_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(read_in_reset),
    .q(read_in_reset_seen)
  );

  assign peer_flushing = read_request_seen | read_acknowledge_seen | read_in_reset_seen;
  assign peer_cleared = read_gray_seen == '0;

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
      write_in_reset <= 1'b1;
      write_request <= write_request | !read_acknowledge_seen;
      request_pending <= 1'b1;
      link_up <= 1'b0;
    end else begin
      write_in_reset <= 1'b0;
      if (request_pending && !write_request && !read_acknowledge_seen) begin
        write_request <= 1'b1;
      end
      if (write_request && read_acknowledge_seen && peer_cleared) begin
        write_request <= 1'b0;
        request_pending <= 1'b0;
      end
      link_up <= !request_pending && !write_acknowledge && !peer_flushing;
    end
  end

  // The acknowledge answers the peer in and out of reset, so that it keeps
  // four-phase order with the peer request. It is cleared only while both sides
  // are in reset, where neither side completes a request, so that a power-up
  // with every reset asserted starts from a known state.
  always_ff @(posedge clk) begin
    if (!rst_n && read_in_reset_seen) begin
      write_acknowledge <= 1'b0;
    end else if (read_request_seen) begin
      write_acknowledge <= 1'b1;
    end else if (peer_cleared) begin
      write_acknowledge <= 1'b0;
    end
  end

  // WRITE POINTER
  // The top bits of the binary and Gray pointers are equal, so only the Gray
  // pointer holds it.
  logic [ADDRESS_BITS-1:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic full;
  logic push;

  assign full = (write_gray ^ read_gray_seen) == FULL_DIFFERENCE;
  assign ready = rst_n & link_up & !full;
  assign push = valid & ready;
  assign write_binary_next = {write_gray[ADDRESS_BITS], write_binary} + 1'b1;

  // The pointer is cleared while the read side flushes and never by the own
  // reset, so that the read side cannot see it jump before it sees the request.
  always_ff @(posedge clk) begin
    if (peer_flushing) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next[ADDRESS_BITS-1:0];
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE ROWS
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clock;
    logic [WIDTH-1:0] row_data;

    bwv_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= data;
    end

    assign storage[row] = row_data;
  end

endmodule
