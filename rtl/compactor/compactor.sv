// Compaction partition: stages each pipe's survivors and packs them into result beats in row order.
module compactor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   surv_valid,
  input  logic [7:0]   surv_hit,
  input  logic [7:0]   surv_last,
  input  logic [511:0] surv_key,
  input  logic [4:0]   order_count,
  input  logic [79:0]  order_slot,
  output logic [31:0]  credit_stage,
  output logic [4:0]   credit_row,
  output logic [15:0]  credit_rowend,
  output logic [511:0] out_val_tdata,
  output logic [63:0]  out_val_tkeep,
  output logic         out_val_tlast,
  output logic         out_val_tvalid,
  input  logic         out_val_tready,
  output logic [511:0] out_off_tdata,
  output logic [63:0]  out_off_tkeep,
  output logic         out_off_tlast,
  output logic         out_off_tvalid,
  input  logic         out_off_tready,
  output logic [3:0]   stat_survivors,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import aim_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // RESET
  // The synchronized reset from the top is taken into registers first, like
  // every other input, one for each unit, so that no single register drives
  // the whole partition.
  localparam int STAGE_RESET = 0;
  localparam int ROWEND_RESET = PIPES;
  localparam int ORDER_RESET = 2 * PIPES;
  localparam int OFFSET_RESET = 2 * PIPES + 1;
  localparam int VALUE_RESET = 2 * PIPES + 2;
  localparam int CREDIT_RESET = 2 * PIPES + 3;
  localparam int RESETS = 2 * PIPES + 4;

  logic [RESETS-1:0] rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= {RESETS{core_rst_n}};
  end

  // STAGING
  logic [23:0]   available;
  logic [15:0]   head_lane;
  logic [31:0]   from_comb;
  logic [2047:0] comb_data;
  logic [2047:0] read_data;
  logic [23:0]   take;
  logic [7:0]    miss;
  logic [7:0]    row_end;
  logic [63:0]   row_end_count;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_stage
    aim_survivor_stage u_stage (
      .clk         (core_clk),
      .rst_n       (rst_n[STAGE_RESET + pipe]),
      .scan_en     (scan_en),
      .surv_valid  (surv_valid[pipe]),
      .surv_hit    (surv_hit[pipe]),
      .surv_last   (surv_last[pipe]),
      .surv_key    (surv_key[64*pipe +: 64]),
      .take        (take[3*pipe +: 3]),
      .available   (available[3*pipe +: 3]),
      .head_lane   (head_lane[2*pipe +: 2]),
      .from_comb   (from_comb[4*pipe +: 4]),
      .comb_data   (comb_data[256*pipe +: 256]),
      .read_data   (read_data[256*pipe +: 256]),
      .miss        (miss[pipe]),
      .row_end     (row_end[pipe]),
      .row_count   (row_end_count[8*pipe +: 8])
    );
  end

  // ROW ENDS
  logic [63:0] first_count;
  logic [63:0] second_count;
  logic [7:0]  first_ready;
  logic [7:0]  second_ready;
  logic [15:0] consume;
  logic [15:0] place;
  logic [95:0] first_position;
  logic [95:0] second_position;
  logic [63:0] first_place_count;
  logic [63:0] second_place_count;
  logic [1:0]  place_tag;
  logic [7:0]  row_resolved;
  logic [63:0] row_count;
  logic [95:0] row_position;
  logic [15:0] row_tag;
  logic [7:0]  row_pop;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_rowend
    aim_rowend_queue u_rowend (
      .clk             (core_clk),
      .rst_n           (rst_n[ROWEND_RESET + pipe]),
      .scan_en         (scan_en),
      .push            (row_end[pipe]),
      .push_count      (row_end_count[8*pipe +: 8]),
      .first_count     (first_count[8*pipe +: 8]),
      .second_count    (second_count[8*pipe +: 8]),
      .first_ready     (first_ready[pipe]),
      .second_ready    (second_ready[pipe]),
      .consume         (consume[2*pipe +: 2]),
      .place           (place[2*pipe +: 2]),
      .first_position  (first_position[12*pipe +: 12]),
      .second_position (second_position[12*pipe +: 12]),
      .first_place_count  (first_place_count[8*pipe +: 8]),
      .second_place_count (second_place_count[8*pipe +: 8]),
      .place_tag       (place_tag),
      .head_valid      (row_resolved[pipe]),
      .head_count      (row_count[8*pipe +: 8]),
      .head_position   (row_position[12*pipe +: 12]),
      .head_tag        (row_tag[2*pipe +: 2]),
      .pop             (row_pop[pipe])
    );
  end

  // ORDER SLOTS
  localparam int ORDER_INDEX_W = $clog2(ROW_CREDITS) + 1;

  logic [ORDER_INDEX_W-1:0] order_base;
  logic [63:0] window;
  logic [15:0] window_valid;
  logic [63:0] next_window;
  logic [15:0] next_window_valid;

  aim_order_queue #(
    .SLOTS   (ROW_CREDITS),
    .INDEX_W (ORDER_INDEX_W)
  ) u_order (
    .clk               (core_clk),
    .rst_n             (rst_n[ORDER_RESET]),
    .scan_en           (scan_en),
    .order_count       (order_count),
    .order_slot        (order_slot),
    .base              (order_base),
    .window            (window),
    .window_valid      (window_valid),
    .next_window       (next_window),
    .next_window_valid (next_window_valid)
  );

  // OFFSETS
  logic        total_push;
  logic [31:0] total;
  logic        total_pop;
  logic [4:0]  retired;
  logic [15:0] retired_rows;

  aim_offset_packer #(
    .INDEX_W (ORDER_INDEX_W)
  ) u_offsets (
    .clk               (core_clk),
    .rst_n             (rst_n[OFFSET_RESET]),
    .scan_en           (scan_en),
    .base              (order_base),
    .window            (window),
    .window_valid      (window_valid),
    .next_window       (next_window),
    .next_window_valid (next_window_valid),
    .first_count       (first_count),
    .second_count      (second_count),
    .first_ready       (first_ready),
    .second_ready      (second_ready),
    .consume           (consume),
    .retired_rows      (retired_rows),
    .place             (place),
    .first_position    (first_position),
    .second_position   (second_position),
    .first_place_count (first_place_count),
    .second_place_count (second_place_count),
    .place_tag         (place_tag),
    .row_pop           (row_pop),
    .total_push        (total_push),
    .total             (total),
    .total_pop         (total_pop),
    .retired           (retired),
    .out_off_tdata     (out_off_tdata),
    .out_off_tkeep     (out_off_tkeep),
    .out_off_tlast     (out_off_tlast),
    .out_off_tvalid    (out_off_tvalid),
    .out_off_tready    (out_off_tready)
  );

  // VALUES
  aim_value_packer u_values (
    .clk            (core_clk),
    .rst_n          (rst_n[VALUE_RESET]),
    .scan_en        (scan_en),
    .available      (available),
    .head_lane      (head_lane),
    .from_comb      (from_comb),
    .comb_data      (comb_data),
    .read_data      (read_data),
    .take           (take),
    .row_resolved   (row_resolved),
    .row_count      (row_count),
    .row_position   (row_position),
    .row_tag        (row_tag),
    .row_pop        (row_pop),
    .total_push     (total_push),
    .total          (total),
    .total_pop      (total_pop),
    .out_val_tdata  (out_val_tdata),
    .out_val_tkeep  (out_val_tkeep),
    .out_val_tlast  (out_val_tlast),
    .out_val_tvalid (out_val_tvalid),
    .out_val_tready (out_val_tready),
    .stat_survivors (stat_survivors)
  );

  // CREDITS
  // Registers that drive ports hold their values inverted, so that the
  // flops' inverted outputs reach the ports with no gate between. The port
  // budgets leave less than a gate delay after the clock edge.
  // Row and row-end credits are taken from registers of the retire decision
  // and not from the decision itself, which lies far from the credit pins.
  logic [31:0] credit_stage_inverted;
  logic [4:0]  credit_row_inverted;
  logic [15:0] credit_rowend_inverted;

  assign credit_stage = ~credit_stage_inverted;
  assign credit_row = ~credit_row_inverted;
  assign credit_rowend = ~credit_rowend_inverted;

  always_ff @(posedge core_clk) begin
    if (!rst_n[CREDIT_RESET]) begin
      credit_stage_inverted <= '1;
      credit_row_inverted <= '1;
      credit_rowend_inverted <= '1;
    end else begin
      credit_row_inverted <= ~retired;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        credit_stage_inverted[4*pipe +: 4] <= ~({3'd0, miss[pipe]} + {1'b0, take[3*pipe +: 3]});
        credit_rowend_inverted[2*pipe +: 2] <= ~retired_rows[2*pipe +: 2];
      end
    end
  end

endmodule
