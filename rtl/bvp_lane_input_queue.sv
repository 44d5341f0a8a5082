// Lane input queue

module bvp_lane_input_queue #(
  parameter int WIDTH = 154
) (
  input  logic               clk,
  input  logic               rst_local_n,
  input  logic               scan_en,
  input  logic [3:0]         slot_take,
  input  logic [4*WIDTH-1:0] slot_entry,
  input  logic               pop,
  output logic               entry_available,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_entry
);

  // Entry i lies in bank i % 4, row i / 4, so the taken slots of a beat go to different banks
  localparam int ROWS = 8;
  localparam int DEPTH = 4 * ROWS;

  logic [2:0]       write_row;
  logic [1:0]       write_bank;
  logic [2:0]       read_row;
  logic [1:0]       read_bank;
  logic [5:0]       count;
  logic [1:0]       offset [4];
  logic [2:0]       take_count;
  logic [1:0]       slot_bank [4];
  logic [3:0]       bank_write;
  logic [WIDTH-1:0] bank_data [4];
  logic [2:0]       bank_row [4];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] storage [DEPTH];

  // Count the taken slots ahead of each slot
  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, slot_take[0]};
  assign offset[2] = offset[1] + {1'b0, slot_take[1]};
  assign offset[3] = offset[2] + {1'b0, slot_take[2]};
  assign take_count = {1'b0, offset[3]} + {2'b00, slot_take[3]};

  // Steer each taken slot to its bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_bank[k] = write_bank + offset[k];
    end
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      for (int k = 0; k < 4; k++) begin
        if (slot_take[k] && slot_bank[k] == 2'(b)) begin
          bank_write[b] = 1'b1;
        end
        bank_data[b] = bank_data[b] | ({WIDTH{slot_take[k] && slot_bank[k] == 2'(b)}} & slot_entry[k*WIDTH +: WIDTH]);
      end
      if (2'(b) >= write_bank) begin
        bank_row[b] = write_row;
      end else begin
        bank_row[b] = (write_row == 3'(ROWS - 1)) ? 3'd0 : write_row + 3'd1;
      end
    end
  end

  // Gate each entry with its own write
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = bank_write[i % 4] && bank_row[i % 4] == 3'(i / 4);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bvp_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write[i] || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= bank_data[i % 4];
    end

    assign storage[i] = entry;
  end

  // Advance pointers and count
  logic [2:0] next_write_bank;

  assign next_write_bank = {1'b0, write_bank} + take_count;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_row <= 3'd0;
      write_bank <= 2'd0;
      read_row <= 3'd0;
      read_bank <= 2'd0;
      count <= 6'd0;
    end else begin
      write_bank <= next_write_bank[1:0];
      if (next_write_bank[2]) begin
        write_row <= (write_row == 3'(ROWS - 1)) ? 3'd0 : write_row + 3'd1;
      end
      if (pop) begin
        read_bank <= read_bank + 2'd1;
        if (read_bank == 2'd3) begin
          read_row <= (read_row == 3'(ROWS - 1)) ? 3'd0 : read_row + 3'd1;
        end
      end
      count <= count + {3'b000, take_count} - {5'd0, pop};
    end
  end

  assign entry_available = count != 6'd0;

  // Register the popped entry
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop;
    end
  end

  logic [WIDTH-1:0] read_data;

  always_comb begin
    read_data = storage[0];
    for (int i = 1; i < DEPTH; i++) begin
      if ({read_row, read_bank} == 5'(i)) begin
        read_data = storage[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry <= read_data;
    end
  end

endmodule
