// Unit testbench of the gather scheduler's issue order, with the output merge and a fixed-latency lane stand-in.
`timescale 1ns / 1ps
module scheduler_order_tb;

  localparam realtime PERIOD = 9.433;
  localparam int FRAMES = 40;
  localparam int LANE_LATENCY = 10;         // issue to lane result register, stages I1 to I10
  localparam int MIN_DOUBLE_ENDS = 5;
  localparam int REPORTED_ERRORS = 20;
  localparam longint LIMIT_CYCLES = 400000;

  int steps [8] = '{4096, 4467, 4871, 5312, 5793, 6317, 6889, 7512};

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #(PERIOD / 2.0) clock = ~clock;

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("SCHEDULER ORDER PASS");
    else begin
      $display("SCHEDULER ORDER FAIL (%0d errors)", errors);
      $error("scheduler order check failed");
    end
    $finish;
  endtask

  always @(posedge clock)
    if (cycle == LIMIT_CYCLES) begin
      fail($sformatf("watchdog, the run did not end in %0d cycles", LIMIT_CYCLES));
      finish_bench();
    end

  // SCHEDULER
  logic            row_complete = 1'b0;
  logic            row_frame_last = 1'b0;
  logic            row_frame_first = 1'b0;
  logic            row_stream = 1'b0;
  logic [9:0]      row_width = '0;
  logic [3:0]      fill_port_busy = '0;
  logic [3:0]      rows_released;
  logic            frame_start;
  logic [7:0]      service_time;
  logic            output_stalled;
  logic            output_taken;
  logic [1:0]      issue_valid;
  logic [1:0][8:0] issue_column;
  logic [1:0][1:0] issue_row_top;
  logic [1:0][3:0] issue_banks;
  logic [1:0][5:0] issue_frac_x;
  logic [1:0][5:0] issue_frac_y;
  logic [1:0][2:0] issue_scale;
  logic [1:0]      issue_table_select;
  logic [1:0][8:0] issue_out_x;
  logic [1:0][8:0] issue_out_y;
  logic [1:0]      issue_stream;
  logic [1:0]      issue_frame_end;
  logic [1:0][7:0] issue_stamp;

  gather_scheduler #(
    .LANES (2)
  ) u_dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (1'b0),
    .row_complete       (row_complete),
    .row_frame_last     (row_frame_last),
    .row_frame_first    (row_frame_first),
    .row_stream         (row_stream),
    .row_width          (row_width),
    .fill_port_busy     (fill_port_busy),
    .rows_released      (rows_released),
    .frame_start        (frame_start),
    .active_select      (1'b0),
    .service_time       (service_time),
    .output_stalled     (output_stalled),
    .output_taken       (output_taken),
    .lane0_issue_valid  (issue_valid[0]),
    .lane0_column       (issue_column[0]),
    .lane0_row_top      (issue_row_top[0]),
    .lane0_banks        (issue_banks[0]),
    .lane0_frac_x       (issue_frac_x[0]),
    .lane0_frac_y       (issue_frac_y[0]),
    .lane0_scale        (issue_scale[0]),
    .lane0_table_select (issue_table_select[0]),
    .lane0_out_x        (issue_out_x[0]),
    .lane0_out_y        (issue_out_y[0]),
    .lane0_stream       (issue_stream[0]),
    .lane0_frame_end    (issue_frame_end[0]),
    .lane0_stamp        (issue_stamp[0]),
    .lane1_issue_valid  (issue_valid[1]),
    .lane1_column       (issue_column[1]),
    .lane1_row_top      (issue_row_top[1]),
    .lane1_banks        (issue_banks[1]),
    .lane1_frac_x       (issue_frac_x[1]),
    .lane1_frac_y       (issue_frac_y[1]),
    .lane1_scale        (issue_scale[1]),
    .lane1_table_select (issue_table_select[1]),
    .lane1_out_x        (issue_out_x[1]),
    .lane1_out_y        (issue_out_y[1]),
    .lane1_stream       (issue_stream[1]),
    .lane1_frame_end    (issue_frame_end[1]),
    .lane1_stamp        (issue_stamp[1])
  );

  // LANE STAND-IN
  // Each issued footprint comes back as a result after the lanes' fixed latency, with its
  // coordinates in the data.
  logic [1:0]       lane_valid [LANE_LATENCY];
  logic [1:0][63:0] lane_data [LANE_LATENCY];
  logic [1:0][8:0]  lane_x [LANE_LATENCY];
  logic [1:0][8:0]  lane_y [LANE_LATENCY];
  logic [1:0][2:0]  lane_scale [LANE_LATENCY];
  logic [1:0]       lane_stream [LANE_LATENCY];
  logic [1:0]       lane_frame_end [LANE_LATENCY];
  logic [1:0][7:0]  lane_stamp [LANE_LATENCY];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < LANE_LATENCY; stage++)
        lane_valid[stage] <= 2'b00;
    end else begin
      lane_valid[0] <= issue_valid;
      for (int stage = 1; stage < LANE_LATENCY; stage++)
        lane_valid[stage] <= lane_valid[stage-1];
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++)
      lane_data[0][lane] <= {34'd0, issue_column[lane], issue_frac_x[lane], issue_frac_y[lane], issue_row_top[lane],
                             issue_banks[lane]};
    lane_x[0] <= issue_out_x;
    lane_y[0] <= issue_out_y;
    lane_scale[0] <= issue_scale;
    lane_stream[0] <= issue_stream;
    lane_frame_end[0] <= issue_frame_end;
    lane_stamp[0] <= issue_stamp;
    for (int stage = 1; stage < LANE_LATENCY; stage++) begin
      lane_data[stage] <= lane_data[stage-1];
      lane_x[stage] <= lane_x[stage-1];
      lane_y[stage] <= lane_y[stage-1];
      lane_scale[stage] <= lane_scale[stage-1];
      lane_stream[stage] <= lane_stream[stage-1];
      lane_frame_end[stage] <= lane_frame_end[stage-1];
      lane_stamp[stage] <= lane_stamp[stage-1];
    end
  end

  // OUTPUT MERGE
  logic        ch_valid;
  logic        ch_ready = 1'b1;
  logic [63:0] ch_data;
  logic [2:0]  ch_scale;
  logic [8:0]  ch_x;
  logic [8:0]  ch_y;
  logic        ch_stream;
  logic        ch_eof;
  logic [7:0]  frames_completed;

  output_merge #(
    .LANES (2)
  ) u_merge (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (1'b0),
    .result_valid     (lane_valid[LANE_LATENCY-1]),
    .result_data      (lane_data[LANE_LATENCY-1]),
    .result_x         (lane_x[LANE_LATENCY-1]),
    .result_y         (lane_y[LANE_LATENCY-1]),
    .result_scale     (lane_scale[LANE_LATENCY-1]),
    .result_stream    (lane_stream[LANE_LATENCY-1]),
    .result_frame_end (lane_frame_end[LANE_LATENCY-1]),
    .result_stamp     (lane_stamp[LANE_LATENCY-1]),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .ch_data          (ch_data),
    .ch_scale         (ch_scale),
    .ch_x             (ch_x),
    .ch_y             (ch_y),
    .ch_stream        (ch_stream),
    .ch_eof           (ch_eof),
    .service_time     (service_time),
    .output_stalled   (output_stalled),
    .output_taken     (output_taken),
    .frames_completed (frames_completed)
  );

  // FRAMES
  // Map widths from the 16-column minimum up, heights of one to six map rows
  int frame_width [FRAMES];
  int frame_height [FRAMES];

  typedef struct packed {
    logic [8:0] column;
    logic [1:0] row_top;
    logic [3:0] banks;
    logic [5:0] frac_x;
    logic [5:0] frac_y;
    logic [2:0] scale;
    logic [8:0] out_x;
    logic [8:0] out_y;
    logic       stream;
    logic       frame_end;
  } footprint_t;

  footprint_t expected [$];
  int         expected_row [$];             // output row serial of each expected footprint
  footprint_t issued [$];
  int         output_rows = 0;

  function automatic int grid_size(input int map_size, input int scale);
    return (map_size - 1) * 4096 / steps[scale] + 1;
  endfunction

  // Banks with a nonzero weight, where bank 2*(row bit 0) + (column bit 0) holds a sample
  function automatic logic [3:0] footprint_banks(input int column, input int row, input int frac_x,
                                                 input int frac_y);
    logic [3:0] banks;
    banks = '0;
    for (int down = 0; down < 2; down++)
      for (int across = 0; across < 2; across++)
        if ((across == 0 || frac_x != 0) && (down == 0 || frac_y != 0))
          banks[2 * ((row + down) % 2) + (column + across) % 2] = 1'b1;
    return banks;
  endfunction

  // Batch r (r >= 1) issues, by scale, the output row whose upper source row is r-1. The last
  // batch then also issues the rows whose upper source row is the frame's last.
  task automatic add_rows(input int frame, input int first_row, input int source_row);
    footprint_t location;
    int xs;
    int ys;
    for (int scale = 0; scale < 8; scale++) begin
      for (int yo = 0; yo < grid_size(frame_height[frame], scale); yo++) begin
        ys = yo * steps[scale];
        if (ys >> 12 != source_row)
          continue;
        output_rows++;
        for (int xo = 0; xo < grid_size(frame_width[frame], scale); xo++) begin
          xs = xo * steps[scale];
          location.column = 9'(xs >> 12);
          location.row_top = 2'((first_row + (ys >> 12)) % 4);
          location.frac_x = 6'((xs >> 6) & 63);
          location.frac_y = 6'((ys >> 6) & 63);
          location.banks = footprint_banks(xs >> 12, first_row + (ys >> 12), (xs >> 6) & 63, (ys >> 6) & 63);
          location.scale = 3'(scale);
          location.out_x = 9'(xo);
          location.out_y = 9'(yo);
          location.stream = 1'(frame % 2);
          location.frame_end = 1'b0;
          expected.push_back(location);
          expected_row.push_back(output_rows);
        end
      end
    end
  endtask

  task automatic add_frame(input int frame, input int first_row);
    for (int row = 1; row < frame_height[frame]; row++)
      add_rows(frame, first_row, row - 1);
    add_rows(frame, first_row, frame_height[frame] - 1);
    expected[$].frame_end = 1'b1;
  endtask

  // ROW SOURCE
  // Map rows complete in order, each only once the row four before it in the window is released.
  int released_total = 0;
  logic [3:0] released_last = 4'd0;

  always @(posedge clock) begin
    if (reset_n) begin
      released_total += int'(4'(rows_released - released_last));
      released_last = rows_released;
    end
  end

  // Inputs change at the falling edge, so that every simulator samples them settled.
  task automatic send_rows();
    int global_row;
    global_row = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int row = 0; row < frame_height[frame]; row++) begin
        while (released_total < global_row - 3)
          @(negedge clock);
        repeat ($urandom_range(0, 6 * frame_width[frame])) @(negedge clock);
        row_complete = 1'b1;
        row_frame_first = row == 0;
        row_frame_last = row == frame_height[frame] - 1;
        row_stream = 1'(frame % 2);
        row_width = 10'(frame_width[frame]);
        @(negedge clock);
        row_complete = 1'b0;
        global_row++;
      end
    end
  endtask

  // FILL WRITES
  // In most output rows the fill write of each cycle goes to a bank that lane 1's footprint reads,
  // so lane 1 yields and lane 0 issues alone, which keeps the issue lead where the last idle cycles
  // left it. Lane 1 is let through for one cycle where lane 0 holds the sixth footprint from the end
  // of its row. Its issue leaves two places in the queue, so the row's last two footprints are
  // pushed together.
  function automatic logic [3:0] lowest_bank(input logic [3:0] banks);
    for (int bank = 0; bank < 4; bank++)
      if (banks[bank])
        return 4'(1 << bank);
    return 4'd0;
  endfunction

  function automatic bit row_end_ahead(input int index);
    if (index + 6 > expected.size())
      return 1'b0;
    if (expected_row[index] != expected_row[index + 5])
      return 1'b0;
    return index + 6 == expected.size() || expected_row[index + 6] != expected_row[index + 5];
  endfunction

  function automatic bit refused_row(input int index);
    return index < expected.size() && expected_row[index] % 4 != 0;
  endfunction

  // OUTPUT READY
  // Short output stalls now and then
  int stall_left = 0;

  always @(posedge clock) begin
    if (stall_left > 0)
      stall_left--;
    else if ($urandom_range(0, 299) == 0)
      stall_left = $urandom_range(1, 30);
    ch_ready <= stall_left == 0;
  end

  // CHECKS
  int double_ends = 0;
  int row_ends = 0;
  int checked = 0;
  int delivered = 0;
  footprint_t got;
  footprint_t want;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (reset_n) begin
      if (u_dut.row_ends && u_dut.push_count != 2'd0) begin
        row_ends++;
        if (u_dut.push_count == 2'd2)
          double_ends++;
      end

      // Lane 0 takes the next footprint in order, and lane 1 the one after it.
      for (int lane = 0; lane < 2; lane++) begin
        if (issue_valid[lane]) begin
          got = '{column: issue_column[lane], row_top: issue_row_top[lane], banks: issue_banks[lane],
                  frac_x: issue_frac_x[lane], frac_y: issue_frac_y[lane], scale: issue_scale[lane],
                  out_x: issue_out_x[lane], out_y: issue_out_y[lane], stream: issue_stream[lane],
                  frame_end: issue_frame_end[lane]};
          if (checked >= expected.size())
            fail($sformatf("lane %0d issues beyond the expected footprints: scale %0d x %0d y %0d", lane,
                           got.scale, got.out_x, got.out_y));
          else begin
            want = expected[checked];
            if (got !== want)
              fail($sformatf("footprint %0d on lane %0d: scale %0d x %0d y %0d column %0d fx %0d fy %0d top %0d banks %b end %b, expected scale %0d x %0d y %0d column %0d fx %0d fy %0d top %0d banks %b end %b",
                             checked, lane, got.scale, got.out_x, got.out_y, got.column, got.frac_x, got.frac_y,
                             got.row_top, got.banks, got.frame_end, want.scale, want.out_x, want.out_y, want.column,
                             want.frac_x, want.frac_y, want.row_top, want.banks, want.frame_end));
            issued.push_back(got);
          end
          checked++;
        end
      end

      // Fill write for the next cycle, against the footprint that lane 1 will then hold
      if (refused_row(checked + 1) && !row_end_ahead(checked))
        fill_port_busy <= lowest_bank(expected[checked + 1].banks);
      else
        fill_port_busy <= 4'd0;

      // The merge delivers in issue order
      if (ch_valid && ch_ready) begin
        if (issued.size() == 0)
          fail("location out of the merge that was never issued");
        else begin
          want = issued.pop_front();
          if (ch_x !== want.out_x || ch_y !== want.out_y || ch_scale !== want.scale || ch_eof !== want.frame_end)
            fail($sformatf("merge gives scale %0d x %0d y %0d eof %b, expected scale %0d x %0d y %0d eof %b",
                           ch_scale, ch_x, ch_y, ch_eof, want.scale, want.out_x, want.out_y, want.frame_end));
        end
        delivered++;
      end
    end
  end

  initial begin
    int first_row;
    first_row = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_width[frame] = $urandom_range(16, 40);
      frame_height[frame] = $urandom_range(1, 6);
      add_frame(frame, first_row);
      first_row += frame_height[frame];
    end

    repeat (4) @(posedge clock);
    #(PERIOD * 0.3);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    send_rows();
    while (delivered < expected.size() && errors < REPORTED_ERRORS)
      @(posedge clock);
    repeat (20) @(posedge clock);

    $display("%0d of %0d footprints issued and %0d delivered; %0d row ends, %0d on a double push", checked,
             expected.size(), delivered, row_ends, double_ends);
    if (delivered != expected.size() || checked != expected.size())
      fail("not every footprint was issued and delivered");
    if (double_ends < MIN_DOUBLE_ENDS)
      fail($sformatf("only %0d rows ended on a double push, fewer than %0d", double_ends, MIN_DOUBLE_ENDS));
    finish_bench();
  end

endmodule
