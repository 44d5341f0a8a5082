// Point distributor

module bvp_point_distributor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [639:0] pt_data,

  output logic         beat_valid,
  output logic [623:0] beat_data,
  input  logic [3:0]   credit_point,
  input  logic [3:0]   credit_segment,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [6:0]   frame_serial,
  input  logic         frame_drained,

  input  logic [127:0] shadow_weight,
  input  logic [15:0]  shadow_bias,
  input  logic [11:0]  shadow_origin_row,
  input  logic [11:0]  shadow_origin_column,
  input  logic [7:0]   shadow_rows,
  input  logic         commit,
  output logic         apply,

  output logic [127:0] cfg_weight,
  output logic [15:0]  cfg_bias,
  output logic [7:0]   cfg_rows,

  output logic [31:0]  frame_count,
  output logic [31:0]  drop_count
);

  logic         rst_local_n;

  logic         head_valid;
  logic [639:0] head_data;
  logic         head_pop;
  logic         head_frame_end;
  logic         hold;

  logic [11:0]  origin_row;
  logic [11:0]  origin_column;
  logic [15:0]  frames_ended;
  logic [15:0]  config_frame;

  logic         cut_ready;
  logic         accept;
  logic [2:0]   accept_dropped;
  logic         accept_frame_end;
  logic         cut_valid;
  logic         cut_take;
  logic         cut_frame_end;
  logic [511:0] cut_feature;
  logic [63:0]  cut_cell;
  logic [3:0]   cut_keep;
  logic [3:0]   cut_start;
  logic [3:0]   cut_end;

  logic         token_push;
  logic [6:0]   token_serial;
  logic         token_full;
  logic         token_empty;
  logic         credits_home;
  logic         drained;

  // Retime the core reset
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  bvp_distributor_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_local_n(rst_local_n),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  // Find a frame end anywhere in the head beat
  always_comb begin
    head_frame_end = 1'b0;
    for (int k = 0; k < 4; k++) begin
      head_frame_end = head_frame_end | head_data[160*k+154];
    end
  end

  assign head_pop = head_valid && !hold && cut_ready;
  assign drained = !cut_valid && token_empty && credits_home && frame_drained;

  bvp_distributor_config u_config (
    .clk                 (clk),
    .rst_local_n         (rst_local_n),
    .shadow_weight       (shadow_weight),
    .shadow_bias         (shadow_bias),
    .shadow_origin_row   (shadow_origin_row),
    .shadow_origin_column(shadow_origin_column),
    .shadow_rows         (shadow_rows),
    .commit              (commit),
    .head_valid          (head_valid),
    .head_frame_end      (head_frame_end),
    .head_pop            (head_pop),
    .drained             (drained),
    .frame_count         (frames_ended),
    .hold                (hold),
    .apply               (apply),
    .config_frame        (config_frame),
    .cfg_weight          (cfg_weight),
    .cfg_bias            (cfg_bias),
    .cfg_rows            (cfg_rows),
    .origin_row          (origin_row),
    .origin_column       (origin_column)
  );

  bvp_distributor_cutter u_cutter (
    .clk             (clk),
    .rst_local_n     (rst_local_n),
    .origin_row      (origin_row),
    .origin_column   (origin_column),
    .rows            (cfg_rows),
    .in_valid        (head_valid && !hold),
    .in_ready        (cut_ready),
    .in_data         (head_data),
    .accept          (accept),
    .accept_dropped  (accept_dropped),
    .accept_frame_end(accept_frame_end),
    .out_valid       (cut_valid),
    .out_take        (cut_take),
    .out_frame_end   (cut_frame_end),
    .out_feature     (cut_feature),
    .out_cell        (cut_cell),
    .out_keep        (cut_keep),
    .out_start       (cut_start),
    .out_end         (cut_end)
  );

  bvp_distributor_counters u_counters (
    .clk             (clk),
    .rst_local_n     (rst_local_n),
    .accept          (accept),
    .accept_dropped  (accept_dropped),
    .accept_frame_end(accept_frame_end),
    .frame_count     (frames_ended),
    .drop_count      (drop_count)
  );

  bvp_distributor_dealer u_dealer (
    .clk           (clk),
    .rst_local_n   (rst_local_n),
    .in_valid      (cut_valid),
    .in_take       (cut_take),
    .in_frame_end  (cut_frame_end),
    .in_feature    (cut_feature),
    .in_cell       (cut_cell),
    .in_keep       (cut_keep),
    .in_start      (cut_start),
    .in_end        (cut_end),
    .credit_point  (credit_point),
    .credit_segment(credit_segment),
    .token_full    (token_full),
    .token_push    (token_push),
    .token_serial  (token_serial),
    .credits_home  (credits_home),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data)
  );

  bvp_distributor_tokens u_tokens (
    .clk         (clk),
    .rst_local_n (rst_local_n),
    .push        (token_push),
    .push_serial (token_serial),
    .full        (token_full),
    .empty       (token_empty),
    .frame_valid (frame_valid),
    .frame_ready (frame_ready),
    .frame_serial(frame_serial)
  );

  assign frame_count = {config_frame, frames_ended};

endmodule
