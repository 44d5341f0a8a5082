// Register bank

module bvp_reg_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_local_n,
  input  logic         access,
  input  logic         write,
  input  logic [13:0]  address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,
  input  logic         apply,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  drop_count,
  output logic [127:0] shadow_weight,
  output logic [15:0]  shadow_bias,
  output logic [11:0]  shadow_origin_row,
  output logic [11:0]  shadow_origin_column,
  output logic [7:0]   shadow_rows,
  output logic         commit
);

  localparam logic [31:0] ID_VALUE = 32'h4256_5001;

  localparam logic [13:0] ADDRESS_ID = 14'd0;
  localparam logic [13:0] ADDRESS_CONTROL = 14'd1;
  localparam logic [13:0] ADDRESS_FRAME_COUNT = 14'd2;
  localparam logic [13:0] ADDRESS_DROP_COUNT = 14'd3;
  localparam logic [13:0] ADDRESS_WEIGHT0 = 14'd4;
  localparam logic [13:0] ADDRESS_WEIGHT1 = 14'd5;
  localparam logic [13:0] ADDRESS_WEIGHT2 = 14'd6;
  localparam logic [13:0] ADDRESS_WEIGHT3 = 14'd7;
  localparam logic [13:0] ADDRESS_BIAS = 14'd8;
  localparam logic [13:0] ADDRESS_ORIGIN = 14'd9;
  localparam logic [13:0] ADDRESS_ROWS = 14'd10;

  logic write_strobe;
  logic shadow_write;
  logic shadow_enable;
  logic shadow_clk;
  logic commit_q;

  assign write_strobe = access && write;
  assign shadow_write = write_strobe && (address >= ADDRESS_WEIGHT0) && (address <= ADDRESS_ROWS);

  // Open the gate for a shadow write and throughout reset
  assign shadow_enable = shadow_write || !rst_local_n;

  bvp_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (shadow_enable),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  // Write the shadow set
  always_ff @(posedge shadow_clk) begin
    if (!rst_local_n) begin
      shadow_weight <= '0;
      shadow_bias <= '0;
      shadow_origin_row <= '0;
      shadow_origin_column <= '0;
      shadow_rows <= 8'hff;
    end else if (write_strobe) begin
      case (address)
        ADDRESS_WEIGHT0: shadow_weight[31:0] <= write_data;
        ADDRESS_WEIGHT1: shadow_weight[63:32] <= write_data;
        ADDRESS_WEIGHT2: shadow_weight[95:64] <= write_data;
        ADDRESS_WEIGHT3: shadow_weight[127:96] <= write_data;
        ADDRESS_BIAS: shadow_bias <= write_data[15:0];
        ADDRESS_ORIGIN: begin
          shadow_origin_row <= write_data[11:0];
          shadow_origin_column <= write_data[27:16];
        end
        ADDRESS_ROWS: shadow_rows <= write_data[7:0];
        default: ;
      endcase
    end
  end

  // Set COMMIT on a write of 1, clear it on apply
  // A set in the cycle of an apply wins, so that commit stays pending for
  // the next frame.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      commit_q <= 1'b0;
    end else if (write_strobe && (address == ADDRESS_CONTROL) && write_data[0]) begin
      commit_q <= 1'b1;
    end else if (apply) begin
      commit_q <= 1'b0;
    end
  end

  assign commit = commit_q;

  // Select the read data
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CONTROL: read_data = {31'd0, commit_q};
      ADDRESS_FRAME_COUNT: read_data = frame_count;
      ADDRESS_DROP_COUNT: read_data = drop_count;
      ADDRESS_WEIGHT0: read_data = shadow_weight[31:0];
      ADDRESS_WEIGHT1: read_data = shadow_weight[63:32];
      ADDRESS_WEIGHT2: read_data = shadow_weight[95:64];
      ADDRESS_WEIGHT3: read_data = shadow_weight[127:96];
      ADDRESS_BIAS: read_data = {16'd0, shadow_bias};
      ADDRESS_ORIGIN: read_data = {4'd0, shadow_origin_column, 4'd0, shadow_origin_row};
      ADDRESS_ROWS: read_data = {24'd0, shadow_rows};
      default: read_data = 32'd0;
    endcase
  end

endmodule
