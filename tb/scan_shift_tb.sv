// Shifts a known pattern through every scan chain of the netlist and checks each chain's length.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam realtime PERIOD = 40.0;        // the test controller shifts at 25 MHz
  localparam int REPORTED_MISMATCHES = 8;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [31:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_eof;
  logic        pix_stream;
  logic        ch_valid;
  logic        ch_ready;
  logic [63:0] ch_data;
  logic [2:0]  ch_scale;
  logic [8:0]  ch_x;
  logic [8:0]  ch_y;
  logic        ch_stream;
  logic        ch_eof;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  channel_pyramid u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_eof        (pix_eof),
    .pix_stream     (pix_stream),
    .ch_valid       (ch_valid),
    .ch_ready       (ch_ready),
    .ch_data        (ch_data),
    .ch_scale       (ch_scale),
    .ch_x           (ch_x),
    .ch_y           (ch_y),
    .ch_stream      (ch_stream),
    .ch_eof         (ch_eof),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Each chain gets its own pseudo-random bit stream, so a chain that is one flop short or long,
  // or crossed with another, returns a different sequence.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] hash;
    hash = 32'(index) ^ (32'(chain + 1) << 24);
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h85EBCA6B;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hC2B2AE35;
    hash = hash ^ (hash >> 16);
    return hash[0];
  endfunction

  int length [CHAINS];
  int returned [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int errors;

  // SHIFT
  initial begin
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length for scan chain %0d", chain);
        errors++;
        length[chain] = 1;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      returned[chain] = 0;
      mismatches[chain] = 0;
    end

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
    pix_stream = 1'b0;
    ch_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // The bit applied before edge n leaves the last flop of a chain of length L at edge n + L - 1.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(PERIOD / 4);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < PATTERN_BITS) begin
          returned[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES)
              $display("ERROR chain %0d, edge %0d: scan_out %b, bit %0d of the pattern is %b",
                       chain, cycle, scan_out[chain], index, pattern_bit(chain, index));
          end
        end
      end
      #(PERIOD / 4);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD / 4);
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d pattern bits returned, %0d wrong", chain, length[chain],
               returned[chain], mismatches[chain]);
      if (returned[chain] != PATTERN_BITS || mismatches[chain] != 0)
        errors++;
    end
    // The SRAM ports see the shifting flops, so the macro model may report collisions. Those are
    // no fault of the chains, and only this verdict ends the run with an error.
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1, "%0d scan chains failed", errors);
  end

endmodule
