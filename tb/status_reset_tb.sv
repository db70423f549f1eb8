// Register reads across a core reset and a ring reset, each alone and in mid-traffic.
module status_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 9.433;
  localparam realtime RING_PERIOD = 40.0;
  localparam logic [3:0] RING_ID = 4'h3;
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] COMMAND = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DROPPED = 8'h03;
  localparam logic [7:0] GAIN = 8'h40;
  localparam logic [15:0] IDENTITY = 16'h5059;
  localparam int STATUS_AGE = 16;           // ring cycles
  localparam int CLEAR_CYCLES = 4;          // ring cycles from core_rst_n falling to a STATUS of 0
  localparam int LINE_BEATS = 16;
  localparam int FRAME_LINES = 8;
  localparam int HISTORY = 65536;
  localparam int SHOWN_ERRORS = 4;          // a round
  localparam realtime TIME_LIMIT = 1ms;
  localparam int WAIT_LIMIT = 2000;         // ring cycles for any one wait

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

  // ERRORS
  // Every error counts. A round shows its first few, and always the reads after a release.
  int errors = 0;
  int round_errors = 0;
  int ring_cycle = 0;                       // ring_clk rising edges so far
  string phase = "power-up";

  task automatic fail(input string message, input bit show = 1'b0);
    errors++;
    round_errors++;
    if (show || round_errors <= SHOWN_ERRORS)
      $display("ERROR ring cycle %0d (%0t), %s: %s", ring_cycle, $realtime, phase, message);
  endtask

  // Failed STATUS reads while the core is held in reset, in ring cycles after the assertion
  int held_first = -1;
  int held_last = -1;
  int held_count = 0;
  logic [15:0] held_value;

  task automatic start_round(input string name);
    phase = name;
    round_errors = 0;
    held_first = -1;
    held_count = 0;
  endtask

  task automatic end_round();
    if (held_count > 0)
      $display("%s: %0d STATUS reads from %0d to %0d ring cycles after core_rst_n fell fail, the last gives %04h",
               phase, held_count, held_first, held_last, held_value);
    $display("%s: %0d errors", phase, round_errors);
  endtask

  // CORE STATUS AS SEEN AT THE PORTS
  // The testbench knows the core status from what it sent and from the ch_eof transfers. Around a
  // change whose core cycle it cannot see, the word is marked unknown and any read of it passes.
  logic [7:0] status_low = 8'h00;
  logic [7:0] frames_out = 8'h00;
  bit status_unknown = 1'b1;
  logic [15:0] status_history [HISTORY];
  bit unknown_history [HISTORY];

  always @(negedge core_rst_n) begin
    status_low = 8'h00;
    frames_out = 8'h00;
  end

  // RESET EVENTS IN RING CYCLES
  int core_fall_cycle = -1;
  int core_rise_cycle = -1;
  int ring_epoch = 0;
  int ring_rise_cycle = -1000;
  int ring_first_cycle = 0;                 // first edge whose byte is decoded

  always @(negedge core_rst_n)
    core_fall_cycle = ring_cycle;

  always @(posedge core_rst_n)
    core_rise_cycle = ring_cycle;

  always @(negedge ring_rst_n)
    ring_epoch++;

  // RING DRIVER AND MONITOR
  // Bytes change at the falling edge and the block samples them at the next rising edge. The
  // forwarded byte is read at a falling edge, half a cycle after the block's output register.
  typedef struct {
    logic valid;
    logic [7:0] data;
    int read;                               // read whose reply this byte carries, or -1
    int position;
    int epoch;
    bit decoded;
  } ring_byte_t;

  typedef struct {
    logic [7:0] address;
    int last_cycle;                         // edge that samples byte 3
    logic [15:0] value;
    bit done;
    bit lost;
    bit first_after;                        // first packets after a release
    logic [7:0] dropped;                    // DROPPED expected
  } ring_read_t;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_sent [4];
  ring_read_t reads [$];
  logic [7:0] dropped_expected = 8'h00;
  bit marking_first = 1'b0;

  function automatic ring_byte_t idle_byte();
    ring_byte_t item;
    item.valid = 1'b0;
    item.data = 8'h00;
    item.read = -1;
    item.position = 0;
    item.epoch = -1;
    item.decoded = 1'b0;
    return item;
  endfunction

  initial
    for (int index = 0; index < 4; index++)
      ring_sent[index] = idle_byte();

  always @(posedge ring_clk)
    ring_cycle++;

  always @(negedge ring_clk) begin
    ring_byte_t item;
    ring_byte_t echo;
    status_history[ring_cycle] = {frames_out, status_low};
    unknown_history[ring_cycle] = status_unknown;

    // Forwarded byte, sampled by the block two edges ago
    echo = ring_sent[(ring_cycle + 3) % 4];
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b in ring reset", ring_out_valid));
    end else if (echo.epoch != ring_epoch || !echo.decoded) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b for a byte sampled in or before a ring reset", ring_out_valid));
      if (echo.read >= 0)
        reads[echo.read].lost = 1'b1;
    end else if (ring_out_valid !== echo.valid)
      fail($sformatf("ring_out_valid is %b, two cycles after ring_in_valid %b", ring_out_valid, echo.valid));
    else if (echo.read >= 0 && echo.position == 2)
      reads[echo.read].value[15:8] = ring_out_data;
    else if (echo.read >= 0 && echo.position == 3) begin
      reads[echo.read].value[7:0] = ring_out_data;
      reads[echo.read].done = 1'b1;
      check_read(echo.read);
    end else if (ring_out_data !== echo.data)
      fail($sformatf("ring_out_data is %02h, two cycles after ring_in_data %02h", ring_out_data, echo.data));

    // Next byte
    item = ring_queue.size() > 0 ? ring_queue.pop_front() : idle_byte();
    item.epoch = ring_epoch;
    item.decoded = ring_rst_n && ring_cycle + 1 >= ring_first_cycle;
    if (item.read >= 0 && item.position == 3)
      reads[item.read].last_cycle = ring_cycle + 1;
    ring_sent[(ring_cycle + 1) % 4] = item;
    ring_in_valid <= item.valid;
    ring_in_data <= item.data;
  end

  task automatic ring_packet(input logic write, input logic [7:0] address, input logic [15:0] data,
                             input int read = -1);
    logic [7:0] bytes [4];
    bytes[0] = {RING_ID, write, 3'b000};
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    for (int position = 0; position < 4; position++) begin
      ring_byte_t item;
      item = idle_byte();
      item.valid = 1'b1;
      item.data = bytes[position];
      item.read = read;
      item.position = position;
      ring_queue.push_back(item);
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      ring_queue.push_back(idle_byte());
  endtask

  task automatic queue_read(input logic [7:0] address);
    ring_read_t entry;
    entry.address = address;
    entry.last_cycle = -1;
    entry.value = 'x;
    entry.done = 1'b0;
    entry.lost = 1'b0;
    entry.first_after = marking_first;
    entry.dropped = dropped_expected;
    reads.push_back(entry);
    ring_packet(1'b0, address, 16'h0000, reads.size() - 1);
  endtask

  // The three registers back to back, starting with the one given
  task automatic queue_first_reads(input logic [7:0] first);
    marking_first = 1'b1;
    case (first)
      STATUS: begin
        queue_read(STATUS);
        queue_read(ID);
        queue_read(DROPPED);
      end
      ID: begin
        queue_read(ID);
        queue_read(DROPPED);
        queue_read(STATUS);
      end
      default: begin
        queue_read(DROPPED);
        queue_read(STATUS);
        queue_read(ID);
      end
    endcase
    marking_first = 1'b0;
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

  task automatic wait_reads();
    int waited = 0;
    bit open = 1'b1;
    while (open && waited < WAIT_LIMIT) begin
      open = 1'b0;
      foreach (reads[index])
        if (!reads[index].done && !reads[index].lost)
          open = 1'b1;
      if (open) begin
        @(negedge ring_clk);
        waited++;
      end
    end
    if (open)
      fail("a read reply never came back");
  endtask

  // Returns before a falling ring edge, so that a byte queued now is driven there.
  task automatic ring_slot();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // READ CHECKS
  function automatic string timing_of(input int cycle, input bit first_after = 1'b0);
    if (first_after)
      return {"in the first packets after the release, ", timing_of(cycle)};
    if (core_fall_cycle >= 0 && cycle >= core_fall_cycle && core_rise_cycle < core_fall_cycle)
      return $sformatf("%0d ring cycles after core_rst_n fell (held low)", cycle - core_fall_cycle);
    if (core_rise_cycle >= 0 && cycle >= core_rise_cycle && cycle - core_rise_cycle < 64)
      return $sformatf("%0d ring cycles after core_rst_n rose (held low for %0d)", cycle - core_rise_cycle,
                       core_rise_cycle - core_fall_cycle);
    if (cycle >= ring_rise_cycle && cycle - ring_rise_cycle < 64)
      return $sformatf("%0d ring cycles after ring_rst_n rose", cycle - ring_rise_cycle);
    return "with both domains out of reset";
  endfunction

  // A STATUS read may give the core status of any of the last 16 ring cycles. After a ring reset
  // it may also give 0 until the first status handshake, which is allowed for those 16 cycles. In a
  // held core reset it must give 0 once 4 ring cycles have passed since the assertion. The block
  // takes the reply at the edge that samples byte 3, so that edge must come at least 5 edges after
  // the last one before the assertion.
  task automatic check_read(input int index);
    ring_read_t entry;
    logic [15:0] seen [$];
    bit match;
    bit known;
    bit held;
    string allowed;
    entry = reads[index];
    case (entry.address)
      ID:
        if (entry.value !== IDENTITY)
          fail($sformatf("ID read %s gives %04h, expected %04h", timing_of(entry.last_cycle, entry.first_after),
                         entry.value, IDENTITY), entry.first_after);
      DROPPED:
        if (entry.value !== {8'h00, entry.dropped})
          fail($sformatf("DROPPED read %s gives %04h, expected %04h", timing_of(entry.last_cycle, entry.first_after),
                         entry.value, {8'h00, entry.dropped}), entry.first_after);
      STATUS: begin
        held = core_fall_cycle >= 0 && entry.last_cycle > core_fall_cycle + CLEAR_CYCLES
               && (core_rise_cycle < core_fall_cycle || entry.last_cycle <= core_rise_cycle);
        match = 1'b0;
        for (int cycle = entry.last_cycle - STATUS_AGE - 1; cycle <= entry.last_cycle; cycle++) begin
          if (cycle < 0)
            continue;
          if (unknown_history[cycle] || status_history[cycle] === entry.value)
            match = 1'b1;
          known = 1'b0;
          foreach (seen[item])
            if (seen[item] === status_history[cycle])
              known = 1'b1;
          if (!known)
            seen.push_back(status_history[cycle]);
        end
        if (entry.value === 16'h0000 && entry.last_cycle - ring_rise_cycle <= STATUS_AGE)
          match = 1'b1;
        if (held) begin
          match = entry.value === 16'h0000;
          seen = '{16'h0000};
        end
        if (!match) begin
          allowed = $sformatf("%04h", seen[0]);
          for (int item = 1; item < seen.size(); item++)
            allowed = {allowed, $sformatf(" or %04h", seen[item])};
          fail($sformatf("STATUS read %s gives %04h, expected %s", timing_of(entry.last_cycle, entry.first_after),
                         entry.value, allowed), entry.first_after);
          if (core_rise_cycle < core_fall_cycle && entry.last_cycle >= core_fall_cycle) begin
            if (held_first < 0)
              held_first = entry.last_cycle - core_fall_cycle;
            held_last = entry.last_cycle - core_fall_cycle;
            held_value = entry.value;
            held_count++;
          end
        end
      end
      default:
        fail($sformatf("no check for a read of %02h", entry.address));
    endcase
  endtask

  // PIXEL INPUT
  // Frames of 64 x 8 pixels one after another, or a single beat outside a frame. A beat is driven
  // at the falling edge and taken at the next rising edge when pix_ready is 1. A frame once started
  // is sent to its end unless a core reset cuts it.
  bit frames_on = 1'b0;
  bit lone_beat = 1'b0;
  bit offered = 1'b0;
  bit taken = 1'b0;
  int beat_column = 0;
  int beat_line = 0;
  int frames_in = 0;
  int beats_in = 0;

  always @(negedge core_clk) begin
    logic [7:0] base;
    if (taken) begin
      beats_in++;
      offered = 1'b0;
      lone_beat = 1'b0;
      if (beat_column == LINE_BEATS - 1) begin
        beat_column = 0;
        if (beat_line == FRAME_LINES - 1) begin
          beat_line = 0;
          frames_in++;
        end else
          beat_line++;
      end else
        beat_column++;
    end

    base = 8'(beat_line * 29 + beat_column * 4 + frames_in * 7);
    if (!core_rst_n && (pix_ready !== 1'b0 || ch_valid !== 1'b0))
      fail($sformatf("in core reset pix_ready is %b and ch_valid is %b", pix_ready, ch_valid));
    if (!offered && (frames_on || beat_column != 0 || beat_line != 0)) begin
      offered = 1'b1;
      pix_data <= {base + 8'd60, base + 8'd40, base + 8'd20, base};
      pix_sof <= beat_column == 0 && beat_line == 0;
      pix_eol <= beat_column == LINE_BEATS - 1;
      pix_eof <= beat_column == LINE_BEATS - 1 && beat_line == FRAME_LINES - 1;
      pix_stream <= frames_in[0];
    end else if (!offered && lone_beat) begin
      offered = 1'b1;
      pix_data <= 32'h0102_0304;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
      pix_eof <= 1'b0;
    end
    pix_valid <= offered;
    taken = offered && pix_ready === 1'b1 && core_rst_n;
  end

  // A core reset loses the frame in progress. The input offers the next frame's first beat
  // until stop_input.
  always @(negedge core_rst_n) begin
    beat_column = 0;
    beat_line = 0;
    offered = 1'b0;
    taken = 1'b0;
  end

  task automatic stop_input();
    frames_on = 1'b0;
    lone_beat = 1'b0;
    offered = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic finish_frame();
    frames_on = 1'b0;
    while (offered || beat_column != 0 || beat_line != 0)
      @(negedge core_clk);
  endtask

  // CHANNEL OUTPUT
  int locations_out = 0;
  int frame_locations = 0;

  always @(negedge core_clk)
    if (core_rst_n && ch_valid === 1'b1 && ch_ready) begin
      locations_out++;
      frame_locations++;
      if (ch_eof) begin
        frames_out++;
        frame_locations = 0;
      end
    end

  always @(negedge core_rst_n)
    frame_locations = 0;

  // SEQUENCE STEPS
  task automatic set_status(input logic [7:0] value);
    status_low = value;
    status_unknown = 1'b0;
  endtask

  task automatic beat_outside_frame();
    int beats_before;
    int waited;
    beats_before = beats_in;
    waited = 0;
    status_unknown = 1'b1;
    lone_beat = 1'b1;
    while (beats_in == beats_before && waited < WAIT_LIMIT * 4) begin
      @(negedge core_clk);
      waited++;
    end
    if (beats_in == beats_before)
      fail("the beat outside a frame was never taken");
    wait_ring(2);
    set_status(status_low | 8'h20);
  endtask

  task automatic arm_commit();
    status_unknown = 1'b1;
    ring_write(COMMAND, 16'h0001);
    wait_sent();
    wait_ring(4);
    set_status(status_low | 8'h01);
  endtask

  task automatic clear_dropped();
    ring_write(DROPPED, 16'h0000);
    dropped_expected = 8'h00;
    wait_sent();
  endtask

  task automatic read_status_settled();
    wait_ring(STATUS_AGE + 2);
    queue_read(STATUS);
    wait_sent();
    wait_reads();
  endtask

  // Frames run until frame_count have left and the next one has sent some locations.
  task automatic frames_until(input int frame_count, input int locations);
    int waited = 0;
    while ((frames_out < frame_count || frame_locations < locations) && waited < WAIT_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("frames stalled with %0d frames and %0d locations out", frames_out, frame_locations));
  endtask

  // CORE RESET ALONE
  // STATUS is read back to back from before the assertion to the end of the hold, with a crossing
  // write dropped in the middle. The first packet after the release is sampled at the first ring
  // edge after the core reset synchronizer releases.
  task automatic core_reset_round(input int round, input logic [7:0] first, input bit traffic);
    start_round($sformatf("core reset %0d", round));
    clear_dropped();
    beat_outside_frame();
    arm_commit();
    read_status_settled();

    // The first frame start copies the staged table and toggles the bank.
    if (traffic) begin
      status_unknown = 1'b1;
      frames_on = 1'b1;
      frames_until(0, 1);
      wait_ring(2);
      set_status(8'h60);
      frames_until(2, 40);
    end

    // Reads and a dropped write across the assertion. Each round moves the assertion a ring cycle
    // against the reads, so that some round reads right at the 4-cycle bound.
    ring_slot();
    for (int index = 0; index < 12; index++)
      queue_read(STATUS);
    ring_packet(1'b1, GAIN + 8'd9, 16'h0123);
    for (int index = 0; index < 52; index++)
      queue_read(STATUS);
    wait_ring(4 + round % 4);
    @(posedge core_clk);
    #(CORE_PERIOD * 0.37);
    core_rst_n = 1'b0;
    if (traffic)
      $display("%s: core_rst_n falls at ring cycle %0d, %0d locations into frame %0d, input at line %0d beat %0d",
               phase, ring_cycle, frame_locations, frames_out, beat_line, beat_column);
    else
      $display("%s: core_rst_n falls at ring cycle %0d with the core idle", phase, ring_cycle);
    wait_sent();
    dropped_expected = 8'd1;
    stop_input();

    // Release, 0.5 ns after a falling ring edge, so that the synchronizer releases before the
    // rising edge that samples the first packet.
    ring_slot();
    queue_first_reads(first);
    for (int index = 0; index < 8; index++)
      queue_read(STATUS);
    @(negedge ring_clk);
    #0.5;
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    if (ring_clk !== 1'b0)
      fail("the core reset synchronizer released after the edge that samples the first packet", 1'b1);
    wait_sent();
    wait_reads();
    end_round();
  endtask

  // RING RESET ALONE
  // Frames keep running through the ring reset. A crossing write is in its handshake and a read
  // is cut short when ring_rst_n falls.
  task automatic ring_reset_round(input int round, input logic [7:0] first);
    int frames_before;
    int locations_before;
    start_round($sformatf("ring reset %0d", round));
    clear_dropped();
    beat_outside_frame();
    ring_packet(1'b1, COMMAND, 16'h0000);
    ring_packet(1'b1, COMMAND, 16'h0000);
    ring_idle(12);
    dropped_expected = 8'd1;
    queue_read(DROPPED);
    wait_sent();
    wait_reads();

    frames_on = 1'b1;
    frames_until(frames_out + 1, 30);

    ring_slot();
    ring_packet(1'b1, GAIN + 8'd17, 16'h0321);
    queue_read(ID);
    wait_ring(7);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b0;
    ring_queue.delete();
    foreach (reads[index])
      if (!reads[index].done)
        reads[index].lost = 1'b1;
    frames_before = frames_out;
    locations_before = locations_out;
    dropped_expected = 8'd0;
    $display("%s: ring_rst_n falls at ring cycle %0d, %0d locations into frame %0d", phase, ring_cycle,
             frame_locations, frames_out);
    wait_ring(40);

    // Release; the third edge after the rise samples the first packet.
    ring_slot();
    ring_rise_cycle = ring_cycle;
    ring_first_cycle = ring_cycle + 3;
    ring_rst_n = 1'b1;
    ring_idle(2);
    queue_first_reads(first);
    for (int index = 0; index < 8; index++)
      queue_read(STATUS);
    wait_sent();
    wait_reads();
    if (locations_out == locations_before)
      fail("no location left while the ring was in reset");
    $display("%s: %0d frames and %0d locations out while the ring was in reset", phase,
             frames_out - frames_before, locations_out - locations_before);
    finish_frame();
    wait_ring(80);
    end_round();
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    fail("time limit", 1'b1);
    finish_bench();
  end

  task automatic finish_bench();
    int lost;
    int done;
    lost = 0;
    done = 0;
    foreach (reads[index]) begin
      lost += reads[index].lost;
      done += reads[index].done;
    end
    $display("%0d reads checked, %0d cut by a ring reset, %0d frames in, %0d locations out", done, lost,
             frames_in, locations_out);
    if (errors == 0) begin
      $display("STATUS RESET PASS");
      $finish;
    end else begin
      $display("STATUS RESET FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int cycle = 0; cycle < HISTORY; cycle++) begin
      status_history[cycle] = 16'h0000;
      unknown_history[cycle] = 1'b1;
    end

    // Both resets from the start
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    ring_slot();
    ring_rise_cycle = ring_cycle;
    ring_first_cycle = ring_cycle + 3;
    ring_rst_n = 1'b1;
    wait_ring(8);
    set_status(8'h00);

    core_reset_round(1, STATUS, 1'b0);
    core_reset_round(2, STATUS, 1'b1);
    core_reset_round(3, ID, 1'b1);
    core_reset_round(4, DROPPED, 1'b1);
    ring_reset_round(1, STATUS);
    ring_reset_round(2, ID);
    ring_reset_round(3, DROPPED);
    finish_bench();
  end

endmodule
