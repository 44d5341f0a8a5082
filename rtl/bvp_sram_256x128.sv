// Cell bank memory wrapper

module bvp_sram_256x128 (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         read_done_q;
  logic         capture_clk;
  logic [127:0] read_data_q;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (macro_data)
  );

  // Capture read data only in the cycle after a read, because the macro output
  // is not defined in other cycles. The capture flops sit beside the macro.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= chip_enable && !write_enable;
    end
  end

  bvp_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_done_q || !rst_local_n),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data_q <= macro_data;
  end

  assign read_data = read_data_q;

endmodule
