// Point input slice

module bvp_distributor_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_local_n,
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [639:0] pt_data,
  output logic         head_valid,
  output logic [639:0] head_data,
  input  logic         head_pop
);

  logic [639:0] entry0_q;
  logic [639:0] entry1_q;
  logic         write_index_q;
  logic         read_index_q;
  logic         header_index_q;
  logic [1:0]   count_q;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  assign push = pt_valid & ready_q;
  assign pop = head_pop & head_valid;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  // Load the free entry from the pins
  // The entry under the write index is free whenever ready_q is 1, so it
  // loads without looking at pt_valid and keeps pt_valid off the enables.
  always_ff @(posedge clk) begin
    if (ready_q && !write_index_q) begin
      entry0_q <= pt_data;
    end
    if (ready_q && write_index_q) begin
      entry1_q <= pt_data;
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
      header_index_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        write_index_q <= !write_index_q;
      end
      if (pop) begin
        read_index_q <= !read_index_q;
        header_index_q <= !header_index_q;
      end
      count_q <= count_next;
    end
  end

  // Register ready for the next cycle
  // Ready stays 1 while at most one entry is held, so the beat taken in the
  // cycle it falls still finds room. The reset branch loads the rst_n pin so
  // that ready rises on the same edge as rst_local_n.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ready_q <= rst_n;
    end else begin
      ready_q <= (count_next <= 2'd1);
    end
  end

  assign pt_ready = ready_q & rst_n;
  assign head_valid = (count_q != 2'd0);

  // Select the head entry
  // The slot headers take their own copy of the read index, so that the
  // window test does not wait behind the fanout of the feature multiplexer.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_data[160*k +: 128] = read_index_q ? entry1_q[160*k +: 128] : entry0_q[160*k +: 128];
      head_data[160*k+128 +: 32] = header_index_q ? entry1_q[160*k+128 +: 32] : entry0_q[160*k+128 +: 32];
    end
  end

endmodule
