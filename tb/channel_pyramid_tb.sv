// Self-checking top-level testbench of the channel-pyramid resampler.
module channel_pyramid_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_LOCATIONS = 65536;
  localparam int MAX_FRAMES = 64;
  localparam logic [3:0] RING_ID = 4'h3;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_EDGES = 2;           // synchronizers release on the second edge after the port rises
  localparam int READY_EDGES = 6;           // pix_ready is up within three cycles of that release
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam longint LIMIT_CYCLES = 3000000;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] COMMAND = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DROPPED = 8'h03;
  localparam logic [7:0] GAIN = 8'h40;

  localparam logic [4:0] SHORT_LINE = 5'b00001;
  localparam logic [4:0] LONG_LINE = 5'b00010;
  localparam logic [4:0] SOF_IN_FRAME = 5'b00100;
  localparam logic [4:0] MISSING_EOF = 5'b01000;
  localparam logic [4:0] OUTSIDE_FRAME = 5'b10000;

  // CLOCKS AND PORTS
  real core_period = 9.433;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [31:0] pix_data = '0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_eof = 1'b0;
  logic pix_stream = 1'b0;
  logic ch_valid;
  logic ch_ready = 1'b0;
  logic [63:0] ch_data;
  logic [2:0] ch_scale;
  logic [8:0] ch_x;
  logic [8:0] ch_y;
  logic ch_stream;
  logic ch_eof;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #13.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  channel_pyramid dut (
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // CASE FILES
  // Input word: wait count, phase, marks {paced, sync, stall allowed, end}, tags {stream, eof, eol, sof}, data.
  // Expected word: phase, flags {end, stream, eof}, y, x, scale, data.
  logic [67:0] input_words [0:MAX_BEATS-1];
  logic [99:0] expected_words [0:MAX_LOCATIONS-1];
  logic [11:0] gain_sets [0:255];
  int frame_first [0:MAX_FRAMES];
  int frame_total = 0;
  int input_last = -1;
  int expected_last = -1;

  function automatic bit input_end(input int index);
    return input_words[index][36];
  endfunction

  function automatic bit expected_end(input int index);
    return expected_words[index][94];
  endfunction

  // SETTINGS AND COUNTERS
  string test = "workload";
  int unsigned seed = 1;
  int gap_percent = 0;
  bit random_ready = 1'b0;
  bit checks_armed = 1'b0;
  int errors = 0;
  longint cycle = 0;
  longint start_cycle = 0;
  longint last_progress = 0;
  int core_resets = 0;
  int core_release_edges = 0;
  int exp_index = 0;
  int exp_taken = 0;                 // locations checked before the current core_clk edge
  bit measure_rates = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle - start_cycle, $realtime, message);
    if (errors >= 20)
      finish_bench();
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 1000)
      core_release_edges <= core_release_edges + 1;
  end

  // PIXEL INPUT
  int beat_index = 0;
  int input_phase = 0;
  int releases = 0;
  int syncs_taken = 0;
  bit offering = 1'b0;
  logic [31:0] gap_state = 32'h1234_5678;
  bit paced_active = 1'b0;
  longint paced_start = 0;
  int paced_lines = 0;
  longint input_beats = 0;
  longint input_cycles = 0;

  // The input slice holds two beats, so pix_ready may fall after it has taken the first two
  // beats of a line that must wait.
  function automatic bit stall_allowed(input int index);
    if (input_end(index) || input_words[index][43:40] != input_phase[3:0])
      return 1'b1;
    for (int back = 0; back <= 2 && back <= index; back++)
      if (input_words[index-back][43:40] == input_phase[3:0] && input_words[index-back][37])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    logic [67:0] word;
    bit gap;
    if (!core_rst_n) begin
      pix_valid <= 1'b0;
      offering = 1'b0;
      paced_active = 1'b0;
      if (input_phase != core_resets) begin
        input_phase = core_resets;
        while (!input_end(beat_index) && input_words[beat_index][43:40] != input_phase[3:0])
          beat_index++;
      end
    end else begin
      // Transfer at this edge
      if (pix_valid && pix_ready) begin
        last_progress = cycle;
        if (paced_active) begin
          input_beats++;
          if (pix_eol || pix_eof)
            paced_lines++;
          if (paced_lines == 8 || pix_eof) begin
            paced_active = 1'b0;
            input_cycles += cycle - paced_start;
          end
        end
        beat_index++;
        offering = 1'b0;
      end

      // Ready rules
      if (checks_armed && core_release_edges < RESET_EDGES && pix_ready !== 1'b0)
        fail("pix_ready is 1 before the core reset synchronizer releases");
      if (checks_armed && core_release_edges >= READY_EDGES - 1 && pix_ready !== 1'b1
          && !stall_allowed(beat_index))
        fail($sformatf("pix_ready is 0 at beat %0d, which is not at a fill-line start, padding or flush",
                       beat_index));
      if (paced_active && pix_valid && !pix_ready)
        fail($sformatf("pix_ready is 0 at beat %0d, in the first eight lines of a frame sent after the previous ch_eof",
                       beat_index));

      // Next beat
      if (!offering) begin
        word = input_words[beat_index];
        gap_state = xorshift(gap_state);
        gap = gap_percent > 0 && (gap_state % 100) < gap_percent && beat_index > 0
              && input_words[beat_index-1][43:40] == word[43:40];
        if (!word[36] && word[43:40] == input_phase[3:0] && int'(word[67:44]) <= exp_taken
            && (!word[38] || releases > syncs_taken) && !gap) begin
          offering = 1'b1;
          if (word[38])
            syncs_taken++;
          if (word[39]) begin
            paced_active = 1'b1;
            paced_start = cycle;
            paced_lines = 0;
          end
          pix_data <= word[31:0];
          pix_sof <= word[32];
          pix_eol <= word[33];
          pix_eof <= word[34];
          pix_stream <= word[35];
        end
      end
      pix_valid <= offering;
    end
  end

  // The output block moves exp_index at the rising edge, where the input block reads it. A copy
  // taken at the falling edge gives both simulators the same hold releases.
  always @(negedge core_clk)
    exp_taken = exp_index;

  // CHANNEL OUTPUT
  int output_phase = 0;
  int frames_out = 0;
  int locations_checked = 0;
  bit held = 1'b0;
  logic [86:0] held_location;
  logic [31:0] ready_state = 32'h9E37_79B9;
  int stall_left = 0;
  bit frame_open = 1'b0;
  longint frame_start = 0;
  longint frame_locations = 0;
  longint output_locations = 0;
  longint output_cycles = 0;

  always @(posedge core_clk) begin
    if (!random_ready)
      ch_ready <= 1'b1;
    else begin
      ready_state = xorshift(ready_state);
      if (stall_left > 0) begin
        stall_left--;
        ch_ready <= 1'b0;
      end else if (ready_state % 3000 == 0) begin
        stall_left = 200 + int'(ready_state % 800);
        ch_ready <= 1'b0;
      end else
        ch_ready <= (ready_state >> 8) % 100 < 55;
    end
  end

  task automatic check_location();
    logic [99:0] word;
    logic [86:0] got;
    logic [86:0] want;
    word = expected_words[exp_index];
    if (word[94] || word[99:96] != output_phase[3:0]) begin
      fail($sformatf("location beyond the expected list: data %016h scale %0d x %0d y %0d",
                     ch_data, ch_scale, ch_x, ch_y));
      return;
    end
    got = {ch_eof, ch_stream, ch_y, ch_x, ch_scale, ch_data};
    want = {word[92], word[93], word[88:80], word[76:68], word[66:64], word[63:0]};
    if (got !== want)
      fail($sformatf("location %0d: expected data %016h scale %0d x %0d y %0d stream %0d eof %0d, got data %016h scale %0d x %0d y %0d stream %0d eof %0d",
                     exp_index, want[63:0], want[66:64], want[75:67], want[84:76], want[85], want[86],
                     got[63:0], got[66:64], got[75:67], got[84:76], got[85], got[86]));
    if (!frame_open) begin
      frame_open = 1'b1;
      frame_start = cycle;
      frame_locations = 0;
    end
    frame_locations++;
    locations_checked++;
    if (ch_eof) begin
      frame_open = 1'b0;
      frames_out++;
      output_locations += frame_locations;
      output_cycles += cycle - frame_start + 1;
    end
    exp_index++;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n || core_release_edges < RESET_EDGES) begin
      if (checks_armed && ch_valid !== 1'b0)
        fail("ch_valid is 1 in core reset");
      held = 1'b0;
      frame_open = 1'b0;
      if (output_phase != core_resets) begin
        output_phase = core_resets;
        while (!expected_end(exp_index) && expected_words[exp_index][99:96] != output_phase[3:0])
          exp_index++;
      end
    end else begin
      if (held && (ch_valid !== 1'b1 || {ch_eof, ch_stream, ch_y, ch_x, ch_scale, ch_data} !== held_location))
        fail("ch_* changed while ch_valid was 1 and ch_ready 0");
      if (ch_valid && ch_ready) begin
        last_progress = cycle;
        check_location();
      end
      held = ch_valid && !ch_ready;
      held_location = {ch_eof, ch_stream, ch_y, ch_x, ch_scale, ch_data};
    end
  end

  // RING DRIVER AND MONITOR
  logic [8:0] ring_queue [$];
  int ring_queued = 0;
  logic [31:0] idle_state = 32'h0BAD_F00D;
  int reads_queued = 0;
  int replies = 0;
  logic [15:0] reply_log [$];

  typedef struct packed {
    logic known;
    logic valid;
    logic [7:0] data;
    logic [1:0] position;
    logic read_hit;
  } ring_sample_t;

  ring_sample_t ring_history [0:1];
  logic [1:0] ring_count = 2'd0;
  logic ring_hit = 1'b0;
  int ring_hold = RESET_EDGES;
  logic [7:0] reply_high = '0;

  initial begin
    ring_history[0] = '0;
    ring_history[1] = '0;
  end

  always @(posedge ring_clk) begin
    if (ring_queued > 0) begin
      {ring_in_valid, ring_in_data} <= ring_queue.pop_front();
      ring_queued--;
      last_progress = cycle;
    end else begin
      idle_state = xorshift(idle_state);
      ring_in_valid <= 1'b0;
      ring_in_data <= idle_state[7:0];
    end
  end

  always @(posedge ring_clk) begin
    ring_sample_t oldest;
    ring_sample_t sample;
    bit in_reset;
    bit replace;
    in_reset = !ring_rst_n || ring_hold > 0;
    if (!ring_rst_n)
      ring_hold = RESET_EDGES;
    else if (ring_hold > 0)
      ring_hold--;

    // Forwarded byte, two cycles behind the input
    oldest = ring_history[1];
    if (in_reset || !oldest.known) begin
      if (checks_armed && ring_out_valid !== 1'b0)
        fail("ring_out_valid is 1 in ring reset");
    end else begin
      replace = oldest.valid && oldest.read_hit
                && (oldest.position == 2'd3
                    || (oldest.position == 2'd2 && ring_history[0].valid && ring_history[0].position == 2'd3));
      if (ring_out_valid !== oldest.valid)
        fail($sformatf("ring_out_valid is %b, two cycles after ring_in_valid %b", ring_out_valid, oldest.valid));
      else if (replace && oldest.position == 2'd2)
        reply_high = ring_out_data;
      else if (replace) begin
        reply_log.push_back({reply_high, ring_out_data});
        replies++;
      end else if (ring_out_data !== oldest.data)
        fail($sformatf("ring_out_data is %02h, two cycles after ring_in_data %02h", ring_out_data, oldest.data));
    end

    // Input byte and its place in a packet
    sample = '0;
    sample.known = !in_reset;
    sample.valid = ring_in_valid && !in_reset;
    sample.data = ring_in_data;
    if (in_reset || !ring_in_valid)
      ring_count = 2'd0;
    else begin
      if (ring_count == 2'd0)
        ring_hit = ring_in_data[7:4] == RING_ID && !ring_in_data[3];
      sample.position = ring_count;
      sample.read_hit = ring_hit;
      ring_count = ring_count + 2'd1;
    end
    ring_history[1] = ring_history[0];
    ring_history[0] = sample;
  end

  task automatic ring_packet(input logic [3:0] id, input logic write, input logic [7:0] address,
                             input logic [15:0] data, input int length = 4);
    logic [7:0] bytes [0:3];
    bytes[0] = {id, write, 3'b000};
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    for (int index = 0; index < length; index++)
      ring_queue.push_back({1'b1, bytes[index]});
    ring_queued += length;
    if (id == RING_ID && !write && length == 4)
      reads_queued++;
  endtask

  task automatic ring_idle(input int cycles);
    for (int index = 0; index < cycles; index++)
      ring_queue.push_back(9'h000);
    ring_queued += cycles;
  endtask

  // Returns in the middle of the cycle after the block sampled the last queued byte.
  task automatic ring_sent();
    while (ring_queued > 0)
      @(negedge ring_clk);
    @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
  endtask

  // Crossing writes keep the least spacing of 12 cycles.
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_packet(RING_ID, 1'b1, address, data);
    ring_idle(8);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int target;
    ring_packet(RING_ID, 1'b0, address, 16'hC35A);
    target = reads_queued;
    while (replies < target)
      @(negedge ring_clk);
    value = reply_log[target-1];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h (%s) reads %04h, expected %04h", address, what, value, expected));
  endtask

  // A frame count below 0 is not checked, where a frame may end during the read.
  task automatic expect_status(input int frames, input logic bank, input logic [4:0] sticky, input logic armed,
                               input string what);
    logic [15:0] value;
    logic [15:0] expected;
    ring_idle(20);
    ring_read(STATUS, value);
    expected = {frames[7:0], 1'b0, bank, sticky, armed};
    if (frames < 0)
      expected[15:8] = value[15:8];
    if (value !== expected)
      fail($sformatf("STATUS (%s) reads %04h, expected %04h", what, value, expected));
  endtask

  task automatic load_gains(input int set, input int first, input int last);
    for (int index = first; index <= last; index++)
      ring_write(GAIN + 8'(index), {4'hA, gain_sets[set*64+index]});
  endtask

  // SEQUENCING
  task automatic release_input();
    releases++;
  endtask

  task automatic wait_frame_started(input int frame);
    while (exp_index <= frame_first[frame])
      @(negedge core_clk);
  endtask

  task automatic wait_frame_done(input int frame);
    while (exp_index < frame_first[frame+1])
      @(negedge core_clk);
  endtask

  task automatic wait_done();
    while (!expected_end(exp_index) || !input_end(beat_index))
      @(negedge core_clk);
    repeat (64) @(posedge core_clk);
  endtask

  function automatic bit input_pending(input int phase);
    return !input_end(beat_index) && input_words[beat_index][43:40] == phase[3:0];
  endfunction

  task automatic read_bank(output logic bank);
    logic [15:0] value;
    ring_idle(20);
    ring_read(STATUS, value);
    if ((value & 16'hFFBF) !== 16'h0000)
      fail($sformatf("STATUS reads %04h after reset, expected 0 apart from the gain bank", value));
    bank = value[6];
  endtask

  // Asserts at once and returns where a byte queued next is the first that the block samples.
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    ring_queue.delete();
    ring_queued = 0;
    reads_queued = replies;
    #1;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid is 1 right after ring_rst_n falls");
    repeat (5) @(posedge ring_clk);
    #(RING_PERIOD * 0.6);
    ring_rst_n = 1'b1;
    repeat (RESET_EDGES - 1) @(posedge ring_clk);
    #(RING_PERIOD * 0.5);
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    core_resets++;
    #0.5;
    if (pix_ready !== 1'b0 || ch_valid !== 1'b0)
      fail("pix_ready or ch_valid is 1 right after core_rst_n falls");
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period * 0.61);
    core_rst_n = 1'b1;
  endtask

  // TESTS
  // Frames paced by ch_eof with gain set 0; measures throughput.
  task automatic run_workload();
    load_gains(0, 0, 63);
    ring_write(COMMAND, 16'h0001);
    ring_idle(30);
    ring_sent();
    release_input();
    wait_done();
  endtask

  // Core reset while frame A leaves and frame B enters, with a commit armed. Frame C
  // is offered in the first cycle after the reset and must use the reset gains, and
  // frame D the gain written and committed after C.
  task automatic run_core_reset();
    logic bank;
    read_bank(bank);
    load_gains(1, 0, 63);
    ring_write(COMMAND, 16'h0001);
    ring_idle(30);
    ring_sent();
    release_input();
    wait_frame_started(1);
    load_gains(2, 0, 7);
    ring_write(COMMAND, 16'h0001);
    expect_status(1, !bank, OUTSIDE_FRAME, 1'b1, "commit armed before the core reset");
    if (exp_index >= frame_first[2] || !input_pending(0))
      fail("core reset test: frame A or the input ended before the reset");
    $display("core reset after %0d of %0d locations of frame A, at input beat %0d",
             exp_index - frame_first[1], frame_first[2] - frame_first[1], beat_index);

    // A write four ring cycles ahead of the reset is outside the window in which it may be
    // dropped, and its handshake is still running when the reset begins.
    ring_write(GAIN + 8'd63, 16'h0400);
    ring_sent();
    repeat (3) @(posedge ring_clk);
    core_reset_assert();
    ring_idle(8);
    ring_write(GAIN, 16'h0123);
    ring_write(COMMAND, 16'h0001);
    ring_idle(20);
    ring_sent();
    core_reset_release();

    wait_frame_done(3);
    expect_status(1, bank, 5'b0, 1'b0, "after the core reset and frame C");
    expect_register(DROPPED, 16'd2, "two writes during the core reset");
    ring_write(GAIN + 8'd16, {4'h0, gain_sets[3*64+16]});
    ring_write(COMMAND, 16'h0001);
    ring_idle(30);
    ring_sent();
    release_input();
    wait_done();
    expect_status(2, !bank, 5'b0, 1'b0, "after frame D");
  endtask

  // Ring reset during a gain write's handshake and a read packet, while frame F1
  // runs; the first packet after the release is read at once.
  task automatic run_ring_reset();
    logic bank;
    read_bank(bank);
    wait_frame_started(0);
    ring_packet(RING_ID, 1'b1, COMMAND, 16'h0000);
    ring_packet(RING_ID, 1'b1, COMMAND, 16'h0000);
    ring_idle(12);
    expect_register(DROPPED, 16'd1, "one write inside the previous handshake");

    ring_packet(RING_ID, 1'b1, GAIN + 8'd13, {4'h0, gain_sets[2*64+13]});
    ring_sent();
    ring_packet(RING_ID, 1'b0, ID, 16'h0000);
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_reset_pulse();
    if (exp_index >= frame_first[1])
      fail("ring reset test: frame F1 ended before the ring reset");
    $display("ring reset after %0d of %0d locations of frame F1", exp_index, frame_first[1]);

    expect_register(ID, 16'h5059, "first packet after the ring reset");
    expect_register(DROPPED, 16'd0, "after the ring reset");
    ring_idle(24);
    ring_write(GAIN + 8'd13, {4'h5, gain_sets[3*64+13]});
    ring_write(COMMAND, 16'h0001);
    ring_idle(30);
    ring_sent();
    release_input();
    wait_done();
    expect_status(3, !bank, 5'b0, 1'b0, "after the ring reset frames");
    expect_register(DROPPED, 16'd0, "end of the ring reset test");
  endtask

  // Register reads, the ring protocol, overrun and saturation of DROPPED, commits
  // and their cancel, and one frame with the last commit.
  task automatic run_ring_registers();
    logic bank;
    logic [15:0] value;
    int previous;
    read_bank(bank);
    expect_register(ID, 16'h5059, "ID");
    expect_register(COMMAND, 16'h0000, "COMMAND");
    expect_register(DROPPED, 16'h0000, "DROPPED");
    expect_register(GAIN, 16'h0000, "GAIN 0x40");
    expect_register(8'h7F, 16'h0000, "GAIN 0x7F");
    expect_register(8'h04, 16'h0000, "unused 0x04");
    expect_register(8'h3F, 16'h0000, "unused 0x3F");
    expect_register(8'h80, 16'h0000, "unused 0x80");
    expect_register(8'hFF, 16'h0000, "unused 0xFF");

    // Other blocks' packets pass unchanged
    ring_packet(4'h5, 1'b0, ID, 16'h1234);
    ring_packet(4'h0, 1'b0, STATUS, 16'h5678);
    ring_packet(4'hF, 1'b1, DROPPED, 16'h9ABC);
    ring_idle(3);

    // Back-to-back reads, packets cut short, writes to read-only registers
    ring_packet(RING_ID, 1'b0, ID, 16'h0000);
    expect_register(DROPPED, 16'h0000, "second of two back-to-back reads");
    if (reply_log[reads_queued-2] !== 16'h5059)
      fail($sformatf("first of two back-to-back reads gives %04h, expected 5059", reply_log[reads_queued-2]));
    ring_packet(RING_ID, 1'b0, ID, 16'h1111, 2);
    ring_idle(1);
    ring_packet(RING_ID, 1'b0, ID, 16'h2222, 3);
    ring_idle(1);
    expect_register(ID, 16'h5059, "after packets cut short");
    ring_write(ID, 16'h1234);
    ring_write(STATUS, 16'hFFFF);
    expect_register(ID, 16'h5059, "after a write to ID");

    // Writes that must not reach the gain table or arm a commit
    ring_write(8'h08, 16'h0FFF);
    ring_write(8'h88, 16'h0FFF);
    ring_write(8'hC8, 16'h0FFF);
    ring_write(8'h10, 16'h0FFF);
    ring_write(8'h30, 16'h0FFF);
    ring_write(COMMAND, 16'hFFFC);
    expect_status(0, bank, 5'b0, 1'b0, "after writes to unused addresses");

    // Overrun, and writes that must not touch DROPPED
    ring_packet(RING_ID, 1'b1, COMMAND, 16'h0000);
    ring_packet(RING_ID, 1'b1, COMMAND, 16'h0000);
    ring_idle(12);
    expect_register(DROPPED, 16'd1, "overrun");
    ring_packet(4'h5, 1'b1, DROPPED, 16'h0000);
    ring_packet(RING_ID, 1'b1, DROPPED, 16'h0000, 3);
    ring_idle(1);
    expect_register(DROPPED, 16'd1, "after another block's write and a cut write");
    ring_idle(12);
    ring_packet(RING_ID, 1'b1, COMMAND, 16'h0000);
    ring_packet(RING_ID, 1'b1, DROPPED, 16'h0000);
    ring_idle(12);
    expect_register(DROPPED, 16'd0, "write to DROPPED right behind a crossing write");

    // Saturation at 255
    previous = 0;
    for (int burst = 0; burst < 20 && previous < 255; burst++) begin
      for (int index = 0; index < 64; index++)
        ring_packet(RING_ID, 1'b1, COMMAND, 16'h0000);
      ring_idle(12);
      ring_read(DROPPED, value);
      if (int'(value) < previous || value > 16'd255)
        fail($sformatf("DROPPED went from %0d to %0d", previous, value));
      previous = int'(value);
    end
    for (int index = 0; index < 64; index++)
      ring_packet(RING_ID, 1'b1, COMMAND, 16'h0000);
    ring_idle(12);
    expect_register(DROPPED, 16'd255, "saturated");
    ring_write(DROPPED, 16'hABCD);
    expect_register(DROPPED, 16'd0, "cleared");

    // Commit, cancel and commit again
    ring_write(COMMAND, 16'h0001);
    expect_status(0, bank, 5'b0, 1'b1, "commit armed");
    ring_write(GAIN + 8'd5, {4'hF, gain_sets[1*64+5]});
    expect_status(0, bank, 5'b0, 1'b0, "commit cancelled by a gain write");
    ring_write(GAIN, {4'h0, gain_sets[1*64]});
    ring_write(COMMAND, 16'h0001);
    expect_status(0, bank, 5'b0, 1'b1, "commit armed again");
    release_input();
    wait_done();
    expect_status(1, !bank, 5'b0, 1'b0, "after the frame");
    expect_register(DROPPED, 16'd0, "end of the register test");
  endtask

  // Gain sets across frame starts: set 0 with a commit during G1, a commit
  // cancelled by later writes, a commit alone, and writes with no commit.
  task automatic run_gains();
    logic bank;
    read_bank(bank);
    wait_frame_started(0);
    load_gains(0, 0, 63);
    ring_write(COMMAND, 16'h0001);
    expect_status(0, bank, 5'b0, 1'b1, "set 0 committed during G1");
    if (exp_index >= frame_first[1])
      fail("gains test: G1 ended before its gain writes");
    release_input();

    wait_frame_started(1);
    expect_status(1, !bank, 5'b0, 1'b0, "G2 started with set 0");
    load_gains(1, 0, 15);
    ring_write(COMMAND, 16'h0001);
    load_gains(2, 16, 23);
    expect_status(-1, !bank, 5'b0, 1'b0, "commit cancelled");
    release_input();

    wait_frame_started(2);
    ring_write(COMMAND, 16'h0001);
    expect_status(-1, !bank, 5'b0, 1'b1, "commit alone");
    release_input();

    wait_frame_started(3);
    load_gains(3, 32, 63);
    expect_status(-1, bank, 5'b0, 1'b0, "writes without a commit");
    release_input();
    wait_done();
    expect_status(5, bank, 5'b0, 1'b0, "end of the gains test");
    expect_register(DROPPED, 16'd0, "end of the gains test");
  endtask

  // Malformed frames, each followed by a STATUS read and a clear.
  task automatic check_and_clear(input int frames, input logic bank, input logic [4:0] sticky, input string what);
    expect_status(frames, bank, sticky, 1'b0, what);
    ring_write(COMMAND, 16'h0002);
    expect_status(frames, bank, 5'b0, 1'b0, {what, ", cleared"});
  endtask

  task automatic run_malformed();
    logic bank;
    read_bank(bank);
    release_input();
    wait_frame_done(0);
    check_and_clear(1, bank, SHORT_LINE | OUTSIDE_FRAME, "beats outside a frame and a short first line");
    release_input();
    wait_frame_done(1);
    check_and_clear(2, bank, LONG_LINE, "long first line");
    release_input();
    wait_frame_done(2);
    check_and_clear(3, bank, SHORT_LINE | LONG_LINE | SOF_IN_FRAME, "short and long lines and sof inside");
    release_input();
    wait_done();
    check_and_clear(6, bank, SHORT_LINE | MISSING_EOF | OUTSIDE_FRAME,
                    "last line cut by eof, missing eof and beats after it");
  endtask

  task automatic run_frames_only();
    logic bank;
    read_bank(bank);
    wait_done();
    expect_status(frame_total, bank, 5'b0, 1'b0, "after the frames");
  endtask

  // WATCHDOG
  always @(posedge core_clk) begin
    if (checks_armed && (cycle - last_progress > WATCHDOG_CYCLES || cycle - start_cycle > LIMIT_CYCLES)) begin
      $display("ERROR cycle %0d: watchdog, no transfer for %0d cycles (input beat %0d, location %0d)",
               cycle - start_cycle, cycle - last_progress, beat_index, exp_index);
      errors++;
      finish_bench();
    end
  end

  task automatic finish_bench();
    if (measure_rates && output_cycles > 0)
      $display("FIGURE output_rate_pct %.2f", 100.0 * real'(output_locations) / real'(output_cycles));
    if (measure_rates && input_cycles > 0)
      $display("FIGURE input_rate_pct %.2f", 100.0 * real'(input_beats) / real'(input_cycles));
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("%0d locations and %0d frames checked", locations_checked, frames_out);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    gap_state = xorshift(gap_state ^ seed);
    ready_state = xorshift(ready_state ^ (seed * 7));
    $readmemh({"tests/cases/", test, ".in.hex"}, input_words);
    $readmemh({"tests/cases/", test, ".exp.hex"}, expected_words);
    $readmemh("tests/cases/gains.hex", gain_sets);

    // Case lengths and frames
    for (int index = 0; index < MAX_BEATS && input_last < 0; index++)
      if (input_end(index))
        input_last = index;
    for (int index = 0; index < MAX_LOCATIONS && expected_last < 0; index++) begin
      if (expected_end(index))
        expected_last = index;
      else if (index == 0 || expected_words[index-1][92] || expected_words[index][99:96] != expected_words[index-1][99:96]) begin
        frame_first[frame_total] = index;
        frame_total++;
      end
    end
    frame_first[frame_total] = expected_last;
    if (input_last < 0 || expected_last < 0) begin
      fail({"no case files with end words for test ", test});
      finish_bench();
    end

    case (test)
      "workload": measure_rates = 1'b1;
      "ring_reset": gap_percent = 10;
      "gains": gap_percent = 25;
      "malformed": gap_percent = 15;
      "backpressure": begin
        gap_percent = 20;
        random_ready = 1'b1;
      end
      default: ;
    endcase

    // Both resets fall before the first clock edge, so the asynchronous resets act on any start state.
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    checks_armed = 1'b1;
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    #7.1;
    ring_rst_n = 1'b1;
    repeat (RESET_EDGES + 1) @(posedge ring_clk);
    start_cycle = cycle;
    last_progress = cycle;

    case (test)
      "workload": run_workload();
      "back_to_back": run_frames_only();
      "geometry": run_frames_only();
      "backpressure": run_frames_only();
      "lane_refusal": run_frames_only();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_registers": run_ring_registers();
      "gains": run_gains();
      "malformed": run_malformed();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

endmodule
