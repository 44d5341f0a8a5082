// Row builder cell register and merge

module bvp_row_merge (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,

  input  logic         incoming_valid,
  input  logic [398:0] incoming_data,
  output logic         incoming_consume,

  input  logic         token_flush,
  output logic         token_done,

  input  logic         write_ok,
  output logic         write_fire,
  output logic         write_last,
  output logic [7:0]   write_row,
  output logic [7:0]   write_column,
  output logic [383:0] write_data,

  output logic         held_valid,
  output logic [7:0]   held_row,
  output logic         busy
);

  logic         held_valid_q;
  logic [398:0] held_q;
  logic         merge_q;
  logic [4:0]   shift_held_q;
  logic [4:0]   shift_incoming_q;
  logic [16:0]  exponent_q;

  logic         same_cell;
  logic         merge_start;
  logic         replace;
  logic         flush;

  // Decide the action for this cycle
  assign same_cell = held_valid_q && held_q[398:383] == incoming_data[398:383];
  assign merge_start = incoming_valid && !merge_q && same_cell;
  assign replace = incoming_valid && !merge_q && !same_cell && (!held_valid_q || write_ok);
  assign flush = token_flush && !incoming_valid && !merge_q && (!held_valid_q || write_ok);

  assign incoming_consume = (incoming_valid && merge_q) || replace;
  assign token_done = flush;
  assign write_fire = (replace || flush) && held_valid_q;
  assign write_last = flush || held_q[398:391] != incoming_data[398:391];
  assign write_row = held_q[398:391];
  assign write_column = held_q[390:383];
  assign write_data = {1'b1, held_q[382:0]};

  // Align exponents in the first merge cycle
  logic signed [17:0] held_exponent;
  logic signed [17:0] incoming_exponent;
  logic signed [17:0] held_minus_incoming;
  logic signed [17:0] incoming_minus_held;
  logic               held_larger;
  logic [17:0]        distance;
  logic [4:0]         shift;

  assign held_exponent = {held_q[382], held_q[382:366]};
  assign incoming_exponent = {incoming_data[382], incoming_data[382:366]};
  assign held_minus_incoming = held_exponent - incoming_exponent;
  assign incoming_minus_held = incoming_exponent - held_exponent;
  assign held_larger = !held_minus_incoming[17];
  assign distance = held_larger ? held_minus_incoming : incoming_minus_held;
  assign shift = |distance[17:5] ? 5'd31 : distance[4:0];

  always_ff @(posedge clk) begin
    if (merge_start) begin
      shift_held_q <= held_larger ? 5'd0 : shift;
      shift_incoming_q <= held_larger ? shift : 5'd0;
      exponent_q <= held_larger ? held_q[382:366] : incoming_data[382:366];
    end
  end

  // Add, renormalize and saturate in the second merge cycle
  logic [14:0]  sum_total;
  logic [13:0]  sum_merged;
  logic [16:0]  exponent_merged;
  logic [351:0] channel_merged;

  assign sum_total = {1'b0, held_q[365:352] >> shift_held_q} + {1'b0, incoming_data[365:352] >> shift_incoming_q};
  assign sum_merged = sum_total[14] ? sum_total[14:1] : sum_total[13:0];
  assign exponent_merged = sum_total[14] ? exponent_q + 17'd1 : exponent_q;

  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      logic signed [21:0] held_channel;
      logic signed [21:0] incoming_channel;
      logic signed [22:0] total;
      held_channel = $signed(held_q[22*channel +: 22]) >>> shift_held_q;
      incoming_channel = $signed(incoming_data[22*channel +: 22]) >>> shift_incoming_q;
      total = 23'(held_channel) + 23'(incoming_channel);
      if (sum_total[14]) begin
        channel_merged[22*channel +: 22] = total[22:1];
      end else if (total[22:21] == 2'b01) begin
        channel_merged[22*channel +: 22] = 22'h1FFFFF;
      end else if (total[22:21] == 2'b10) begin
        channel_merged[22*channel +: 22] = 22'h200000;
      end else begin
        channel_merged[22*channel +: 22] = total[21:0];
      end
    end
  end

  // Cell register
  logic held_clk;

  bvp_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (merge_q || replace || !rst_local_n),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (merge_q) begin
      held_q[382:0] <= {exponent_merged, sum_merged, channel_merged};
    end else begin
      held_q <= incoming_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      held_valid_q <= 1'b0;
      merge_q <= 1'b0;
    end else begin
      merge_q <= merge_start;
      if (replace) begin
        held_valid_q <= 1'b1;
      end else if (flush) begin
        held_valid_q <= 1'b0;
      end
    end
  end

  assign held_valid = held_valid_q;
  assign held_row = held_q[398:391];
  assign busy = merge_q;

endmodule
