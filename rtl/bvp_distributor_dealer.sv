// Segment dealer and beat bus register

module bvp_distributor_dealer (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         in_valid,
  output logic         in_take,
  input  logic         in_frame_end,
  input  logic [511:0] in_feature,
  input  logic [63:0]  in_cell,
  input  logic [3:0]   in_keep,
  input  logic [3:0]   in_start,
  input  logic [3:0]   in_end,
  input  logic [3:0]   credit_point,
  input  logic [3:0]   credit_segment,
  input  logic         token_full,
  output logic         token_push,
  output logic [6:0]   token_serial,
  output logic         credits_home,
  output logic         beat_valid,
  output logic [623:0] beat_data
);

  // A segment credit comes back when the row builder's input takes the result,
  // and that input holds three results a lane, so at most 4 x (28 + 3) = 124
  // segments are in flight, fewer than the 128 values of the serial.
  localparam logic [5:0] POINT_CREDITS = 6'd32;
  localparam logic [4:0] SEGMENT_CREDITS = 5'd28;

  logic [3:0][5:0] point_credit_q;
  logic [3:0][4:0] segment_credit_q;
  logic [3:0][3:0] better_q;
  logic [6:0]      serial_q;
  logic [1:0]      open_lane_q;
  logic            segment_open_q;
  logic            beat_valid_q;
  logic [623:0]    beat_data_q;

  logic [3:0]      taken;
  logic [3:0]      eligible;
  logic [3:0][3:0] ahead;
  logic [3:0][1:0] eligible_rank;
  logic [3:0][3:0] pick;
  logic [2:0]      eligible_count;
  logic            last_start_open;
  logic [3:0][3:0] slot_lane;
  logic [3:0][1:0] slot_order;
  logic [3:0][1:0] slot_pick;
  logic [2:0]      start_count;
  logic [3:0][2:0] point_use;
  logic [3:0]      segment_use;
  logic [1:0]      last_lane;
  logic            segment_open_next;
  logic            credits_ok;
  logic [3:0][3:0] better_next;

  function automatic logic [1:0] lane_index(input logic [3:0] onehot);
    lane_index = 2'd0;
    for (int l = 0; l < 4; l++) begin
      lane_index = lane_index | (onehot[l] ? 2'(l) : 2'd0);
    end
  endfunction

  assign taken = in_keep | in_end;

  // Rank the eligible lanes
  // better_q[m][l] says lane m ranks ahead of lane l by the current point
  // credits. It is registered from both possible next counts, so that the sort
  // stays out of the dealing path. The lane of a segment that is still open
  // ranks last, because the segment's later points go there in the same beats.
  always_comb begin
    eligible_count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      eligible[l] = (segment_credit_q[l] != 5'd0);
      eligible_count = eligible_count + {2'd0, eligible[l]};
    end
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 4; l++) begin
        if (segment_open_q && 2'(m) == open_lane_q) begin
          ahead[m][l] = 1'b0;
        end else if (segment_open_q && 2'(l) == open_lane_q) begin
          ahead[m][l] = (m != l);
        end else begin
          ahead[m][l] = better_q[m][l];
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      eligible_rank[l] = 2'd0;
      for (int m = 0; m < 4; m++) begin
        if (m != l) begin
          eligible_rank[l] = eligible_rank[l] + {1'b0, eligible[m] & ahead[m][l]};
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < 4; l++) begin
        pick[j][l] = eligible[l] && (eligible_rank[l] == 2'(j));
      end
    end
  end

  // Pick a ranked lane for each new segment
  // A segment that is still open after the beat may grow to 16 points, so the
  // last new segment takes the first lane then, and the others follow it in
  // slot order. Segments that end within the beat hold four points at most.
  always_comb begin
    logic [1:0] earlier;
    logic       later_start;
    last_start_open = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (taken[k]) begin
        last_start_open = !in_end[k] && (in_start != 4'd0);
      end
    end
    earlier = 2'd0;
    for (int k = 0; k < 4; k++) begin
      later_start = 1'b0;
      for (int j = k + 1; j < 4; j++) begin
        later_start = later_start | in_start[j];
      end
      if (!last_start_open) begin
        slot_pick[k] = earlier;
      end else if (later_start) begin
        slot_pick[k] = earlier + 2'd1;
      end else begin
        slot_pick[k] = 2'd0;
      end
      earlier = earlier + {1'b0, in_start[k]};
    end
  end

  // Assign lanes to slots
  always_comb begin
    logic [3:0] previous;
    logic       open;
    previous = 4'b0001 << open_lane_q;
    open = segment_open_q;
    start_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      slot_order[k] = start_count[1:0];
      if (in_start[k]) begin
        slot_lane[k] = pick[slot_pick[k]];
        start_count = start_count + 3'd1;
      end else begin
        slot_lane[k] = previous;
      end
      if (taken[k]) begin
        open = !in_end[k];
      end
      previous = slot_lane[k];
    end
    last_lane = lane_index(previous);
    segment_open_next = open;
  end

  // Check the credits of every lane in use
  always_comb begin
    credits_ok = (start_count <= eligible_count);
    for (int l = 0; l < 4; l++) begin
      point_use[l] = 3'd0;
      segment_use[l] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        point_use[l] = point_use[l] + {2'd0, taken[k] & slot_lane[k][l]};
        segment_use[l] = segment_use[l] | (in_start[k] & slot_lane[k][l]);
      end
      credits_ok = credits_ok && ({3'd0, point_use[l]} <= point_credit_q[l]);
    end
  end

  assign in_take = in_valid && credits_ok && !(in_frame_end && token_full);
  assign token_push = in_take && in_frame_end;
  assign token_serial = serial_q + {4'd0, start_count} - 7'd1;

  // Rank lanes by next cycle's point credits, most first, lower index on a tie
  // Both the count after a dealt beat and the count after a waiting beat are
  // sorted, and in_take only selects between the two orders.
  logic [3:0][5:0] credit_waiting;
  logic [3:0][5:0] credit_dealt;
  logic [3:0][3:0] better_waiting;
  logic [3:0][3:0] better_dealt;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      credit_waiting[l] = point_credit_q[l] + {5'd0, credit_point[l]};
      credit_dealt[l] = point_credit_q[l] - {3'd0, point_use[l]} + {5'd0, credit_point[l]};
    end
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 4; l++) begin
        if (m == l) begin
          better_waiting[m][l] = 1'b0;
          better_dealt[m][l] = 1'b0;
        end else if (m < l) begin
          better_waiting[m][l] = (credit_waiting[m] >= credit_waiting[l]);
          better_dealt[m][l] = (credit_dealt[m] >= credit_dealt[l]);
        end else begin
          better_waiting[m][l] = (credit_waiting[m] > credit_waiting[l]);
          better_dealt[m][l] = (credit_dealt[m] > credit_dealt[l]);
        end
      end
    end
  end

  assign better_next = in_take ? better_dealt : better_waiting;

  // Count credits
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      for (int l = 0; l < 4; l++) begin
        point_credit_q[l] <= POINT_CREDITS;
        segment_credit_q[l] <= SEGMENT_CREDITS;
      end
      for (int m = 0; m < 4; m++) begin
        for (int l = 0; l < 4; l++) begin
          better_q[m][l] <= (m < l);
        end
      end
      serial_q <= 7'd0;
      open_lane_q <= 2'd0;
      segment_open_q <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        point_credit_q[l] <= point_credit_q[l] - (in_take ? {3'd0, point_use[l]} : 6'd0) + {5'd0, credit_point[l]};
        segment_credit_q[l] <= segment_credit_q[l] - {4'd0, in_take & segment_use[l]} + {4'd0, credit_segment[l]};
      end
      better_q <= better_next;
      if (in_take) begin
        serial_q <= serial_q + {4'd0, start_count};
        open_lane_q <= last_lane;
        segment_open_q <= segment_open_next;
      end
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= in_take && (taken != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      beat_data_q[156*k +: 128] <= in_feature[128*k +: 128];
      beat_data_q[156*k+128 +: 16] <= in_cell[16*k +: 16];
      beat_data_q[156*k+144] <= in_keep[k];
      beat_data_q[156*k+145 +: 2] <= lane_index(slot_lane[k]);
      beat_data_q[156*k+147] <= in_start[k];
      beat_data_q[156*k+148] <= in_end[k];
      beat_data_q[156*k+149 +: 7] <= serial_q + {5'd0, slot_order[k]};
    end
  end

  // Report every credit home
  // Point credits are checked too, so that no close marker or point can sit
  // in a lane queue when the configuration changes.
  assign credits_home = (segment_credit_q == {4{SEGMENT_CREDITS}}) && (point_credit_q == {4{POINT_CREDITS}});
  assign beat_valid = beat_valid_q;
  assign beat_data = beat_data_q;

endmodule
