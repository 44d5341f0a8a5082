// Running maximum and sum, plain form

module bvp_lane_loop_ref (
  input  logic        clk,
  input  logic        rst_local_n,
  input  logic        point_valid,
  input  logic        point_first,
  input  logic [16:0] point_exponent,
  input  logic [14:0] point_mantissa,
  output logic [16:0] maximum,
  output logic [19:0] sum
);

  logic        stage_valid;
  logic        stage_first;
  logic [16:0] stage_exponent;
  logic [14:0] stage_mantissa;
  logic [17:0] difference;
  logic [17:0] rise;
  logic [17:0] fall;
  logic        greater;

  // Register the point
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= point_first;
    stage_exponent <= point_exponent;
    stage_mantissa <= point_mantissa;
  end

  // Compare against the running maximum
  assign difference = {stage_exponent[16], stage_exponent} - {maximum[16], maximum};
  assign greater = !difference[17] && difference != 18'd0;
  assign rise = difference;
  assign fall = 18'd0 - difference;

  // Update maximum and sum
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      maximum <= 17'd0;
      sum <= 20'd0;
    end else if (stage_valid) begin
      if (stage_first) begin
        maximum <= stage_exponent;
        sum <= 20'(stage_mantissa);
      end else if (greater) begin
        maximum <= stage_exponent;
        sum <= (sum >> rise) + 20'(stage_mantissa);
      end else begin
        sum <= sum + 20'(stage_mantissa >> fall);
      end
    end
  end

endmodule
