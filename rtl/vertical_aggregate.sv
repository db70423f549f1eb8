// Vertical 4-row sums of the column channels and quantized fill locations.
module vertical_aggregate (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // COLUMNS
  input  logic        column_valid,
  input  logic [8:0]  column_index,
  input  logic [79:0] column_sums,
  input  logic [1:0]  column_sub_row,
  input  logic        column_last,
  input  logic        column_frame_last,
  input  logic        column_frame_first,
  input  logic        column_stream,
  input  logic [9:0]  column_width,

  // FILL LOCATIONS
  output logic        fill_valid,
  output logic [8:0]  fill_column,
  output logic [63:0] fill_data,
  output logic        fill_last,
  output logic        fill_frame_last,
  output logic        fill_frame_first,
  output logic        fill_stream,
  output logic [9:0]  fill_width
);

  // COLUMN PIPELINE
  logic [2:0]  valid_stage;
  logic [8:0]  column_stage [3];
  logic [79:0] sums_stage [3];
  logic [1:0]  sub_row_stage [3];
  logic [13:0] tag_stage [3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_stage <= 3'b000;
    end else begin
      valid_stage <= {valid_stage[1:0], column_valid};
    end
  end

  always_ff @(posedge clock) begin
    column_stage[0] <= column_index;
    sums_stage[0] <= column_sums;
    sub_row_stage[0] <= column_sub_row;
    tag_stage[0] <= {column_last, column_frame_last, column_frame_first, column_stream, column_width};
    for (int stage = 1; stage < 3; stage++) begin
      column_stage[stage] <= column_stage[stage-1];
      sums_stage[stage] <= sums_stage[stage-1];
      sub_row_stage[stage] <= sub_row_stage[stage-1];
      tag_stage[stage] <= tag_stage[stage-1];
    end
  end

  // PARTIAL SUM READ
  // Sub-row 0 starts a new sum, so it reads nothing.
  logic        read_enable;
  logic [8:0]  read_address;
  logic [95:0] read_data;
  logic [95:0] unused_data;                 // port 0 only writes
  logic [95:0] partial;

  assign read_address = column_stage[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= column_valid & (column_sub_row != 2'd0);
    end
  end

  always_ff @(posedge clock) begin
    partial <= read_data;
  end

  // ACCUMULATE AND QUANTIZE
  logic        starting;
  logic [95:0] sum;
  logic [63:0] quantized;

  assign starting = sub_row_stage[2] == 2'd0;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      sum[12*channel +: 12] = (starting ? 12'd0 : partial[12*channel +: 12]) + 12'(sums_stage[2][10*channel +: 10]);
      quantized[8*channel +: 8] = 8'((partial[12*channel +: 12] + 12'(sums_stage[2][10*channel +: 10]) + 12'd8) >> 4);
    end
  end

  // PARTIAL SUM WRITE
  // Sub-row 3 ends the block, so its sum is never written back. The write is
  // sampled three cycles after the read of its column, well before the next
  // row reads that column.
  logic        write_enable;
  logic [8:0]  write_address;
  logic [95:0] write_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      write_enable <= valid_stage[2] & (sub_row_stage[2] != 2'd3);
      fill_valid <= valid_stage[2] & (sub_row_stage[2] == 2'd3);
    end
  end

  always_ff @(posedge clock) begin
    write_address <= column_stage[2];
    write_data <= sum;
    fill_data <= quantized;
    {fill_last, fill_frame_last, fill_frame_first, fill_stream, fill_width} <= tag_stage[2];
  end

  assign fill_column = write_address;

  // MACROS
  sram_512x32 u_partial0 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (write_enable),
    .write0      (1'b1),
    .mask0       (4'b1111),
    .address0    (write_address),
    .write_data0 (write_data[31:0]),
    .read_data0  (unused_data[31:0]),
    .enable1     (read_enable),
    .address1    (read_address),
    .read_data1  (read_data[31:0])
  );

  sram_512x32 u_partial1 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (write_enable),
    .write0      (1'b1),
    .mask0       (4'b1111),
    .address0    (write_address),
    .write_data0 (write_data[63:32]),
    .read_data0  (unused_data[63:32]),
    .enable1     (read_enable),
    .address1    (read_address),
    .read_data1  (read_data[63:32])
  );

  sram_512x32 u_partial2 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (write_enable),
    .write0      (1'b1),
    .mask0       (4'b1111),
    .address0    (write_address),
    .write_data0 (write_data[95:64]),
    .read_data0  (unused_data[95:64]),
    .enable1     (read_enable),
    .address1    (read_address),
    .read_data1  (read_data[95:64])
  );

endmodule
