// Pipelined reciprocal of the cell sum

module bvp_row_reciprocal (
  input  logic        clk,
  input  logic [13:0] sum,
  output logic [13:0] reciprocal [4]
);

  // verilator lint_off UNUSEDSIGNAL
  // Retire two quotient bits against the sum and its double and triple
  function automatic logic [15:0] divide_step(
    input logic [13:0] remainder,
    input logic [13:0] divisor,
    input logic [15:0] triple
  );
    logic [16:0] shifted;
    logic [16:0] minus_one;
    logic [16:0] minus_two;
    logic [16:0] minus_three;
    shifted = {1'b0, remainder, 2'b00};
    minus_one = shifted - {3'b000, divisor};
    minus_two = shifted - {2'b00, divisor, 1'b0};
    minus_three = shifted - {1'b0, triple};
    if (!minus_three[16]) begin
      divide_step = {2'd3, minus_three[13:0]};
    end else if (!minus_two[16]) begin
      divide_step = {2'd2, minus_two[13:0]};
    end else if (!minus_one[16]) begin
      divide_step = {2'd1, minus_one[13:0]};
    end else begin
      divide_step = {2'd0, shifted[13:0]};
    end
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic [13:0] divisor_q [3];
  logic [15:0] triple_q [3];
  logic        special_q [3];
  logic [13:0] remainder_q [3];
  logic [7:0]  quotient_q [3];
  logic [13:0] reciprocal_q [4];

  // Prepare the divisor, its triple and the first remainder 2^14 - S
  always_ff @(posedge clk) begin
    divisor_q[0] <= sum;
    triple_q[0] <= {2'b00, sum} + {1'b0, sum, 1'b0};
    special_q[0] <= sum == 14'h2000;
    remainder_q[0] <= 14'h0000 - sum;
    quotient_q[0] <= '0;
  end

  // Four quotient bits a stage
  logic [15:0] first_step [2];
  logic [15:0] second_step [2];

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage
    assign first_step[stage] = divide_step(remainder_q[stage], divisor_q[stage], triple_q[stage]);
    assign second_step[stage] = divide_step(first_step[stage][13:0], divisor_q[stage], triple_q[stage]);

    always_ff @(posedge clk) begin
      divisor_q[stage + 1] <= divisor_q[stage];
      triple_q[stage + 1] <= triple_q[stage];
      special_q[stage + 1] <= special_q[stage];
      remainder_q[stage + 1] <= second_step[stage][13:0];
      quotient_q[stage + 1] <= {quotient_q[stage][3:0], first_step[stage][15:14], second_step[stage][15:14]};
    end
  end

  logic [15:0] third_step;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] fourth_step;
  // verilator lint_on UNUSEDSIGNAL

  assign third_step = divide_step(remainder_q[2], divisor_q[2], triple_q[2]);
  assign fourth_step = divide_step(third_step[13:0], divisor_q[2], triple_q[2]);

  // Sum 2^13 is the one case with a reciprocal of 2^13
  // Keep a copy for each group of four channels, because the products take the
  // whole next cycle and the channels spread over the logic column.
  logic [13:0] reciprocal_next;

  assign reciprocal_next = special_q[2] ? 14'h2000 : {2'b01, quotient_q[2], third_step[15:14], fourth_step[15:14]};

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      reciprocal_q[copy] <= reciprocal_next;
    end
  end

  assign reciprocal = reciprocal_q;

endmodule
