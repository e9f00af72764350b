// Lists and order slots of the new segment, worked out beside the pipe ranking.
module aim_dealer_lists
  import aim_pkg::*;
(
  input  logic [LANES-1:0]            span,        // lanes of the segment
  input  logic [LANES-1:0]            first,
  input  logic [LANES-1:0]            last,
  input  logic                        open,
  input  logic [2*OFFSET_LANES-1:0]   nonempty,
  input  logic [3:0]                  held_head,
  input  logic [4:0]                  held_taken,
  input  logic [4:0]                  taken,
  input  logic                        row_end,

  output logic [LANES-1:0]            cont,        // lane belongs to the list left open
  output logic [3*LANES-1:0]          rank,        // rank index of the lane's list
  output logic [3:0]                  lists,
  output logic [4*LANES-1:0]          length,      // lanes of each list, by rank index
  output logic [3:0]                  cont_count,
  output logic [4:0]                  slots,
  output logic [2*OFFSET_LANES-1:0]   kind,
  output logic [OFFSET_LANES-1:0]     slot_cont,
  output logic [3*OFFSET_LANES-1:0]   slot_rank
);

  // LANES
  // A list that runs past the end of the segment takes rank 0, because it is
  // the one most likely to fill its queue. The others follow in row order.
  logic [3:0] lane_list [LANES];
  logic [2:0] lane_rank [LANES];
  logic       spill;
  logic [2:0] high_lane;

  always_comb begin
    lists = '0;
    high_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lists = lists + 4'(first[lane]);
      lane_list[lane] = lists - 4'd1;
      cont[lane] = span[lane] && (lists == '0);
      if (span[lane]) begin
        high_lane = 3'(lane);
      end
    end
    spill = (|span) && !last[high_lane] && !cont[high_lane] && (lists > 4'd1);
    cont_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!spill || lane_list[lane] == lists - 4'd1) begin
        lane_rank[lane] = spill ? 3'd0 : lane_list[lane][2:0];
      end else begin
        lane_rank[lane] = lane_list[lane][2:0] + 3'd1;
      end
      rank[3*lane +: 3] = lane_rank[lane];
      cont_count = cont_count + 4'(cont[lane]);
    end
    for (int list = 0; list < LANES; list++) begin
      logic [3:0] count;
      count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        count = count + 4'(span[lane] && !cont[lane] && lane_rank[lane] == 3'(list));
      end
      length[4*list +: 4] = count;
    end
  end

  // SLOTS
  // Held rows come first from held_head, then the port rows.
  logic [OFFSET_LANES-1:0] slot_nonempty;

  always_comb begin
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      if (5'(slot) < held_taken) begin
        slot_nonempty[slot] = nonempty[5'(held_head) + 5'(slot)];
      end else begin
        slot_nonempty[slot] = nonempty[OFFSET_LANES + 32'(5'(slot) - held_taken)];
      end
    end
  end

  // A non-empty row either closes the list left open before the segment or
  // one that started in it.
  always_comb begin
    logic [3:0] closed;
    closed = '0;
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      logic used;
      used = 5'(slot) < taken;
      slot_cont[slot] = used && slot_nonempty[slot] && open && (closed == '0);
      if (spill) begin
        slot_rank[3*slot +: 3] = 3'(closed - 4'(open)) + 3'd1;
      end else begin
        slot_rank[3*slot +: 3] = 3'(closed - 4'(open));
      end
      if (used) begin
        kind[2*slot +: 2] = slot_nonempty[slot] ? ORDER_ROW : ORDER_EMPTY;
      end else if (5'(slot) == taken && row_end) begin
        kind[2*slot +: 2] = ORDER_END;
      end else begin
        kind[2*slot +: 2] = ORDER_EMPTY;
      end
      closed = closed + 4'(used && slot_nonempty[slot]);
    end
    slots = taken + 5'(row_end);
  end

endmodule
