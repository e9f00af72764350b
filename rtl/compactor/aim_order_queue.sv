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
  output logic [79:0] window,            // lane l holds slot base + l
  output logic [15:0] window_valid,
  output logic [79:0] next_window,       // lane l holds slot base + 16 + l
  output logic [15:0] next_window_valid
);

  // INPUT REGISTER
  logic [4:0]  count_q;
  logic [79:0] slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 5'd0;
    end else begin
      count_q <= order_count;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= order_slot;
  end

  // ROTATION
  // Rotates sixteen fields of the given width down by the amount, in four levels.
  function automatic logic [95:0] rotate_down(input logic [95:0] fields, input int width, input logic [3:0] amount);
    logic [95:0] result;
    int          total;
    total = 16 * width;
    result = fields;
    for (int level = 0; level < 4; level++) begin
      if (amount[level]) begin
        result = ((result >> (width * (1 << level))) | (result << (total - width * (1 << level)))) & ((96'd1 << total) - 96'd1);
      end
    end
    return result;
  endfunction

  // BANKS
  // Slot s is held in bank s modulo 16, so that sixteen consecutive slots
  // always fall in sixteen different banks. Each entry also keeps the top
  // bit of its slot index, the lap bit. The entry of slot s then holds s
  // exactly when that bit matches, since the window never reads a whole
  // queue or more past the tail. Reset sets the bit, so that no slot of the
  // first lap reads as written.
  localparam int ROWS = SLOTS / 16;
  localparam int ROW_W = $clog2(ROWS);
  localparam int LAP = INDEX_W - 1;

  logic [4:0]  bank_table [16][ROWS];
  logic        bank_lap [16][ROWS];
  logic [INDEX_W-1:0] tail;
  logic [79:0] bank_slot;             // incoming slot of each bank

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + INDEX_W'(count_q);
    end
  end

  assign bank_slot = 80'(rotate_down({16'd0, slot_q}, 5, 4'd0 - tail[3:0]));

  logic [95:0] bank_out;                // slot and written bit of each bank
  logic [95:0] next_bank_out;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [3:0]         slot_offset;
    logic [ROW_W-1:0]   write_row;
    logic [INDEX_W-1:0] read_slot;
    logic [INDEX_W-1:0] next_read_slot;
    logic               write_lap;

    assign slot_offset = 4'(bank) - tail[3:0];
    assign write_row = tail[4 +: ROW_W] + ROW_W'(4'(bank) < tail[3:0]);
    assign write_lap = tail[LAP] ^ ((tail[4 +: ROW_W] == '1) && (4'(bank) < tail[3:0]));

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic row_clk;

      aim_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (({1'b0, slot_offset} < count_q) && (write_row == ROW_W'(row)))),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        bank_table[bank][row] <= bank_slot[5*bank +: 5];
        bank_lap[bank][row] <= !rst_n || write_lap;
      end
    end

    assign read_slot = {base[INDEX_W-1:4] + (INDEX_W-4)'(4'(bank) < base[3:0]), 4'(bank)};
    assign next_read_slot = read_slot + INDEX_W'(16);
    assign bank_out[6*bank +: 6] = {bank_lap[bank][read_slot[4 +: ROW_W]] == read_slot[LAP], bank_table[bank][read_slot[4 +: ROW_W]]};
    assign next_bank_out[6*bank +: 6] = {bank_lap[bank][next_read_slot[4 +: ROW_W]] == next_read_slot[LAP], bank_table[bank][next_read_slot[4 +: ROW_W]]};
  end

  // WINDOWS
  logic [95:0] window_fields;
  logic [95:0] next_window_fields;

  assign window_fields = rotate_down(bank_out, 6, base[3:0]);
  assign next_window_fields = rotate_down(next_bank_out, 6, base[3:0]);

  for (genvar lane = 0; lane < 16; lane++) begin : g_window
    assign window[5*lane +: 5] = window_fields[6*lane +: 5];
    assign window_valid[lane] = window_fields[6*lane+5];
    assign next_window[5*lane +: 5] = next_window_fields[6*lane +: 5];
    assign next_window_valid[lane] = next_window_fields[6*lane+5];
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start with the first reset, since the state is unknown before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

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
