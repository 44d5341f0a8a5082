// Row builder partition

module bvp_row_builder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]    scan_out,

  input  logic [3:0]    result_valid,
  output logic [3:0]    result_ready,
  input  logic [1623:0] result_data,

  input  logic          frame_valid,
  output logic          frame_ready,
  input  logic [6:0]    frame_serial,
  output logic          frame_drained,
  input  logic [7:0]    cfg_rows,

  output logic          cell_valid,
  input  logic          cell_ready,
  output logic [255:0]  cell_data,
  output logic          cell_row_end,
  output logic          cell_frame_end
);

  // Retime the reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

  logic         incoming_valid;
  logic [398:0] incoming_data;
  logic         incoming_consume;
  logic [6:0]   expected_serial;
  logic         lanes_empty;
  logic         hold;
  logic         token_flush;
  logic         token_done;
  logic [1:0]   write_frame;
  logic         write_ok;
  logic         write_fire;
  logic         write_last;
  logic [7:0]   write_row;
  logic [7:0]   write_column;
  logic [383:0] write_data;
  logic         held_valid;
  logic [7:0]   held_row;
  logic         merge_busy;
  logic [1:0]   bank_state [2];
  logic [7:0]   bank_row [2];
  logic [1:0]   bank_frame [2];
  logic [255:0] occupied [2];
  logic [383:0] read_data [2];
  logic         banks_idle;
  logic         start_valid;
  logic         start_from_bank;
  logic         start_bank;
  logic         start_last_row;
  logic         start_taken;
  logic         frames_idle;
  logic         read_request;
  logic         read_bank;
  logic [7:0]   read_column;
  logic         release_valid;
  logic         release_bank;
  logic         run;
  logic [1:0]   skid_count;
  logic         push;
  logic [257:0] push_data;
  logic         readout_idle;

  bvp_row_input u_input (
    .clk             (clk),
    .rst_local_n     (rst_local_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .hold            (hold),
    .incoming_consume(incoming_consume),
    .incoming_valid  (incoming_valid),
    .incoming_data   (incoming_data),
    .expected_serial (expected_serial),
    .lanes_empty     (lanes_empty)
  );

  bvp_row_merge u_merge (
    .clk             (clk),
    .rst_local_n     (rst_local_n),
    .scan_en         (scan_en),
    .incoming_valid  (incoming_valid),
    .incoming_data   (incoming_data),
    .incoming_consume(incoming_consume),
    .token_flush     (token_flush),
    .token_done      (token_done),
    .write_ok        (write_ok),
    .write_fire      (write_fire),
    .write_last      (write_last),
    .write_row       (write_row),
    .write_column    (write_column),
    .write_data      (write_data),
    .held_valid      (held_valid),
    .held_row        (held_row),
    .busy            (merge_busy)
  );

  bvp_row_frames u_frames (
    .clk            (clk),
    .rst_local_n    (rst_local_n),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .frame_serial   (frame_serial),
    .cfg_rows       (cfg_rows),
    .expected_serial(expected_serial),
    .hold           (hold),
    .token_flush    (token_flush),
    .token_done     (token_done),
    .write_frame    (write_frame),
    .held_valid     (held_valid),
    .held_row       (held_row),
    .bank_state     (bank_state),
    .bank_row       (bank_row),
    .bank_frame     (bank_frame),
    .start_valid    (start_valid),
    .start_from_bank(start_from_bank),
    .start_bank     (start_bank),
    .start_last_row (start_last_row),
    .start_taken    (start_taken),
    .idle           (frames_idle)
  );

  bvp_row_banks u_banks (
    .clk          (clk),
    .rst_local_n  (rst_local_n),
    .scan_en      (scan_en),
    .write_fire   (write_fire),
    .write_last   (write_last),
    .write_row    (write_row),
    .write_column (write_column),
    .write_data   (write_data),
    .write_frame  (write_frame),
    .write_ok     (write_ok),
    .start_read   (start_taken && start_from_bank),
    .start_bank   (start_bank),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_column  (read_column),
    .release_valid(release_valid),
    .release_bank (release_bank),
    .bank_state   (bank_state),
    .bank_row     (bank_row),
    .bank_frame   (bank_frame),
    .occupied     (occupied),
    .read_data    (read_data),
    .idle         (banks_idle)
  );

  bvp_row_readout u_readout (
    .clk            (clk),
    .rst_local_n    (rst_local_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_from_bank(start_from_bank),
    .start_bank     (start_bank),
    .start_last_row (start_last_row),
    .start_taken    (start_taken),
    .occupied       (occupied),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_column    (read_column),
    .release_valid  (release_valid),
    .release_bank   (release_bank),
    .read_data      (read_data),
    .run            (run),
    .skid_count     (skid_count),
    .push           (push),
    .push_data      (push_data),
    .idle           (readout_idle)
  );

  bvp_row_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_local_n   (rst_local_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .run           (run),
    .skid_count    (skid_count),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_data     (cell_data),
    .cell_row_end  (cell_row_end),
    .cell_frame_end(cell_frame_end)
  );

  // Report when nothing of any frame is left ahead of the skid buffer
  logic drained_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= lanes_empty && !incoming_valid && !merge_busy && !held_valid && frames_idle && banks_idle && readout_idle && !frame_valid && !(|result_valid);
    end
  end

  assign frame_drained = drained_q;


endmodule
