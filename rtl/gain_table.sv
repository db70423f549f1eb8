// Staged gain table and the two active banks that a commit fills at a frame start.
module gain_table #(
  parameter int LANES = 2
) (
  input  logic                       clock,
  input  logic                       staged_clock,    // gated by gain_write
  input  logic                       reset_n,
  input  logic                       test_enable,
  input  logic                       gain_write,
  input  logic [5:0]                 gain_address,
  input  logic [11:0]                gain_value,
  input  logic                       commit,
  input  logic                       frame_start,
  output logic                       commit_armed,
  output logic                       active_select,
  input  logic [LANES-1:0][2:0]      read_scale,
  input  logic [LANES-1:0]           read_select,
  output logic [LANES-1:0][7:0][11:0] read_gains
);

  localparam logic [11:0] UNITY = 12'h400;

  logic [11:0] staged [64];
  // verilator lint_off MULTIDRIVEN
  logic [11:0] active [2][64];      // each bank on its own gated clock
  // verilator lint_on MULTIDRIVEN
  logic        copy;
  logic [1:0]  bank_clock_enable;
  logic [1:0]  bank_clock;

  assign copy = frame_start && commit_armed;

  // STAGED TABLE
  always_ff @(posedge staged_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        staged[entry] <= UNITY;
      end
    end else if (gain_write) begin
      staged[gain_address] <= gain_value;
    end
  end

  // ACTIVE BANKS
  // The copy fills the bank not in use, so footprints of the previous frame keep their gains.
  // Each bank gate also opens in reset. A simulator that starts in reset sees no reset edge, and
  // the flops then take their 0x400 reset value only on a clock edge.
  generate
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign bank_clock_enable[bank] = (copy && active_select != 1'(bank)) || !reset_n;

      clock_gate u_bank_gate (
        .clock       (clock),
        .enable      (bank_clock_enable[bank]),
        .test_enable (test_enable),
        .gated_clock (bank_clock[bank])
      );

      always_ff @(posedge bank_clock[bank] or negedge reset_n) begin
        if (!reset_n) begin
          for (int entry = 0; entry < 64; entry++) begin
            active[bank][entry] <= UNITY;
          end
        end else begin
          for (int entry = 0; entry < 64; entry++) begin
            active[bank][entry] <= staged[entry];
          end
        end
      end
    end
  endgenerate

  // COMMIT
  // A gain write in the cycle of the copy lands after the copy and leaves it in place.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_armed <= 1'b0;
      active_select <= 1'b0;
    end else begin
      if (commit) begin
        commit_armed <= 1'b1;
      end else if (copy || gain_write) begin
        commit_armed <= 1'b0;
      end
      if (copy) begin
        active_select <= !active_select;
      end
    end
  end

  // READ PORTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < 8; channel++) begin
        read_gains[lane][channel] = active[read_select[lane]][{read_scale[lane], channel[2:0]}];
      end
    end
  end

endmodule
