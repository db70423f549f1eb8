// Channel-pyramid resampler that aggregates eight feature channels and resamples them to eight scales.
module channel_pyramid #(
  parameter int         LANES = 2,
  parameter logic [3:0] RING_ID = 4'h3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic        pix_stream,

  output logic        ch_valid,
  input  logic        ch_ready,
  output logic [63:0] ch_data,
  output logic [2:0]  ch_scale,
  output logic [8:0]  ch_x,
  output logic [8:0]  ch_y,
  output logic        ch_stream,
  output logic        ch_eof,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,            // chains are inserted by the flow
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_synchronizer u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clock       (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  assign scan_out = 8'h00;

  // PIXEL FRONT END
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
  logic [3:0]  rows_released;
  logic        clear_status;
  logic        short_line;
  logic        long_line;
  logic        sof_in_frame;
  logic        missing_eof;
  logic        beat_outside_frame;

  pixel_front_end u_pixel_front_end (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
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
    .clear_status       (clear_status),
    .short_line         (short_line),
    .long_line          (long_line),
    .sof_in_frame       (sof_in_frame),
    .missing_eof        (missing_eof),
    .beat_outside_frame (beat_outside_frame)
  );

  line_buffer u_line_buffer (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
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

  // VERTICAL AGGREGATE
  logic        fill_valid;
  logic [8:0]  fill_column;
  logic [63:0] fill_data;
  logic        fill_last;
  logic        fill_frame_last;
  logic        fill_frame_first;
  logic        fill_stream;
  logic [9:0]  fill_width;

  vertical_aggregate u_vertical_aggregate (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .column_valid       (column_valid),
    .column_index       (column_index),
    .column_sums        (column_sums),
    .column_sub_row     (column_sub_row),
    .column_last        (column_last),
    .column_frame_last  (column_frame_last),
    .column_frame_first (column_frame_first),
    .column_stream      (column_stream),
    .column_width       (column_width),
    .fill_valid         (fill_valid),
    .fill_column        (fill_column),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .fill_frame_last    (fill_frame_last),
    .fill_frame_first   (fill_frame_first),
    .fill_stream        (fill_stream),
    .fill_width         (fill_width)
  );

  // TILE STORE
  logic [3:0]            fill_port_busy;
  logic                  row_complete;
  logic                  row_frame_last;
  logic                  row_frame_first;
  logic                  row_stream;
  logic [9:0]            row_width;
  logic [1:0][3:0]       read_enable;            // by lane, then bank
  logic [1:0][3:0][8:0]  read_address;
  logic [1:0][3:0][63:0] read_data;

  tile_store u_tile_store (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .fill_valid         (fill_valid),
    .fill_column        (fill_column),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .fill_frame_last    (fill_frame_last),
    .fill_frame_first   (fill_frame_first),
    .fill_stream        (fill_stream),
    .fill_width         (fill_width),
    .fill_port_busy     (fill_port_busy),
    .row_complete       (row_complete),
    .row_frame_last     (row_frame_last),
    .row_frame_first    (row_frame_first),
    .row_stream         (row_stream),
    .row_width          (row_width),
    .lane0_read_enable  (read_enable[0]),
    .lane0_read_address (read_address[0]),
    .lane0_read_data    (read_data[0]),
    .lane1_read_enable  (read_enable[1]),
    .lane1_read_address (read_address[1]),
    .lane1_read_data    (read_data[1])
  );

  // GATHER SCHEDULER
  logic            frame_start;
  logic            active_select;
  logic [7:0]      service_time;
  logic            output_stalled;
  logic            output_taken;
  logic [1:0]      issue_valid;                  // by lane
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
    .LANES (LANES)
  ) u_gather_scheduler (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .row_complete       (row_complete),
    .row_frame_last     (row_frame_last),
    .row_frame_first    (row_frame_first),
    .row_stream         (row_stream),
    .row_width          (row_width),
    .fill_port_busy     (fill_port_busy),
    .rows_released      (rows_released),
    .frame_start        (frame_start),
    .active_select      (active_select),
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

  // RESAMPLE LANES
  logic [LANES-1:0]            lane_clock;
  logic [LANES-1:0]            lane_active;
  logic [LANES-1:0][2:0]       gain_scale;
  logic [LANES-1:0]            gain_table_select;
  logic [LANES-1:0][7:0][11:0] gains;
  logic [LANES-1:0]            result_valid;
  logic [LANES-1:0][63:0]      result_data;
  logic [LANES-1:0][8:0]       result_x;
  logic [LANES-1:0][8:0]       result_y;
  logic [LANES-1:0][2:0]       result_scale;
  logic [LANES-1:0]            result_stream;
  logic [LANES-1:0]            result_frame_end;
  logic [LANES-1:0][7:0]       result_stamp;

  clock_gate u_lane_gate0 (
    .clock       (core_clk),
    .enable      (lane_active[0]),
    .test_enable (scan_en),
    .gated_clock (lane_clock[0])
  );

  resample_lane u_lane0 (
    .clock             (lane_clock[0]),
    .reset_n           (core_reset_n),
    .issue_valid       (issue_valid[0]),
    .column            (issue_column[0]),
    .row_top           (issue_row_top[0]),
    .banks             (issue_banks[0]),
    .frac_x            (issue_frac_x[0]),
    .frac_y            (issue_frac_y[0]),
    .scale             (issue_scale[0]),
    .table_select      (issue_table_select[0]),
    .out_x             (issue_out_x[0]),
    .out_y             (issue_out_y[0]),
    .stream            (issue_stream[0]),
    .frame_end         (issue_frame_end[0]),
    .stamp             (issue_stamp[0]),
    .read_enable       (read_enable[0]),
    .read_address      (read_address[0]),
    .read_data         (read_data[0]),
    .gain_scale        (gain_scale[0]),
    .gain_table_select (gain_table_select[0]),
    .gains             (gains[0]),
    .result_valid      (result_valid[0]),
    .result_data       (result_data[0]),
    .result_x          (result_x[0]),
    .result_y          (result_y[0]),
    .result_scale      (result_scale[0]),
    .result_stream     (result_stream[0]),
    .result_frame_end  (result_frame_end[0]),
    .result_stamp      (result_stamp[0]),
    .lane_active       (lane_active[0])
  );

  generate
    if (LANES == 2) begin : g_lane1
      clock_gate u_lane_gate1 (
        .clock       (core_clk),
        .enable      (lane_active[1]),
        .test_enable (scan_en),
        .gated_clock (lane_clock[1])
      );

      resample_lane u_lane1 (
        .clock             (lane_clock[1]),
        .reset_n           (core_reset_n),
        .issue_valid       (issue_valid[1]),
        .column            (issue_column[1]),
        .row_top           (issue_row_top[1]),
        .banks             (issue_banks[1]),
        .frac_x            (issue_frac_x[1]),
        .frac_y            (issue_frac_y[1]),
        .scale             (issue_scale[1]),
        .table_select      (issue_table_select[1]),
        .out_x             (issue_out_x[1]),
        .out_y             (issue_out_y[1]),
        .stream            (issue_stream[1]),
        .frame_end         (issue_frame_end[1]),
        .stamp             (issue_stamp[1]),
        .read_enable       (read_enable[1]),
        .read_address      (read_address[1]),
        .read_data         (read_data[1]),
        .gain_scale        (gain_scale[1]),
        .gain_table_select (gain_table_select[1]),
        .gains             (gains[1]),
        .result_valid      (result_valid[1]),
        .result_data       (result_data[1]),
        .result_x          (result_x[1]),
        .result_y          (result_y[1]),
        .result_scale      (result_scale[1]),
        .result_stream     (result_stream[1]),
        .result_frame_end  (result_frame_end[1]),
        .result_stamp      (result_stamp[1]),
        .lane_active       (lane_active[1])
      );
    end else begin : g_no_lane1
      assign read_enable[1] = 4'b0000;
      assign read_address[1] = '0;
    end
  endgenerate

  // OUTPUT MERGE
  logic [7:0] frames_completed;

  output_merge #(
    .LANES (LANES)
  ) u_output_merge (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_x         (result_x),
    .result_y         (result_y),
    .result_scale     (result_scale),
    .result_stream    (result_stream),
    .result_frame_end (result_frame_end),
    .result_stamp     (result_stamp),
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

  // GAIN TABLE
  logic        gain_write;
  logic [5:0]  gain_address;
  logic [11:0] gain_value;
  logic        commit;
  logic        commit_armed;
  logic        staged_clock;

  // The gate also opens in reset. A simulator sees no reset edge when the reset is low from time
  // zero, and the staged flops only take their 0x400 reset value on a clock edge there.
  clock_gate u_table_gate (
    .clock       (core_clk),
    .enable      (gain_write || !core_reset_n),
    .test_enable (scan_en),
    .gated_clock (staged_clock)
  );

  gain_table #(
    .LANES (LANES)
  ) u_gain_table (
    .clock         (core_clk),
    .staged_clock  (staged_clock),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .gain_write    (gain_write),
    .gain_address  (gain_address),
    .gain_value    (gain_value),
    .commit        (commit),
    .frame_start   (frame_start),
    .commit_armed  (commit_armed),
    .active_select (active_select),
    .read_scale    (gain_scale),
    .read_select   (gain_table_select),
    .read_gains    (gains)
  );

  // REGISTER RING
  logic        write_request;
  logic [6:0]  write_address;
  logic [11:0] write_data;
  logic        write_dropped;
  logic [15:0] ring_status;
  logic [15:0] core_status;

  assign core_status = {frames_completed, 1'b0, active_select, beat_outside_frame, missing_eof,
                        sof_in_frame, long_line, short_line, commit_armed};

  config_crossing u_config_crossing (
    .ring_clock    (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_dropped (write_dropped),
    .ring_status   (ring_status),
    .core_clock    (core_clk),
    .core_reset_n  (core_reset_n),
    .core_status   (core_status),
    .gain_write    (gain_write),
    .gain_address  (gain_address),
    .gain_value    (gain_value),
    .commit        (commit),
    .clear_status  (clear_status)
  );

  ring_interface #(
    .RING_ID (RING_ID)
  ) u_ring_interface (
    .clock          (ring_clk),
    .reset_n        (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_dropped  (write_dropped),
    .ring_status    (ring_status)
  );

endmodule
