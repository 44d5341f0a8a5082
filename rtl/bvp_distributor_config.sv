// Configuration in use and apply

module bvp_distributor_config (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic [127:0] shadow_weight,
  input  logic [15:0]  shadow_bias,
  input  logic [11:0]  shadow_origin_row,
  input  logic [11:0]  shadow_origin_column,
  input  logic [7:0]   shadow_rows,
  input  logic         commit,
  input  logic         head_valid,
  input  logic         head_frame_end,
  input  logic         head_pop,
  input  logic         drained,
  input  logic [15:0]  frame_count,
  output logic         hold,
  output logic         apply,
  output logic [15:0]  config_frame,
  output logic [127:0] cfg_weight,
  output logic [15:0]  cfg_bias,
  output logic [7:0]   cfg_rows,
  output logic [11:0]  origin_row,
  output logic [11:0]  origin_column
);

  logic       first_beat_q;
  logic       applied_q;
  logic [1:0] quiet_q;
  logic       wanted;

  // Hold the first beat of a frame while COMMIT waits
  assign wanted = head_valid && first_beat_q && commit && !applied_q;
  assign hold = wanted;

  // Apply after four drained cycles in a row
  // The credit pulses and frame_drained are registered in the partitions,
  // so a single drained cycle can still miss a token that the row builder
  // has just taken. The count runs whether or not a beat waits, so that a
  // frame reaching an idle block is held for one cycle only.
  assign apply = wanted && drained && (quiet_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      first_beat_q <= 1'b1;
      applied_q <= 1'b0;
      quiet_q <= 2'd0;
    end else begin
      if (head_pop) begin
        first_beat_q <= head_frame_end;
      end
      if (head_pop) begin
        applied_q <= 1'b0;
      end else if (apply) begin
        applied_q <= 1'b1;
      end
      if (!drained) begin
        quiet_q <= 2'd0;
      end else if (quiet_q != 2'd3) begin
        quiet_q <= quiet_q + 2'd1;
      end
    end
  end

  // Load the shadow set into use
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cfg_weight <= '0;
      cfg_bias <= '0;
      cfg_rows <= 8'hff;
      origin_row <= '0;
      origin_column <= '0;
      config_frame <= '0;
    end else if (apply) begin
      cfg_weight <= shadow_weight;
      cfg_bias <= shadow_bias;
      cfg_rows <= shadow_rows;
      origin_row <= shadow_origin_row;
      origin_column <= shadow_origin_column;
      config_frame <= frame_count;
    end
  end

endmodule
