// Frame and drop counters

module bvp_distributor_counters (
  input  logic        clk,
  input  logic        rst_local_n,
  input  logic        accept,
  input  logic [2:0]  accept_dropped,
  input  logic        accept_frame_end,
  output logic [15:0] frame_count,
  output logic [31:0] drop_count
);

  logic [2:0] dropped_q;
  logic       frame_end_q;

  // Register the increments to keep the adders off the cutter path
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      dropped_q <= 3'd0;
      frame_end_q <= 1'b0;
    end else begin
      dropped_q <= accept ? accept_dropped : 3'd0;
      frame_end_q <= accept && accept_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      frame_count <= '0;
      drop_count <= '0;
    end else begin
      frame_count <= frame_count + {15'd0, frame_end_q};
      drop_count <= drop_count + {29'd0, dropped_q};
    end
  end

endmodule
