// Holds the register records of a configuration frame until the frame ends without error.
module bwv_config_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // RECORDS FROM THE PARSER
  input  logic        record_valid,
  input  logic        record_read,
  input  logic [7:0]  record_index,
  input  logic [15:0] record_value,   // no register has a writable bit above 15

  // OLDEST RECORD
  output logic        head_valid,
  output logic        head_read,
  output logic [7:0]  head_index,
  output logic [15:0] head_value,
  input  logic        head_take,

  output logic [7:0]  dropped
);

  localparam int RECORDS = 8;

  logic [RECORDS-1:0][24:0] records_q;    // read flag, index, value
  logic [24:0] head_record;
  logic [3:0]  count_q;                // records held, 0 to 8
  logic [3:0]  next_q;                 // next record to send
  logic [7:0]  dropped_q;
  logic        full;

  assign full = count_q == 4'(RECORDS);

  // POINTERS AND DROPPED COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_q <= '0;
      next_q <= '0;
      dropped_q <= '0;
    end else begin
      if (record_valid && !full) begin
        count_q <= count_q + 4'd1;
      end
      if (record_valid && full && dropped_q != '1) begin
        dropped_q <= dropped_q + 8'd1;
      end
      if (head_take) begin
        next_q <= next_q + 4'd1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (record_valid && !full) begin
      records_q[count_q[2:0]] <= {record_read, record_index, record_value};
    end
  end

  assign head_valid = next_q != count_q;
  assign head_record = records_q[next_q[2:0]];
  assign head_read = head_record[24];
  assign head_index = head_record[23:16];
  assign head_value = head_record[15:0];
  assign dropped = dropped_q;

endmodule
