// Handshakes that carry register writes into the core and the status word out to the ring.
module config_crossing (
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        write_request,
  input  logic [6:0]  write_address,    // 0x01 or 0x40 to 0x7F
  input  logic [11:0] write_data,
  output logic        write_dropped,
  output logic [15:0] ring_status,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic [15:0] core_status,
  output logic        gain_write,
  output logic [5:0]  gain_address,
  output logic [11:0] gain_value,
  output logic        commit,
  output logic        clear_status
);

  logic        core_ready;
  logic        core_ready_synced;
  logic        write_pending;
  logic        write_acknowledge;
  logic        write_acknowledge_synced;
  logic        write_request_synced;
  logic        write_idle;
  logic        write_accept;
  logic        write_arrival;
  logic [6:0]  held_address;
  logic [11:0] held_data;
  logic        status_pending;
  logic        status_acknowledge;
  logic        status_acknowledge_synced;
  logic        status_request_synced;
  logic        status_start;
  logic [15:0] held_status;

  // SYNCHRONIZERS
  bit_synchronizer u_ready_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  bit_synchronizer u_write_acknowledge_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (write_acknowledge),
    .data_out (write_acknowledge_synced)
  );

  bit_synchronizer u_status_acknowledge_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  bit_synchronizer u_write_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_pending),
    .data_out (write_request_synced)
  );

  bit_synchronizer u_status_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (status_pending),
    .data_out (status_request_synced)
  );

  // RING SIDE WRITE
  // The ready flag passes the same synchronizer depth as the acknowledges, so once it reads 1
  // after a ring reset the acknowledges are valid too.
  assign write_idle = !write_pending && !write_acknowledge_synced && core_ready_synced;
  assign write_accept = write_request && write_idle;
  assign write_dropped = write_request && !write_idle;

  // A core reset ends the handshake in progress and its write is lost, so that the ring side is
  // idle as soon as it sees the core ready again.
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      if (!core_ready_synced) begin
        write_pending <= 1'b0;
      end else if (write_accept) begin
        write_pending <= 1'b1;
      end else if (write_acknowledge_synced) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Held without reset, so a ring reset never changes a value that the core may be sampling.
  always_ff @(posedge ring_clock) begin
    if (write_accept) begin
      held_address <= write_address;
      held_data <= write_data;
    end
  end

  // CORE SIDE WRITE
  assign write_arrival = write_request_synced && !write_acknowledge;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
      write_acknowledge <= 1'b0;
      gain_write <= 1'b0;
      commit <= 1'b0;
      clear_status <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      write_acknowledge <= write_request_synced;
      gain_write <= write_arrival && held_address[6];
      commit <= write_arrival && !held_address[6] && held_data[0];
      clear_status <= write_arrival && !held_address[6] && held_data[1];
    end
  end

  always_ff @(posedge core_clock) begin
    if (write_arrival) begin
      gain_address <= held_address[5:0];
      gain_value <= held_data;
    end
  end

  // CORE SIDE STATUS
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  always_ff @(posedge core_clock) begin
    if (status_request_synced && !status_acknowledge) begin
      held_status <= core_status;
    end
  end

  // RING SIDE STATUS
  assign status_start = !status_pending && !status_acknowledge_synced && core_ready_synced;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_pending <= 1'b0;
      ring_status <= 16'h0000;
    end else begin
      if (status_start) begin
        status_pending <= 1'b1;
      end else if (status_acknowledge_synced) begin
        status_pending <= 1'b0;
      end
      // The copy reads 0 while the core is seen in reset, as a core reset clears the status.
      if (!core_ready_synced) begin
        ring_status <= 16'h0000;
      end else if (status_pending && status_acknowledge_synced) begin
        ring_status <= held_status;
      end
    end
  end

endmodule
