// Asynchronous FIFO made of a write half and a read half.
module bwv_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_link_up,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_link_up,
  input  logic scan_en
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [ADDRESS_BITS:0] write_gray;
  logic write_request;
  logic write_acknowledge;
  logic write_in_reset;
  logic [ADDRESS_BITS:0] read_gray;
  logic read_request;
  logic read_acknowledge;
  logic read_in_reset;
  logic head_valid;
  logic head_ready;
  logic [WIDTH-1:0] head_data;

  bwv_fifo_write #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_write (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .scan_en(scan_en),
    .valid(wr_valid),
    .ready(wr_ready),
    .data(wr_data),
    .link_up(wr_link_up),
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

  bwv_fifo_read #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_read (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .valid(head_valid),
    .ready(head_ready),
    .data(head_data),
    .link_up(rd_link_up),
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


  // OUTPUT REGISTER
  // The row is registered before the reader's logic, so that the crossing ends here and its
  // bound does not cover the reader's decode. A flush empties the register with the rows.
  logic out_valid_q;
  logic [WIDTH-1:0] out_data_q;

  assign head_ready = !out_valid_q || rd_ready;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_link_up) begin
      out_valid_q <= 1'b0;
    end else if (head_ready) begin
      out_valid_q <= head_valid;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (head_ready && head_valid) begin
      out_data_q <= head_data;
    end
  end

  assign rd_valid = out_valid_q;
  assign rd_data = out_data_q;
endmodule
