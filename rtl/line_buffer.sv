// Two luma line memories giving the current row and the two rows above it.
module line_buffer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        lb_valid,
  input  logic [8:0]  lb_column,
  input  logic [31:0] lb_pixels,
  input  logic        lb_line_end,
  input  logic        lb_replicate,

  output logic        lb_out_valid,
  output logic [8:0]  lb_out_column,
  output logic [31:0] lb_out_pixels,
  output logic [31:0] lb_out_above1,
  output logic [31:0] lb_out_above2
);

  // Line n is written into the macro that held line n-2, selected by line parity.
  logic        parity;

  // MACRO PORTS
  logic        read_enable;
  logic [8:0]  read_address;
  logic        line0_write_enable;
  logic        line1_write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] line0_read_data;
  logic [31:0] line1_read_data;
  logic [31:0] line0_captured;
  logic [31:0] line1_captured;
  logic [31:0] line0_unused_data;
  logic [31:0] line1_unused_data;

  // BEAT PIPELINE
  logic [2:0]  valid_stage;
  logic [8:0]  column_stage [3];
  logic [31:0] pixels_stage [3];
  logic [2:0]  replicate_stage;
  logic [2:0]  parity_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      parity <= 1'b0;
      valid_stage <= 3'b000;
      line0_write_enable <= 1'b0;
      line1_write_enable <= 1'b0;
    end else begin
      if (lb_valid & lb_line_end) begin
        parity <= ~parity;
      end
      valid_stage <= {valid_stage[1:0], lb_valid};
      line0_write_enable <= valid_stage[2] & ~parity_stage[2];
      line1_write_enable <= valid_stage[2] & parity_stage[2];
    end
  end

  always_ff @(posedge clock) begin
    column_stage[0] <= lb_column;
    pixels_stage[0] <= lb_pixels;
    replicate_stage[0] <= lb_replicate;
    parity_stage[0] <= parity;
    column_stage[1] <= column_stage[0];
    pixels_stage[1] <= pixels_stage[0];
    replicate_stage[1] <= replicate_stage[0];
    parity_stage[1] <= parity_stage[0];
    column_stage[2] <= column_stage[1];
    pixels_stage[2] <= pixels_stage[1];
    replicate_stage[2] <= replicate_stage[1];
    parity_stage[2] <= parity_stage[1];
  end

  // READ ADDRESS
  assign read_enable = valid_stage[0];
  assign read_address = column_stage[0];

  // READ CAPTURE
  always_ff @(posedge clock) begin
    line0_captured <= line0_read_data;
    line1_captured <= line1_read_data;
  end

  // ROW SELECT
  assign lb_out_valid = valid_stage[2];
  assign lb_out_column = column_stage[2];
  assign lb_out_above1 = parity_stage[2] ? line0_captured : line1_captured;
  assign lb_out_above2 = parity_stage[2] ? line1_captured : line0_captured;
  assign lb_out_pixels = replicate_stage[2] ? lb_out_above1 : pixels_stage[2];

  // WRITE
  // The write is sampled three cycles after the read of the same column, and a
  // line holds at least 16 columns, so no read meets a write to its address.
  always_ff @(posedge clock) begin
    write_address <= column_stage[2];
    write_data <= lb_out_pixels;
  end

  // MACROS
  sram_512x32 u_line0 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (line0_write_enable),
    .write0      (1'b1),
    .mask0       (4'b1111),
    .address0    (write_address),
    .write_data0 (write_data),
    .read_data0  (line0_unused_data),
    .enable1     (read_enable),
    .address1    (read_address),
    .read_data1  (line0_read_data)
  );

  sram_512x32 u_line1 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (line1_write_enable),
    .write0      (1'b1),
    .mask0       (4'b1111),
    .address0    (write_address),
    .write_data0 (write_data),
    .read_data0  (line1_unused_data),
    .enable1     (read_enable),
    .address1    (read_address),
    .read_data1  (line1_read_data)
  );

endmodule
