// Unit testbench of the front end's frame width and stream tags on the column output.
`timescale 1ns / 1ps
module front_end_tags_tb;

  localparam realtime PERIOD = 9.433;
  localparam int FRAMES = 8;
  localparam int REPORTED_ERRORS = 20;
  localparam longint LIMIT_CYCLES = 100000;

  // Frames: beats of the first line, beats of the other lines, lines, stream, and idle cycles
  // before the second line. A first line under 16 beats is padded to 16 and one over 512 is cut,
  // which leaves the second line to start in the dropped tail.
  int first_beats [FRAMES]  = '{64, 20, 5,  515, 33, 16, 40, 512};
  int line_beats [FRAMES]   = '{64, 20, 16, 512, 33, 16, 40, 512};
  int lines [FRAMES]        = '{8,  5,  4,  4,   9,  1,  6,  4};
  int streams [FRAMES]      = '{0,  1,  0,  1,   1,  0,  1,  0};
  int second_gap [FRAMES]   = '{0,  7,  0,  0,   3,  0,  0,  12};

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [31:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        pix_stream = 1'b0;

  logic        lb_valid;
  logic [8:0]  lb_column;
  logic [31:0] lb_pixels;
  logic        lb_line_end;
  logic        lb_replicate;
  logic        lb_out_valid;
  logic [8:0]  lb_out_column;
  logic [31:0] lb_out_pixels;
  logic [31:0] lb_out_above1;
  logic [31:0] lb_out_above2;

  logic        column_valid;
  logic [8:0]  column_index;
  logic [79:0] column_sums;
  logic [1:0]  column_sub_row;
  logic        column_last;
  logic        column_frame_last;
  logic        column_frame_first;
  logic        column_stream;
  logic [9:0]  column_width;

  logic [3:0]  rows_released = 4'd0;
  logic        short_line;
  logic        long_line;
  logic        sof_in_frame;
  logic        missing_eof;
  logic        beat_outside_frame;

  pixel_front_end u_dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (1'b0),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .pix_sof            (pix_sof),
    .pix_eol            (pix_eol),
    .pix_eof            (pix_eof),
    .pix_stream         (pix_stream),
    .lb_valid           (lb_valid),
    .lb_column          (lb_column),
    .lb_pixels          (lb_pixels),
    .lb_line_end        (lb_line_end),
    .lb_replicate       (lb_replicate),
    .lb_out_valid       (lb_out_valid),
    .lb_out_column      (lb_out_column),
    .lb_out_pixels      (lb_out_pixels),
    .lb_out_above1      (lb_out_above1),
    .lb_out_above2      (lb_out_above2),
    .column_valid       (column_valid),
    .column_index       (column_index),
    .column_sums        (column_sums),
    .column_sub_row     (column_sub_row),
    .column_last        (column_last),
    .column_frame_last  (column_frame_last),
    .column_frame_first (column_frame_first),
    .column_stream      (column_stream),
    .column_width       (column_width),
    .rows_released      (rows_released),
    .clear_status       (1'b1),
    .short_line         (short_line),
    .long_line          (long_line),
    .sof_in_frame       (sof_in_frame),
    .missing_eof        (missing_eof),
    .beat_outside_frame (beat_outside_frame)
  );

  line_buffer u_line_buffer (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_enable   (1'b0),
    .lb_valid      (lb_valid),
    .lb_column     (lb_column),
    .lb_pixels     (lb_pixels),
    .lb_line_end   (lb_line_end),
    .lb_replicate  (lb_replicate),
    .lb_out_valid  (lb_out_valid),
    .lb_out_column (lb_out_column),
    .lb_out_pixels (lb_out_pixels),
    .lb_out_above1 (lb_out_above1),
    .lb_out_above2 (lb_out_above2)
  );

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
      $display("FRONT END TAGS PASS");
    else begin
      $display("FRONT END TAGS FAIL (%0d errors)", errors);
      $error("front end tag check failed");
    end
    $finish;
  endtask

  always @(posedge clock)
    if (cycle == LIMIT_CYCLES) begin
      fail($sformatf("watchdog, the run did not end in %0d cycles", LIMIT_CYCLES));
      finish_bench();
    end

  function automatic int frame_width(input int frame);
    if (first_beats[frame] < 16)
      return 16;
    if (first_beats[frame] > 512)
      return 512;
    return first_beats[frame];
  endfunction

  // Padded to a whole block row, so a frame gives 4*ceil(lines/4) rows of columns
  function automatic int frame_columns(input int frame);
    return 4 * ((lines[frame] + 3) / 4) * frame_width(frame);
  endfunction

  // LINE-BUFFER BEATS
  // Lines are counted at the line-buffer port. A frame's last flush line is the one that ends on a
  // multiple of four, and the next beat starts a new frame.
  int  lb_frame = 0;
  int  lb_line = 0;
  int  tags_frame = -1;                     // frame whose tags the column output shows
  int  tag_changes = 0;

  // The tags take a frame's width and stream with the first line-buffer beat of its second line,
  // and hold them until that beat of the next frame, as their load enable did before the gate.
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (reset_n && lb_valid && lb_line == 1 && lb_column == 9'd0) begin
      tags_frame = lb_frame;
      tag_changes++;
    end
    if (reset_n && tags_frame >= 0) begin
      if (column_width !== 10'(frame_width(tags_frame)) || column_stream !== 1'(streams[tags_frame]))
        fail($sformatf("column tags show width %0d stream %b, expected %0d and %0d from frame %0d (line-buffer frame %0d line %0d)",
                       column_width, column_stream, frame_width(tags_frame), streams[tags_frame], tags_frame,
                       lb_frame, lb_line));
    end

    // Every row is released as soon as its fill line starts, so no fill line waits.
    if (reset_n && lb_valid && lb_column == 9'd0 && lb_line % 4 == 0 && lb_line != 0)
      rows_released <= rows_released + 4'd1;

    if (reset_n && lb_valid && lb_line_end) begin
      if (lb_replicate && lb_line % 4 == 0) begin
        lb_frame++;
        lb_line = 0;
      end else
        lb_line++;
    end
  end

  // COLUMN OUTPUT
  // Every valid column carries the width and stream of its own frame.
  int column_frame = 0;
  int columns_seen = 0;
  int columns_checked = 0;

  always @(posedge clock) begin
    if (reset_n && column_valid) begin
      if (column_frame >= FRAMES)
        fail("column beyond the last frame");
      else begin
        columns_checked++;
        if (column_width !== 10'(frame_width(column_frame)) || column_stream !== 1'(streams[column_frame]))
          fail($sformatf("frame %0d column %0d carries width %0d stream %b, expected %0d and %0d", column_frame,
                         columns_seen, column_width, column_stream, frame_width(column_frame), streams[column_frame]));
        columns_seen++;
        if (columns_seen == frame_columns(column_frame)) begin
          column_frame++;
          columns_seen = 0;
        end
      end
    end
  end

  // PIXEL INPUT
  // Inputs change at the falling edge, so that every simulator samples them settled. A beat is
  // taken at the rising edge after a falling edge that saw pix_ready at 1.
  task automatic send_beat(input bit sof, input bit eol, input bit eof, input int stream);
    bit taken;
    pix_valid = 1'b1;
    pix_data = $urandom;
    pix_sof = sof;
    pix_eol = eol;
    pix_eof = eof;
    pix_stream = 1'(stream);
    do begin
      taken = pix_ready;
      @(negedge clock);
    end while (!taken);
    pix_valid = 1'b0;
  endtask

  task automatic send_frame(input int frame);
    int beats;
    for (int line = 0; line < lines[frame]; line++) begin
      beats = line == 0 ? first_beats[frame] : line_beats[frame];
      if (line == 1)
        repeat (second_gap[frame]) @(negedge clock);
      for (int beat = 0; beat < beats; beat++)
        send_beat(line == 0 && beat == 0, beat == beats - 1, line == lines[frame] - 1 && beat == beats - 1,
                  streams[frame]);
    end
  endtask

  initial begin
    repeat (4) @(posedge clock);
    #(PERIOD * 0.3);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);

    // Frames back to back, so that a frame's last columns leave while the next one starts
    for (int frame = 0; frame < FRAMES; frame++)
      send_frame(frame);
    while (column_frame < FRAMES)
      @(posedge clock);
    repeat (20) @(posedge clock);

    $display("%0d columns of %0d frames checked, %0d tag loads", columns_checked, column_frame, tag_changes);
    if (tag_changes != FRAMES)
      fail($sformatf("%0d tag loads for %0d frames", tag_changes, FRAMES));
    finish_bench();
  end

endmodule
