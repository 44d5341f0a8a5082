// Ring addresses, descriptor queue and pass-2 reads

module bvp_lane_ring #(
  parameter int PHASES = 1,
  parameter int PHASE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_local_n,
  input  logic                  scan_en,

  input  logic                  allocate,
  input  logic                  marker_popped,
  output logic                  ring_room,

  input  logic                  feature_write,
  output logic [6:0]            feature_write_address,

  input  logic                  score_valid,
  input  logic                  score_point,
  input  logic                  score_first,
  input  logic                  score_last,
  input  logic [15:0]           score_cell,
  input  logic [6:0]            score_serial,
  input  logic [16:0]           maximum,
  input  logic [19:0]           sum,
  output logic                  score_write_enable,
  output logic [5:0]            score_write_address,
  output logic [63:0]           score_write_mask,

  output logic                  read_enable,
  output logic [6:0]            read_address,
  output logic                  token_valid,
  output logic                  token_first,
  output logic                  token_last,
  output logic [PHASE_BITS-1:0] token_phase,
  output logic                  token_half,
  output logic [16:0]           token_maximum,
  output logic [2:0]            token_shift,

  input  logic                  reserve_ready,
  output logic                  info_write,
  output logic [13:0]           info_sum,
  output logic [16:0]           info_exponent,
  output logic [15:0]           info_cell,
  output logic [6:0]            info_serial
);

  // A descriptor holds a segment credit of the lane until its result leaves,
  // so the queue holds as many as the dealer's 28 credits and never fills.
  localparam int DESCRIPTOR_DEPTH = 28;
  localparam int DESCRIPTOR_WIDTH = 65;
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PHASES - 1);

  // Ring occupancy
  // Every pop takes an entry, since the point flag is known only a cycle
  // later. A close marker holds no point, so its entry is given back then.
  logic [7:0] occupancy;
  logic       release_entry;
  logic       read_done;

  assign ring_room = !occupancy[7];

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      occupancy <= 8'd0;
    end else begin
      occupancy <= occupancy + {7'd0, allocate} - {7'd0, release_entry} - {7'd0, marker_popped};
    end
  end

  // Feature write pointer
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      feature_write_address <= 7'd0;
    end else if (feature_write) begin
      feature_write_address <= feature_write_address + 7'd1;
    end
  end

  // Score write pointer and entry half
  logic [6:0] score_pointer;

  assign score_write_enable = score_valid && score_point;
  assign score_write_address = score_pointer[6:1];
  assign score_write_mask = score_pointer[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      score_pointer <= 7'd0;
    end else if (score_write_enable) begin
      score_pointer <= score_pointer + 7'd1;
    end
  end

  // Track the open segment
  logic        open;
  logic [4:0]  open_count;
  logic [15:0] open_cell;
  logic [6:0]  open_serial;
  logic        opening;
  logic        segment_end;

  assign opening = score_write_enable && score_first;
  assign segment_end = score_valid && score_last && (score_point || open);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      open <= 1'b0;
    end else if (segment_end) begin
      open <= 1'b0;
    end else if (opening) begin
      open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      open_count <= 5'd1;
      open_cell <= score_cell;
      open_serial <= score_serial;
    end else if (score_write_enable) begin
      open_count <= open_count + 5'd1;
    end
  end

  // Queue the descriptor; segments follow one another in the ring, so no start address is kept
  logic [4:0]  segment_count;
  logic [15:0] segment_cell;
  logic [6:0]  segment_serial;

  assign segment_count = opening ? 5'd1 : open_count + {4'd0, score_write_enable};
  assign segment_cell = opening ? score_cell : open_cell;
  assign segment_serial = opening ? score_serial : open_serial;

  logic [DESCRIPTOR_WIDTH-1:0] descriptor [DESCRIPTOR_DEPTH];
  logic [4:0]                  descriptor_write_pointer;
  logic [4:0]                  descriptor_read_pointer;
  logic [4:0]                  descriptor_count;
  logic                        descriptor_available;
  logic                        descriptor_take;
  logic [4:0]                  head_count;
  logic [16:0]                 head_maximum;
  logic [19:0]                 head_sum;
  logic [15:0]                 head_cell;
  logic [6:0]                  head_serial;

  assign descriptor_available = descriptor_count != 5'd0;
  assign {head_count, head_maximum, head_sum, head_cell, head_serial} = descriptor[descriptor_read_pointer];

  // Each entry has its own clock gate, so that only the written entry clocks
  logic [DESCRIPTOR_WIDTH-1:0] descriptor_new;

  assign descriptor_new = {segment_count, maximum, sum, segment_cell, segment_serial};

  for (genvar i = 0; i < DESCRIPTOR_DEPTH; i++) begin : g_descriptor
    logic                        descriptor_clk;
    logic [DESCRIPTOR_WIDTH-1:0] descriptor_q;

    bvp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((segment_end && descriptor_write_pointer == 5'(i)) || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor_q <= descriptor_new;
    end

    assign descriptor[i] = descriptor_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      descriptor_write_pointer <= 5'd0;
      descriptor_read_pointer <= 5'd0;
      descriptor_count <= 5'd0;
    end else begin
      if (segment_end) begin
        descriptor_write_pointer <= (descriptor_write_pointer == 5'(DESCRIPTOR_DEPTH - 1)) ? 5'd0 : descriptor_write_pointer + 5'd1;
      end
      if (descriptor_take) begin
        descriptor_read_pointer <= (descriptor_read_pointer == 5'(DESCRIPTOR_DEPTH - 1)) ? 5'd0 : descriptor_read_pointer + 5'd1;
      end
      descriptor_count <= descriptor_count + {4'd0, segment_end} - {4'd0, descriptor_take};
    end
  end

  // Find the normalization shift, which brings the sum below 2 ** 14
  logic [2:0] head_shift;

  always_comb begin
    if (head_sum[19]) begin
      head_shift = 3'd6;
    end else if (head_sum[18]) begin
      head_shift = 3'd5;
    end else if (head_sum[17]) begin
      head_shift = 3'd4;
    end else if (head_sum[16]) begin
      head_shift = 3'd3;
    end else if (head_sum[15]) begin
      head_shift = 3'd2;
    end else begin
      head_shift = 3'd1;
    end
  end

  // Pass-2 segment in progress
  logic                  context_active;
  logic [6:0]            context_address;
  logic [4:0]            context_remaining;
  logic [PHASE_BITS-1:0] context_phase;
  logic                  context_first;
  logic [16:0]           context_maximum;
  logic [2:0]            context_shift;
  logic                  context_last;
  logic                  collided;
  logic                  issue;

  assign context_last = context_remaining == 5'd1 && context_phase == LAST_PHASE;

  // Hold the read when pass 1 writes the same score word in this cycle
  assign collided = read_enable && score_write_enable && read_address[6:1] == score_pointer[6:1];
  assign read_done = read_enable && !collided;
  assign issue = context_active && !collided && (!context_last || reserve_ready);
  assign descriptor_take = descriptor_available && (!context_active || (issue && context_last));
  assign info_write = issue && context_last;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      context_active <= 1'b0;
    end else if (descriptor_take) begin
      context_active <= 1'b1;
    end else if (info_write) begin
      context_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      context_remaining <= head_count;
      context_maximum <= head_maximum;
      context_shift <= head_shift;
      context_phase <= '0;
      context_first <= 1'b1;
      info_sum <= 14'(head_sum >> head_shift);
      info_exponent <= head_maximum + {14'd0, head_shift};
      info_cell <= head_cell;
      info_serial <= head_serial;
    end else if (issue) begin
      if (context_phase == LAST_PHASE) begin
        context_phase <= '0;
        context_remaining <= context_remaining - 5'd1;
        context_first <= 1'b0;
      end else begin
        context_phase <= context_phase + 1'b1;
      end
    end
  end

  // Step through the ring in write order
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      context_address <= 7'd0;
    end else if (issue && context_phase == LAST_PHASE) begin
      context_address <= context_address + 7'd1;
    end
  end

  // Read stage at the register-file pins
  logic                  read_first;
  logic                  read_last;
  logic [PHASE_BITS-1:0] read_phase;
  logic [16:0]           read_maximum;
  logic [2:0]            read_shift;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_enable <= 1'b0;
    end else if (!collided) begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= context_address;
      read_first <= context_first;
      read_last <= context_last;
      read_phase <= context_phase;
      read_maximum <= context_maximum;
      read_shift <= context_shift;
    end
  end

  assign release_entry = read_done && read_phase == LAST_PHASE;

  // Tag the read data in the cycle it appears
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    token_first <= read_first;
    token_last <= read_last;
    token_phase <= read_phase;
    token_half <= read_address[0];
    token_maximum <= read_maximum;
    token_shift <= read_shift;
  end

endmodule
