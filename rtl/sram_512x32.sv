// One 512 x 32 SRAM macro with a read/write port and a read-only port, each behind a clock gate.
module sram_512x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        enable0,
  input  logic        write0,
  input  logic [3:0]  mask0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  // PORT CLOCKS
  // The macro registers its select on the rising edge and drives the wordline and the sense and
  // write enables from the low phase while that register holds a selected port. A port's clock
  // therefore passes in every selected cycle and in the cycle after it, when the macro registers
  // the port as deselected and returns to idle before the clock stops. The enables are the
  // registered selects of the callers. The gates stay open while the core is in reset, and scan
  // shift opens them through the test enable.
  logic selected0_last;
  logic selected1_last;
  logic port0_clock_enable;
  logic port1_clock_enable;
  logic port0_clock;
  logic port1_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      selected0_last <= 1'b0;
      selected1_last <= 1'b0;
    end else begin
      selected0_last <= enable0;
      selected1_last <= enable1;
    end
  end

  assign port0_clock_enable = enable0 || selected0_last || !reset_n;
  assign port1_clock_enable = enable1 || selected1_last || !reset_n;

  clock_gate u_port0_gate (
    .clock       (clock),
    .enable      (port0_clock_enable),
    .test_enable (test_enable),
    .gated_clock (port0_clock)
  );

  clock_gate u_port1_gate (
    .clock       (clock),
    .enable      (port1_clock_enable),
    .test_enable (test_enable),
    .gated_clock (port1_clock)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (port1_clock),
    .csb1   (~enable1),
    .addr1  (address1),
    .dout1  (read_data1)
  );

  // CHECKS
  // A selected cycle and the cycle after it each pass an edge to the macro.
  port0_access : assert property (@(posedge clock) disable iff (!reset_n) enable0 |-> port0_clock_enable);
  port0_return : assert property (@(posedge clock) disable iff (!reset_n) enable0 |=> port0_clock_enable);
  port1_access : assert property (@(posedge clock) disable iff (!reset_n) enable1 |-> port1_clock_enable);
  port1_return : assert property (@(posedge clock) disable iff (!reset_n) enable1 |=> port1_clock_enable);

endmodule
