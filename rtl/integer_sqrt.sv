// Pipelined floor square root of a 16-bit value, two result bits per stage.
module integer_sqrt (
  input  logic        clock,
  input  logic [15:0] value,
  input  logic        saturate,
  output logic [7:0]  root
);

  // Restoring step: bring down two bits and try 4 * root + 1.
  function automatic logic [16:0] root_step(
    input logic [8:0] remainder,
    input logic [7:0] partial,
    input logic [1:0] pair
  );
    logic [10:0] shifted;
    logic [10:0] trial;
    shifted = {remainder, pair};
    trial = {1'b0, partial, 2'b01};
    if (shifted < trial) begin
      root_step = {shifted[8:0], partial[6:0], 1'b0};
    end else begin
      root_step = {9'(shifted - trial), partial[6:0], 1'b1};
    end
  endfunction

  logic [16:0] step7;
  logic [16:0] step6;
  logic [16:0] step5;
  logic [16:0] step4;
  logic [16:0] step3;
  logic [16:0] step2;
  logic [16:0] step1;
  logic [10:0] last_shifted;
  logic [10:0] last_trial;

  // A remainder never exceeds twice its partial root.
  logic [2:0]  remainder1;
  logic [1:0]  partial1;
  logic [11:0] value1;
  logic        saturate1;
  logic [4:0]  remainder2;
  logic [3:0]  partial2;
  logic [7:0]  value2;
  logic        saturate2;
  logic [6:0]  remainder3;
  logic [5:0]  partial3;
  logic [3:0]  value3;
  logic        saturate3;

  // STAGE 1
  assign step7 = root_step(9'd0, 8'd0, value[15:14]);
  assign step6 = root_step(step7[16:8], step7[7:0], value[13:12]);

  always_ff @(posedge clock) begin
    remainder1 <= 3'(step6 >> 8);
    partial1 <= 2'(step6);
    value1 <= value[11:0];
    saturate1 <= saturate;
  end

  // STAGE 2
  assign step5 = root_step(9'(remainder1), 8'(partial1), value1[11:10]);
  assign step4 = root_step(step5[16:8], step5[7:0], value1[9:8]);

  always_ff @(posedge clock) begin
    remainder2 <= 5'(step4 >> 8);
    partial2 <= 4'(step4);
    value2 <= value1[7:0];
    saturate2 <= saturate1;
  end

  // STAGE 3
  assign step3 = root_step(9'(remainder2), 8'(partial2), value2[7:6]);
  assign step2 = root_step(step3[16:8], step3[7:0], value2[5:4]);

  always_ff @(posedge clock) begin
    remainder3 <= 7'(step2 >> 8);
    partial3 <= 6'(step2);
    value3 <= value2[3:0];
    saturate3 <= saturate2;
  end

  // STAGE 4
  assign step1 = root_step(9'(remainder3), 8'(partial3), value3[3:2]);
  assign last_shifted = {step1[16:8], value3[1:0]};
  assign last_trial = {1'b0, step1[7:0], 2'b01};

  always_ff @(posedge clock) begin
    root <= saturate3 ? 8'd255 : {step1[6:0], last_shifted >= last_trial};
  end

endmodule
