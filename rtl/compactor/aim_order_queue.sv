// Order-slot queue, read as the offset lanes of the current and the next offset beat.
module aim_order_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  order_count,
  input  logic [79:0] order_slot,
  input  logic [7:0]  base,              // slot index that falls on offset lane 0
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

  // BANKS
  // Slot s is held in bank s[3:0], row s[6:4], so that sixteen consecutive
  // slots always fall in sixteen different banks.
  logic [4:0] bank_table [16][8];
  logic [7:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 8'd0;
    end else begin
      tail <= tail + {3'd0, count_q};
    end
  end

  logic [4:0] bank_out      [16];
  logic [4:0] next_bank_out [16];

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [3:0] slot_offset;
    logic [2:0] write_row;
    logic [2:0] read_row;
    logic [2:0] next_read_row;

    assign slot_offset = 4'(bank) - tail[3:0];
    assign write_row = tail[6:4] + {2'd0, (4'(bank) < tail[3:0])};

    always_ff @(posedge clk) begin
      if ({1'b0, slot_offset} < count_q) begin
        bank_table[bank][write_row] <= slot_q[5*slot_offset +: 5];
      end
    end

    assign read_row = base[6:4] + {2'd0, (4'(bank) < base[3:0])};
    assign next_read_row = read_row + 3'd1;
    assign bank_out[bank] = bank_table[bank][read_row];
    assign next_bank_out[bank] = bank_table[bank][next_read_row];
  end

  // WINDOWS
  logic [7:0] pending;

  assign pending = tail - base;

  for (genvar lane = 0; lane < 16; lane++) begin : g_window
    logic [3:0] bank;

    assign bank = base[3:0] + 4'(lane);
    assign window[5*lane +: 5] = bank_out[bank];
    assign next_window[5*lane +: 5] = next_bank_out[bank];
    assign window_valid[lane] = (8'(lane) < pending);
    assign next_window_valid[lane] = (8'(lane + 16) < pending);
  end

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (order_count <= 5'd16)
        else $error("more than sixteen order slots in a cycle");
      assert (pending <= 8'(aim_pkg::ROW_CREDITS + 16))
        else $error("order queue overflow");
    end
  end
`endif

endmodule
