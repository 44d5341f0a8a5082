// Row builder input registers

module bvp_row_input #(
  parameter int DEPTH = 3
) (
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

  logic [3:0]   lane_valid;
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
      match[lane] = lane_valid[lane] && lane_data[lane][405:399] == expected_q;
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

  // Hold up to DEPTH results a lane, the oldest in the head register
  // held_q is a thermometer code: entry j holds a result while bit j is 1.
  // Entry j loads entry j + 1 when that one is held and the input otherwise,
  // so the data selects read the registered code alone; a pop and a push in
  // the same cycle shift the entries and land the push behind the last one.
  logic [DEPTH-1:0] held_q [4];
  logic [DEPTH:0]   held_above [4];
  logic [DEPTH:0]   held_below [4];
  logic [DEPTH-1:0] entry_load [4];

  // held_above reads bit j as entry j + 1 and held_below reads it as entry
  // j - 1, with a free entry above the last and a held one below the head.
  // The loads read result_valid in place of the push, which keeps ready off
  // the gate enables: an entry that loads a result without a push is free
  // after the cycle, and so holds nothing.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      held_above[lane] = {1'b0, held_q[lane]} >> 1;
      held_below[lane] = {held_q[lane], 1'b1};
      for (int j = 0; j < DEPTH; j++) begin
        if (pop[lane]) begin
          entry_load[lane][j] = held_above[lane][j] || (result_valid[lane] && held_q[lane][j]);
        end else begin
          entry_load[lane][j] = result_valid[lane] && !held_q[lane][j] && held_below[lane][j];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [405:0] entry [DEPTH];

    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
      logic         entry_clk;
      logic [405:0] entry_q;

      bvp_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_load[lane][j] || !rst_local_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      if (j == DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clk) begin
          entry_q <= result_data[406*lane +: 406];
        end
      end else begin : g_inner
        // Select by the registered code, so that the data path does not wait for the take
        always_ff @(posedge entry_clk) begin
          entry_q <= held_q[lane][j+1] ? entry[j+1] : result_data[406*lane +: 406];
        end
      end

      assign entry[j] = entry_q;
    end

    assign lane_data[lane] = entry[0];
    assign lane_valid[lane] = held_q[lane][0];
  end

  // Count the held results and keep ready while one entry stays free
  logic [DEPTH-1:0] held_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      held_next[lane] = held_q[lane];
      if (pop[lane] && !push[lane]) begin
        held_next[lane] = held_q[lane] >> 1;
      end else if (push[lane] && !pop[lane]) begin
        held_next[lane] = {held_q[lane][DEPTH-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        held_q[lane] <= '0;
      end
      ready_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        held_q[lane] <= held_next[lane];
        ready_q[lane] <= !held_next[lane][DEPTH-1];
      end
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
  assign lanes_empty = ~|lane_valid;

endmodule
