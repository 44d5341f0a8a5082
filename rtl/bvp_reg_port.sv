// Register port

module bvp_reg_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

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

  logic        reg_reset_n;
  logic        ack_seen;
  logic        busy_q;
  logic        request_q;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] write_data_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;

  logic        rst_local_n;
  logic        reg_reset_core_n;
  logic        request_seen;
  logic        ack_level_q;
  logic [31:0] read_hold_q;
  logic        access;
  logic [31:0] read_data;

  // Ignore the byte offset
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  byte_offset;
  assign byte_offset = reg_addr[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize the register-port reset into both clocks
  bvp_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .rst_out_n(reg_reset_n)
  );

  bvp_sync u_reg_reset_core_sync (
    .clk     (clk),
    .data_in (reg_rst_n),
    .data_out(reg_reset_core_n)
  );

  // Cross the request and acknowledge levels
  bvp_sync u_request_sync (
    .clk     (clk),
    .data_in (request_q),
    .data_out(request_seen)
  );

  bvp_sync u_ack_sync (
    .clk     (reg_clk),
    .data_in (ack_level_q),
    .data_out(ack_seen)
  );

  // Capture a new request on reg_clk
  always_ff @(posedge reg_clk) begin
    if (!busy_q && reg_req && !ack_seen) begin
      write_q <= reg_write;
      address_q <= reg_addr[15:2];
      write_data_q <= reg_wdata;
    end
  end

  // Run the four phases on reg_clk
  // The request level rises one cycle after the capture, so address and data
  // are settled for a full reg_clk cycle before the clk side can see it.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= 32'd0;
    end else begin
      if (!busy_q && reg_req && !ack_seen) begin
        busy_q <= 1'b1;
      end
      if (busy_q && !request_q && !reg_ack_q) begin
        request_q <= 1'b1;
      end
      if (reg_ack_q && !reg_req) begin
        request_q <= 1'b0;
      end
      if (request_q && ack_seen && !reg_ack_q) begin
        reg_ack_q <= 1'b1;
        reg_rdata_q <= read_hold_q;
      end
      if (reg_ack_q && !request_q && !ack_seen) begin
        busy_q <= 1'b0;
        reg_ack_q <= 1'b0;
        reg_rdata_q <= 32'd0;
      end
    end
  end

  assign reg_ack = reg_ack_q & reg_reset_n;
  assign reg_rdata = reg_rdata_q & {32{reg_ack}};

  // Retime the core reset
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Perform the access once on clk
  // The handshake here is cleared by the register-port reset only, so a core
  // reset holds a pending access off without disturbing reg_ack.
  assign access = request_seen && !ack_level_q && rst_local_n && reg_reset_core_n;

  always_ff @(posedge clk) begin
    if (!reg_reset_core_n) begin
      ack_level_q <= 1'b0;
      read_hold_q <= 32'd0;
    end else if (access) begin
      ack_level_q <= 1'b1;
      read_hold_q <= write_q ? 32'd0 : read_data;
    end else if (!request_seen) begin
      ack_level_q <= 1'b0;
    end
  end

  bvp_reg_bank u_bank (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_local_n         (rst_local_n),
    .access              (access),
    .write               (write_q),
    .address             (address_q),
    .write_data          (write_data_q),
    .read_data           (read_data),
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

endmodule
