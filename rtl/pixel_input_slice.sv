// Two-entry register slice on the pixel input.
module pixel_input_slice (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic        pix_stream,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_sof,
  output logic        beat_eol,
  output logic        beat_eof,
  output logic        beat_stream,
  input  logic        beat_taken
);

  logic        ready;
  logic        head_valid;
  logic [35:0] head;
  logic        spare_valid;
  logic [35:0] spare;

  logic        incoming;
  logic        head_free;
  logic        spare_valid_next;

  assign incoming = pix_valid & ready;
  assign head_free = ~head_valid | beat_taken;
  assign spare_valid_next = spare_valid ? ~head_free : incoming & ~head_free;

  // CONTROL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready <= ~spare_valid_next;
      head_valid <= spare_valid | incoming | (head_valid & ~beat_taken);
      spare_valid <= spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clock) begin
    if (head_free) begin
      if (spare_valid) begin
        head <= spare;
      end else if (incoming) begin
        head <= {pix_stream, pix_eof, pix_eol, pix_sof, pix_data};
      end
    end
    if (incoming & ~head_free) begin
      spare <= {pix_stream, pix_eof, pix_eol, pix_sof, pix_data};
    end
  end

  assign pix_ready = ready;
  assign beat_valid = head_valid;
  assign beat_data = head[31:0];
  assign beat_sof = head[32];
  assign beat_eol = head[33];
  assign beat_eof = head[34];
  assign beat_stream = head[35];

endmodule
