// Running sum and count of the open table row, with its read buffer and write-back register.
module bwv_accumulator
  import bwv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SQUARE_SUM_BITS-1:0] sample_sum,     // stage 12
  input  logic                       accumulate,     // stage 12 sideband
  input  logic                       row_start,
  input  logic [7:0]                 row,
  input  logic [1:0]                 re_count,
  input  logic                       slot_close,
  input  logic                       load_row_start, // stage 11 sideband
  input  logic [7:0]                 load_row,
  input  logic [63:0]                table_rdata,
  input  logic                       table_we,       // table port register
  input  logic [7:0]                 table_addr,
  input  logic [63:0]                table_wdata,
  output logic                       write_request,
  output logic [7:0]                 write_row,
  output logic [63:0]                write_data,
  input  logic                       write_grant
);

  // WRITE-BACK REGISTER
  logic        write_back_pending;
  logic [7:0]  write_back_row;
  logic [63:0] write_back_data;

  // READ BUFFER
  // The row read at edge 10 misses a write-back of the same row that is still waiting or that the port
  // performs at edge 11, so the newest copy is then taken from the write-back register or the port register.
  logic [63:0] loaded_row;

  always_ff @(posedge clk) begin
    if (load_row_start) begin
      if (write_back_pending && write_back_row == load_row) begin
        loaded_row <= write_back_data;
      end else if (table_we && table_addr == load_row) begin
        loaded_row <= table_wdata;
      end else begin
        loaded_row <= table_rdata;
      end
    end
  end

  // RUNNING SUM
  logic [SUM_BITS-1:0]   running_sum;
  logic [COUNT_BITS-1:0] running_count;
  logic [7:0]            running_row;
  logic                  running_active;
  logic [SUM_BITS-1:0]   base_sum;
  logic [COUNT_BITS-1:0] base_count;
  logic [SUM_BITS:0]     next_sum;
  logic [COUNT_BITS:0]   next_count;

  assign base_sum = row_start ? loaded_row[63:COUNT_BITS] : running_sum;
  assign base_count = row_start ? loaded_row[COUNT_BITS-1:0] : running_count;
  assign next_sum = {1'b0, base_sum} + (SUM_BITS + 1)'(sample_sum);
  assign next_count = {1'b0, base_count} + (COUNT_BITS + 1)'(re_count);

  always_ff @(posedge clk) begin
    if (accumulate) begin
      running_sum <= next_sum[SUM_BITS] ? '1 : next_sum[SUM_BITS-1:0];
      running_count <= next_count[COUNT_BITS] ? '1 : next_count[COUNT_BITS-1:0];
      running_row <= row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_active <= 1'b0;
    end else begin
      running_active <= accumulate | (running_active & ~slot_close);
    end
  end

  // WRITE-BACK
  // A finished row goes straight to the table port when the port is free, else it waits one entry deep.
  logic finish_row;
  logic write_back_load;

  assign finish_row = running_active & (slot_close | (accumulate & row_start));
  assign write_request = write_back_pending | finish_row;
  assign write_row = write_back_pending ? write_back_row : running_row;
  assign write_data = write_back_pending ? write_back_data : {running_sum, running_count};
  assign write_back_load = finish_row & (write_back_pending | ~write_grant);

  always_ff @(posedge clk) begin
    if (write_back_load) begin
      write_back_row <= running_row;
      write_back_data <= {running_sum, running_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_pending <= 1'b0;
    end else begin
      write_back_pending <= write_back_load | (write_back_pending & ~write_grant);
    end
  end

endmodule
