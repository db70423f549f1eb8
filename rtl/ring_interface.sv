// Register ring decode, two-cycle forward path and register reads.
module ring_interface #(
  parameter logic [3:0] RING_ID = 4'h3
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        write_request,
  output logic [6:0]  write_address,
  output logic [11:0] write_data,
  input  logic        write_dropped,
  input  logic [15:0] ring_status
);

  localparam logic [15:0] IDENTITY = 16'h5059;

  logic        input_valid;
  logic [7:0]  input_data;
  logic [1:0]  byte_index;
  logic        header_byte;
  logic        address_byte;
  logic        high_byte;
  logic        low_byte;
  logic        addressed;           // header id is RING_ID
  logic        writing;             // header write bit
  logic [7:0]  register_address;
  logic [3:0]  data_high;           // data[11:8] of a write
  logic [7:0]  reply_low;
  logic [15:0] read_value;
  logic        reply_high_byte;
  logic        reply_low_byte;
  logic        write_byte;
  logic        dropped_clear;
  logic [7:0]  dropped_count;

  // INPUT STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_data <= 8'h00;
      byte_index <= 2'd0;
    end else begin
      input_valid <= ring_in_valid;
      input_data <= ring_in_data;
      byte_index <= input_valid ? byte_index + 2'd1 : 2'd0;
    end
  end

  assign header_byte = input_valid && byte_index == 2'd0;
  assign address_byte = input_valid && byte_index == 2'd1;
  assign high_byte = input_valid && byte_index == 2'd2;
  assign low_byte = input_valid && byte_index == 2'd3;

  // PACKET FIELDS
  always_ff @(posedge clock) begin
    if (header_byte) begin
      addressed <= input_data[7:4] == RING_ID;
      writing <= input_data[3];
    end
    if (address_byte) begin
      register_address <= input_data;
    end
    if (high_byte) begin
      data_high <= input_data[3:0];
      reply_low <= read_value[7:0];
    end
  end

  // REGISTER READ
  always_comb begin
    case (register_address)
      8'h00: read_value = IDENTITY;
      8'h02: read_value = ring_status;
      8'h03: read_value = {8'h00, dropped_count};
      default: read_value = 16'h0000;
    endcase
  end

  // FORWARD PATH
  // Byte 2 is replaced only when the ring input already shows byte 3. A read cut short after
  // byte 2 is then forwarded unchanged.
  assign reply_high_byte = high_byte && ring_in_valid && addressed && !writing;
  assign reply_low_byte = low_byte && addressed && !writing;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= input_valid;
      if (reply_high_byte) begin
        ring_out_data <= read_value[15:8];
      end else if (reply_low_byte) begin
        ring_out_data <= reply_low;
      end else begin
        ring_out_data <= input_data;
      end
    end
  end

  // WRITES
  assign write_byte = low_byte && addressed && writing;
  assign write_request = write_byte && (register_address == 8'h01 || register_address[7:6] == 2'b01);
  assign write_address = register_address[6:0];
  assign write_data = {data_high, input_data};
  assign dropped_clear = write_byte && register_address == 8'h03;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_count <= 8'd0;
    end else if (dropped_clear) begin
      dropped_count <= 8'd0;
    end else if (write_dropped && dropped_count != 8'hFF) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

endmodule
