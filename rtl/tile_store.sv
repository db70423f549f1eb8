// Rolling four-row window of the aggregated map, held in four parity banks.
module tile_store (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             fill_valid,
  input  logic [8:0]       fill_column,
  input  logic [63:0]      fill_data,
  input  logic             fill_last,
  input  logic             fill_frame_last,
  input  logic             fill_frame_first,
  input  logic             fill_stream,
  input  logic [9:0]       fill_width,

  output logic [3:0]       fill_port_busy,
  output logic             row_complete,
  output logic             row_frame_last,
  output logic             row_frame_first,
  output logic             row_stream,
  output logic [9:0]       row_width,

  input  logic [3:0]       lane0_read_enable,
  input  logic [3:0][8:0]  lane0_read_address,
  output logic [3:0][63:0] lane0_read_data,

  input  logic [3:0]       lane1_read_enable,
  input  logic [3:0][8:0]  lane1_read_address,
  output logic [3:0][63:0] lane1_read_data
);

  // FILL REGISTER
  logic [1:0]  fill_row;                // global row being filled, modulo 4
  logic [3:0]  write_bank;              // one-hot, loads the port 0 registers at the end of this cycle
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        write_last;
  logic        last_at_pins;
  logic [3:0]  fill_bank;
  logic        fill_clock;
  logic        row_tag_clock_enable;
  logic        row_tag_clock;

  always_comb begin
    fill_bank = 4'd0;
    fill_bank[{fill_row[0], fill_column[0]}] = fill_valid;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_row <= 2'd0;
      write_bank <= 4'd0;
      write_last <= 1'b0;
      last_at_pins <= 1'b0;
      row_complete <= 1'b0;
    end else begin
      write_bank <= fill_bank;
      write_last <= fill_valid && fill_last;
      last_at_pins <= write_last;
      row_complete <= last_at_pins;
      if (fill_valid && fill_last) begin
        fill_row <= fill_row + 2'd1;
      end
    end
  end

  // Fill beat and row tags
  assign row_tag_clock_enable = fill_valid && fill_last;

  clock_gate u_fill_gate (
    .clock       (clock),
    .enable      (fill_valid),
    .test_enable (test_enable),
    .gated_clock (fill_clock)
  );

  clock_gate u_row_tag_gate (
    .clock       (clock),
    .enable      (row_tag_clock_enable),
    .test_enable (test_enable),
    .gated_clock (row_tag_clock)
  );

  always_ff @(posedge fill_clock) begin
    write_address <= {fill_row[1], fill_column[8:1]};
    write_data <= fill_data;
  end

  always_ff @(posedge row_tag_clock) begin
    row_frame_last <= fill_frame_last;
    row_frame_first <= fill_frame_first;
    row_stream <= fill_stream;
    row_width <= fill_width;
  end

  // A lane-1 read requested now would reach the macro pins together with this write
  assign fill_port_busy = write_bank;

  // MACRO PORT REGISTERS
  logic [3:0]        port0_enable;
  logic [3:0]        port0_write;
  logic [3:0][8:0]   port0_address;
  // verilator lint_off MULTIDRIVEN
  logic [3:0][63:0]  port0_data;        // each bank on its own gated clock
  // verilator lint_on MULTIDRIVEN
  logic [3:0]        port1_enable;
  logic [3:0][8:0]   port1_address;
  logic [3:0][63:0]  port0_read;
  logic [3:0][63:0]  port1_read;
  logic [3:0]        port0_data_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port0_enable <= 4'd0;
      port0_write <= 4'd0;
      port1_enable <= 4'd0;
    end else begin
      port0_enable <= write_bank | lane1_read_enable;
      port0_write <= write_bank;
      port1_enable <= lane0_read_enable;
    end
  end

  // The port 0 address also carries lane 1's read, granted in this same cycle, so it loads on
  // every edge of the free clock. Only the write data waits for the registered write bank.
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      port0_address[bank] <= write_bank[bank] ? write_address : lane1_read_address[bank];
      port1_address[bank] <= lane0_read_address[bank];
    end
  end

  generate
    for (genvar bank = 0; bank < 4; bank++) begin : g_port0_data
      clock_gate u_data_gate (
        .clock       (clock),
        .enable      (write_bank[bank]),
        .test_enable (test_enable),
        .gated_clock (port0_data_clock[bank])
      );

      always_ff @(posedge port0_data_clock[bank]) begin
        port0_data[bank] <= write_data;
      end
    end
  endgenerate

  // READ CAPTURE
  // Read data arrives after the falling edge, so these flops sit at the macro pins with nothing in
  // front of them.
  always_ff @(posedge clock) begin
    lane0_read_data <= port1_read;
    lane1_read_data <= port0_read;
  end

  // MACROS
  sram_512x32 u_bank0_lo (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[0]),
    .write0      (port0_write[0]),
    .mask0       (4'hf),
    .address0    (port0_address[0]),
    .write_data0 (port0_data[0][31:0]),
    .read_data0  (port0_read[0][31:0]),
    .enable1     (port1_enable[0]),
    .address1    (port1_address[0]),
    .read_data1  (port1_read[0][31:0])
  );

  sram_512x32 u_bank0_hi (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[0]),
    .write0      (port0_write[0]),
    .mask0       (4'hf),
    .address0    (port0_address[0]),
    .write_data0 (port0_data[0][63:32]),
    .read_data0  (port0_read[0][63:32]),
    .enable1     (port1_enable[0]),
    .address1    (port1_address[0]),
    .read_data1  (port1_read[0][63:32])
  );

  sram_512x32 u_bank1_lo (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[1]),
    .write0      (port0_write[1]),
    .mask0       (4'hf),
    .address0    (port0_address[1]),
    .write_data0 (port0_data[1][31:0]),
    .read_data0  (port0_read[1][31:0]),
    .enable1     (port1_enable[1]),
    .address1    (port1_address[1]),
    .read_data1  (port1_read[1][31:0])
  );

  sram_512x32 u_bank1_hi (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[1]),
    .write0      (port0_write[1]),
    .mask0       (4'hf),
    .address0    (port0_address[1]),
    .write_data0 (port0_data[1][63:32]),
    .read_data0  (port0_read[1][63:32]),
    .enable1     (port1_enable[1]),
    .address1    (port1_address[1]),
    .read_data1  (port1_read[1][63:32])
  );

  sram_512x32 u_bank2_lo (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[2]),
    .write0      (port0_write[2]),
    .mask0       (4'hf),
    .address0    (port0_address[2]),
    .write_data0 (port0_data[2][31:0]),
    .read_data0  (port0_read[2][31:0]),
    .enable1     (port1_enable[2]),
    .address1    (port1_address[2]),
    .read_data1  (port1_read[2][31:0])
  );

  sram_512x32 u_bank2_hi (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[2]),
    .write0      (port0_write[2]),
    .mask0       (4'hf),
    .address0    (port0_address[2]),
    .write_data0 (port0_data[2][63:32]),
    .read_data0  (port0_read[2][63:32]),
    .enable1     (port1_enable[2]),
    .address1    (port1_address[2]),
    .read_data1  (port1_read[2][63:32])
  );

  sram_512x32 u_bank3_lo (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[3]),
    .write0      (port0_write[3]),
    .mask0       (4'hf),
    .address0    (port0_address[3]),
    .write_data0 (port0_data[3][31:0]),
    .read_data0  (port0_read[3][31:0]),
    .enable1     (port1_enable[3]),
    .address1    (port1_address[3]),
    .read_data1  (port1_read[3][31:0])
  );

  sram_512x32 u_bank3_hi (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (port0_enable[3]),
    .write0      (port0_write[3]),
    .mask0       (4'hf),
    .address0    (port0_address[3]),
    .write_data0 (port0_data[3][63:32]),
    .read_data0  (port0_read[3][63:32]),
    .enable1     (port1_enable[3]),
    .address1    (port1_address[3]),
    .read_data1  (port1_read[3][63:32])
  );

  // CHECKS
  // The scheduler holds lane 1 off every bank whose port 0 carries a fill write
  assert property (@(posedge clock) disable iff (!reset_n)
                   lane1_read_enable != 4'd0 |-> (write_bank & lane1_read_enable) == 4'd0);

endmodule
