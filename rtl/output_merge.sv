// In-order merge of the lane results into the channel output register.
module output_merge #(
  parameter int LANES = 2
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        test_enable,
  input  logic [LANES-1:0]            result_valid,
  input  logic [LANES-1:0][63:0]      result_data,
  input  logic [LANES-1:0][8:0]       result_x,
  input  logic [LANES-1:0][8:0]       result_y,
  input  logic [LANES-1:0][2:0]       result_scale,
  input  logic [LANES-1:0]            result_stream,
  input  logic [LANES-1:0]            result_frame_end,
  input  logic [LANES-1:0][7:0]       result_stamp,
  output logic                        ch_valid,
  input  logic                        ch_ready,
  output logic [63:0]                 ch_data,
  output logic [2:0]                  ch_scale,
  output logic [8:0]                  ch_x,
  output logic [8:0]                  ch_y,
  output logic                        ch_stream,
  output logic                        ch_eof,
  output logic [7:0]                  service_time,
  output logic                        output_stalled,
  output logic                        output_taken,
  output logic [7:0]                  frames_completed
);

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  scale;
    logic [8:0]  x;
    logic [8:0]  y;
    logic        stream;
    logic [7:0]  stamp;
  } location_t;

  location_t       incoming [LANES];
  // verilator lint_off MULTIDRIVEN
  location_t [15:0] queue;           // each entry on its own gated clock; packed, so that no memory is inferred
  logic [15:0]     frame_end_flags;   // kept apart from the entries to give ch_eof a reset
  // verilator lint_on MULTIDRIVEN
  location_t       even_data;
  location_t       odd_data;
  location_t       head;
  location_t       held;
  logic            even_frame_end;
  logic            odd_frame_end;
  logic            head_frame_end;
  logic            first_valid;
  logic            second_valid;
  logic [3:0]      write_pointer;
  logic [3:0]      second_pointer;
  logic [3:0]      read_pointer;
  logic [4:0]      count;
  logic [1:0]      arrivals;
  logic            load;
  logic            available;
  logic            pop;
  logic            pop_if_ready;
  logic            pop_if_not_ready;
  logic [4:0]      count_kept;
  logic [4:0]      count_popped;
  logic [3:0]      read_pointer_next;
  logic [7:0]      service_time_next;
  logic [7:0]      frames_completed_next;
  logic            frame_taken;          // counted a cycle late, away from ch_ready
  logic [15:0]     entry_write;
  logic [15:0]     entry_clock;

  // ARRIVALS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane].data = result_data[lane];
      incoming[lane].scale = result_scale[lane];
      incoming[lane].x = result_x[lane];
      incoming[lane].y = result_y[lane];
      incoming[lane].stream = result_stream[lane];
      incoming[lane].stamp = result_stamp[lane];
    end
  end

  assign first_valid = result_valid[0];
  assign second_pointer = write_pointer + 4'd1;

  // Lane 1 only ever delivers beside lane 0 and takes the next entry, so the two lanes write
  // alternate entries and each half of the queue needs a single source mux.
  generate
    if (LANES == 2) begin : g_dual
      assign second_valid = result_valid[1];
      assign even_data = write_pointer[0] ? incoming[1] : incoming[0];
      assign odd_data = write_pointer[0] ? incoming[0] : incoming[1];
      assign even_frame_end = write_pointer[0] ? result_frame_end[1] : result_frame_end[0];
      assign odd_frame_end = write_pointer[0] ? result_frame_end[0] : result_frame_end[1];
    end else begin : g_single
      assign second_valid = 1'b0;
      assign even_data = incoming[0];
      assign odd_data = incoming[0];
      assign even_frame_end = result_frame_end[0];
      assign odd_frame_end = result_frame_end[0];
    end
  endgenerate

  assign arrivals = {1'b0, first_valid} + {1'b0, second_valid};

  // QUEUE
  // Every arrival is written, even one that goes straight to the output and is popped in the
  // same cycle. This keeps ch_ready off the data path.
  generate
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      assign entry_write[entry] = (first_valid && write_pointer == 4'(entry)) || (second_valid && second_pointer == 4'(entry));

      clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (entry_write[entry]),
        .test_enable (test_enable),
        .gated_clock (entry_clock[entry])
      );

      always_ff @(posedge entry_clock[entry]) begin
        queue[entry] <= entry % 2 == 1 ? odd_data : even_data;
        frame_end_flags[entry] <= entry % 2 == 1 ? odd_frame_end : even_frame_end;
      end
    end
  endgenerate

  // ch_ready arrives late from the detector, so every register it steers has both outcomes ready
  assign load = !ch_valid || ch_ready;
  assign available = count != 5'd0 || first_valid;
  assign pop_if_ready = available;
  assign pop_if_not_ready = available && !ch_valid;
  assign pop = ch_ready ? pop_if_ready : pop_if_not_ready;
  assign count_kept = count + {3'b000, arrivals};
  assign count_popped = count_kept - 5'd1;
  assign read_pointer_next = read_pointer + 4'd1;
  assign head = count != 5'd0 ? queue[read_pointer] : incoming[0];
  assign head_frame_end = count != 5'd0 ? frame_end_flags[read_pointer] : result_frame_end[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, arrivals};
      read_pointer <= pop ? read_pointer_next : read_pointer;
      count <= pop ? count_popped : count_kept;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ch_valid <= 1'b0;
      ch_eof <= 1'b0;
    end else if (load) begin
      ch_valid <= available;
      ch_eof <= available && head_frame_end;
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      held <= head;
    end
  end

  assign ch_data = held.data;
  assign ch_scale = held.scale;
  assign ch_x = held.x;
  assign ch_y = held.y;
  assign ch_stream = held.stream;

  // SERVICE TIME AND FRAME COUNT
  assign output_stalled = ch_valid && !ch_ready;
  assign output_taken = ch_valid && ch_ready;

  assign service_time_next = service_time + 8'd1;
  assign frames_completed_next = frames_completed + 8'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      service_time <= 8'd0;
      frame_taken <= 1'b0;
      frames_completed <= 8'd0;
    end else begin
      service_time <= output_stalled ? service_time : service_time_next;
      frame_taken <= output_taken && ch_eof;
      frames_completed <= frame_taken ? frames_completed_next : frames_completed;
    end
  end

  // CHECKS
  latency_limit : assert property (@(posedge clock) disable iff (!reset_n)
    output_taken |-> 8'(service_time - held.stamp) <= 8'd13);

  lane_order : assert property (@(posedge clock) disable iff (!reset_n)
    second_valid |-> first_valid);

  queue_space : assert property (@(posedge clock) disable iff (!reset_n)
    first_valid |-> {1'b0, count} + {4'b0000, arrivals} <= 6'd16);

endmodule
