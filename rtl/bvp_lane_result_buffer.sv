// Lane result buffer

// Eight slots and the row builder's three per lane keep pass 2 issuing while
// the results wait for serial order behind a lane that is still working on a
// longer pillar.
module bvp_lane_result_buffer #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,
  input  logic         info_write,
  input  logic [13:0]  info_sum,
  input  logic [16:0]  info_exponent,
  input  logic [15:0]  info_cell,
  input  logic [6:0]   info_serial,
  input  logic         channel_write,
  input  logic [351:0] channels,
  output logic         reserve_ready,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [405:0] result_data,
  output logic         result_accept
);

  // Slot 0 drives the result bus and the others wait behind it in order
  // reserved and ready are thermometer codes: slot j is held while bit j is 1.
  logic [DEPTH-1:0] reserved;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] reserved_shifted;
  logic [DEPTH-1:0] ready_shifted;
  logic [53:0]      info [DEPTH];
  logic [351:0]     channel [DEPTH];
  logic [53:0]      info_new;

  assign result_accept = ready[0] && result_ready;
  assign result_valid = ready[0];
  assign result_data = {info[0], channel[0]};
  assign reserve_ready = !reserved[DEPTH-1];
  assign info_new = {info_serial, info_cell, info_exponent, info_sum};

  // Move every slot forward on acceptance
  assign reserved_shifted = result_accept ? reserved >> 1 : reserved;
  assign ready_shifted = result_accept ? ready >> 1 : ready;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      reserved <= '0;
      ready <= '0;
    end else begin
      reserved <= {reserved_shifted[DEPTH-2:0], 1'b1} & (reserved_shifted | {DEPTH{info_write}});
      ready <= {ready_shifted[DEPTH-2:0], 1'b1} & (ready_shifted | {DEPTH{channel_write}});
    end
  end

  // Find the slot that a write lands in
  // The extended codes read bit j as slot j - 1 and bit j + 2 as slot j + 1,
  // with a held slot below slot 0 and a free one above the last.
  logic [DEPTH+1:0] reserved_ext;
  logic [DEPTH+1:0] ready_ext;
  logic [DEPTH:0]   reserved_shifted_ext;
  logic [DEPTH:0]   ready_shifted_ext;
  logic [DEPTH-1:0] info_lands;
  logic [DEPTH-1:0] channel_lands;
  logic [DEPTH-2:0] info_select_new;
  logic [DEPTH-2:0] channel_select_new;

  assign reserved_ext = {1'b0, reserved, 1'b1};
  assign ready_ext = {1'b0, ready, 1'b1};
  assign reserved_shifted_ext = {reserved_shifted, 1'b1};
  assign ready_shifted_ext = {ready_shifted, 1'b1};

  // Select the new data from the registered codes alone
  // A slot takes the new data when j or j + 1 slots are held, which covers a
  // write with and without an acceptance. Where it loads the new data in any
  // other case, the slot is empty after the cycle. This keeps result_ready off
  // the data selects, and only the gate enables wait for it.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      info_lands[j] = info_write && reserved_shifted_ext[j] && !reserved_shifted[j];
      channel_lands[j] = channel_write && ready_shifted_ext[j] && !ready_shifted[j];
    end
    for (int j = 0; j < DEPTH - 1; j++) begin
      info_select_new[j] = reserved_ext[j] && !reserved_ext[j+2];
      channel_select_new[j] = ready_ext[j] && !ready_ext[j+2];
    end
  end

  // Gate each field of each slot with its own load
  for (genvar j = 0; j < DEPTH; j++) begin : g_slot
    logic         info_clk;
    logic         channel_clk;
    logic         shift_in;
    logic [53:0]  info_q;
    logic [351:0] channel_q;

    assign shift_in = result_accept && j < DEPTH - 1;

    bvp_clock_gate u_info_gate (
      .clk        (clk),
      .enable     (info_lands[j] || shift_in || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (info_clk)
    );

    bvp_clock_gate u_channel_gate (
      .clk        (clk),
      .enable     (channel_lands[j] || shift_in || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (channel_clk)
    );

    if (j == DEPTH - 1) begin : g_last
      always_ff @(posedge info_clk) begin
        info_q <= info_new;
      end

      always_ff @(posedge channel_clk) begin
        channel_q <= channels;
      end
    end else begin : g_inner
      always_ff @(posedge info_clk) begin
        info_q <= info_select_new[j] ? info_new : info[j+1];
      end

      always_ff @(posedge channel_clk) begin
        channel_q <= channel_select_new[j] ? channels : channel[j+1];
      end
    end

    assign info[j] = info_q;
    assign channel[j] = channel_q;
  end

endmodule
