// Row builder skid buffer and output register

module bvp_row_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_local_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [257:0] push_data,
  output logic         run,
  output logic [1:0]   skid_count,

  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [255:0] cell_data,
  output logic         cell_row_end,
  output logic         cell_frame_end
);

  logic [257:0] skid [2];
  logic [1:0]   count_q;
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic         run_q;
  logic         out_valid_q;
  logic [257:0] out_q;

  // Every push is written, and only counted when it does not go straight out
  logic out_enable;
  logic skid_filled;
  logic forward;
  logic pop;
  logic [1:0] count_next;

  assign skid_filled = count_q != 2'd0;
  assign out_enable = cell_ready || !out_valid_q;
  assign forward = push && out_enable && !skid_filled;
  assign pop = out_enable && skid_filled;
  assign count_next = count_q + {1'b0, push && !forward} - {1'b0, pop};

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [257:0] data_q;

    bvp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && write_pointer_q == entry[0]) || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign skid[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      count_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push && !forward) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      run_q <= count_next <= 2'd1;
    end
  end

  // Output register, enabled by the late ready
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_valid_q <= 1'b0;
    end else if (out_enable) begin
      out_valid_q <= skid_filled || push;
    end
  end

  logic [257:0] out_next;

  assign out_next = skid_filled ? skid[read_pointer_q] : push_data;

  // Split the output word into groups with their own copy of the valid bit
  // cell_ready arrives late and must enable all 258 flops in the same cycle.
  // Each group gates its clock with cell_ready or the inverse of a copy of
  // out_valid_q that the gate also clocks, so that the port reaches eight
  // clock-gate enables, which are clocked ahead of the registers, and not a
  // tree of data enables whose short branches needed hold delay on the nets
  // of their setup paths.
  localparam int Groups = 8;
  localparam int GroupBits = 33;

  logic [Groups-1:0] valid_copy_q;

  for (genvar group = 0; group < Groups; group++) begin : g_group
    localparam int Low = group * GroupBits;
    localparam int High = (group == Groups - 1) ? 257 : Low + GroupBits - 1;

    logic group_clk;

    // Open the gate in reset too, so that the copy clears
    bvp_clock_gate u_gate (
      .clk        (clk),
      .enable     (cell_ready || !valid_copy_q[group] || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_local_n) begin
        valid_copy_q[group] <= 1'b0;
      end else begin
        valid_copy_q[group] <= skid_filled || push;
      end
    end

    always_ff @(posedge group_clk) begin
      out_q[High:Low] <= out_next[High:Low];
    end
  end

  // Check that a reset release never reaches cell_valid
  // The constraints leave rst_n to the cell outputs untimed on this ground.
  property release_blocked;
    @(posedge clk) (rst_n && !rst_local_n) |-> !out_valid_q;
  endproperty

  assert property (release_blocked);

  assign run = run_q;
  assign skid_count = count_q;
  assign cell_valid = out_valid_q && rst_n;
  assign cell_data = out_q[255:0];
  // Qualify the end flags with valid, because the output register holds no reset
  assign cell_row_end = out_q[256] && cell_valid;
  assign cell_frame_end = out_q[257] && cell_valid;

endmodule
