// Four channels of a resample lane: bilinear products, bank sum, gain and rounding.
module resample_half (
  input  logic             clock,
  input  logic [3:0][12:0] weights,
  input  logic [3:0]       banks,
  input  logic [3:0][31:0] read_data,
  input  logic [47:0]      gains,
  output logic [31:0]      result
);

  // SAMPLES (I3)
  // An unread bank holds stale or unknown data, so it is forced to 0 before its zero weight meets it.
  logic [3:0][12:0]     weight;
  logic [3:0][3:0][7:0] sample;                 // by bank, then channel

  always_ff @(posedge clock) begin
    weight <= weights;
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 4; channel++) begin
        sample[bank][channel] <= banks[bank] ? read_data[bank][8 * channel +: 8] : 8'd0;
      end
    end
  end

  // BILINEAR PRODUCTS (I4, I5)
  logic [3:0][3:0][16:0] product_low;
  logic [3:0][3:0][16:0] product_high;
  logic [3:0][3:0][20:0] product;

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 4; channel++) begin
        product_low[bank][channel] <= 17'(sample[bank][channel][3:0]) * 17'(weight[bank]);
        product_high[bank][channel] <= 17'(sample[bank][channel][7:4]) * 17'(weight[bank]);
        product[bank][channel] <= 21'(product_low[bank][channel]) + {product_high[bank][channel], 4'd0};
      end
    end
  end

  // BANK SUM (I6)
  logic [3:0][20:0] bank_sum;
  logic [3:0][11:0] interpolated;               // Q8.4

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      bank_sum[channel] = product[0][channel] + product[1][channel] + product[2][channel]
                        + product[3][channel] + 21'd128;
    end
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      interpolated[channel] <= bank_sum[channel][19:8];
    end
  end

  // GAIN (I7, I8)
  // The 12 x 12 product is split on the gain into three 12 x 4 parts, which I9 joins.
  logic [3:0][11:0] level;
  logic [3:0][11:0] gain;
  logic [3:0][2:0][15:0] gain_part;

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      level[channel] <= interpolated[channel];
      gain[channel] <= gains[12 * channel +: 12];
      for (int part = 0; part < 3; part++) begin
        gain_part[channel][part] <= 16'(level[channel]) * 16'(gain[channel][4 * part +: 4]);
      end
    end
  end

  // ROUND AND SATURATE (I9)
  logic [3:0][23:0] scaled;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      scaled[channel] = 24'(gain_part[channel][0]) + {4'd0, gain_part[channel][1], 4'd0}
                      + {gain_part[channel][2], 8'd0} + 24'd8192;
    end
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      result[8 * channel +: 8] <= scaled[channel][23:22] != 2'd0 ? 8'hff : scaled[channel][21:14];
    end
  end

endmodule
