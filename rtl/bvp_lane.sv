// Pooling lane

module bvp_lane #(
  parameter int COLUMNS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [1:0]   lane_id,
  input  logic         beat_in_valid,
  input  logic [623:0] beat_in_data,
  output logic         beat_out_valid,
  output logic [623:0] beat_out_data,
  output logic         credit_point,
  output logic         credit_segment,
  input  logic [127:0] cfg_weight,
  input  logic [15:0]  cfg_bias,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [405:0] result_data
);

  localparam int PHASES = 16 / COLUMNS;
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int ENTRY_WIDTH = 154;
  localparam int TAG_WIDTH = 26;

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // Retime the reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Register the configuration and the lane number at the north edge
  logic [127:0] weight;
  logic [15:0]  bias;
  logic [1:0]   lane;

  always_ff @(posedge clk) begin
    weight <= cfg_weight;
    bias <= cfg_bias;
    lane <= lane_id;
  end

  // Register the beat bus at the west edge
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      beat_out_valid <= 1'b0;
    end else begin
      beat_out_valid <= beat_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_out_data <= beat_in_data;
  end

  // Take the slots of this lane
  logic [3:0]               slot_take;
  logic [4*ENTRY_WIDTH-1:0] slot_entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_take[k] = beat_out_valid && beat_out_data[156*k+145 +: 2] == lane
                     && (beat_out_data[156*k+144] || beat_out_data[156*k+148]);
      slot_entry[ENTRY_WIDTH*k +: ENTRY_WIDTH] = {beat_out_data[156*k+147 +: 9], beat_out_data[156*k +: 145]};
    end
  end

  // Input queue
  logic                   entry_available;
  logic                   ring_room;
  logic                   pop;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;

  assign pop = entry_available && ring_room;

  bvp_lane_input_queue #(
    .WIDTH(ENTRY_WIDTH)
  ) u_input_queue (
    .clk            (clk),
    .rst_local_n    (rst_local_n),
    .scan_en        (scan_en),
    .slot_take      (slot_take),
    .slot_entry     (slot_entry),
    .pop            (pop),
    .entry_available(entry_available),
    .head_valid     (head_valid),
    .head_entry     (head_entry)
  );

  // Return a point credit per popped entry
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_point <= 1'b0;
    end else begin
      credit_point <= pop;
    end
  end

  // Split the popped entry
  logic [127:0] head_feature;
  logic [15:0]  head_cell;
  logic         head_point;
  logic         head_first;
  logic         head_last;
  logic [6:0]   head_serial;

  assign head_feature = head_entry[127:0];
  assign head_cell = head_entry[143:128];
  assign head_point = head_entry[144];
  assign head_first = head_entry[145];
  assign head_last = head_entry[146];
  assign head_serial = head_entry[153:147];

  // Pass-1 score
  logic                 score_valid;
  logic [TAG_WIDTH-1:0] score_tag;
  logic [20:0]          score;
  logic [16:0]          score_exponent;
  logic [14:0]          score_mantissa;

  bvp_lane_score #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_score (
    .clk        (clk),
    .rst_local_n(rst_local_n),
    .in_valid   (head_valid),
    .in_tag     ({head_serial, head_cell, head_last, head_first, head_point}),
    .feature    (head_feature),
    .weight     (weight),
    .bias       (bias),
    .out_valid  (score_valid),
    .out_tag    (score_tag),
    .score      (score),
    .exponent   (score_exponent),
    .mantissa   (score_mantissa)
  );

  // Running maximum and sum
  logic [16:0] maximum;
  logic [19:0] sum;

  bvp_lane_loop u_loop (
    .clk           (clk),
    .rst_local_n   (rst_local_n),
    .point_valid   (score_valid && score_tag[0]),
    .point_first   (score_tag[1]),
    .point_exponent(score_exponent),
    .point_mantissa(score_mantissa),
    .maximum       (maximum),
    .sum           (sum)
  );

  // Delay the score beside the loop, then write it
  logic                 loop_valid;
  logic [TAG_WIDTH-1:0] loop_tag;
  logic [20:0]          loop_score;
  logic                 write_valid;
  logic [TAG_WIDTH-1:0] write_tag;
  logic [20:0]          write_score;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      loop_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      loop_valid <= score_valid;
      write_valid <= loop_valid;
    end
  end

  always_ff @(posedge clk) begin
    loop_tag <= score_tag;
    loop_score <= score;
    write_tag <= loop_tag;
    write_score <= loop_score;
  end

  // Ring control
  logic                  feature_write_enable;
  logic [6:0]            feature_write_address;
  logic                  score_write_enable;
  logic [5:0]            score_write_address;
  logic [63:0]           score_write_mask;
  logic [31:0]           score_entry;
  logic                  read_enable;
  logic [6:0]            read_address;
  logic                  token_valid;
  logic                  token_first;
  logic                  token_last;
  logic [PHASE_BITS-1:0] token_phase;
  logic                  token_half;
  logic [16:0]           token_maximum;
  logic [2:0]            token_shift;
  logic                  reserve_ready;
  logic                  info_write;
  logic [13:0]           info_sum;
  logic [16:0]           info_exponent;
  logic [15:0]           info_cell;
  logic [6:0]            info_serial;

  assign feature_write_enable = head_valid && head_point;
  assign score_entry = {11'd0, write_score};

  bvp_lane_ring #(
    .PHASES    (PHASES),
    .PHASE_BITS(PHASE_BITS)
  ) u_ring (
    .clk                  (clk),
    .rst_local_n          (rst_local_n),
    .scan_en              (scan_en),
    .allocate             (pop),
    .marker_popped        (head_valid && !head_point),
    .ring_room            (ring_room),
    .feature_write        (feature_write_enable),
    .feature_write_address(feature_write_address),
    .score_valid          (write_valid),
    .score_point          (write_tag[0]),
    .score_first          (write_tag[1]),
    .score_last           (write_tag[2]),
    .score_cell           (write_tag[18:3]),
    .score_serial         (write_tag[25:19]),
    .maximum              (maximum),
    .sum                  (sum),
    .score_write_enable   (score_write_enable),
    .score_write_address  (score_write_address),
    .score_write_mask     (score_write_mask),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .token_valid          (token_valid),
    .token_first          (token_first),
    .token_last           (token_last),
    .token_phase          (token_phase),
    .token_half           (token_half),
    .token_maximum        (token_maximum),
    .token_shift          (token_shift),
    .reserve_ready        (reserve_ready),
    .info_write           (info_write),
    .info_sum             (info_sum),
    .info_exponent        (info_exponent),
    .info_cell            (info_cell),
    .info_serial          (info_serial)
  );

  // Feature and score register files
  logic [127:0] feature_read_data;
  logic [63:0]  score_read_data;

  bvp_sram_128x64 u_feature_low (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (feature_read_data[63:0]),
    .write_enable (feature_write_enable),
    .write_address(feature_write_address),
    .write_data   (head_feature[63:0])
  );

  bvp_sram_128x64 u_feature_high (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (feature_read_data[127:64]),
    .write_enable (feature_write_enable),
    .write_address(feature_write_address),
    .write_data   (head_feature[127:64])
  );

  bvp_sram_64x64 u_score_ring (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address[6:1]),
    .read_data    (score_read_data),
    .write_enable (score_write_enable),
    .write_address(score_write_address),
    .write_data   ({score_entry, score_entry}),
    .write_mask   (score_write_mask)
  );

  // Pass 2
  logic         channel_write;
  logic [351:0] channels;

  bvp_lane_pass2 #(
    .COLUMNS   (COLUMNS),
    .PHASE_BITS(PHASE_BITS)
  ) u_pass2 (
    .clk            (clk),
    .rst_local_n    (rst_local_n),
    .scan_en        (scan_en),
    .feature_data   (feature_read_data),
    .score_data     (score_read_data),
    .token_valid    (token_valid),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_phase    (token_phase),
    .token_half     (token_half),
    .token_maximum  (token_maximum),
    .token_shift    (token_shift),
    .result_write   (channel_write),
    .result_channels(channels)
  );

  // Result buffer
  logic result_accept;

  bvp_lane_result_buffer u_result_buffer (
    .clk          (clk),
    .rst_local_n  (rst_local_n),
    .scan_en      (scan_en),
    .info_write   (info_write),
    .info_sum     (info_sum),
    .info_exponent(info_exponent),
    .info_cell    (info_cell),
    .info_serial  (info_serial),
    .channel_write(channel_write),
    .channels     (channels),
    .reserve_ready(reserve_ready),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_accept(result_accept)
  );

  // Return a segment credit per accepted result
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_segment <= 1'b0;
    end else begin
      credit_segment <= result_accept;
    end
  end

endmodule
