// Bludenz-BVP top level

module bvp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  // reg_rst_n enters a reset synchronizer on reg_clk and a plain
  // synchronizer on clk, which clears the clk side of the handshake.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [639:0] pt_data,

  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [255:0] cell_data,
  output logic         cell_row_end,
  output logic         cell_frame_end,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic          core_rst_n;

  logic [3:0]          beat_valid;
  logic [3:0][623:0]   beat_data;
  logic [3:0]          credit_point;
  logic [3:0]          credit_segment;
  logic [3:0]          result_valid;
  logic [3:0]          result_ready;
  logic [3:0][405:0]   result_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic          beat_east_valid;
  logic [623:0]  beat_east_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic          frame_valid;
  logic          frame_ready;
  logic [6:0]    frame_serial;
  logic          frame_drained;

  logic [127:0]  shadow_weight;
  logic [15:0]   shadow_bias;
  logic [11:0]   shadow_origin_row;
  logic [11:0]   shadow_origin_column;
  logic [7:0]    shadow_rows;
  logic          commit;
  logic          apply;
  logic [31:0]   frame_count;
  logic [31:0]   drop_count;

  logic [127:0]  cfg_weight;
  logic [15:0]   cfg_bias;
  logic [7:0]    cfg_rows;

  // Synchronize the core reset
  bvp_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_rst_n)
  );

  bvp_point_distributor u_distributor (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pt_valid            (pt_valid),
    .pt_ready            (pt_ready),
    .pt_data             (pt_data),
    .beat_valid          (beat_valid[0]),
    .beat_data           (beat_data[0]),
    .credit_point        (credit_point),
    .credit_segment      (credit_segment),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_serial        (frame_serial),
    .frame_drained       (frame_drained),
    .shadow_weight       (shadow_weight),
    .shadow_bias         (shadow_bias),
    .shadow_origin_row   (shadow_origin_row),
    .shadow_origin_column(shadow_origin_column),
    .shadow_rows         (shadow_rows),
    .commit              (commit),
    .apply               (apply),
    .cfg_weight          (cfg_weight),
    .cfg_bias            (cfg_bias),
    .cfg_rows            (cfg_rows),
    .frame_count         (frame_count),
    .drop_count          (drop_count)
  );

  bvp_reg_port u_reg_port (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .apply               (apply),
    .frame_count         (frame_count),
    .drop_count          (drop_count),
    .shadow_weight       (shadow_weight),
    .shadow_bias         (shadow_bias),
    .shadow_origin_row   (shadow_origin_row),
    .shadow_origin_column(shadow_origin_column),
    .shadow_rows         (shadow_rows),
    .commit              (commit)
  );

  // Chain the lanes west to east
  bvp_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .lane_id       (2'd0),
    .beat_in_valid (beat_valid[0]),
    .beat_in_data  (beat_data[0]),
    .beat_out_valid(beat_valid[1]),
    .beat_out_data (beat_data[1]),
    .credit_point  (credit_point[0]),
    .credit_segment(credit_segment[0]),
    .cfg_weight    (cfg_weight),
    .cfg_bias      (cfg_bias),
    .result_valid  (result_valid[0]),
    .result_ready  (result_ready[0]),
    .result_data   (result_data[0])
  );

  bvp_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .lane_id       (2'd1),
    .beat_in_valid (beat_valid[1]),
    .beat_in_data  (beat_data[1]),
    .beat_out_valid(beat_valid[2]),
    .beat_out_data (beat_data[2]),
    .credit_point  (credit_point[1]),
    .credit_segment(credit_segment[1]),
    .cfg_weight    (cfg_weight),
    .cfg_bias      (cfg_bias),
    .result_valid  (result_valid[1]),
    .result_ready  (result_ready[1]),
    .result_data   (result_data[1])
  );

  bvp_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .lane_id       (2'd2),
    .beat_in_valid (beat_valid[2]),
    .beat_in_data  (beat_data[2]),
    .beat_out_valid(beat_valid[3]),
    .beat_out_data (beat_data[3]),
    .credit_point  (credit_point[2]),
    .credit_segment(credit_segment[2]),
    .cfg_weight    (cfg_weight),
    .cfg_bias      (cfg_bias),
    .result_valid  (result_valid[2]),
    .result_ready  (result_ready[2]),
    .result_data   (result_data[2])
  );

  bvp_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .lane_id       (2'd3),
    .beat_in_valid (beat_valid[3]),
    .beat_in_data  (beat_data[3]),
    .beat_out_valid(beat_east_valid),
    .beat_out_data (beat_east_data),
    .credit_point  (credit_point[3]),
    .credit_segment(credit_segment[3]),
    .cfg_weight    (cfg_weight),
    .cfg_bias      (cfg_bias),
    .result_valid  (result_valid[3]),
    .result_ready  (result_ready[3]),
    .result_data   (result_data[3])
  );

  bvp_row_builder u_row_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_serial  (frame_serial),
    .frame_drained (frame_drained),
    .cfg_rows      (cfg_rows),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_data     (cell_data),
    .cell_row_end  (cell_row_end),
    .cell_frame_end(cell_frame_end)
  );

  // Tie off the top's own chains until they are stitched
  assign scan_out[11:10] = 2'b00;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in[11:10];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
