// Pass-1 score pipeline

module bvp_lane_score #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_local_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [127:0]         feature,
  input  logic [127:0]         weight,
  input  logic [15:0]          bias,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [20:0]          score,
  output logic [16:0]          exponent,
  output logic [14:0]          mantissa
);

  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [15:0]   product [16];
  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic signed [17:0]   partial [4];

  // Multiply features by weights
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      product[c] <= $signed(weight[8*c +: 8]) * $signed(feature[8*c +: 8]);
    end
    product_tag <= in_tag;
  end

  // Add products in groups of four
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      partial[g] <= 18'(product[4*g]) + 18'(product[4*g+1]) + 18'(product[4*g+2]) + 18'(product[4*g+3]);
    end
    partial_tag <= product_tag;
  end

  // Add the groups and the bias
  always_ff @(posedge clk) begin
    score <= 21'(partial[0]) + 21'(partial[1]) + 21'(partial[2]) + 21'(partial[3]) + 21'($signed(bias));
    out_tag <= partial_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      partial_valid <= product_valid;
      out_valid <= partial_valid;
    end
  end

  // Split the score into exponent and mantissa
  assign exponent = score[20:4];

  bvp_lane_mantissa u_mantissa (
    .fraction(score[3:0]),
    .mantissa(mantissa)
  );

endmodule
