// Steps the eight output scales over the tile window and issues footprints to the lanes.
module gather_scheduler #(
  parameter int LANES = 2
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       test_enable,

  input  logic       row_complete,
  input  logic       row_frame_last,
  input  logic       row_frame_first,
  input  logic       row_stream,
  input  logic [9:0] row_width,
  input  logic [3:0] fill_port_busy,
  output logic [3:0] rows_released,

  output logic       frame_start,
  input  logic       active_select,

  input  logic [7:0] service_time,
  input  logic       output_stalled,
  input  logic       output_taken,

  output logic       lane0_issue_valid,
  output logic [8:0] lane0_column,
  output logic [1:0] lane0_row_top,
  output logic [3:0] lane0_banks,
  output logic [5:0] lane0_frac_x,
  output logic [5:0] lane0_frac_y,
  output logic [2:0] lane0_scale,
  output logic       lane0_table_select,
  output logic [8:0] lane0_out_x,
  output logic [8:0] lane0_out_y,
  output logic       lane0_stream,
  output logic       lane0_frame_end,
  output logic [7:0] lane0_stamp,

  output logic       lane1_issue_valid,
  output logic [8:0] lane1_column,
  output logic [1:0] lane1_row_top,
  output logic [3:0] lane1_banks,
  output logic [5:0] lane1_frac_x,
  output logic [5:0] lane1_frac_y,
  output logic [2:0] lane1_scale,
  output logic       lane1_table_select,
  output logic [8:0] lane1_out_x,
  output logic [8:0] lane1_out_y,
  output logic       lane1_stream,
  output logic       lane1_frame_end,
  output logic [7:0] lane1_stamp
);

  typedef enum logic [2:0] {
    WAIT_ROW,
    FRAME_START,
    FIND_SCALES,
    START_ROW,
    STEP_ROW
  } phase_t;

  typedef struct packed {
    logic       frame_first;
    logic       frame_last;
    logic       stream;
    logic [9:0] width;
  } row_t;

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
    logic [1:0] release_rows;
  } footprint_t;

  // SCALE STEPS
  function automatic logic [12:0] step_of(input logic [2:0] scale);
    case (scale)
      3'd0:    step_of = 13'd4096;
      3'd1:    step_of = 13'd4467;
      3'd2:    step_of = 13'd4871;
      3'd3:    step_of = 13'd5312;
      3'd4:    step_of = 13'd5793;
      3'd5:    step_of = 13'd6317;
      3'd6:    step_of = 13'd6889;
      default: step_of = 13'd7512;
    endcase
  endfunction

  function automatic logic [14:0] triple_step_of(input logic [2:0] scale);
    case (scale)
      3'd0:    triple_step_of = 15'd12288;
      3'd1:    triple_step_of = 15'd13401;
      3'd2:    triple_step_of = 15'd14613;
      3'd3:    triple_step_of = 15'd15936;
      3'd4:    triple_step_of = 15'd17379;
      3'd5:    triple_step_of = 15'd18951;
      3'd6:    triple_step_of = 15'd20667;
      default: triple_step_of = 15'd22536;
    endcase
  endfunction

  function automatic logic [2:0] lowest_scale(input logic [7:0] mask);
    lowest_scale = 3'd0;
    for (int scale = 7; scale >= 0; scale--) begin
      if (mask[scale]) begin
        lowest_scale = 3'(scale);
      end
    end
  endfunction

  // Banks with a nonzero weight. A clamped sample always has a zero fraction, so it is never read.
  function automatic logic [3:0] banks_of(input logic column_odd, input logic row_odd,
                                          input logic [5:0] frac_x, input logic [5:0] frac_y);
    logic across;
    logic down;
    across = frac_x != 6'd0;
    down = frac_y != 6'd0;
    banks_of = 4'd0;
    banks_of[{row_odd, column_odd}] = 1'b1;
    banks_of[{row_odd, !column_odd}] = across;
    banks_of[{!row_odd, column_odd}] = down;
    banks_of[{!row_odd, !column_odd}] = across && down;
  endfunction

  // COMPLETED ROW QUEUE
  row_t       pending [4];
  logic [2:0] pending_count;
  row_t       head_row;
  row_t       new_row;
  logic       row_take;
  logic [1:0] pending_tail;
  logic       pending_clock_enable;
  logic       pending_clock;

  assign head_row = pending[0];
  assign new_row = '{frame_first: row_frame_first, frame_last: row_frame_last, stream: row_stream,
                     width: row_width};
  assign pending_tail = 2'(pending_count - 3'(row_take));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_count <= 3'd0;
    end else begin
      pending_count <= pending_count + 3'(row_complete) - 3'(row_take);
    end
  end

  // The gate opens for a take or an arrival, and the slots still pick their own load.
  assign pending_clock_enable = row_take || row_complete;

  clock_gate u_pending_gate (
    .clock       (clock),
    .enable      (pending_clock_enable),
    .test_enable (test_enable),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (row_take) begin
      for (int slot = 0; slot < 3; slot++) begin
        pending[slot] <= pending[slot + 1];
      end
    end
    if (row_complete) begin
      pending[pending_tail] <= new_row;
    end
  end

  // BATCH SEQUENCING
  phase_t      phase;
  logic        frame_pending;             // first batch of the frame not yet started
  logic [1:0]  row_count;                 // global index of the next row taken, modulo 4
  logic [21:0] frame_limit;               // (Wa - 1) in Q.12
  logic        frame_stream;
  logic [9:0]  frame_row;                 // frame row of the last row taken
  logic [9:0]  source_row;                // y0 of the rows in this part of the batch
  logic [1:0]  source_top;                // global row of y0, modulo 4
  logic        part_two;                  // rows with y0 on the frame's last row
  logic        batch_last;
  logic        release_two;
  logic [7:0]  scale_mask;
  logic [7:0]  scale_hits;
  logic [21:0] next_y [8];                // ys of each scale's next output row
  logic [8:0]  next_row [8];              // yo of each scale's next output row
  logic [2:0]  first_scale;
  logic        batch_clock_enable;
  logic        batch_clock;
  logic        next_clock_enable;
  logic        next_clock;
  logic        scale_clock_enable;
  logic        scale_clock;

  // ROW STEPPER
  logic [2:0]  row_scale;
  logic [12:0] row_step;
  logic [5:0]  row_frac_y;
  logic [8:0]  row_out_y;
  logic        row_last;                  // last row of this part of the batch
  logic [21:0] limit_three;
  logic [21:0] limit_four;
  logic        row_clock_enable;
  logic        row_clock;
  logic [21:0] position;                  // xs of the next footprint
  logic [21:0] position_next;
  logic [21:0] position_after;
  logic [8:0]  out_column;
  logic        one_more;                  // position + step is still in the row
  logic        two_more;                  // position + 2 step is still in the row
  logic        batch_ends;
  logic [1:0]  release_count;
  logic [1:0]  push_count;
  logic        row_ends;
  footprint_t  entry_first;
  footprint_t  entry_second;
  footprint_t  queue [4];
  logic [2:0]  queue_count;

  assign row_take = phase == WAIT_ROW && pending_count != 3'd0;
  assign first_scale = lowest_scale(scale_mask);
  assign position_next = position + 22'(row_step);
  assign position_after = position + {8'd0, row_step, 1'b0};
  assign batch_ends = row_last && (part_two || !batch_last);
  assign release_count = release_two ? 2'd2 : 2'd1;

  always_comb begin
    for (int scale = 0; scale < 8; scale++) begin
      if (part_two) begin
        scale_hits[scale] = next_y[scale] == {source_row, 12'd0};
      end else begin
        scale_hits[scale] = next_y[scale][21:12] == source_row;
      end
    end
  end

  // The push is decided on the registered queue count, so it never waits for this cycle's grant.
  always_comb begin
    push_count = 2'd0;
    if (phase == STEP_ROW) begin
      if (queue_count <= 3'd2 && one_more) begin
        push_count = 2'd2;
      end else if (queue_count <= 3'd3) begin
        push_count = 2'd1;
      end
    end
  end

  assign row_ends = (push_count == 2'd1 && !one_more) || (push_count == 2'd2 && !two_more);

  always_comb begin
    entry_first.column = position[20:12];
    entry_first.row_top = source_top;
    entry_first.banks = banks_of(position[12], source_top[0], position[11:6], row_frac_y);
    entry_first.frac_x = position[11:6];
    entry_first.frac_y = row_frac_y;
    entry_first.scale = row_scale;
    entry_first.out_x = out_column;
    entry_first.out_y = row_out_y;
    entry_first.stream = frame_stream;
    entry_first.frame_end = !one_more && batch_ends && batch_last;
    entry_first.release_rows = (!one_more && batch_ends) ? release_count : 2'd0;

    entry_second.column = position_next[20:12];
    entry_second.row_top = source_top;
    entry_second.banks = banks_of(position_next[12], source_top[0], position_next[11:6], row_frac_y);
    entry_second.frac_x = position_next[11:6];
    entry_second.frac_y = row_frac_y;
    entry_second.scale = row_scale;
    entry_second.out_x = out_column + 9'd1;
    entry_second.out_y = row_out_y;
    entry_second.stream = frame_stream;
    entry_second.frame_end = !two_more && batch_ends && batch_last;
    entry_second.release_rows = (!two_more && batch_ends) ? release_count : 2'd0;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= WAIT_ROW;
      frame_pending <= 1'b0;
      row_count <= 2'd0;
    end else begin
      case (phase)
        WAIT_ROW: begin
          if (row_take) begin
            row_count <= row_count + 2'd1;
            if (head_row.frame_first) begin
              frame_pending <= 1'b1;
              if (head_row.frame_last) begin
                phase <= FRAME_START;
              end
            end else if (frame_pending) begin
              phase <= FRAME_START;
            end else begin
              phase <= FIND_SCALES;
            end
          end
        end
        FRAME_START: begin
          if (queue_count == 3'd0) begin
            frame_pending <= 1'b0;
            phase <= FIND_SCALES;
          end
        end
        FIND_SCALES: begin
          phase <= START_ROW;
        end
        START_ROW: begin
          phase <= STEP_ROW;
        end
        default: begin
          if (row_ends) begin
            if (!row_last) begin
              phase <= START_ROW;
            end else if (!part_two && batch_last) begin
              phase <= FIND_SCALES;
            end else begin
              phase <= WAIT_ROW;
            end
          end
        end
      endcase
    end
  end

  // Frame and batch registers
  // They load on a row take, and the source row moves on once more where part two of a batch
  // begins. The gate opens through the whole last row of part one to cover that load.
  assign batch_clock_enable = row_take || (row_last && batch_last && !part_two);

  clock_gate u_batch_gate (
    .clock       (clock),
    .enable      (batch_clock_enable),
    .test_enable (test_enable),
    .gated_clock (batch_clock)
  );

  always_ff @(posedge batch_clock) begin
    case (phase)
      WAIT_ROW: begin
        if (row_take && head_row.frame_first) begin
          frame_limit <= {head_row.width - 10'd1, 12'd0};
          frame_stream <= head_row.stream;
          frame_row <= 10'd0;
          source_row <= 10'd0;
          source_top <= row_count;
          part_two <= 1'b1;
          batch_last <= 1'b1;
          release_two <= 1'b0;
        end else if (row_take) begin
          frame_row <= frame_row + 10'd1;
          source_row <= frame_row;
          source_top <= row_count - 2'd1;
          part_two <= 1'b0;
          batch_last <= head_row.frame_last;
          release_two <= head_row.frame_last;
        end
      end
      STEP_ROW: begin
        if (row_ends && row_last && !part_two && batch_last) begin
          part_two <= 1'b1;
          source_row <= source_row + 10'd1;
          source_top <= source_top + 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Next output row of each scale
  // A row ends only when fewer than two more footprints fit, so the gate opens in those steps.
  assign next_clock_enable = (row_take && head_row.frame_first)
                           || (phase == STEP_ROW && !(one_more && two_more));

  clock_gate u_next_gate (
    .clock       (clock),
    .enable      (next_clock_enable),
    .test_enable (test_enable),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (row_take && head_row.frame_first) begin
      for (int scale = 0; scale < 8; scale++) begin
        next_y[scale] <= 22'd0;
        next_row[scale] <= 9'd0;
      end
    end else if (phase == STEP_ROW && row_ends) begin
      next_y[row_scale] <= next_y[row_scale] + 22'(row_step);
      next_row[row_scale] <= next_row[row_scale] + 9'd1;
    end
  end

  // Scales left in the batch
  assign scale_clock_enable = phase == FIND_SCALES || phase == START_ROW;

  clock_gate u_scale_gate (
    .clock       (clock),
    .enable      (scale_clock_enable),
    .test_enable (test_enable),
    .gated_clock (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    if (phase == FIND_SCALES) begin
      scale_mask <= scale_hits;
    end else begin
      scale_mask <= scale_mask & ~(8'd1 << first_scale);
    end
  end

  // Row setup
  assign row_clock_enable = phase == START_ROW;

  clock_gate u_row_gate (
    .clock       (clock),
    .enable      (row_clock_enable),
    .test_enable (test_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_scale <= first_scale;
    row_step <= step_of(first_scale);
    row_frac_y <= next_y[first_scale][11:6];
    row_out_y <= next_row[first_scale];
    limit_three <= frame_limit - 22'(triple_step_of(first_scale));
    limit_four <= frame_limit - {7'd0, step_of(first_scale), 2'd0};
    row_last <= (scale_mask & ~(8'd1 << first_scale)) == 8'd0;
  end

  // Position stepper
  // It steps in most cycles of a row, too often for a gate to pay.
  always_ff @(posedge clock) begin
    case (phase)
      START_ROW: begin
        position <= 22'd0;
        out_column <= 9'd0;
        one_more <= 1'b1;
        two_more <= 1'b1;
      end
      STEP_ROW: begin
        if (push_count == 2'd2) begin
          position <= position_after;
          out_column <= out_column + 9'd2;
          one_more <= (position <= limit_three);
          two_more <= (position <= limit_four);
        end else if (push_count == 2'd1) begin
          position <= position_next;
          out_column <= out_column + 9'd1;
          one_more <= two_more;
          two_more <= (position <= limit_three);
        end
      end
      default: begin
      end
    endcase
  end

  assign frame_start = phase == FRAME_START && queue_count == 3'd0;

  // ISSUE QUEUE
  footprint_t queue_next [3][4];          // by the number of footprints issued this cycle
  logic [1:0] issue_count;
  logic       lane1_clear;

  always_comb begin
    for (int taken = 0; taken < 3; taken++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (slot + taken < int'(queue_count)) begin
          queue_next[taken][slot] = queue[(slot + taken) % 4];
        end else if (slot + taken == int'(queue_count)) begin
          queue_next[taken][slot] = entry_first;
        end else begin
          queue_next[taken][slot] = entry_second;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    case (issue_count)
      2'd0:    queue <= queue_next[0];
      2'd1:    queue <= queue_next[1];
      default: queue <= queue_next[2];
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count - 3'(issue_count) + 3'(push_count);
    end
  end

  // GRANTS
  // The slot of the last footprint lies lead + 10 service cycles ahead (lead 0 for anything nearer),
  // so a new footprint lands at issue + 11 + lead and must not pass issue + 13.
  logic [1:0] lead;
  logic [4:0] in_flight;
  logic [2:0] lead_sum;
  logic [1:0] lead_advanced;
  logic       taken_late;

  assign lane1_clear = (queue[1].banks & fill_port_busy) == 4'd0;
  assign lane0_issue_valid = queue_count != 3'd0 && lead <= 2'd2 && in_flight <= 5'd15;
  assign lane1_issue_valid = LANES > 1 && queue_count >= 3'd2 && lead <= 2'd1 && in_flight <= 5'd14
                           && lane1_clear;
  assign issue_count = 2'(lane0_issue_valid) + 2'(lane1_issue_valid);
  assign lead_sum = 3'(lead) + 3'(issue_count);
  assign lead_advanced = lead_sum == 3'd0 ? 2'd0 : 2'(lead_sum - 3'd1);

  // The stall comes from ch_ready late in the cycle, so it only picks between two ready values.
  // Credits come back a cycle late, which can only hold an issue back.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lead <= 2'd0;
      in_flight <= 5'd0;
      taken_late <= 1'b0;
    end else begin
      lead <= output_stalled ? 2'(lead_sum) : lead_advanced;
      taken_late <= output_taken;
      in_flight <= in_flight + 5'(issue_count) - 5'(taken_late);
    end
  end

  // ISSUE PORTS
  assign lane0_column = queue[0].column;
  assign lane0_row_top = queue[0].row_top;
  assign lane0_banks = queue[0].banks;
  assign lane0_frac_x = queue[0].frac_x;
  assign lane0_frac_y = queue[0].frac_y;
  assign lane0_scale = queue[0].scale;
  assign lane0_table_select = active_select;
  assign lane0_out_x = queue[0].out_x;
  assign lane0_out_y = queue[0].out_y;
  assign lane0_stream = queue[0].stream;
  assign lane0_frame_end = queue[0].frame_end;
  assign lane0_stamp = service_time;

  assign lane1_column = queue[1].column;
  assign lane1_row_top = queue[1].row_top;
  assign lane1_banks = queue[1].banks;
  assign lane1_frac_x = queue[1].frac_x;
  assign lane1_frac_y = queue[1].frac_y;
  assign lane1_scale = queue[1].scale;
  assign lane1_table_select = active_select;
  assign lane1_out_x = queue[1].out_x;
  assign lane1_out_y = queue[1].out_y;
  assign lane1_stream = queue[1].stream;
  assign lane1_frame_end = queue[1].frame_end;
  assign lane1_stamp = service_time;

  // ROW RELEASE
  // A released row is reported two cycles after its last issue, once the macros have sampled that read.
  logic [1:0] release_delay;
  logic [1:0] release_now;

  assign release_now = (lane0_issue_valid ? queue[0].release_rows : 2'd0)
                     | (lane1_issue_valid ? queue[1].release_rows : 2'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_delay <= 2'd0;
      rows_released <= 4'd0;
    end else begin
      release_delay <= release_now;
      rows_released <= rows_released + 4'(release_delay);
    end
  end

  // CHECKS
  assert property (@(posedge clock) disable iff (!reset_n) lane1_issue_valid |-> lane1_clear);
  assert property (@(posedge clock) disable iff (!reset_n) lane1_issue_valid |-> lane0_issue_valid);
  // A refused lane-1 request holds no state: its footprint is simply lane 0's next one
  assert property (@(posedge clock) disable iff (!reset_n) lane0_issue_valid && !lane1_issue_valid && queue_count >= 3'd2
                   |=> queue[0] == $past(queue[1]));
  assert property (@(posedge clock) disable iff (!reset_n) row_complete |-> pending_count != 3'd4 || row_take);
  assert property (@(posedge clock) disable iff (!reset_n) row_complete && row_frame_first |-> row_width >= 10'd16);
  assert property (@(posedge clock) disable iff (!reset_n) phase == START_ROW |-> scale_mask != 8'd0);
  assert property (@(posedge clock) disable iff (!reset_n) phase == FIND_SCALES |-> scale_hits[0]);

  // Gates whose registers keep their own load conditions
  pending_gate_open : assert property (@(posedge clock) disable iff (!reset_n)
    row_take || row_complete |-> pending_clock_enable);
  batch_gate_open : assert property (@(posedge clock) disable iff (!reset_n)
    row_take || (phase == STEP_ROW && row_ends && row_last && !part_two && batch_last) |-> batch_clock_enable);
  next_gate_open : assert property (@(posedge clock) disable iff (!reset_n)
    (row_take && head_row.frame_first) || (phase == STEP_ROW && row_ends) |-> next_clock_enable);

endmodule
