// Sobel magnitude and orientation bin of one pixel from its weighted neighbour sums.
module pixel_gradient (
  input  logic       clock,
  input  logic [9:0] left_sum,              // column x-1, rows weighted 1, 2, 1
  input  logic [9:0] right_sum,
  input  logic [9:0] top_sum,               // row y-1, columns weighted 1, 2, 1
  input  logic [9:0] bottom_sum,
  output logic [7:0] magnitude,
  output logic [2:0] orientation
);

  // ABSOLUTE GRADIENTS AND FOLD
  logic [10:0] gx_forward;
  logic [10:0] gx_backward;
  logic [10:0] gy_forward;
  logic [10:0] gy_backward;
  logic        gx_negative;
  logic        gx_positive;
  logic        gy_negative;
  logic        gy_positive;
  logic [9:0]  ax;
  logic [9:0]  ay;
  logic        x_negative;

  assign gx_forward = {1'b0, right_sum} - {1'b0, left_sum};
  assign gx_backward = {1'b0, left_sum} - {1'b0, right_sum};
  assign gy_forward = {1'b0, bottom_sum} - {1'b0, top_sum};
  assign gy_backward = {1'b0, top_sum} - {1'b0, bottom_sum};
  assign gx_negative = gx_forward[10];
  assign gx_positive = gx_backward[10];
  assign gy_negative = gy_forward[10];
  assign gy_positive = gy_backward[10];

  // After folding to gy >= 0, gx keeps its sign for gy > 0, flips for gy < 0
  // and counts as non-negative for gy = 0.
  always_ff @(posedge clock) begin
    ax <= gx_negative ? gx_backward[9:0] : gx_forward[9:0];
    ay <= gy_negative ? gy_backward[9:0] : gy_forward[9:0];
    x_negative <= (gy_positive & gx_negative) | (gy_negative & gx_positive);
  end

  // PARTIAL SQUARES AND SECTOR COMPARES
  // Each gradient is split into 5-bit halves. Bit 1 of a square is always 0,
  // and bit 0 of a low square never carries into the kept bits of the sum, so
  // neither is stored.
  logic [9:0]  x_high_product;
  logic [9:0]  x_low_product;
  logic [9:0]  y_high_product;
  logic [9:0]  y_low_product;
  logic [8:0]  x_high_square;
  logic [9:0]  x_cross;
  logic [7:0]  x_low_square;
  logic [8:0]  y_high_square;
  logic [9:0]  y_cross;
  logic [7:0]  y_low_square;
  logic        below_first;
  logic        below_second;
  logic        x_negative_delay;
  logic [18:0] ay_scaled;

  assign x_high_product = 10'(ax[9:5]) * 10'(ax[9:5]);
  assign x_low_product = 10'(ax[4:0]) * 10'(ax[4:0]);
  assign y_high_product = 10'(ay[9:5]) * 10'(ay[9:5]);
  assign y_low_product = 10'(ay[4:0]) * 10'(ay[4:0]);
  assign ay_scaled = {1'b0, ay, 8'd0};

  always_ff @(posedge clock) begin
    x_high_square <= {8'(x_high_product >> 2), x_high_product[0]};
    x_cross <= 10'(ax[9:5]) * 10'(ax[4:0]);
    x_low_square <= 8'(x_low_product >> 2);
    y_high_square <= {8'(y_high_product >> 2), y_high_product[0]};
    y_cross <= 10'(ay[9:5]) * 10'(ay[4:0]);
    y_low_square <= 8'(y_low_product >> 2);
    below_first <= ay_scaled < 19'(ax) * 19'd148;
    below_second <= ay_scaled < 19'(ax) * 19'd443;
    x_negative_delay <= x_negative;
  end

  // SUM OF SQUARES AND BIN
  logic [20:0] square_sum;
  logic [1:0]  sector;
  logic [16:0] scaled_sum;
  logic [2:0]  bin;

  assign square_sum = {1'b0, x_high_square[8:1], 1'b0, x_high_square[0], 10'd0}
                    + {1'b0, y_high_square[8:1], 1'b0, y_high_square[0], 10'd0}
                    + {5'd0, x_cross, 6'd0}
                    + {5'd0, y_cross, 6'd0}
                    + {11'd0, x_low_square, 2'd0}
                    + {11'd0, y_low_square, 2'd0};
  assign sector = below_first ? 2'd0 : below_second ? 2'd1 : 2'd2;

  always_ff @(posedge clock) begin
    scaled_sum <= 17'(square_sum >> 4);
    bin <= x_negative_delay ? 3'd5 - {1'b0, sector} : {1'b0, sector};
  end

  // SQUARE ROOT
  logic [2:0] bin_delay [4];

  integer_sqrt u_sqrt (
    .clock    (clock),
    .value    (scaled_sum[15:0]),
    .saturate (scaled_sum[16]),
    .root     (magnitude)
  );

  always_ff @(posedge clock) begin
    bin_delay[0] <= bin;
    bin_delay[1] <= bin_delay[0];
    bin_delay[2] <= bin_delay[1];
    bin_delay[3] <= bin_delay[2];
  end

  assign orientation = bin_delay[3];

endmodule
