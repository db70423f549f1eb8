// Directed tests of the gain copy, long output stalls and crossing writes near a core reset.
module directed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 9.433;
  localparam realtime RING_PERIOD = 40.0;
  localparam logic [3:0] RING_ID = 4'h3;
  localparam logic [7:0] COMMAND = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DROPPED = 8'h03;
  localparam logic [7:0] GAIN = 8'h40;
  localparam logic [11:0] UNITY = 12'h400;
  localparam int STATUS_AGE = 16;           // ring cycles
  localparam int MAX_BEATS = 65536;
  localparam int MAX_LOCATIONS = 65536;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_TRIES = 12;
  localparam int READY_EDGES = 6;           // pix_ready is up within three cycles of the release
  localparam int WAIT_LIMIT = 50000;        // core cycles for any one wait
  localparam int REPORTED_ERRORS = 30;
  localparam realtime TIME_LIMIT = 2ms;

  // CLOCKS AND PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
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
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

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

  // ERRORS AND CYCLES
  string test = "gain_copy";
  int errors = 0;
  longint core_cycle = 0;                   // core_clk rising edges so far
  int ring_cycle = 0;                       // ring_clk rising edges so far
  int core_release_edges = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR core cycle %0d (%0t): %s", core_cycle, $realtime, message);
    if (errors >= 2 * REPORTED_ERRORS)
      finish_bench();
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 1000)
      core_release_edges <= core_release_edges + 1;
  end

  always @(posedge ring_clk)
    ring_cycle++;

  // RING DRIVER AND MONITOR
  // Bytes change at the falling edge and the block samples them at the next rising edge. The
  // forwarded byte is read at a falling edge, half a cycle after the block's output register.
  typedef struct {
    logic valid;
    logic [7:0] data;
    bit reply;                              // byte 2 or 3 of a read of this block
    int position;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_sent [4];
  logic [15:0] reply_value;
  int replies = 0;

  function automatic ring_byte_t idle_byte();
    ring_byte_t item;
    item.valid = 1'b0;
    item.data = 8'h00;
    item.reply = 1'b0;
    item.position = 0;
    return item;
  endfunction

  initial
    for (int index = 0; index < 4; index++)
      ring_sent[index] = idle_byte();

  always @(negedge ring_clk) begin
    ring_byte_t item;
    ring_byte_t echo;
    echo = ring_sent[(ring_cycle + 3) % 4];
    if (ring_rst_n && ring_cycle > 8) begin
      if (ring_out_valid !== echo.valid)
        fail($sformatf("ring_out_valid is %b, two cycles after ring_in_valid %b", ring_out_valid, echo.valid));
      else if (echo.reply && echo.position == 2)
        reply_value[15:8] = ring_out_data;
      else if (echo.reply) begin
        reply_value[7:0] = ring_out_data;
        replies++;
      end else if (ring_out_data !== echo.data)
        fail($sformatf("ring_out_data is %02h, two cycles after ring_in_data %02h", ring_out_data, echo.data));
    end

    item = ring_queue.size() > 0 ? ring_queue.pop_front() : idle_byte();
    ring_sent[(ring_cycle + 1) % 4] = item;
    ring_in_valid <= item.valid;
    ring_in_data <= item.data;
  end

  task automatic ring_packet(input logic write, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] bytes [4];
    bytes[0] = {RING_ID, write, 3'b000};
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    for (int position = 0; position < 4; position++) begin
      ring_byte_t item;
      item.valid = 1'b1;
      item.data = bytes[position];
      item.reply = !write && position >= 2;
      item.position = position;
      ring_queue.push_back(item);
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      ring_queue.push_back(idle_byte());
  endtask

  // Crossing writes keep 12 ring cycles apart.
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_packet(1'b1, address, data);
    ring_idle(8);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (ring_queue.size() > 0 && waited < WAIT_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_queue.size() > 0)
      fail("the ring queue did not drain");
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    int target;
    int waited = 0;
    wait_sent();
    target = replies + 1;
    ring_packet(1'b0, address, 16'h0000);
    while (replies < target && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (replies < target)
      fail($sformatf("no reply to a read of %02h", address));
    value = reply_value;
  endtask

  // STATUS is read once every change has had 16 ring cycles to arrive.
  logic [15:0] last_status;

  task automatic expect_status(input logic [15:0] expected, input string what);
    logic [15:0] value;
    wait_sent();
    wait_ring(STATUS_AGE + 4);
    read_register(STATUS, value);
    last_status = value;
    if (value !== expected)
      fail($sformatf("STATUS %s reads %04h, expected %04h", what, value, expected));
  endtask

  task automatic expect_dropped(input logic [7:0] expected, input string what);
    logic [15:0] value;
    read_register(DROPPED, value);
    if (value !== {8'h00, expected})
      fail($sformatf("DROPPED %s reads %04h, expected %04h", what, value, {8'h00, expected}));
  endtask

  // Returns before a falling ring edge, so that a byte queued now is driven there.
  task automatic ring_slot();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // PIXEL INPUT
  // Beats change at the falling edge and are taken at the next rising edge when pix_ready is 1.
  // The input sends either a case from tests/cases or frames of its own of 64 x 8 pixels.
  localparam int LINE_BEATS = 16;
  localparam int FRAME_LINES = 8;

  logic [67:0] input_words [MAX_BEATS];
  logic [99:0] expected_words [MAX_LOCATIONS];
  int frame_last [MAX_FRAMES];              // index of each frame's last location
  int case_frames = 0;
  int expected_total = 0;
  bit case_input = 1'b0;
  int beat_index = 0;
  int frames_queued = 0;                    // own frames still to send
  longint frame_hold_until = 0;             // core cycle of the next own frame's first beat
  int beat_column = 0;
  int beat_line = 0;
  bit offered = 1'b0;
  bit taken = 1'b0;
  longint last_beat_cycle = 0;
  int beats_taken = 0;
  int exp_index = 0;                        // locations taken so far

  function automatic bit stall_allowed(input int index);
    if (input_words[index][36] || input_words[index][43:40] != 4'd0)
      return 1'b1;
    for (int back = 0; back <= 2 && back <= index; back++)
      if (input_words[index-back][37])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    logic [7:0] base;
    if (taken) begin
      beats_taken++;
      last_beat_cycle = core_cycle;
      offered = 1'b0;
      if (case_input)
        beat_index++;
      else if (beat_column == LINE_BEATS - 1) begin
        beat_column = 0;
        if (beat_line == FRAME_LINES - 1) begin
          beat_line = 0;
          frames_queued--;
        end else
          beat_line++;
      end else
        beat_column++;
    end

    if (!offered && case_input && !input_words[beat_index][36]
        && int'(input_words[beat_index][67:44]) <= exp_index) begin
      offered = 1'b1;
      pix_data <= input_words[beat_index][31:0];
      {pix_stream, pix_eof, pix_eol, pix_sof} <= input_words[beat_index][35:32];
    end else if (!offered && !case_input && frames_queued > 0 && (beat_column != 0 || beat_line != 0
                                                                   || core_cycle >= frame_hold_until)) begin
      offered = 1'b1;
      base = 8'(beat_line * 29 + beat_column * 4 + 11);
      pix_data <= {base + 8'd60, base + 8'd40, base + 8'd20, base};
      pix_sof <= beat_column == 0 && beat_line == 0;
      pix_eol <= beat_column == LINE_BEATS - 1;
      pix_eof <= beat_column == LINE_BEATS - 1 && beat_line == FRAME_LINES - 1;
      pix_stream <= 1'b0;
    end
    pix_valid <= offered;

    // Ready rule of the note, for a case whose fill-line starts are marked
    if (case_input && offered && core_rst_n && core_release_edges >= READY_EDGES && pix_ready !== 1'b1
        && !stall_allowed(beat_index))
      fail($sformatf("pix_ready is %b at beat %0d, which is not at a fill-line start", pix_ready, beat_index));
    taken = offered && pix_ready === 1'b1 && core_rst_n;
  end

  // Sends one frame of its own, its first beat no earlier than the given core cycle.
  task automatic send_frame(input longint first_cycle);
    frame_hold_until = first_cycle;
    frames_queued++;
  endtask

  task automatic wait_input_done();
    int waited = 0;
    while ((frames_queued > 0 || offered) && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail("the input stopped");
  endtask

  // CHANNEL OUTPUT
  // Own frames are captured location by location; a case is compared with its expected words.
  logic [63:0] captured_data [MAX_LOCATIONS];
  logic [20:0] captured_place [MAX_LOCATIONS];     // scale, x, y
  int captured = 0;
  int frames_out = 0;
  bit held = 1'b0;
  logic [86:0] held_location;
  int stall_left = 0;
  int stall_at [2];                         // location index where each stall starts
  bit stall_done [2];
  int stall_cycles = 3000;
  int stall_number = -1;
  longint stall_start = 0;
  int stall_beats = 0;

  always @(negedge core_clk) begin
    logic [86:0] location;
    location = {ch_eof, ch_stream, ch_y, ch_x, ch_scale, ch_data};
    if (!core_rst_n) begin
      held = 1'b0;
      ch_ready = 1'b1;
    end else begin
      if (held && (ch_valid !== 1'b1 || location !== held_location))
        fail("ch_* changed while ch_valid was 1 and ch_ready 0");

      // Long stalls
      if (stall_left > 0) begin
        stall_left--;
        if (stall_left == 0)
          end_stall();
      end else
        for (int number = 0; number < 2; number++)
          if (case_input && !stall_done[number] && exp_index == stall_at[number]) begin
            stall_done[number] = 1'b1;
            stall_left = stall_cycles;
            stall_number = number;
            stall_start = core_cycle;
            stall_beats = beats_taken;
          end
      ch_ready = stall_left == 0;

      if (ch_valid === 1'b1 && ch_ready) begin
        if (case_input)
          check_location();
        else begin
          captured_data[captured] = ch_data;
          captured_place[captured] = {ch_scale, ch_x, ch_y};
          captured++;
        end
        exp_index++;
        if (ch_eof)
          frames_out++;
      end
      held = ch_valid === 1'b1 && !ch_ready;
      held_location = location;
    end
  end

  task automatic check_location();
    logic [99:0] word;
    logic [86:0] got;
    logic [86:0] want;
    word = expected_words[exp_index];
    if (exp_index >= expected_total) begin
      fail($sformatf("location beyond the expected list: data %016h scale %0d x %0d y %0d", ch_data, ch_scale,
                     ch_x, ch_y));
      return;
    end
    got = {ch_eof, ch_stream, ch_y, ch_x, ch_scale, ch_data};
    want = {word[92], word[93], word[88:80], word[76:68], word[66:64], word[63:0]};
    if (got !== want)
      fail($sformatf("location %0d: expected data %016h scale %0d x %0d y %0d stream %0d eof %0d, got data %016h scale %0d x %0d y %0d stream %0d eof %0d",
                     exp_index, want[63:0], want[66:64], want[75:67], want[84:76], want[85], want[86],
                     got[63:0], got[66:64], got[75:67], got[84:76], got[85], got[86]));
  endtask

  // The input must be held back, with pix_ready at 0 for the second half of the stall at least.
  // Every case used holds more than the block can take during a stall.
  task automatic end_stall();
    longint quiet;
    quiet = core_cycle - last_beat_cycle;
    $display("stall %0d: ch_ready 0 for %0d cycles from location %0d, %0d beats taken in it, the last %0d cycles before its end, pix_ready %b at its end",
             stall_number, stall_cycles, exp_index, beats_taken - stall_beats, quiet, pix_ready);
    if (input_words[beat_index][36])
      fail($sformatf("stall %0d: the block took the whole input during the stall", stall_number));
    else if (pix_ready !== 1'b0 || quiet < stall_cycles / 2)
      fail($sformatf("stall %0d: the input was still taken %0d cycles before the stall ended", stall_number, quiet));
  endtask

  task automatic wait_locations(input int count);
    int waited = 0;
    while (exp_index < count && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (exp_index < count)
      fail($sformatf("only %0d of %0d locations left", exp_index, count));
  endtask

  // GAIN COPY PROBES
  // Hierarchical references serve only to find the write offset that meets the copy and to
  // print that it did. Every outcome is judged at the ports.
  longint start_cycle = -1;                 // core edge of the frame start
  longint write_cycle = -1;                 // core edge where the timed write lands
  bit copy_seen = 1'b0;
  bit probing = 1'b0;
  bit probe_commit = 1'b0;                  // the timed write is a commit, not a gain write

  // A routed netlist is flat, so there the probes read the output nets of the registers behind each
  // signal, which keep their names. The scheduler starts a frame in phase FRAME_START (1) with an
  // empty queue.
`ifdef GATE_LEVEL
  wire [2:0] scheduler_phase = {dut.\u_gather_scheduler.phase[2] , dut.\u_gather_scheduler.phase[1] ,
                                dut.\u_gather_scheduler.phase[0] };
  wire [2:0] scheduler_queue = {dut.\u_gather_scheduler.queue_count[2] , dut.\u_gather_scheduler.queue_count[1] ,
                                dut.\u_gather_scheduler.queue_count[0] };
  wire frame_start_probe = scheduler_phase == 3'd1 && scheduler_queue == 3'd0;
  wire commit_armed_probe = dut.\u_gain_table.commit_armed ;
  wire commit_probe = dut.\u_config_crossing.commit ;
  wire gain_write_probe = dut.\u_config_crossing.gain_write ;
`else
  wire frame_start_probe = dut.u_gain_table.frame_start;
  wire commit_armed_probe = dut.u_gain_table.commit_armed;
  wire commit_probe = dut.u_gain_table.commit;
  wire gain_write_probe = dut.u_gain_table.gain_write;
`endif

  always @(negedge core_clk)
    if (probing && core_rst_n) begin
      if (frame_start_probe === 1'b1 && start_cycle < 0) begin
        start_cycle = core_cycle + 1;
        copy_seen = commit_armed_probe === 1'b1;
      end
      if ((probe_commit ? commit_probe : gain_write_probe) === 1'b1)
        write_cycle = core_cycle + 1;
    end

  // RESETS
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(CORE_PERIOD * 0.37);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #(CORE_PERIOD * 0.61);
    core_rst_n = 1'b1;
    exp_index = 0;
    captured = 0;
    frames_out = 0;
    wait_ring(8);
  endtask

  // GAIN WRITE OR COMMIT IN THE COPY CYCLE
  // Reference: one frame with the reset gains. Each try stages gains of 0 for scale 0 and commits,
  // then starts a frame and sends the timed write: gain[0][0] = 0x400, or a second commit. The
  // frame start is moved by the core cycles that the last try missed by.
  logic [63:0] reference_data [MAX_LOCATIONS];
  logic [20:0] reference_place [MAX_LOCATIONS];
  int reference_count = 0;

  task automatic reference_frame();
    int nonzero = 0;
    send_frame(core_cycle);
    wait_input_done();
    wait_frames(1);
    reference_count = captured;
    for (int index = 0; index < captured; index++) begin
      reference_data[index] = captured_data[index];
      reference_place[index] = captured_place[index];
      if (captured_place[index][20:18] == 3'd0 && captured_data[index][7:0] != 8'd0)
        nonzero++;
    end
    $display("reference frame: %0d locations, %0d of scale 0 with nonzero luma", reference_count, nonzero);
    if (nonzero == 0)
      fail("the reference frame has no scale 0 location with nonzero luma, so gains of 0 are not seen");
  endtask

  task automatic wait_frames(input int count);
    int waited = 0;
    while (frames_out < count && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (frames_out < count)
      fail($sformatf("only %0d of %0d frames left", frames_out, count));
  endtask

  // Scale 0 takes gain[0][channel] when its bit of zeroed is 1 and unity otherwise; other scales
  // keep unity.
  task automatic check_frame(input logic [7:0] zeroed, input string what);
    int wrong = 0;
    logic [63:0] want;
    if (captured != reference_count)
      fail($sformatf("%s: %0d locations, the reference frame has %0d", what, captured, reference_count));
    for (int index = 0; index < captured && index < reference_count; index++) begin
      want = reference_data[index];
      if (reference_place[index][20:18] == 3'd0)
        for (int channel = 0; channel < 8; channel++)
          if (zeroed[channel])
            want[channel*8 +: 8] = 8'd0;
      if (captured_place[index] !== reference_place[index] || captured_data[index] !== want) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: location %0d (scale %0d x %0d y %0d) has data %016h, expected %016h", what, index,
                         captured_place[index][20:18], captured_place[index][17:9], captured_place[index][8:0],
                         captured_data[index], want));
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d locations differ", what, wrong));
  endtask

  task automatic copy_meeting(input bit commit_write);
    longint offset = 0;
    longint first;
    longint miss;
    bit met = 1'b0;
    string name;
    string timing;
    if (commit_write)
      name = "commit";
    else
      name = "gain write";
    probe_commit = commit_write;
    reference_frame();

    for (int try_number = 1; try_number <= MAX_TRIES && !met; try_number++) begin
      core_reset_pulse();
      for (int channel = 0; channel < 8; channel++)
        ring_write(GAIN + 8'(channel), 16'h0000);
      ring_write(COMMAND, 16'h0001);
      expect_status(16'h0001, "with the commit armed");

      // Frame and timed write from one ring edge
      start_cycle = -1;
      write_cycle = -1;
      copy_seen = 1'b0;
      probing = 1'b1;
      ring_slot();
      first = core_cycle + 1 + offset;
      send_frame(first);
      ring_idle(60);
      if (commit_write)
        ring_write(COMMAND, 16'h0001);
      else
        ring_write(GAIN + 8'd0, {4'h0, UNITY});
      wait_input_done();
      wait_frames(1);
      wait_sent();
      probing = 1'b0;
      if (start_cycle < 0 || write_cycle < 0) begin
        fail($sformatf("try %0d: frame start or timed %s not seen", try_number, name));
        break;
      end
      miss = write_cycle - start_cycle;
      met = miss == 0 && copy_seen;
      if (miss < 0)
        timing = $sformatf("%0d cycles before the frame start", -miss);
      else if (miss > 0)
        timing = $sformatf("%0d cycles after the frame start", miss);
      else if (copy_seen)
        timing = "in the copy cycle";
      else
        timing = "in the frame start cycle, with no commit armed";
      $display("try %0d: frame offset %0d core cycles, frame start at core edge %0d, %s at %0d, %s", try_number,
               offset, start_cycle, name, write_cycle, timing);

      // Outcome of this try at the ports
      if (!commit_write && miss < 0) begin
        check_frame(8'h00, $sformatf("try %0d, gain write before the frame start", try_number));
        expect_status(16'h0100, "after a gain write that cancelled the commit");
      end else if (!commit_write) begin
        check_frame(8'hFF, $sformatf("try %0d, gain write %s", try_number, timing));
        expect_status(16'h0140, "after the copy");
      end else if (miss < 0) begin
        check_frame(8'hFF, $sformatf("try %0d, second commit before the frame start", try_number));
        expect_status(16'h0140, "after the copy");
      end else begin
        check_frame(8'hFF, $sformatf("try %0d, commit %s", try_number, timing));
        expect_status(16'h0141, "after a copy with a commit in or after its cycle");
      end
      if (met)
        $display("try %0d: the frame matches the reference with scale 0 at gain 0, STATUS %04h", try_number,
                 last_status);
      offset += miss;
      if (offset < 0)
        offset = 0;
    end
    if (!met) begin
      fail($sformatf("the timed %s never landed in the copy cycle in %0d tries", name, MAX_TRIES));
      return;
    end

    // The next frame shows what the meeting left staged and armed.
    captured = 0;
    frames_out = 0;
    if (!commit_write) begin
      ring_write(COMMAND, 16'h0001);
      expect_status(16'h0141, "with a commit after the meeting");
      send_frame(core_cycle);
      wait_input_done();
      wait_frames(1);
      check_frame(8'hFE, "next frame after a commit, with the written gain[0][0]");
      expect_status(16'h0200, "after the next frame");
      $display("next frame: scale 0 has gain[0][0] at unity and its other channels at gain 0, STATUS %04h", last_status);
    end else begin
      send_frame(core_cycle);
      wait_input_done();
      wait_frames(1);
      check_frame(8'hFF, "next frame, copied by the commit from the copy cycle");
      expect_status(16'h0200, "after the next frame");
      $display("next frame: copied again by the commit from the copy cycle, STATUS %04h", last_status);
    end
  endtask

  // LONG OUTPUT STALL
  // Stall 0 starts a quarter into the first frame and stall 1 holds its last location, while the
  // next frames are offered.
  task automatic long_stall();
    string case_name = "backpressure";
    int largest = 0;
    int previous = -1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("stall=%d", stall_cycles));
    for (int index = 0; index < MAX_BEATS; index++)
      input_words[index] = '0;
    for (int index = 0; index < MAX_LOCATIONS; index++)
      expected_words[index] = '0;
    $readmemh({"tests/cases/", case_name, ".in.hex"}, input_words);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, expected_words);
    expected_total = -1;
    for (int index = 0; index < MAX_LOCATIONS && expected_total < 0; index++)
      if (expected_words[index][94])
        expected_total = index;
      else if (expected_words[index][92] && case_frames < MAX_FRAMES) begin
        frame_last[case_frames] = index;
        if (index - previous > largest)
          largest = index - previous;
        previous = index;
        case_frames++;
      end
    if (expected_total <= 0 || case_frames < 2) begin
      fail($sformatf("case %s: no expected locations or fewer than two frames", case_name));
      return;
    end
    for (int index = 0; index < MAX_BEATS && !input_words[index][36]; index++)
      if (input_words[index][43:40] != 4'd0 || input_words[index][38]) begin
        fail($sformatf("case %s: beat %0d needs a core reset or a ring release that this test does not give",
                       case_name, index));
        return;
      end
    if (stall_cycles < largest)
      fail($sformatf("a stall of %0d cycles is shorter than the largest frame's %0d locations", stall_cycles, largest));
    $display("case %s: %0d frames, %0d locations, the largest frame %0d; stalls of %0d cycles", case_name,
             case_frames, expected_total, largest, stall_cycles);

    stall_at[0] = frame_last[0] / 4;
    stall_at[1] = frame_last[0];
    case_input = 1'b1;
    wait_locations(expected_total);
    repeat (200) @(negedge core_clk);
    if (!input_words[beat_index][36])
      fail($sformatf("input stopped at beat %0d", beat_index));
    if (!stall_done[0] || !stall_done[1])
      fail("a stall never started");
    $display("%0d locations checked, %0d beats taken", exp_index, beats_taken);
  endtask

  // CROSSING WRITES NEAR A CORE RESET
  // The write is COMMAND = 0x0001, so STATUS bit 0 shows whether the core applied it. Each trial
  // places its last byte at a ring edge a given time from the assertion or the release of
  // core_rst_n and then reads STATUS and DROPPED.
  typedef enum {APPLIED, DROPPED_WRITE, APPLIED_BEFORE, EITHER_UNCOUNTED, APPLIED_OR_COUNTED} outcome_t;

  task automatic window_trial(input string name, input bit at_release, input real distance, input outcome_t outcome);
    realtime last_byte;
    realtime edge_time;
    logic [15:0] status;
    logic [15:0] dropped;
    bit applied;
    bit counted;
    bit good;
    string place;
    ring_write(DROPPED, 16'h0000);
    wait_sent();
    wait_ring(16);

    // The reset edge is placed by its distance after the last byte.
    if (at_release) begin
      @(posedge core_clk);
      #(CORE_PERIOD * 0.37);
      core_rst_n = 1'b0;
      wait_ring(40);
    end
    ring_slot();
    last_byte = $realtime - RING_PERIOD / 4.0 + 12 * RING_PERIOD;
    edge_time = last_byte + distance * RING_PERIOD;
    ring_idle(8);
    ring_write(COMMAND, 16'h0001);
    fork
      begin
        #(edge_time - $realtime);
        core_rst_n = at_release;
      end
      wait_sent();
    join
    if (!at_release) begin
      wait_ring(40);
      @(posedge core_clk);
      #(CORE_PERIOD * 0.61);
      core_rst_n = 1'b1;
    end
    wait_ring(40);

    // Outcome
    expect_status_value(status);
    read_register(DROPPED, dropped);
    applied = status[0];
    counted = dropped == 16'd1;
    case (outcome)
      APPLIED: good = applied && !counted;
      DROPPED_WRITE: good = !applied && counted;
      APPLIED_BEFORE: good = !applied && !counted;
      EITHER_UNCOUNTED: good = !counted;
      APPLIED_OR_COUNTED: good = applied != counted;
      default: good = 1'b0;
    endcase
    if ((status & 16'hFFFE) !== 16'h0000 || dropped > 16'd1)
      good = 1'b0;
    if (distance < 0)
      place = $sformatf("%.1f ns after the", -distance * RING_PERIOD);
    else
      place = $sformatf("%.1f ns before the", distance * RING_PERIOD);
    if (at_release)
      place = {place, " release"};
    else
      place = {place, " assertion"};
    if (good)
      $display("%s: last byte %s, STATUS %04h, DROPPED %04h, as the note says", name, place, status, dropped);
    if (!good)
      fail($sformatf("%s: the write with its last byte %s gives STATUS %04h and DROPPED %04h, against the note's outcome",
                     name, place, status, dropped));
  endtask

  task automatic expect_status_value(output logic [15:0] value);
    wait_sent();
    wait_ring(STATUS_AGE + 4);
    read_register(STATUS, value);
  endtask

  // Distances run from the last byte to the reset edge in ring cycles, negative where the edge comes
  // first. Each window edge of the note is tried a quarter or half cycle to either side.
  localparam real BEFORE_ASSERTION = 8.0;
  localparam real AFTER_ASSERTION = 1.0;
  localparam real AFTER_RELEASE = 3.0 + 3.0 * CORE_PERIOD / RING_PERIOD;

  task automatic reset_windows();
    window_trial("outside the window before assertion", 1'b0, BEFORE_ASSERTION + 0.5, APPLIED_BEFORE);
    window_trial("inside the window before assertion", 1'b0, BEFORE_ASSERTION - 0.5, EITHER_UNCOUNTED);
    window_trial("inside, just after the assertion", 1'b0, -0.5, EITHER_UNCOUNTED);
    window_trial("inside the window after assertion", 1'b0, -(AFTER_ASSERTION - 0.25), EITHER_UNCOUNTED);
    window_trial("outside the window after assertion", 1'b0, -(AFTER_ASSERTION + 0.25), DROPPED_WRITE);
    window_trial("held reset, before the release", 1'b1, 0.25, DROPPED_WRITE);
    window_trial("inside the window at the release", 1'b1, -0.25, APPLIED_OR_COUNTED);
    window_trial("inside the window's end", 1'b1, -(AFTER_RELEASE - 0.25), APPLIED_OR_COUNTED);
    window_trial("outside the window after release", 1'b1, -(AFTER_RELEASE + 0.25), APPLIED);
  endtask

  // CROSSING WRITES IN FLIGHT AT A CORE RESET
  // Each trial writes gain[0][c] = 0 and asserts core_rst_n while that write is still in its
  // handshake. A second write of gain 0 to another scale 0 channel lands a few ring cycles after the
  // release. A commit and a frame then show at the ports which of the two was applied.
  localparam int IN_FLIGHT_TRIALS = 160;
  localparam int FIRST_LAST_BYTE = 5;       // ring queue index of the first write's last byte
  localparam int HOLD_READ = 11;            // ring queue index of the DROPPED read in the reset
  localparam real HOLD_STEP = 38.6;         // ns, keeps every hold within 12 to 30 ring cycles

  realtime core_rise = 0.0;
  realtime core_period_seen = CORE_PERIOD;
  int gain_channels [$];
  int assertion_bins [16];
  int release_bins [16];
  real plan_low [3] = '{1.0e9, 1.0e9, 1.0e9};      // hold, assertion delay, distance
  real plan_high [3] = '{0.0, 0.0, 0.0};

  always @(posedge core_clk) begin
    core_period_seen = $realtime - core_rise;
    core_rise = $realtime;
  end

  function automatic real wrap(input real value, input real period);
    longint turns;
    turns = longint'(value / period);
    if (real'(turns) * period > value)
      turns--;
    return value - real'(turns) * period;
  endfunction

  function automatic real core_phase(input realtime moment);
    return wrap(moment - core_rise, core_period_seen);
  endfunction

  // A channel reads 400 when it matches the reference frame and 000 when it is 0 everywhere.
  function automatic string scale0_gain(input int channel);
    bit unity = 1'b1;
    bit zero = 1'b1;
    for (int index = 0; index < captured && index < reference_count; index++)
      if (reference_place[index][20:18] == 3'd0) begin
        if (captured_data[index][channel*8 +: 8] !== reference_data[index][channel*8 +: 8])
          unity = 1'b0;
        if (captured_data[index][channel*8 +: 8] !== 8'd0)
          zero = 1'b0;
      end
    if (unity)
      return "400";
    if (zero)
      return "000";
    return "neither 400 nor 000";
  endfunction

  task automatic wait_replies(input int target);
    int waited = 0;
    while (replies < target && waited < WAIT_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (replies < target)
      fail("no reply to a DROPPED read");
  endtask

  task automatic in_flight_trial(input int trial);
    real period;
    int first_channel;
    int second_channel;
    realtime start;
    realtime first_byte;
    realtime second_byte;
    realtime assertion;
    realtime release_time;
    real assertion_delay;
    real distance;
    real hold;
    real assertion_phase;
    real release_phase;
    int second_last;
    int reads;
    int differ = 0;
    logic [15:0] hold_dropped;
    logic [15:0] dropped;
    logic [15:0] status;
    string first_gain;
    string second_gain;
    string name;

    period = core_period_seen;
    first_channel = gain_channels[trial % gain_channels.size()];
    second_channel = gain_channels[(trial + 1) % gain_channels.size()];
    ring_write(DROPPED, 16'h0000);
    wait_sent();
    wait_ring(4);

    // Reset edges
    // The assertion comes 0 to 4 ring cycles after the first write's last byte and the release 4 to
    // 7 ring cycles before the second write's last byte. Each edge is then moved by less than a core
    // period to a core phase that steps through the period from trial to trial.
    ring_slot();
    start = $realtime;
    first_byte = start - RING_PERIOD / 4.0 + (FIRST_LAST_BYTE + 1) * RING_PERIOD;
    assertion_delay = (trial % 5) * (4.0 * RING_PERIOD - period) / 4.0;
    assertion_delay += wrap(0.3 + trial * 0.618034 * period - core_phase(first_byte + assertion_delay), period);
    assertion = first_byte + assertion_delay;
    distance = 4.0 * RING_PERIOD + ((trial / 5) % 4) * (3.0 * RING_PERIOD - period) / 3.0;
    hold = 12.75 * RING_PERIOD + ((trial * 7) % 18) * HOLD_STEP;
    second_last = FIRST_LAST_BYTE + int'((hold + distance + assertion_delay) / RING_PERIOD);
    second_byte = start - RING_PERIOD / 4.0 + (second_last + 1) * RING_PERIOD;
    distance += wrap(core_phase(second_byte - distance) - (0.7 + trial * 0.414214 * period), period);
    release_time = second_byte - distance;
    hold = release_time - assertion;
    name = $sformatf("trial %0d (hold %.1f ns, core_rst_n fell %.1f ns after the first write's last byte)", trial,
                     hold, assertion_delay);
    foreach (plan_low[index]) begin
      real value;
      value = index == 0 ? hold : index == 1 ? assertion_delay : distance;
      plan_low[index] = value < plan_low[index] ? value : plan_low[index];
      plan_high[index] = value > plan_high[index] ? value : plan_high[index];
    end
    if (hold < 12 * RING_PERIOD || hold > 30 * RING_PERIOD || assertion_delay > 4 * RING_PERIOD
        || distance < 4 * RING_PERIOD || distance > 7 * RING_PERIOD)
      fail($sformatf("%s: the second write's last byte %.1f ns after the release is outside the plan", name,
                     distance));

    // Ring traffic
    ring_idle(FIRST_LAST_BYTE - 3);
    ring_packet(1'b1, GAIN + 8'(first_channel), 16'h0000);
    ring_idle(HOLD_READ - FIRST_LAST_BYTE - 1);
    ring_packet(1'b0, DROPPED, 16'h0000);
    ring_idle(second_last - HOLD_READ - 7);
    ring_packet(1'b1, GAIN + 8'(second_channel), 16'h0000);
    ring_idle(16);
    ring_packet(1'b0, DROPPED, 16'h0000);
    reads = replies;
    fork
      begin
        #(assertion - $realtime);
        core_rst_n = 1'b0;
        assertion_phase = core_phase($realtime);
        #(release_time - $realtime);
        core_rst_n = 1'b1;
        release_phase = core_phase($realtime);
      end
      begin
        wait_replies(reads + 1);
        hold_dropped = reply_value;
        wait_replies(reads + 2);
        dropped = reply_value;
      end
    join
    assertion_bins[int'($floor(assertion_phase))]++;
    release_bins[int'($floor(release_phase))]++;

    // Commit and one frame
    ring_write(COMMAND, 16'h0001);
    wait_sent();
    captured = 0;
    frames_out = 0;
    send_frame(core_cycle);
    wait_input_done();
    wait_frames(1);
    expect_status_value(status);

    // Outcome at the ports
    first_gain = scale0_gain(first_channel);
    second_gain = scale0_gain(second_channel);
    if (hold_dropped !== 16'h0000 || first_gain != "400")
      fail($sformatf("%s: the write in flight at the assertion gives DROPPED %04h in the reset and gain[0][%0d] %s, expected 0000 and 400",
                     name, hold_dropped, first_channel, first_gain));
    if (dropped !== 16'h0000 || second_gain != "000")
      fail($sformatf("%s: the write with its last byte %.1f ns after the release gives DROPPED %04h and gain[0][%0d] %s, expected 0000 and 000",
                     name, distance, dropped, second_channel, second_gain));
    if (status !== 16'h0140)
      fail($sformatf("%s: STATUS after the frame reads %04h, expected 0140", name, status));
    for (int index = 0; index < captured && index < reference_count; index++)
      for (int channel = 0; channel < 8; channel++)
        if (captured_place[index] !== reference_place[index]
            || (captured_data[index][channel*8 +: 8] !== reference_data[index][channel*8 +: 8]
                && (reference_place[index][20:18] != 3'd0 || (channel != first_channel && channel != second_channel))))
          differ++;
    if (captured != reference_count || differ > 0)
      fail($sformatf("%s: %0d locations with %0d channel values that differ from the reference frame outside the two written gains",
                     name, captured, differ));
  endtask

  task automatic reset_in_flight();
    int bin_count;
    int fewest = IN_FLIGHT_TRIALS;
    int nonzero;
    string listed = "";
    reference_frame();
    for (int channel = 0; channel < 8; channel++) begin
      nonzero = 0;
      for (int index = 0; index < reference_count; index++)
        if (reference_place[index][20:18] == 3'd0 && reference_data[index][channel*8 +: 8] != 8'd0)
          nonzero++;
      if (nonzero > 0) begin
        gain_channels.push_back(channel);
        listed = $sformatf("%s %0d", listed, channel);
      end
    end
    $display("scale 0 channels with nonzero data in the reference frame:%s", listed);
    if (gain_channels.size() < 2) begin
      fail("fewer than two scale 0 channels have nonzero data, so the two writes cannot be told apart");
      return;
    end

    for (int trial = 0; trial < IN_FLIGHT_TRIALS; trial++)
      in_flight_trial(trial);

    // Core phases at the two reset edges, in 1 ns bins
    bin_count = int'($ceil(core_period_seen));
    for (int bin = 0; bin < bin_count; bin++) begin
      if (assertion_bins[bin] == 0 || release_bins[bin] == 0)
        fail($sformatf("no trial asserted or released core_rst_n %0d to %0d ns after a core_clk rising edge", bin,
                       bin + 1));
      fewest = assertion_bins[bin] < fewest ? assertion_bins[bin] : fewest;
      fewest = release_bins[bin] < fewest ? release_bins[bin] : fewest;
    end
    $display("%0d trials: holds %.1f to %.1f ns, assertion %.1f to %.1f ns after the first write, second write %.1f to %.1f ns after the release",
             IN_FLIGHT_TRIALS, plan_low[0], plan_high[0], plan_low[1], plan_high[1], plan_low[2], plan_high[2]);
    $display("core phase of both reset edges in %0d bins of 1 ns, at least %0d trials in each, %.1f us simulated",
             bin_count, fewest, $realtime / 1000.0);
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    fail("time limit");
    finish_bench();
  end

  task automatic finish_bench();
    if (errors == 0) begin
      $display("DIRECTED PASS");
      $finish;
    end else begin
      $display("DIRECTED FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));

    // Both resets from the start
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    ring_slot();
    ring_rst_n = 1'b1;
    wait_ring(8);

    $display("test %s", test);
    case (test)
      "gain_copy": copy_meeting(1'b0);
      "commit_copy": copy_meeting(1'b1);
      "long_stall": long_stall();
      "reset_windows": reset_windows();
      "reset_in_flight": reset_in_flight();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

endmodule
