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

  localparam int DEPTH = 24;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [4:0]       count;
  logic [1:0]       offset [4];
  logic [4:0]       slot_index [4];
  logic [DEPTH-1:0] write_enable;
  logic [WIDTH-1:0] write_data [DEPTH];
  logic [2:0]       take_count;
  logic             storage_clk;

  // Place the taken slots in slot order
  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, slot_take[0]};
  assign offset[2] = offset[1] + {1'b0, slot_take[1]};
  assign offset[3] = offset[2] + {1'b0, slot_take[2]};
  assign take_count = {1'b0, offset[3]} + {2'b00, slot_take[3]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_index[k] = write_pointer + {3'b000, offset[k]};
      if (slot_index[k] >= 5'(DEPTH)) begin
        slot_index[k] = slot_index[k] - 5'(DEPTH);
      end
    end
  end

  // Select the slot that each entry takes
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_enable[i] = 1'b0;
      write_data[i] = slot_entry[WIDTH-1:0];
      for (int k = 0; k < 4; k++) begin
        if (slot_take[k] && slot_index[k] == 5'(i)) begin
          write_enable[i] = 1'b1;
          write_data[i] = slot_entry[k*WIDTH +: WIDTH];
        end
      end
    end
  end

  // Gate the storage clock
  bvp_clock_gate u_storage_gate (
    .clk        (clk),
    .enable     (|slot_take || !rst_local_n),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_enable[i]) begin
        storage[i] <= write_data[i];
      end
    end
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 5'd0;
    end else begin
      if (slot_index[3] + {4'd0, slot_take[3]} >= 5'(DEPTH)) begin
        write_pointer <= slot_index[3] + {4'd0, slot_take[3]} - 5'(DEPTH);
      end else begin
        write_pointer <= slot_index[3] + {4'd0, slot_take[3]};
      end
      if (pop) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
      count <= count + {2'b00, take_count} - {4'd0, pop};
    end
  end

  assign entry_available = count != 5'd0;

  // Register the popped entry
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry <= storage[read_pointer];
    end
  end

endmodule
