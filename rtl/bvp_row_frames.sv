// Row builder frame tokens and row sequencing

module bvp_row_frames (
  input  logic       clk,
  input  logic       rst_local_n,

  input  logic       frame_valid,
  output logic       frame_ready,
  input  logic [6:0] frame_serial,
  input  logic [7:0] cfg_rows,

  input  logic [6:0] expected_serial,
  output logic       hold,
  output logic       token_flush,
  input  logic       token_done,
  output logic [1:0] write_frame,

  input  logic       held_valid,
  input  logic [7:0] held_row,
  input  logic [1:0] bank_state [2],
  input  logic [7:0] bank_row [2],
  input  logic [1:0] bank_frame [2],

  output logic       start_valid,
  output logic       start_from_bank,
  output logic       start_bank,
  output logic       start_last_row,
  input  logic       start_taken,

  output logic       idle
);

  localparam logic [1:0] Writing = 2'd1;
  localparam logic [1:0] Complete = 2'd2;

  logic       token_valid_q;
  logic       token_due;
  logic [6:0] token_next_q;
  logic [1:0] write_frame_q;
  logic [1:0] read_frame_q;
  logic [1:0] pending_q;
  logic [7:0] read_row_q;
  logic       read_bank_q;

  // Register the token port
  // Every cycle, without an enable, so that the port reaches no clock-gate
  // enable in the cycle that it arrives. A token taken on the port waits a
  // cycle in taken_q before the token register loads it.
  logic       offered_q;
  logic       taken_q;
  logic [6:0] offered_serial_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      offered_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      offered_q <= frame_valid;
      taken_q <= frame_valid && frame_ready;
    end
  end

  always_ff @(posedge clk) begin
    offered_serial_q <= frame_serial;
  end

  // Token register
  always_ff @(posedge clk) begin
    if (taken_q) begin
      token_next_q <= offered_serial_q + 7'd1;
    end
  end

  assign frame_ready = !token_valid_q && !taken_q;

  // The token is due once every result up to its serial is accepted
  assign token_due = token_valid_q && token_next_q == expected_serial;

  // Also hold for a token offered in the cycle before, taken or waiting,
  // because a token for an empty frame can follow the one just done and must
  // still come before the next result
  logic offered_due;

  assign offered_due = offered_q && offered_serial_q + 7'd1 == expected_serial;
  assign hold = token_due || offered_due;
  assign token_flush = token_due && pending_q != 2'd3;
  assign write_frame = write_frame_q;

  // Decide how the next row is walked
  logic [1:0] next_state;
  logic [7:0] next_row;
  logic       bank_holds;
  logic       frame_closed;

  assign next_state = bank_state[read_bank_q];
  assign next_row = bank_row[read_bank_q];
  assign bank_holds = (next_state == Writing || next_state == Complete) && bank_frame[read_bank_q] == read_frame_q;
  assign frame_closed = pending_q != 2'd0;
  assign start_last_row = read_row_q == cfg_rows;

  // The last row waits for the frame end, so the read frame never passes the write frame
  always_comb begin
    start_from_bank = 1'b0;
    if (start_last_row && !frame_closed) begin
      start_valid = 1'b0;
    end else if (bank_holds && next_row == read_row_q) begin
      start_valid = next_state == Complete;
      start_from_bank = 1'b1;
    end else if (bank_holds || frame_closed) begin
      start_valid = 1'b1;
    end else begin
      start_valid = held_valid && held_row > read_row_q;
    end
  end

  assign start_bank = read_bank_q;

  // Frame and row counters
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      token_valid_q <= 1'b0;
      write_frame_q <= '0;
      read_frame_q <= '0;
      pending_q <= '0;
      read_row_q <= '0;
      read_bank_q <= 1'b0;
    end else begin
      if (taken_q) begin
        token_valid_q <= 1'b1;
      end else if (token_done) begin
        token_valid_q <= 1'b0;
      end

      if (token_done) begin
        write_frame_q <= write_frame_q + 2'd1;
      end

      if (token_done && !(start_taken && start_last_row)) begin
        pending_q <= pending_q + 2'd1;
      end else if (!token_done && start_taken && start_last_row) begin
        pending_q <= pending_q - 2'd1;
      end

      if (start_taken) begin
        if (start_last_row) begin
          read_row_q <= '0;
          read_frame_q <= read_frame_q + 2'd1;
        end else begin
          read_row_q <= read_row_q + 8'd1;
        end
        if (start_from_bank) begin
          read_bank_q <= !read_bank_q;
        end
      end
    end
  end

  assign idle = !token_valid_q && !taken_q && pending_q == 2'd0;

endmodule
