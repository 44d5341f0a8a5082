// One channel of the BF16 readout

module bvp_row_channel (
  input  logic        clk,
  input  logic [21:0] channel,
  input  logic [13:0] reciprocal,
  output logic [15:0] result
);

  logic        sign_q [5];
  logic [21:0] magnitude_q;
  logic        nonzero_q [4];
  logic [4:0]  shift_q [4];
  logic [20:0] normalized_q [3];
  logic [9:0]  product_q;
  logic [15:0] result_q;

  // Take the magnitude
  always_ff @(posedge clk) begin
    sign_q[0] <= channel[21];
    magnitude_q <= channel[21] ? 22'(-channel) : channel;
  end

  // Normalize so the leading one sits at bit 21
  logic [4:0]  leading_zeros;
  // verilator lint_off UNUSEDSIGNAL
  logic [21:0] normalized;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    leading_zeros = 5'd21;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (magnitude_q[bit_index]) begin
        leading_zeros = 5'(21 - bit_index);
      end
    end
  end

  assign normalized = magnitude_q << leading_zeros;

  always_ff @(posedge clk) begin
    sign_q[1] <= sign_q[0];
    nonzero_q[0] <= |magnitude_q;
    shift_q[0] <= leading_zeros;
    normalized_q[0] <= normalized[20:0];
  end

  // Wait for the reciprocal
  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 3; stage++) begin
      sign_q[stage + 1] <= sign_q[stage];
      nonzero_q[stage] <= nonzero_q[stage - 1];
      shift_q[stage] <= shift_q[stage - 1];
      normalized_q[stage] <= normalized_q[stage - 1];
    end
  end

  // Multiply and keep the ten bits below the leading one at bit 34 or 33
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] product;
  // verilator lint_on UNUSEDSIGNAL

  assign product = {14'd0, 1'b1, normalized_q[2]} * {22'd0, reciprocal};

  always_ff @(posedge clk) begin
    sign_q[4] <= sign_q[3];
    nonzero_q[3] <= nonzero_q[2];
    shift_q[3] <= shift_q[2];
    product_q <= product[34:25];
  end

  // Round half up and pack
  logic [8:0] top;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0] exponent;

  assign top = product_q[9] ? product_q[9:1] : product_q[8:0];
  assign rounded = {1'b0, top[8:1]} + {8'd0, top[0]};
  assign exponent = 8'd134 + {7'd0, product_q[9]} + {7'd0, rounded[8]} - {3'd0, shift_q[3]};

  always_ff @(posedge clk) begin
    if (nonzero_q[3]) begin
      result_q <= {sign_q[4], exponent, rounded[6:0]};
    end else begin
      result_q <= 16'h0000;
    end
  end

  assign result = result_q;

endmodule
