// Reset from unknown state

`timescale 1ns/1ps

module xreset_tb;

  localparam real CLK_HALF = 0.625;
  localparam real REG_CLK_HALF = 10.0;
  // Start reg_clk off the clk grid so that the two clocks never share an edge
  localparam real REG_CLK_SKEW = 0.37;
  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 300;
  localparam int FRAME_TIMEOUT = 4000;
  localparam int REG_TIMEOUT = 64;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_ROWS = 16'h0028;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         pt_valid;
  logic         pt_ready;
  logic [639:0] pt_data;
  logic         cell_valid;
  logic         cell_ready;
  logic [255:0] cell_data;
  logic         cell_row_end;
  logic         cell_frame_end;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  bvp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_data       (pt_data),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_data     (cell_data),
    .cell_row_end  (cell_row_end),
    .cell_frame_end(cell_frame_end),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_SKEW);
    forever #(REG_CLK_HALF) reg_clk = !reg_clk;
  end

  // Output checks
  localparam int OUTPUTS = 6;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "pt_ready", "cell_valid", "cell_row_end", "cell_frame_end", "reg_ack", "scan_out"
  };

  logic core_checked;
  logic port_checked;
  int   checked_cycles [OUTPUTS];
  int   unknown_cycles [OUTPUTS];
  real  first_unknown [OUTPUTS];
  int   core_cycle;
  string phase;
  logic [11:0] scan_out_unknown;

  function automatic logic output_unknown(int index);
    case (index)
      0: return $isunknown(pt_ready);
      1: return $isunknown(cell_valid);
      2: return $isunknown(cell_row_end);
      3: return $isunknown(cell_frame_end);
      4: return $isunknown(reg_ack);
      // Chain 11 runs on reg_clk and clears with reg_rst_n
      default: return $isunknown(scan_out[10:0]) || (port_checked && $isunknown(scan_out[11]));
    endcase
  endfunction

  initial begin
    core_checked = 1'b0;
    port_checked = 1'b0;
    core_cycle = 0;
    phase = "reset";
    scan_out_unknown = '0;
    for (int index = 0; index < OUTPUTS; index++) begin
      checked_cycles[index] = 0;
      unknown_cycles[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  // Sample mid-cycle, away from both edges
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycle++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index == 4 ? port_checked : core_checked) begin
        checked_cycles[index]++;
        if (output_unknown(index)) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("xreset: %s unknown at %0.3f ns (%s)", OUTPUT_NAMES[index], $realtime, phase);
          end
          unknown_cycles[index]++;
        end
      end
    end
    if (core_checked) begin
      for (int chain = 0; chain < 12; chain++) begin
        if ($isunknown(scan_out[chain]) && (chain < 11 || port_checked)) begin
          scan_out_unknown[chain] = 1'b1;
        end
      end
    end
  end

  // Register access, four-phase on reg_clk
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $error("xreset: no reg_ack for the access to 0x%04h", address);
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      $error("xreset: reg_ack stays up after the access to 0x%04h", address);
    end
  endtask

  // One point slot
  function automatic logic [159:0] point(input int row, input int column, input int seed,
                                         input logic last, input logic frame_end);
    logic [159:0] slot;
    slot = '0;
    for (int channel = 0; channel < 16; channel++) begin
      slot[8*channel +: 8] = 8'((seed * 37 + channel * 11) % 200 - 100);
    end
    slot[139:128] = 12'(row);
    slot[151:140] = 12'(column);
    slot[152] = last;
    slot[153] = 1'b1;
    slot[154] = frame_end;
    return slot;
  endfunction

  // Offer one beat and wait until it is taken
  task automatic send_beat(input logic [639:0] beat);
    @(negedge clk);
    pt_valid = 1'b1;
    pt_data = beat;
    do begin
      @(posedge clk);
    end while (pt_ready !== 1'b1);
    @(negedge clk);
    pt_valid = 1'b0;
    pt_data = '0;
  endtask

  // Take every cell once cell_valid has been seen
  int cells_taken;
  logic frame_seen;

  always @(posedge clk) begin
    if (core_checked && cell_valid === 1'b1 && cell_ready === 1'b1) begin
      cells_taken++;
      if (cell_frame_end === 1'b1) begin
        frame_seen <= 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (core_checked && cell_valid === 1'b1) begin
      cell_ready = 1'b1;
    end
  end

  logic [31:0] read_data;
  logic [31:0] expected_id;
  logic [639:0] beat;
  int column;

  initial begin
    // Take the expected ID from the command line
    // Each revision and release has its own ID, which the caller reads from
    // the register bank that it simulates.
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $error("xreset: no +expected_id=HEX, so the ID read cannot be checked");
      expected_id = 'x;
    end

    // Drive idle inputs and assert both resets from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = '0;
    cell_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cells_taken = 0;
    frame_seen = 1'b0;
    $display("xreset: both resets asserted, every register unknown");

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
        phase = "after rst_n";
        $display("xreset: rst_n released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        port_checked = 1'b1;
        $display("xreset: reg_rst_n released at %0.3f ns after %0d reg_clk cycles", $realtime,
                 REG_RESET_CYCLES);
      end
    join
    phase = "idle";

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xreset: %0d idle clk cycles after both releases", IDLE_CYCLES);

    // Configure one row a frame and read the identification word
    phase = "register accesses";
    register_access(1'b0, ADDRESS_ID, '0, read_data);
    if (read_data !== expected_id) begin
      $error("xreset: ID reads %h, expected %h", read_data, expected_id);
    end else begin
      $display("xreset: ID reads %h as expected", read_data);
    end
    register_access(1'b1, ADDRESS_ROWS, 32'd0, read_data);
    register_access(1'b1, ADDRESS_CONTROL, 32'd1, read_data);
    $display("xreset: ID read, ROWS set to one row, COMMIT written");

    // Send one frame of short pillars along row 0
    phase = "traffic";
    for (int group = 0; group < 8; group++) begin
      beat = '0;
      for (int slot = 0; slot < 4; slot++) begin
        column = group * 9 + slot / 2;
        beat[160*slot +: 160] = point(0, column, group * 4 + slot, slot % 2 == 1,
                                      group == 7 && slot == 3);
      end
      send_beat(beat);
    end
    $display("xreset: frame of 32 points sent at %0.3f ns", $realtime);

    for (int cycle = 0; cycle < FRAME_TIMEOUT && !frame_seen; cycle++) begin
      @(posedge clk);
    end
    if (!frame_seen) begin
      $error("xreset: no cell_frame_end within %0d cycles, %0d cells taken", FRAME_TIMEOUT,
             cells_taken);
    end else begin
      $display("xreset: frame out at %0.3f ns, %0d cells taken", $realtime, cells_taken);
    end
    if (cells_taken != 256) begin
      $error("xreset: %0d cells taken, expected 256", cells_taken);
    end

    phase = "tail";
    repeat (TAIL_CYCLES) @(posedge clk);

    // Summary
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xreset: %0s checked in %0d cycles, unknown in %0d", OUTPUT_NAMES[index],
               checked_cycles[index], unknown_cycles[index]);
      if (unknown_cycles[index] != 0) begin
        $error("xreset: %s unknown after reset, first at %0.3f ns", OUTPUT_NAMES[index],
               first_unknown[index]);
      end
    end
    if (scan_out_unknown != '0) begin
      $display("xreset: scan_out bits unknown at some time: %b (bit 11 first)", scan_out_unknown);
    end
    $display("xreset: bench done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
