// Lane result buffer

module bvp_lane_result_buffer (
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

  // Slot 0 drives the result bus and slot 1 waits behind it
  logic [1:0]   reserved;
  logic [1:0]   ready;
  logic [1:0]   reserved_shifted;
  logic [1:0]   ready_shifted;
  logic         info_slot;
  logic         channel_slot;
  logic [53:0]  info_head;
  logic [53:0]  info_next;
  logic [351:0] channel_head;
  logic [351:0] channel_next;
  logic [53:0]  info_new;

  assign result_accept = ready[0] && result_ready;
  assign result_valid = ready[0];
  assign result_data = {info_head, channel_head};
  assign reserve_ready = !reserved[1];
  assign info_new = {info_serial, info_cell, info_exponent, info_sum};

  // Move slot 1 forward on acceptance
  assign reserved_shifted = result_accept ? {1'b0, reserved[1]} : reserved;
  assign ready_shifted = result_accept ? {1'b0, ready[1]} : ready;
  assign info_slot = reserved_shifted[0];
  assign channel_slot = ready_shifted[0];

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      reserved <= 2'b00;
      ready <= 2'b00;
    end else begin
      reserved <= reserved_shifted | ({info_slot, !info_slot} & {2{info_write}});
      ready <= ready_shifted | ({channel_slot, !channel_slot} & {2{channel_write}});
    end
  end

  // Gate each field of each slot with its own load
  // A write always lands in slot 0 when slot 0 loads, so the data selects
  // do not wait for result_ready; only the gate enables do.
  logic [3:0] field_load;
  logic [3:0] field_clk;

  assign field_load[0] = (info_write && !info_slot) || result_accept;
  assign field_load[1] = info_write && info_slot;
  assign field_load[2] = (channel_write && !channel_slot) || result_accept;
  assign field_load[3] = channel_write && channel_slot;

  for (genvar i = 0; i < 4; i++) begin : g_field_gate
    bvp_clock_gate u_gate (
      .clk        (clk),
      .enable     (field_load[i] || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (field_clk[i])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    info_head <= info_write ? info_new : info_next;
  end

  always_ff @(posedge field_clk[1]) begin
    info_next <= info_new;
  end

  always_ff @(posedge field_clk[2]) begin
    channel_head <= channel_write ? channels : channel_next;
  end

  always_ff @(posedge field_clk[3]) begin
    channel_next <= channels;
  end

endmodule
