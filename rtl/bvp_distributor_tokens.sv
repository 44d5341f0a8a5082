// Frame token queue

module bvp_distributor_tokens (
  input  logic       clk,
  input  logic       rst_local_n,
  input  logic       push,
  input  logic [6:0] push_serial,
  output logic       full,
  output logic       empty,
  output logic       frame_valid,
  input  logic       frame_ready,
  output logic [6:0] frame_serial
);

  logic [3:0][6:0] entry_q;
  logic [1:0]      write_index_q;
  logic [1:0]      read_index_q;
  logic [2:0]      count_q;
  logic            pop;

  assign pop = frame_ready && (count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_index_q] <= push_serial;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_index_q <= 2'd0;
      read_index_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 2'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  assign full = (count_q == 3'd4);
  assign empty = (count_q == 3'd0);
  assign frame_valid = !empty;
  assign frame_serial = entry_q[read_index_q];

endmodule
