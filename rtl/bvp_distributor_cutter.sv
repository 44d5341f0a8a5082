// Window test and segment cutter

module bvp_distributor_cutter (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic [11:0]  origin_row,
  input  logic [11:0]  origin_column,
  input  logic [7:0]   rows,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [639:0] in_data,
  output logic         accept,
  output logic [2:0]   accept_dropped,
  output logic         accept_frame_end,
  output logic         out_valid,
  input  logic         out_take,
  output logic         out_frame_end,
  output logic [511:0] out_feature,
  output logic [63:0]  out_cell,
  output logic [3:0]   out_keep,
  output logic [3:0]   out_start,
  output logic [3:0]   out_end
);

  logic        pillar_open_q;
  logic        pillar_kept_q;
  logic        segment_open_q;
  logic [4:0]  segment_count_q;
  logic        out_valid_q;

  logic [3:0]  slot_valid;
  logic [3:0]  slot_last;
  logic [3:0]  slot_in_window;
  logic [63:0] slot_cell;
  logic        frame_end;

  logic [3:0]  keep;
  logic [3:0]  start;
  logic [3:0]  segment_end;
  logic [2:0]  dropped;
  logic        pillar_open_next;
  logic        pillar_kept_next;
  logic        segment_open_next;
  logic [4:0]  segment_count_next;
  logic        useful;

  // Unpack slots and test the window
  always_comb begin
    frame_end = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [11:0] local_row;
      logic [11:0] local_column;
      local_row = in_data[160*k+128 +: 12] - origin_row;
      local_column = in_data[160*k+140 +: 12] - origin_column;
      slot_valid[k] = in_data[160*k+153];
      slot_last[k] = in_data[160*k+152];
      slot_in_window[k] = (local_row[11:8] == 4'd0) && (local_row[7:0] <= rows) && (local_column[11:8] == 4'd0);
      slot_cell[16*k +: 16] = {local_row[7:0], local_column[7:0]};
      frame_end = frame_end | in_data[160*k+154];
    end
  end

  // Walk the slots in order
  // A segment that is still open at a frame end is closed on the last kept
  // point of the beat or, if the beat keeps none, by a close marker in slot 0.
  always_comb begin
    logic       open;
    logic       kept;
    logic       segment_open;
    logic [4:0] count;
    logic       any_kept;
    logic [1:0] last_kept;
    open = pillar_open_q;
    kept = pillar_kept_q;
    segment_open = segment_open_q;
    count = segment_count_q;
    any_kept = 1'b0;
    last_kept = 2'd0;
    keep = 4'd0;
    start = 4'd0;
    segment_end = 4'd0;
    dropped = 3'd0;

    for (int k = 0; k < 4; k++) begin
      if (slot_valid[k]) begin
        if (!open) begin
          kept = slot_in_window[k];
        end
        if (kept) begin
          keep[k] = 1'b1;
          start[k] = !segment_open;
          count = segment_open ? count + 5'd1 : 5'd1;
          segment_end[k] = slot_last[k] || (count == 5'd16);
          segment_open = !segment_end[k];
          any_kept = 1'b1;
          last_kept = 2'(k);
        end else begin
          dropped = dropped + 3'd1;
        end
        open = !slot_last[k];
      end
    end

    if (frame_end) begin
      if (segment_open) begin
        if (any_kept) begin
          segment_end[last_kept] = 1'b1;
        end else begin
          segment_end[0] = 1'b1;
        end
      end
      open = 1'b0;
      segment_open = 1'b0;
    end

    pillar_open_next = open;
    pillar_kept_next = kept;
    segment_open_next = segment_open;
    segment_count_next = count;
  end

  assign useful = frame_end || (keep != 4'd0);
  assign in_ready = !out_valid_q || out_take;
  assign accept = in_valid && in_ready;
  assign accept_dropped = dropped;
  assign accept_frame_end = frame_end;

  // Advance the pillar state
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pillar_open_q <= 1'b0;
      pillar_kept_q <= 1'b0;
      segment_open_q <= 1'b0;
      segment_count_q <= 5'd0;
    end else if (accept) begin
      pillar_open_q <= pillar_open_next;
      pillar_kept_q <= pillar_kept_next;
      segment_open_q <= segment_open_next;
      segment_count_q <= segment_count_next;
    end
  end

  // Hold the cut beat for the dealer
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_valid_q <= 1'b0;
    end else if (accept) begin
      out_valid_q <= useful;
    end else if (out_take) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_frame_end <= 1'b0;
      out_keep <= 4'd0;
      out_start <= 4'd0;
      out_end <= 4'd0;
    end else if (accept) begin
      out_frame_end <= frame_end;
      out_keep <= keep;
      out_start <= start;
      out_end <= segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      out_cell <= slot_cell;
      for (int k = 0; k < 4; k++) begin
        out_feature[128*k +: 128] <= in_data[160*k +: 128];
      end
    end
  end

  assign out_valid = out_valid_q;

endmodule
