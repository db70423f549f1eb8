// Testbench of the channel output rate within a frame while ch_ready is 1.
`timescale 1ns / 1ps
module output_rate_tb;

  localparam realtime CORE_PERIOD = 9.433;
  localparam realtime RING_PERIOD = 40.0;
  localparam int FRAMES = 5;
  localparam int STALL_FRAME = 1;           // frame with an output stall in its middle
  localparam int STALL_AFTER = 400;         // locations of that frame before the stall
  localparam int STALL_CYCLES = 150;
  localparam int REPORTED_ERRORS = 20;
  localparam longint LIMIT_CYCLES = 200000;

  // Frame sizes in pixels and lines
  int frame_width [FRAMES] = '{256, 512, 64, 1024, 132};
  int frame_height [FRAMES] = '{16, 12, 8, 8, 21};
  int steps [8] = '{4096, 4467, 4871, 5312, 5793, 6317, 6889, 7512};

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [31:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        pix_stream = 1'b0;
  logic        ch_valid;
  logic        ch_ready = 1'b1;
  logic [63:0] ch_data;
  logic [2:0]  ch_scale;
  logic [8:0]  ch_x;
  logic [8:0]  ch_y;
  logic        ch_stream;
  logic        ch_eof;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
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
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PERIOD / 4.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("OUTPUT RATE PASS");
    else begin
      $display("OUTPUT RATE FAIL (%0d errors)", errors);
      $error("output rate check failed");
    end
    $finish;
  endtask

  always @(posedge core_clk)
    if (cycle == LIMIT_CYCLES) begin
      fail($sformatf("watchdog, %0d of %0d frames out after %0d cycles", frame_out, FRAMES, LIMIT_CYCLES));
      finish_bench();
    end

  // Locations of a frame from the output grid of each scale
  function automatic int frame_locations(input int width, input int height);
    int map_width;
    int map_height;
    int total;
    map_width = width / 4;
    map_height = (height + 3) / 4;
    total = 0;
    for (int scale = 0; scale < 8; scale++)
      total += ((map_width - 1) * 4096 / steps[scale] + 1) * ((map_height - 1) * 4096 / steps[scale] + 1);
    return total;
  endfunction

  // OUTPUT
  // Between the first location of a frame and its ch_eof, every cycle with ch_ready at 1 must
  // transfer a location.
  int     frame_out = 0;
  int     taken = 0;
  bit     frame_open = 1'b0;
  int     stall_left = 0;
  bit     stall_done = 1'b0;
  int     bubbles [FRAMES];
  longint frame_cycles [FRAMES];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && frame_out < FRAMES) begin
      if (frame_open) begin
        frame_cycles[frame_out]++;
        if (ch_ready && !ch_valid) begin
          bubbles[frame_out]++;
          fail($sformatf("frame %0d: no location with ch_ready at 1, after %0d of its locations", frame_out, taken));
        end
      end
      if (ch_valid && ch_ready) begin
        if (!frame_open)
          frame_cycles[frame_out] = 1;
        frame_open = 1'b1;
        taken++;
        if (ch_stream !== 1'(frame_out % 2))
          fail($sformatf("frame %0d: location %0d has stream %b", frame_out, taken, ch_stream));
        if (ch_eof) begin
          if (taken != frame_locations(frame_width[frame_out], frame_height[frame_out]))
            fail($sformatf("frame %0d: ch_eof on location %0d, expected %0d", frame_out, taken,
                           frame_locations(frame_width[frame_out], frame_height[frame_out])));
          $display("frame %0d (%0d x %0d): %0d locations in %0d cycles, %0d without a location at ch_ready 1",
                   frame_out, frame_width[frame_out], frame_height[frame_out], taken, frame_cycles[frame_out],
                   bubbles[frame_out]);
          frame_out++;
          frame_open = 1'b0;
          taken = 0;
        end
      end

      // One stall in the middle of a frame
      if (stall_left > 0)
        stall_left--;
      else if (frame_out == STALL_FRAME && taken == STALL_AFTER && !stall_done) begin
        stall_left = STALL_CYCLES;
        stall_done = 1'b1;
      end
      ch_ready <= stall_left == 0;
    end
  end

  // INPUT
  // Each frame is offered after the previous frame's ch_eof, at a beat per cycle where pix_ready
  // allows. Inputs change at the falling edge, so that every simulator samples them settled, and a
  // beat is taken at the rising edge after a falling edge that saw pix_ready at 1.
  task automatic send_frame(input int frame);
    int beats;
    bit accepted;
    beats = frame_width[frame] / 4;
    for (int line = 0; line < frame_height[frame]; line++) begin
      for (int beat = 0; beat < beats; beat++) begin
        pix_valid = 1'b1;
        pix_data = $urandom;
        pix_sof = line == 0 && beat == 0;
        pix_eol = beat == beats - 1;
        pix_eof = line == frame_height[frame] - 1 && beat == beats - 1;
        pix_stream = 1'(frame % 2);
        do begin
          accepted = pix_ready;
          @(negedge core_clk);
        end while (!accepted);
      end
    end
    pix_valid = 1'b0;
  endtask

  initial begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      bubbles[frame] = 0;
      frame_cycles[frame] = 0;
    end
    repeat (4) @(posedge ring_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    #7.1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);

    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame(frame);
      while (frame_out <= frame)
        @(negedge core_clk);
    end
    finish_bench();
  end

endmodule
