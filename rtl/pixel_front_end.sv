// Pixel input, frame rules, Sobel channels and horizontal 4:1 sums.
module pixel_front_end (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // PIXEL INPUT
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic        pix_stream,

  // LINE BUFFER
  output logic        lb_valid,
  output logic [8:0]  lb_column,
  output logic [31:0] lb_pixels,
  output logic        lb_line_end,
  output logic        lb_replicate,
  input  logic        lb_out_valid,
  input  logic [8:0]  lb_out_column,
  input  logic [31:0] lb_out_pixels,
  input  logic [31:0] lb_out_above1,
  input  logic [31:0] lb_out_above2,

  // COLUMNS TO VERTICAL AGGREGATE
  output logic        column_valid,
  output logic [8:0]  column_index,
  output logic [79:0] column_sums,
  output logic [1:0]  column_sub_row,
  output logic        column_last,
  output logic        column_frame_last,    // valid with sub-row 3
  output logic        column_frame_first,
  output logic        column_stream,
  output logic [9:0]  column_width,

  // FILL ADMISSION
  input  logic [3:0]  rows_released,

  // STATUS
  input  logic        clear_status,
  output logic        short_line,
  output logic        long_line,
  output logic        sof_in_frame,
  output logic        missing_eof,
  output logic        beat_outside_frame
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_LINE,
    LINE,
    DROP,
    PAD,
    FLUSH,
    DRAIN
  } frame_state_t;

  typedef struct packed {
    logic [1:0] sub_row;
    logic       block_first;
    logic       block_last;
    logic       line_end;
  } column_tag_t;

  typedef struct packed {
    logic        centre_valid;
    logic        top_clamp;
    column_tag_t column;
  } beat_tag_t;

  // INPUT SLICE
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_eof;
  logic        beat_stream;
  logic        beat_taken;

  pixel_input_slice u_slice (
    .clock       (clock),
    .reset_n     (reset_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .pix_eof     (pix_eof),
    .pix_stream  (pix_stream),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_sof    (beat_sof),
    .beat_eol    (beat_eol),
    .beat_eof    (beat_eof),
    .beat_stream (beat_stream),
    .beat_taken  (beat_taken)
  );

  // FRAME STATE
  frame_state_t state;
  logic [8:0]   column;
  logic [11:0]  line;
  logic [8:0]   last_column;
  logic         frame_ending;
  logic         stream;
  logic [3:0]   fill_count;

  frame_state_t state_next;
  logic [8:0]   column_next;
  logic [11:0]  line_next;
  logic [8:0]   last_column_next;
  logic         frame_ending_next;

  logic         fill_line;
  logic [3:0]   rows_ahead;
  logic         start_blocked;
  logic         at_last_column;
  logic         beat_ends_line;
  logic         frame_start;
  logic         first_line_beat;
  logic         emit;
  logic         line_end;
  logic         frame_ends;
  logic         drain;
  logic         set_short;
  logic         set_long;
  logic         set_sof;
  logic         set_missing;
  logic         set_outside;

  // The fill line of global row G (frame line 4R+4 or the last flush line)
  // waits until row G-4 has been released by the scheduler.
  assign fill_line = (line[1:0] == 2'd0) & (line[11:2] != 10'd0);
  assign rows_ahead = fill_count - rows_released;
  assign start_blocked = (column == 9'd0) & fill_line & (rows_ahead >= 4'd4);

  assign at_last_column = column == last_column;
  assign beat_ends_line = beat_eol | beat_eof;

  always_comb begin
    state_next = state;
    column_next = column;
    line_next = line;
    last_column_next = last_column;
    frame_ending_next = frame_ending;
    beat_taken = 1'b0;
    frame_start = 1'b0;
    first_line_beat = 1'b0;
    emit = 1'b0;
    line_end = 1'b0;
    frame_ends = 1'b0;
    drain = 1'b0;
    set_short = 1'b0;
    set_long = 1'b0;
    set_sof = 1'b0;
    set_missing = 1'b0;
    set_outside = 1'b0;

    // BEAT SOURCE
    case (state)
      IDLE: begin
        beat_taken = beat_valid;
        frame_start = beat_valid & beat_sof;
        first_line_beat = frame_start;
        set_outside = beat_valid & ~beat_sof;
      end
      FIRST_LINE: begin
        beat_taken = beat_valid;
        first_line_beat = beat_valid;
        set_sof = beat_valid & beat_sof;
      end
      LINE: begin
        beat_taken = beat_valid & ~start_blocked;
        emit = beat_taken;
        set_sof = beat_taken & beat_sof;
        if (beat_taken) begin
          if (beat_ends_line & ~at_last_column) begin
            set_short = 1'b1;
            frame_ending_next = beat_eof;
            column_next = column + 9'd1;
            state_next = PAD;
          end else if (beat_ends_line | at_last_column) begin
            line_end = 1'b1;
            frame_ends = beat_eof;
          end else begin
            column_next = column + 9'd1;
          end
        end
      end
      DROP: begin
        beat_taken = beat_valid;
        set_sof = beat_valid & beat_sof;
        if (beat_valid & beat_ends_line) begin
          state_next = beat_eof ? FLUSH : LINE;
        end
      end
      PAD: begin
        emit = 1'b1;
        if (at_last_column) begin
          line_end = 1'b1;
          frame_ends = frame_ending;
        end else begin
          column_next = column + 9'd1;
        end
      end
      FLUSH: begin
        emit = ~start_blocked;
        if (emit & at_last_column) begin
          line_end = 1'b1;
        end else if (emit) begin
          column_next = column + 9'd1;
        end
      end
      DRAIN: begin
        drain = 1'b1;
        beat_taken = beat_valid;
        frame_start = beat_valid & beat_sof;
        first_line_beat = frame_start;
        set_outside = beat_valid & ~beat_sof;
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // FIRST LINE
    // The first line sets the width. It is cut at 512 beats, and a line shorter
    // than 16 beats is padded to 16 with zero pixels.
    if (first_line_beat) begin
      emit = 1'b1;
      state_next = FIRST_LINE;
      if (beat_ends_line & (column < 9'd15)) begin
        set_short = 1'b1;
        last_column_next = 9'd15;
        frame_ending_next = beat_eof;
        column_next = column + 9'd1;
        state_next = PAD;
      end else if (beat_ends_line | (column == 9'd511)) begin
        last_column_next = column;
        line_end = 1'b1;
        frame_ends = beat_eof;
      end else begin
        column_next = column + 9'd1;
      end
    end

    // LINE END
    // A line cut at its width counts as long even when it is the 2048th line,
    // whose end also ends the frame.
    if (line_end) begin
      column_next = 9'd0;
      line_next = line + 12'd1;
      frame_ending_next = 1'b0;
      set_long = beat_taken & ~beat_ends_line;
      if ((state == FLUSH) & (line[1:0] == 2'd0)) begin
        line_next = 12'd0;
        state_next = DRAIN;
      end else if (state == FLUSH) begin
        state_next = FLUSH;
      end else if (frame_ends) begin
        state_next = FLUSH;
      end else if (line == 12'd2047) begin
        set_missing = 1'b1;
        state_next = FLUSH;
      end else if (set_long) begin
        state_next = DROP;
      end else begin
        state_next = LINE;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      column <= 9'd0;
      line <= 12'd0;
      last_column <= 9'd15;
      frame_ending <= 1'b0;
      fill_count <= 4'd0;
    end else begin
      state <= state_next;
      column <= column_next;
      line <= line_next;
      last_column <= last_column_next;
      frame_ending <= frame_ending_next;
      if (emit & fill_line & (column == 9'd0)) begin
        fill_count <= fill_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (frame_start) begin
      stream <= beat_stream;
    end
  end

  // STATUS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      short_line <= 1'b0;
      long_line <= 1'b0;
      sof_in_frame <= 1'b0;
      missing_eof <= 1'b0;
      beat_outside_frame <= 1'b0;
    end else begin
      short_line <= set_short | (short_line & ~clear_status);
      long_line <= set_long | (long_line & ~clear_status);
      sof_in_frame <= set_sof | (sof_in_frame & ~clear_status);
      missing_eof <= set_missing | (missing_eof & ~clear_status);
      beat_outside_frame <= set_outside | (beat_outside_frame & ~clear_status);
    end
  end

  // LINE BUFFER BEAT
  logic       beat_centre_valid;
  logic       beat_top_clamp;
  logic [1:0] beat_sub_row;
  logic       beat_block_first;
  logic       drain_beat;
  logic       column_clock_enable;
  logic       column_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lb_valid <= 1'b0;
      drain_beat <= 1'b0;
    end else begin
      lb_valid <= emit;
      drain_beat <= drain;
    end
  end

  always_ff @(posedge clock) begin
    lb_column <= column;
    lb_pixels <= beat_taken ? beat_data : 32'd0;
    lb_line_end <= line_end;
    lb_replicate <= state == FLUSH;
    beat_centre_valid <= line != 12'd0;
    beat_top_clamp <= line == 12'd1;
    beat_sub_row <= line[1:0] - 2'd1;
    beat_block_first <= line <= 12'd4;
  end

  // Frame width and stream are taken once a frame's second line starts. The
  // previous frame's last column has left the pipeline by then, because the
  // first line holds at least 16 beats. Their gate opens for the whole second line, because emit
  // comes out of the frame state logic too deep to drive a gate enable.
  assign column_clock_enable = line == 12'd1;

  clock_gate u_column_gate (
    .clock       (clock),
    .enable      (column_clock_enable),
    .test_enable (test_enable),
    .gated_clock (column_clock)
  );

  always_ff @(posedge column_clock) begin
    if (emit & (line == 12'd1) & (column == 9'd0)) begin
      column_stream <= stream;
      column_width <= {1'b0, last_column} + 10'd1;
    end
  end

  // TAGS ALIGNED WITH THE LINE BUFFER
  beat_tag_t read_tag_delay [3];
  logic [2:0] drain_delay;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_delay <= 3'b000;
    end else begin
      drain_delay <= {drain_delay[1:0], drain_beat};
    end
  end

  always_ff @(posedge clock) begin
    read_tag_delay[0] <= {beat_centre_valid, beat_top_clamp, beat_sub_row, beat_block_first, lb_replicate, lb_line_end};
    read_tag_delay[1] <= read_tag_delay[0];
    read_tag_delay[2] <= read_tag_delay[1];
  end

  // COLUMN WINDOW
  // Column j is computed when column j+1 or the next line arrives, since its
  // last pixel needs the first pixel to its right. A drain slot after the last
  // flush line pushes out the final column, alone or beside the first beat of
  // the next frame.
  beat_tag_t   read_tag;
  logic        advance;
  logic [31:0] new_top;
  logic [31:0] new_middle;
  logic [31:0] new_bottom;

  logic        held_pending;
  logic [31:0] held_top;
  logic [31:0] held_middle;
  logic [31:0] held_bottom;
  logic [7:0]  left_top;
  logic [7:0]  left_middle;
  logic [7:0]  left_bottom;
  logic [8:0]  held_column;
  logic        held_centre_valid;
  column_tag_t held_tag;

  logic        left_edge;
  logic        right_edge;
  logic        held_clock;
  logic        window_clock;

  assign read_tag = read_tag_delay[2];
  assign advance = lb_out_valid | drain_delay[2];
  assign new_top = read_tag.top_clamp ? lb_out_above1 : lb_out_above2;
  assign new_middle = lb_out_above1;
  assign new_bottom = lb_out_pixels;
  assign left_edge = held_column == 9'd0;
  assign right_edge = held_tag.line_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_pending <= 1'b0;
    end else if (advance) begin
      held_pending <= lb_out_valid;
    end
  end

  // The held column loads on each line-buffer beat and the window on each advance, about 62% of
  // the cycles at full input rate, behind a gate each.
  clock_gate u_held_gate (
    .clock       (clock),
    .enable      (lb_out_valid),
    .test_enable (test_enable),
    .gated_clock (held_clock)
  );

  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clock (window_clock)
  );

  always_ff @(posedge held_clock) begin
    held_top <= new_top;
    held_middle <= new_middle;
    held_bottom <= new_bottom;
    left_top <= held_top[31:24];
    left_middle <= held_middle[31:24];
    left_bottom <= held_bottom[31:24];
    held_column <= lb_out_column;
    held_centre_valid <= read_tag.centre_valid;
    held_tag <= read_tag.column;
  end

  logic        window_valid;
  logic [47:0] window_top;
  logic [47:0] window_middle;
  logic [47:0] window_bottom;
  logic [8:0]  window_column;
  column_tag_t window_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= advance & held_pending & held_centre_valid;
    end
  end

  always_ff @(posedge window_clock) begin
    window_top[7:0] <= left_edge ? held_top[7:0] : left_top;
    window_middle[7:0] <= left_edge ? held_middle[7:0] : left_middle;
    window_bottom[7:0] <= left_edge ? held_bottom[7:0] : left_bottom;
    window_top[39:8] <= held_top;
    window_middle[39:8] <= held_middle;
    window_bottom[39:8] <= held_bottom;
    window_top[47:40] <= right_edge ? held_top[31:24] : new_top[7:0];
    window_middle[47:40] <= right_edge ? held_middle[31:24] : new_middle[7:0];
    window_bottom[47:40] <= right_edge ? held_bottom[31:24] : new_bottom[7:0];
    window_column <= held_column;
    window_tag <= held_tag;
  end

  // SOBEL SUMS
  // Columns x-1 and x+1 of neighbouring pixels coincide, so six vertical sums
  // of the window serve all four pixels.
  logic        sums_valid;
  logic [9:0]  vertical_sum [6];
  logic [9:0]  top_sum [4];
  logic [9:0]  bottom_sum [4];
  logic [9:0]  luma_sum;
  logic [8:0]  sums_column;
  column_tag_t sums_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= window_valid;
    end
  end

  always_ff @(posedge clock) begin
    sums_column <= window_column;
    sums_tag <= window_tag;
    for (int place = 0; place < 6; place++) begin
      vertical_sum[place] <= 10'(window_top[8*place +: 8]) + 10'({window_middle[8*place +: 8], 1'b0})
                           + 10'(window_bottom[8*place +: 8]);
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      top_sum[pixel] <= 10'(window_top[8*pixel +: 8]) + 10'({window_top[8*pixel+8 +: 8], 1'b0})
                      + 10'(window_top[8*pixel+16 +: 8]);
      bottom_sum[pixel] <= 10'(window_bottom[8*pixel +: 8]) + 10'({window_bottom[8*pixel+8 +: 8], 1'b0})
                         + 10'(window_bottom[8*pixel+16 +: 8]);
    end
    luma_sum <= 10'(window_middle[15:8]) + 10'(window_middle[23:16])
              + 10'(window_middle[31:24]) + 10'(window_middle[39:32]);
  end

  // GRADIENTS
  localparam int GRADIENT_LATENCY = 7;

  logic [7:0] magnitude [4];
  logic [2:0] orientation [4];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    pixel_gradient u_gradient (
      .clock       (clock),
      .left_sum    (vertical_sum[pixel]),
      .right_sum   (vertical_sum[pixel+2]),
      .top_sum     (top_sum[pixel]),
      .bottom_sum  (bottom_sum[pixel]),
      .magnitude   (magnitude[pixel]),
      .orientation (orientation[pixel])
    );
  end

  // TAGS ALIGNED WITH THE GRADIENTS
  logic [GRADIENT_LATENCY-1:0] valid_delay;
  logic [9:0]  luma_delay [GRADIENT_LATENCY];
  logic [8:0]  column_delay [GRADIENT_LATENCY];
  column_tag_t column_tag_delay [GRADIENT_LATENCY];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[GRADIENT_LATENCY-2:0], sums_valid};
    end
  end

  always_ff @(posedge clock) begin
    luma_delay[0] <= luma_sum;
    column_delay[0] <= sums_column;
    column_tag_delay[0] <= sums_tag;
    for (int stage = 1; stage < GRADIENT_LATENCY; stage++) begin
      luma_delay[stage] <= luma_delay[stage-1];
      column_delay[stage] <= column_delay[stage-1];
      column_tag_delay[stage] <= column_tag_delay[stage-1];
    end
  end

  // HORIZONTAL SUMS
  function automatic logic [9:0] bin_sum(input logic [2:0] bin);
    bin_sum = 10'd0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (orientation[pixel] == bin) begin
        bin_sum = bin_sum + 10'(magnitude[pixel]);
      end
    end
  endfunction

  column_tag_t column_tag;

  assign column_tag = column_tag_delay[GRADIENT_LATENCY-1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= valid_delay[GRADIENT_LATENCY-1];
    end
  end

  always_ff @(posedge clock) begin
    column_index <= column_delay[GRADIENT_LATENCY-1];
    column_sub_row <= column_tag.sub_row;
    column_last <= column_tag.line_end;
    column_frame_last <= column_tag.block_last;
    column_frame_first <= column_tag.block_first;
    column_sums[9:0] <= luma_delay[GRADIENT_LATENCY-1];
    column_sums[19:10] <= 10'(magnitude[0]) + 10'(magnitude[1]) + 10'(magnitude[2]) + 10'(magnitude[3]);
    for (int bin = 0; bin < 6; bin++) begin
      column_sums[10*bin+20 +: 10] <= bin_sum(3'(bin));
    end
  end

  // CHECKS
  column_gate_open : assert property (@(posedge clock) disable iff (!reset_n)
    emit & (line == 12'd1) & (column == 9'd0) |-> column_clock_enable);

endmodule
