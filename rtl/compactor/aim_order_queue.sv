// Order-slot queue, read as the offset lanes of the current and the next offset beat.
module aim_order_queue #(
  parameter int SLOTS = aim_pkg::ROW_CREDITS,     // a power of 2, 32 or more
  parameter int INDEX_W = $clog2(SLOTS) + 1       // slot index with its lap bit
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  order_count,
  input  logic [79:0] order_slot,
  input  logic [INDEX_W-1:0] base,       // slot index that falls on offset lane 0
  output logic [63:0] window,            // lane l holds slot base + l
  output logic [15:0] window_valid,
  output logic [63:0] next_window,       // lane l holds slot base + 16 + l
  output logic [15:0] next_window_valid
);

  // INPUT REGISTER
  // Slots are held as four-bit codes: a row as 1 followed by its pipe, an end
  // marker as 0001 and an empty row as 0000.
  logic [4:0]  count_q;
  logic [63:0] slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 5'd0;
    end else begin
      count_q <= order_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (order_slot[5*lane+3 +: 2] == aim_pkg::ORDER_ROW) begin
        slot_q[4*lane +: 4] <= {1'b1, order_slot[5*lane +: 3]};
      end else begin
        slot_q[4*lane +: 4] <= {3'd0, order_slot[5*lane+3 +: 2] == aim_pkg::ORDER_END};
      end
    end
  end

  // ROTATION
  // Rotates sixteen four-bit fields down by the amount, in four levels.
  function automatic logic [63:0] rotate_down(input logic [63:0] fields, input logic [3:0] amount);
    logic [63:0] result;
    result = fields;
    for (int level = 0; level < 4; level++) begin
      if (amount[level]) begin
        result = (result >> (4 * (1 << level))) | (result << (64 - 4 * (1 << level)));
      end
    end
    return result;
  endfunction

  // BANKS
  // Slot s is held in bank s modulo 16, so that sixteen consecutive slots
  // always fall in sixteen different banks.
  localparam int ROWS = SLOTS / 16;
  localparam int ROW_W = $clog2(ROWS);

  logic [15:0][ROWS-1:0][3:0] bank_table;
  logic [INDEX_W-1:0] tail;
  logic [63:0] bank_slot;             // incoming slot of each bank

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + INDEX_W'(count_q);
    end
  end

  assign bank_slot = rotate_down(slot_q, 4'd0 - tail[3:0]);

  logic [63:0] bank_out;
  logic [63:0] next_bank_out;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [3:0]         slot_offset;
    logic [ROW_W-1:0]   write_row;
    logic [INDEX_W-1:0] read_slot;
    logic [INDEX_W-1:0] next_read_slot;

    assign slot_offset = 4'(bank) - tail[3:0];
    assign write_row = tail[4 +: ROW_W] + ROW_W'(4'(bank) < tail[3:0]);

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic       row_clk;
      logic [3:0] row_slot;

      aim_clock_gate u_gate (
        .clk         (clk),
        .enable      (({1'b0, slot_offset} < count_q) && (write_row == ROW_W'(row))),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_slot <= bank_slot[4*bank +: 4];
      end

      assign bank_table[bank][row] = row_slot;
    end

    assign read_slot = {base[INDEX_W-1:4] + (INDEX_W-4)'(4'(bank) < base[3:0]), 4'(bank)};
    assign next_read_slot = read_slot + INDEX_W'(16);
    assign bank_out[4*bank +: 4] = bank_table[bank][read_slot[4 +: ROW_W]];
    assign next_bank_out[4*bank +: 4] = bank_table[bank][next_read_slot[4 +: ROW_W]];
  end

  // WINDOWS
  // A lane holds a slot when the slot lies below the tail. The window never
  // reaches a whole queue or more past the tail, so the distance decides.
  logic [INDEX_W-1:0] occupancy;

  assign occupancy = tail - base;
  assign window = rotate_down(bank_out, base[3:0]);
  assign next_window = rotate_down(next_bank_out, base[3:0]);

  for (genvar lane = 0; lane < 16; lane++) begin : g_window
    assign window_valid[lane] = (occupancy > INDEX_W'(lane));
    assign next_window_valid[lane] = (occupancy > INDEX_W'(16 + lane));
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start once the reset has been low for four cycles in a row,
  // since the state is unknown before it and a random start can pulse the
  // synchronized reset for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      reset_cycles <= reset_cycles;
    end else if (!rst_n) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_cycles <= '0;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (order_count <= 5'd16)
        else $error("more than sixteen order slots in a cycle");
      assert ((tail - base) <= INDEX_W'(SLOTS + 16))
        else $error("order queue overflow");
    end
  end
`endif

endmodule
