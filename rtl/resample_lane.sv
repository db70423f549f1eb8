// Resample lane: bank addresses, bilinear weights and the tag pipeline around two channel halves.
module resample_lane (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             issue_valid,
  input  logic [8:0]       column,
  input  logic [1:0]       row_top,
  input  logic [3:0]       banks,
  input  logic [5:0]       frac_x,
  input  logic [5:0]       frac_y,
  input  logic [2:0]       scale,
  input  logic             table_select,
  input  logic [8:0]       out_x,
  input  logic [8:0]       out_y,
  input  logic             stream,
  input  logic             frame_end,
  input  logic [7:0]       stamp,

  output logic [3:0]       read_enable,
  output logic [3:0][8:0]  read_address,
  input  logic [3:0][63:0] read_data,

  output logic [2:0]       gain_scale,
  output logic             gain_table_select,
  input  logic [95:0]      gains,

  output logic             result_valid,
  output logic [63:0]      result_data,
  output logic [8:0]       result_x,
  output logic [8:0]       result_y,
  output logic [2:0]       result_scale,
  output logic             result_stream,
  output logic             result_frame_end,
  output logic [7:0]       result_stamp,

  output logic             lane_active
);

  typedef struct packed {
    logic [8:0] out_x;
    logic [8:0] out_y;
    logic [2:0] scale;
    logic       table_select;
    logic       stream;
    logic       frame_end;
    logic [7:0] stamp;
  } tag_t;

  // BANK ADDRESSES
  // Bank b = 2 * row parity + column parity. Banks 0 and 2 read the even one of x0 and x0 + 1, and
  // banks 0 and 1 the even one of y0 and y0 + 1.
  logic [7:0] even_column;
  logic       even_slot;

  assign even_column = column[8:1] + {7'd0, column[0]};
  assign even_slot = row_top[1] ^ row_top[0];

  assign read_enable = banks & {4{issue_valid}};
  assign read_address[0] = {even_slot, even_column};
  assign read_address[1] = {even_slot, column[8:1]};
  assign read_address[2] = {row_top[1], even_column};
  assign read_address[3] = {row_top[1], column[8:1]};

  // TAG PIPELINE
  logic [10:1] valid;
  tag_t        tag [1:10];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 10'd0;
    end else begin
      valid <= {valid[9:1], issue_valid};
    end
  end

  always_ff @(posedge clock) begin
    tag[1] <= '{out_x: out_x, out_y: out_y, scale: scale, table_select: table_select,
                stream: stream, frame_end: frame_end, stamp: stamp};
    for (int stage = 2; stage <= 10; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
  end

  assign lane_active = issue_valid || valid != 10'd0;

  // WEIGHTS
  logic [5:0]       frac_x_1;
  logic [5:0]       frac_y_1;
  logic             column_odd_1;
  logic             row_odd_1;
  logic [3:0]       banks_1;
  logic [1:0][6:0]  weight_x;             // by column parity
  logic [1:0][6:0]  weight_y;             // by row parity
  logic [3:0]       banks_2;
  logic [3:0][12:0] weight;               // by bank, up to 4096
  logic [3:0]       banks_3;

  always_ff @(posedge clock) begin
    frac_x_1 <= frac_x;
    frac_y_1 <= frac_y;
    column_odd_1 <= column[0];
    row_odd_1 <= row_top[0];
    banks_1 <= read_enable;

    weight_x[0] <= column_odd_1 ? {1'b0, frac_x_1} : 7'd64 - {1'b0, frac_x_1};
    weight_x[1] <= column_odd_1 ? 7'd64 - {1'b0, frac_x_1} : {1'b0, frac_x_1};
    weight_y[0] <= row_odd_1 ? {1'b0, frac_y_1} : 7'd64 - {1'b0, frac_y_1};
    weight_y[1] <= row_odd_1 ? 7'd64 - {1'b0, frac_y_1} : {1'b0, frac_y_1};
    banks_2 <= banks_1;

    for (int bank = 0; bank < 4; bank++) begin
      weight[bank] <= 13'(weight_y[bank / 2]) * 13'(weight_x[bank % 2]);
    end
    banks_3 <= banks_2;
  end

  // CHANNEL HALVES
  logic [3:0][31:0] low_data;
  logic [3:0][31:0] high_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      low_data[bank] = read_data[bank][31:0];
      high_data[bank] = read_data[bank][63:32];
    end
  end

  resample_half u_half_lo (
    .clock     (clock),
    .weights   (weight),
    .banks     (banks_3),
    .read_data (low_data),
    .gains     (gains[47:0]),
    .result    (result_data[31:0])
  );

  resample_half u_half_hi (
    .clock     (clock),
    .weights   (weight),
    .banks     (banks_3),
    .read_data (high_data),
    .gains     (gains[95:48]),
    .result    (result_data[63:32])
  );

  // GAIN LOOKUP AND RESULT
  assign gain_scale = tag[7].scale;
  assign gain_table_select = tag[7].table_select;

  assign result_valid = valid[10];
  assign result_x = tag[10].out_x;
  assign result_y = tag[10].out_y;
  assign result_scale = tag[10].scale;
  assign result_stream = tag[10].stream;
  assign result_frame_end = tag[10].frame_end;
  assign result_stamp = tag[10].stamp;

endmodule
