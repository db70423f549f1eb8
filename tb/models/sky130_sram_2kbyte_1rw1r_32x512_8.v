// Behavioural model of the 512 x 32 SRAM macro for the project's own simulations.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:511];

  // SAMPLED INPUTS
  reg        read0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        read1;
  reg [8:0]  address1;

  initial begin
    read0 = 1'b0;
    write0 = 1'b0;
    read1 = 1'b0;
  end

  always @(posedge clk0) begin
    read0 <= !csb0 && web0;
    write0 <= !csb0 && !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    read1 <= !csb1;
    address1 <= addr1;
  end

  // Reads and the write complete after the falling edge; read data holds until the next read.
  always @(negedge clk0) begin
    if (read0)
      dout0 <= memory[address0];
    if (write0) begin
      if (read1 && address1 == address0)
        $error("%m: port 1 reads address %0d while port 0 writes it", address0);
      if (mask0[0]) memory[address0][7:0] <= data0[7:0];
      if (mask0[1]) memory[address0][15:8] <= data0[15:8];
      if (mask0[2]) memory[address0][23:16] <= data0[23:16];
      if (mask0[3]) memory[address0][31:24] <= data0[31:24];
    end
  end

  always @(negedge clk1) begin
    if (read1)
      dout1 <= memory[address1];
  end

endmodule
