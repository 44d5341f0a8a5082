// Running maximum and sum

module bvp_lane_loop (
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
  logic [17:0] rise_current;
  logic [17:0] fall_current;
  logic [17:0] rise_maximum;
  logic [17:0] fall_maximum;
  logic        greater_current_q;
  logic        greater_maximum_q;
  logic [4:0]  up_current_q;
  logic [4:0]  up_maximum_q;
  logic [4:0]  down_current_q;
  logic [4:0]  down_maximum_q;
  logic        take_q;
  logic        greater;
  logic [4:0]  up;
  logic [4:0]  down;
  logic        take;
  logic [19:0] running;
  logic [19:0] addend;

  // Limit a shift to 20, which clears both operands
  function automatic logic [4:0] clamp(input logic [17:0] amount);
    if (amount[17] || amount > 18'd20) begin
      return 5'd20;
    end
    return amount[4:0];
  endfunction

  // Compare the next point against both candidate maxima
  assign rise_current = {point_exponent[16], point_exponent} - {stage_exponent[16], stage_exponent};
  assign fall_current = {stage_exponent[16], stage_exponent} - {point_exponent[16], point_exponent};
  assign rise_maximum = {point_exponent[16], point_exponent} - {maximum[16], maximum};
  assign fall_maximum = {maximum[16], maximum} - {point_exponent[16], point_exponent};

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
    greater_current_q <= !rise_current[17] && rise_current != 18'd0;
    greater_maximum_q <= !rise_maximum[17] && rise_maximum != 18'd0;
    up_current_q <= clamp(rise_current);
    up_maximum_q <= clamp(rise_maximum);
    down_current_q <= clamp(fall_current);
    down_maximum_q <= clamp(fall_maximum);
  end

  // Select the comparison against the maximum that the loop holds now
  assign greater = take_q ? greater_current_q : greater_maximum_q;
  assign up = take_q ? up_current_q : up_maximum_q;
  assign down = take_q ? down_current_q : down_maximum_q;
  assign take = stage_valid && (stage_first || greater);

  // Shift the running sum or the addend
  assign running = stage_first ? 20'd0 : (greater ? sum >> up : sum);
  assign addend = (stage_first || greater) ? 20'(stage_mantissa) : 20'(stage_mantissa >> down);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      take_q <= 1'b0;
      maximum <= 17'd0;
      sum <= 20'd0;
    end else begin
      take_q <= take;
      if (take) begin
        maximum <= stage_exponent;
      end
      if (stage_valid) begin
        sum <= running + addend;
      end
    end
  end

endmodule
