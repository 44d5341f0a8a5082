// Row builder cell banks

module bvp_row_banks (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,

  input  logic         write_fire,
  input  logic         write_last,
  input  logic [7:0]   write_row,
  input  logic [7:0]   write_column,
  input  logic [383:0] write_data,
  input  logic [1:0]   write_frame,
  output logic         write_ok,

  input  logic         start_read,
  input  logic         start_bank,
  input  logic         read_request,
  input  logic         read_bank,
  input  logic [7:0]   read_column,
  input  logic         release_valid,
  input  logic         release_bank,

  output logic [1:0]   bank_state [2],
  output logic [7:0]   bank_row [2],
  output logic [1:0]   bank_frame [2],
  output logic [255:0] occupied [2],
  output logic [383:0] read_data [2],
  output logic         idle
);

  localparam logic [1:0] Idle = 2'd0;
  localparam logic [1:0] Writing = 2'd1;
  localparam logic [1:0] Complete = 2'd2;
  localparam logic [1:0] Reading = 2'd3;

  logic [1:0]   state_q [2];
  logic [7:0]   row_q [2];
  logic [1:0]   frame_q [2];
  logic [255:0] occupied_q [2];
  logic         write_open_q;
  logic         write_bank_q;
  logic [1:0]   write_enable_q;
  logic [7:0]   write_address_q;
  logic [383:0] write_data_q;

  // A bank takes writes once idle or in the cycle its last read is presented
  logic [1:0] bank_free;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_free[bank] = state_q[bank] == Idle || (release_valid && release_bank == bank[0]);
    end
  end

  assign write_ok = write_open_q || bank_free[write_bank_q];

  // Write port registers
  // They load every cycle, and only a cycle with a write enable uses them.
  always_ff @(posedge clk) begin
    write_address_q <= write_column;
    write_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q[0] <= write_fire && !write_bank_q;
      write_enable_q[1] <= write_fire && write_bank_q;
    end
  end

  // Bank state and occupied bits
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state_q[0] <= Idle;
      state_q[1] <= Idle;
      occupied_q[0] <= '0;
      occupied_q[1] <= '0;
      write_open_q <= 1'b0;
      write_bank_q <= 1'b0;
    end else begin
      if (release_valid) begin
        state_q[release_bank] <= Idle;
        occupied_q[release_bank] <= '0;
      end

      if (start_read) begin
        state_q[start_bank] <= Reading;
      end

      if (write_fire) begin
        occupied_q[write_bank_q][write_column] <= 1'b1;
        if (write_last) begin
          state_q[write_bank_q] <= Complete;
          write_open_q <= 1'b0;
          write_bank_q <= !write_bank_q;
        end else begin
          state_q[write_bank_q] <= Writing;
          write_open_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire && !write_open_q) begin
      row_q[write_bank_q] <= write_row;
      frame_q[write_bank_q] <= write_frame;
    end
  end

  // Memories, three a bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       chip_enable;
    logic [7:0] address;

    assign chip_enable = write_enable_q[bank] || (read_request && read_bank == bank);
    assign address = write_enable_q[bank] ? write_address_q : read_column;

    for (genvar part = 0; part < 3; part++) begin : g_part
      bvp_sram_256x128 u_sram (
        .clk         (clk),
        .rst_local_n (rst_local_n),
        .scan_en     (scan_en),
        .chip_enable (chip_enable),
        .write_enable(write_enable_q[bank]),
        .address     (address),
        .write_data  (write_data_q[128*part +: 128]),
        .read_data   (read_data[bank][128*part +: 128])
      );
    end
  end

  assign bank_state = state_q;
  assign bank_row = row_q;
  assign bank_frame = frame_q;
  assign occupied = occupied_q;
  assign idle = state_q[0] == Idle && state_q[1] == Idle && !write_enable_q[0] && !write_enable_q[1];

endmodule
