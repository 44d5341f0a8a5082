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

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      frame_count <= '0;
      drop_count <= '0;
    end else if (accept) begin
      frame_count <= frame_count + {15'd0, accept_frame_end};
      drop_count <= drop_count + {29'd0, accept_dropped};
    end
  end

endmodule
