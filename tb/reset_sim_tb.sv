// Four-state check that the control outputs are known after each reset and stay known while idle.
`timescale 1ns / 1ps
module reset_sim_tb;

  localparam realtime CORE_PERIOD = 9.433;
  localparam realtime RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;         // both synchronizers and the ready slice, with margin
  localparam int IDLE_CYCLES = 400;
  localparam int REPORTED_ERRORS = 10;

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

  // CLOCKS
  // The ring clock starts a quarter period late, so that its edges never meet the core clock's.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, half a period after they change.
  int errors = 0;
  bit core_checked = 0;                     // core outputs must be known
  bit ring_checked = 0;                     // ring outputs must be known
  bit core_held = 0;                        // core domain in reset, so its valid outputs must be 0
  bit ring_held = 0;                        // ring domain in reset
  int core_samples = 0;
  int ring_samples = 0;

  int errors_of [string];

  task automatic report(string signal, string text);
    errors++;
    errors_of[signal]++;
    if (errors_of[signal] <= REPORTED_ERRORS)
      $display("ERROR %t: %s", $realtime, text);
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(pix_ready))
        report("pix_ready", $sformatf("pix_ready is %b", pix_ready));
      if ($isunknown(ch_valid))
        report("ch_valid", $sformatf("ch_valid is %b", ch_valid));
      if ($isunknown(ch_eof))
        report("ch_eof", $sformatf("ch_eof is %b", ch_eof));
      for (int chain = 0; chain < 7; chain++)
        if ($isunknown(scan_out[chain]))
          report("scan_out", $sformatf("scan_out[%0d] is %b", chain, scan_out[chain]));
    end
    if (core_held && (pix_ready !== 1'b0 || ch_valid !== 1'b0))
      report("core reset", $sformatf("in core reset pix_ready is %b and ch_valid is %b", pix_ready, ch_valid));
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        report("ring_out_valid", $sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(scan_out[7]))
        report("scan_out", $sformatf("scan_out[7] is %b", scan_out[7]));
    end
    if (ring_held && ring_out_valid !== 1'b0)
      report("ring reset", $sformatf("in ring reset ring_out_valid is %b", ring_out_valid));
  end

  // RING PACKETS
  logic [7:0] forwarded [$];

  always @(posedge ring_clk)
    if (ring_checked && ring_out_valid === 1'b1)
      forwarded.push_back(ring_out_data);

  task automatic read_id();
    logic [7:0] packet [4];
    packet = '{8'h30, 8'h00, 8'h00, 8'h00};
    foreach (packet[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic expect_id(string after);
    if (forwarded.size() != 4 || {forwarded[2], forwarded[3]} !== 16'h5059)
      report("ring read", $sformatf("ID read %s: %0d bytes forwarded, data %p", after, forwarded.size(), forwarded));
    forwarded.delete();
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 12);
    pix_valid = 1'b0;
    pix_data = '0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
    pix_stream = 1'b0;
    ch_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;

    // Both resets from power-up, released apart
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    core_held = 1;
    ring_held = 1;
    core_checked = 1;
    ring_checked = 1;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    @(negedge core_clk);
    core_held = 0;
    core_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_held = 0;
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    if (pix_ready !== 1'b1)
      report("pix_ready", $sformatf("pix_ready is %b after the core reset", pix_ready));

    // A ring packet at the first edge that the ring decodes after its release
    read_id();
    expect_id("after power-up");
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // Core reset alone
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_held = 1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_held = 0;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    if (pix_ready !== 1'b1)
      report("pix_ready", $sformatf("pix_ready is %b after the core reset alone", pix_ready));
    read_id();
    expect_id("after the core reset alone");
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // Ring reset alone, then a packet at the third ring edge after the release
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_held = 1;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_held = 0;
    @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    read_id();
    expect_id("in the first cycles after the ring reset alone");
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // VERDICT
    $display("%0d core and %0d ring samples checked, %0d errors", core_samples, ring_samples, errors);
    foreach (errors_of[signal])
      $display("  %s: %0d errors", signal, errors_of[signal]);
    if (core_samples == 0 || ring_samples == 0)
      report("samples", "no samples checked");
    if (errors == 0) begin
      $display("RESET SIM PASS");
      $finish;
    end
    $display("RESET SIM FAIL");
    $fatal(1, "%0d errors", errors);
  end

endmodule
