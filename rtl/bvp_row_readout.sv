// Row builder readout

module bvp_row_readout (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,

  input  logic         start_valid,
  input  logic         start_from_bank,
  input  logic         start_bank,
  input  logic         start_last_row,
  output logic         start_taken,

  input  logic [255:0] occupied [2],
  output logic         read_request,
  output logic         read_bank,
  output logic [7:0]   read_column,
  output logic         release_valid,
  output logic         release_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [383:0] read_data [2],
  // verilator lint_on UNUSEDSIGNAL

  input  logic         run,
  input  logic [1:0]   skid_count,
  output logic         push,
  output logic [257:0] push_data,

  output logic         idle
);

  logic       walk_active_q;
  logic [7:0] walk_column_q;
  logic       walk_from_bank_q;
  logic       walk_bank_q;
  logic       walk_last_row_q;

  logic       issue_valid_q;
  logic [7:0] issue_column_q;
  logic       issue_bank_q;
  logic       issue_from_bank_q;
  logic       issue_read_q;
  logic       issue_frame_end_q;

  logic       access_valid_q;
  logic       access_read_q;
  logic       access_bank_q;
  logic       access_row_end_q;
  logic       access_frame_end_q;

  logic       captured_valid_q;
  logic       captured_read_q;
  logic       captured_bank_q;
  logic       captured_row_end_q;
  logic       captured_frame_end_q;

  logic [5:0] stage_valid_q;
  logic [1:0] row_end_q [6];
  logic       output_valid;

  // Present a column only if the item ahead of it is certain to move on next cycle
  logic read_ok;
  logic issue_free;
  logic issue_done;

  assign output_valid = stage_valid_q[5];
  assign push = run && output_valid;
  assign read_ok = {1'b0, skid_count} + {2'b00, push} <= 3'd1;
  assign issue_done = issue_valid_q && read_ok;
  assign issue_free = !issue_valid_q || read_ok;

  assign read_request = issue_done && issue_read_q;
  assign read_bank = issue_bank_q;
  assign read_column = issue_column_q;
  assign release_valid = issue_done && issue_from_bank_q && issue_column_q == 8'd255;
  assign release_bank = issue_bank_q;

  // Walk the columns of a row
  logic       load_active;
  logic       load_bank;
  logic       load_from_bank;
  logic [7:0] load_column;
  logic       load_last_row;

  assign start_taken = issue_free && !walk_active_q && start_valid;
  assign load_active = walk_active_q || start_taken;
  assign load_bank = walk_active_q ? walk_bank_q : start_bank;
  assign load_from_bank = walk_active_q ? walk_from_bank_q : start_from_bank;
  assign load_column = walk_active_q ? walk_column_q : 8'd0;
  assign load_last_row = walk_active_q ? walk_last_row_q : start_last_row;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      walk_active_q <= 1'b0;
      issue_valid_q <= 1'b0;
    end else if (issue_free) begin
      walk_active_q <= load_active && load_column != 8'd255;
      issue_valid_q <= load_active;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free && load_active) begin
      walk_column_q <= load_column + 8'd1;
      walk_bank_q <= load_bank;
      walk_from_bank_q <= load_from_bank;
      walk_last_row_q <= load_last_row;
      issue_column_q <= load_column;
      issue_bank_q <= load_bank;
      issue_from_bank_q <= load_from_bank;
      issue_read_q <= load_from_bank && occupied[load_bank][load_column];
      issue_frame_end_q <= load_last_row && load_column == 8'd255;
    end
  end

  // Follow the memory access, then hold the captured item until the pipeline takes it
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      access_valid_q <= 1'b0;
      captured_valid_q <= 1'b0;
    end else begin
      access_valid_q <= issue_done;
      if (access_valid_q) begin
        captured_valid_q <= 1'b1;
      end else if (run) begin
        captured_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_done) begin
      access_read_q <= issue_read_q;
      access_bank_q <= issue_bank_q;
      access_row_end_q <= issue_column_q == 8'd255;
      access_frame_end_q <= issue_frame_end_q;
    end
    if (access_valid_q) begin
      captured_read_q <= access_read_q;
      captured_bank_q <= access_bank_q;
      captured_row_end_q <= access_row_end_q;
      captured_frame_end_q <= access_frame_end_q;
    end
  end

  // Clock the computing stages only when they advance
  logic gated_clk;
  logic pipeline_busy;

  assign pipeline_busy = captured_valid_q || |stage_valid_q;

  bvp_clock_gate u_gate (
    .clk        (clk),
    .enable     ((run && pipeline_busy) || !rst_local_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Select the bank, empty cells read as zero
  logic [365:0] word;

  assign word = captured_read_q ? read_data[captured_bank_q][365:0] : 366'd0;

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[4:0], captured_valid_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    row_end_q[0] <= {captured_frame_end_q, captured_row_end_q};
    for (int stage = 1; stage < 6; stage++) begin
      row_end_q[stage] <= row_end_q[stage - 1];
    end
  end

  logic [13:0]  reciprocal [4];
  logic [255:0] channels;

  bvp_row_reciprocal u_reciprocal (
    .clk       (gated_clk),
    .sum       (word[365:352]),
    .reciprocal(reciprocal)
  );

  for (genvar channel = 0; channel < 16; channel++) begin : g_channel
    bvp_row_channel u_channel (
      .clk       (gated_clk),
      .channel   (word[22*channel +: 22]),
      .reciprocal(reciprocal[channel / 4]),
      .result    (channels[16*channel +: 16])
    );
  end

  assign push_data = {row_end_q[5], channels};
  assign idle = !walk_active_q && !issue_valid_q && !access_valid_q && !pipeline_busy;

endmodule
