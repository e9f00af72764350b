// Order-slot queue, read as the offset lanes of the current and the next offset beat.
module aim_order_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // ROTATION
  // Rotates sixteen slots of five bits down by the amount, in four levels.
  function automatic logic [79:0] rotate_down(input logic [79:0] slots, input logic [3:0] amount);
    logic [79:0] result;
    result = slots;
    for (int level = 0; level < 4; level++) begin
      if (amount[level]) begin
        result = (result >> (5 * (1 << level))) | (result << (80 - 5 * (1 << level)));
      end
    end
    return result;
  endfunction

  // BANKS
  // Slot s is held in bank s[3:0], row s[6:4], so that sixteen consecutive
  // slots always fall in sixteen different banks.
  logic [4:0]  bank_table [16][8];
  logic [7:0]  tail;
  logic [79:0] bank_slot;             // incoming slot of each bank

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 8'd0;
    end else begin
      tail <= tail + {3'd0, count_q};
    end
  end

  assign bank_slot = rotate_down(slot_q, 4'd0 - tail[3:0]);

  logic [79:0] bank_out;
  logic [79:0] next_bank_out;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [3:0] slot_offset;
    logic [2:0] write_row;
    logic [2:0] read_row;

    assign slot_offset = 4'(bank) - tail[3:0];
    assign write_row = tail[6:4] + {2'd0, (4'(bank) < tail[3:0])};

    for (genvar row = 0; row < 8; row++) begin : g_row
      logic row_clk;

      aim_clock_gate u_gate (
        .clk         (clk),
        .enable      (({1'b0, slot_offset} < count_q) && (write_row == 3'(row))),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        bank_table[bank][row] <= bank_slot[5*bank +: 5];
      end
    end

    assign read_row = base[6:4] + {2'd0, (4'(bank) < base[3:0])};
    assign bank_out[5*bank +: 5] = bank_table[bank][read_row];
    assign next_bank_out[5*bank +: 5] = bank_table[bank][read_row + 3'd1];
  end

  // WINDOWS
  logic [7:0] pending;

  assign pending = tail - base;
  assign window = rotate_down(bank_out, base[3:0]);
  assign next_window = rotate_down(next_bank_out, base[3:0]);

  for (genvar lane = 0; lane < 16; lane++) begin : g_window
    assign window_valid[lane] = (8'(lane) < pending);
    assign next_window_valid[lane] = (8'(lane + 16) < pending);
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
      assert (pending <= 8'(aim_pkg::ROW_CREDITS + 16))
        else $error("order queue overflow");
    end
  end
`endif

endmodule
