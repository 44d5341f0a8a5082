// Pass-2 weights and accumulators

module bvp_lane_pass2 #(
  parameter int COLUMNS = 16,
  parameter int PHASE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_local_n,
  input  logic                  scan_en,
  input  logic [127:0]          feature_data,
  // Spare bits of the score entries are not read in the base revision
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           score_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  token_valid,
  input  logic                  token_first,
  input  logic                  token_last,
  input  logic [PHASE_BITS-1:0] token_phase,
  input  logic                  token_half,
  input  logic [16:0]           token_maximum,
  input  logic [2:0]            token_shift,
  output logic                  result_write,
  output logic [351:0]          result_channels
);

  // Register the read data beside the register files
  logic [127:0]          data_feature;
  logic [41:0]           data_score;
  logic                  data_valid;
  logic                  data_first;
  logic                  data_last;
  logic [PHASE_BITS-1:0] data_phase;
  logic                  data_half;
  logic [16:0]           data_maximum;
  logic [2:0]            data_shift;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_feature <= feature_data;
    data_score <= {score_data[52:32], score_data[20:0]};
    data_first <= token_first;
    data_last <= token_last;
    data_phase <= token_phase;
    data_half <= token_half;
    data_maximum <= token_maximum;
    data_shift <= token_shift;
  end

  // Form the weight against the final maximum
  logic [20:0]           point_score;
  logic [16:0]           point_exponent;
  logic [17:0]           distance;
  logic [14:0]           point_mantissa;
  logic [14:0]           weight;
  logic [127:0]          weight_feature;
  logic                  weight_valid;
  logic                  weight_first;
  logic                  weight_last;
  logic [PHASE_BITS-1:0] weight_phase;
  logic [2:0]            weight_shift;

  assign point_score = data_half ? data_score[41:21] : data_score[20:0];
  assign point_exponent = point_score[20:4];
  assign distance = {data_maximum[16], data_maximum} - {point_exponent[16], point_exponent};

  bvp_lane_mantissa u_mantissa (
    .fraction(point_score[3:0]),
    .mantissa(point_mantissa)
  );

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (distance[17:4] != 14'd0 || distance[3:0] == 4'd15) begin
      weight <= 15'd0;
    end else begin
      weight <= point_mantissa >> distance[3:0];
    end
    weight_feature <= data_feature;
    weight_first <= data_first;
    weight_last <= data_last;
    weight_phase <= data_phase;
    weight_shift <= data_shift;
  end

  // Multiply the weight into one group of channels
  logic signed [22:0]    product [COLUMNS];
  logic                  product_valid;
  logic                  product_first;
  logic                  product_last;
  logic [PHASE_BITS-1:0] product_phase;
  logic [2:0]            product_shift;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  logic [8*COLUMNS-1:0]  group_feature;

  if (COLUMNS == 16) begin : g_one_group
    assign group_feature = weight_feature;
  end else begin : g_groups
    assign group_feature = weight_feature[8*COLUMNS*weight_phase +: 8*COLUMNS];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      product[j] <= $signed({1'b0, weight}) * $signed(group_feature[8*j +: 8]);
    end
    product_first <= weight_first;
    product_last <= weight_last;
    product_phase <= weight_phase;
    product_shift <= weight_shift;
  end

  // Accumulate behind a clock gate
  logic signed [27:0] accumulator [16];
  logic signed [27:0] total [16];
  logic               accumulator_clk;

  // Clear the running value at the first point rather than select after the add
  logic signed [27:0] running [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      running[c] = product_first ? 28'd0 : accumulator[c];
      if (32'(product_phase) != c / COLUMNS) begin
        total[c] = accumulator[c];
      end else begin
        total[c] = running[c] + 28'(product[c % COLUMNS]);
      end
    end
  end

  bvp_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (product_valid || !rst_local_n),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int c = 0; c < 16; c++) begin
      accumulator[c] <= total[c];
    end
  end

  // Normalize the channels with the sum as the last point is added
  logic signed [27:0] normalized [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      normalized[c] = total[c] >>> product_shift;
      result_channels[22*c +: 22] = normalized[c][21:0];
    end
  end

  assign result_write = product_valid && product_last;

endmodule
