// Row builder input registers

module bvp_row_input (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,

  input  logic [3:0]   result_valid,
  output logic [3:0]   result_ready,
  input  logic [1623:0] result_data,

  input  logic         hold,
  input  logic         incoming_consume,
  output logic         incoming_valid,
  output logic [398:0] incoming_data,
  output logic [6:0]   expected_serial,
  output logic         lanes_empty
);

  logic [3:0]   lane_valid_q;
  logic [405:0] lane_data [4];
  logic [3:0]   ready_q;
  logic [6:0]   expected_q;
  logic         incoming_valid_q;
  logic [398:0] incoming_q;

  logic [3:0]   push;
  logic [3:0]   match;
  logic [3:0]   pop;
  logic         take;
  logic [398:0] selected;

  assign push = result_valid & ready_q;

  // Find the lane that holds the next serial
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      match[lane] = lane_valid_q[lane] && lane_data[lane][405:399] == expected_q;
    end
  end

  assign take = |match && !hold && (!incoming_valid_q || incoming_consume);
  assign pop = match & {4{take}};

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < 4; lane++) begin
      selected = selected | ({399{match[lane]}} & lane_data[lane][398:0]);
    end
  end

  // Hold up to two results a lane, the older one in the head register
  logic [3:0] second_valid_q;
  logic [3:0] head_load;
  logic [3:0] second_load;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_load[lane] = pop[lane] ? (second_valid_q[lane] || push[lane]) : (push[lane] && !lane_valid_q[lane]);
      second_load[lane] = push[lane] && lane_valid_q[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         head_clk;
    logic         second_clk;
    logic [405:0] head_q;
    logic [405:0] second_q;

    bvp_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load[lane] || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    bvp_clock_gate u_second_gate (
      .clk        (clk),
      .enable     (second_load[lane] || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (second_clk)
    );

    // Select by the registered flag, so that the data path does not wait for the take
    always_ff @(posedge head_clk) begin
      head_q <= second_valid_q[lane] ? second_q : result_data[406*lane +: 406];
    end

    always_ff @(posedge second_clk) begin
      second_q <= result_data[406*lane +: 406];
    end

    assign lane_data[lane] = head_q;
  end

  // Count the held results and keep ready while one slot stays free
  logic [3:0] held_next;
  logic [3:0] full_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] count;
      count = {1'b0, lane_valid_q[lane]} + {1'b0, second_valid_q[lane]} + {1'b0, push[lane]} - {1'b0, pop[lane]};
      held_next[lane] = count != 2'd0;
      full_next[lane] = count == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lane_valid_q <= '0;
      second_valid_q <= '0;
      ready_q <= '0;
    end else begin
      lane_valid_q <= held_next;
      second_valid_q <= full_next;
      ready_q <= ~full_next;
    end
  end

  // Accepted result
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      incoming_valid_q <= 1'b0;
      expected_q <= '0;
    end else begin
      if (take) begin
        incoming_valid_q <= 1'b1;
        expected_q <= expected_q + 7'd1;
      end else if (incoming_consume) begin
        incoming_valid_q <= 1'b0;
      end
    end
  end

  logic incoming_clk;

  bvp_clock_gate u_incoming_gate (
    .clk        (clk),
    .enable     (take || !rst_local_n),
    .test_enable(scan_en),
    .gated_clk  (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_q <= selected;
  end

  assign result_ready = ready_q;
  assign incoming_valid = incoming_valid_q;
  assign incoming_data = incoming_q;
  assign expected_serial = expected_q;
  assign lanes_empty = ~|lane_valid_q;

endmodule
