// Offset window that cuts value beats into segments with list boundaries and row slots.
module aim_dealer_rows
  import aim_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // QUERY STREAMS
  input  logic [LANES-1:0]           val_lanes,
  input  logic                       val_last,
  input  logic                       val_valid,
  output logic                       val_ready,
  input  logic [BEAT_W-1:0]          off_data,
  input  logic [OFFSET_LANES-1:0]    off_lanes,
  input  logic                       off_last,
  input  logic                       off_valid,
  output logic                       off_ready,

  // QUERY CONTROL
  input  logic                       query_go,
  output logic                       query_taken,
  output logic                       busy,

  // SEGMENT TO THE WINDOW
  input  logic                       advance,
  output logic                       seg_valid,
  output logic [LANES-1:0]           seg_lane,
  output logic [LANES-1:0]           seg_first,
  output logic [LANES-1:0]           seg_last,
  output logic [LANES-1:0]           seg_cont,     // lane belongs to the list left open before the segment
  output logic [3*LANES-1:0]         seg_rank,     // rank index of the lane's list
  output logic [3:0]                 seg_lists,    // lists started in the segment
  output logic [4*LANES-1:0]         seg_length,   // lanes of each list, by rank index
  output logic [3:0]                 seg_cont_count,
  output logic [4:0]                 seg_slots,
  output logic [2*OFFSET_LANES-1:0]  seg_kind,
  output logic [OFFSET_LANES-1:0]    seg_slot_cont,
  output logic [3*OFFSET_LANES-1:0]  seg_slot_rank,
  output logic                       seg_end
);

  localparam int ROWS = 2 * OFFSET_LANES;

  // STATE
  logic                     base_pending;
  logic                     query_open;
  logic                     value_done;
  logic [31:0]              beat_base;          // offset value of lane 0 of the current beat
  logic [3:0]               segment_low;
  logic                     boundary;           // a row ended at segment_low
  logic [31:0]              held_offset [OFFSET_LANES];
  logic [OFFSET_LANES-1:0]  held_valid;
  logic [3:0]               held_head;
  logic                     held_last;
  logic                     value_last_taken;
  logic                     offset_last_taken;

  // VALUE BEAT SIZE
  logic [3:0] beat_size;

  always_comb begin
    beat_size = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_size = beat_size + 4'(val_lanes[lane]);
    end
  end

  logic       beat_present;
  logic [3:0] size;

  assign beat_present = query_open && !value_done && val_valid;
  assign size = value_done ? 4'd0 : beat_size;

  // ROW WINDOW
  // Rows 0 to 15 are the held offset beat, rows 16 to 31 the beat in the port register.
  logic             port_visible;
  logic             all_visible;
  logic [ROWS-1:0]  row_valid;
  logic [31:0]      row_offset [ROWS];

  assign port_visible = query_open && !held_last && off_valid;
  assign all_visible = held_last || (port_visible && off_last);

  always_comb begin
    for (int row = 0; row < OFFSET_LANES; row++) begin
      row_offset[row] = held_offset[row];
      row_offset[OFFSET_LANES + row] = off_data[32*row +: 32];
      row_valid[row] = held_valid[row];
      row_valid[OFFSET_LANES + row] = port_visible && off_lanes[row];
    end
  end

  // ROW ENDS AGAINST THE BEAT
  logic [ROWS-1:0] row_within;       // ends at or before the end of the beat
  logic [ROWS-1:0] row_beyond;       // ends at or after the end of the beat
  logic [3:0]      row_position [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [31:0] distance;
      distance = row_offset[row] - beat_base;
      row_position[row] = distance[3:0];
      row_within[row] = row_valid[row] && (distance <= 32'(size));
      row_beyond[row] = row_valid[row] && (distance >= 32'(size));
    end
  end

  // ROWS TAKEN
  // Held rows are a contiguous run from held_head and come first, so the
  // port rows taken are a prefix of the rest of the sixteen slots.
  logic [4:0]              held_within;
  logic [4:0]              held_count;
  logic [4:0]              port_within;
  logic [4:0]              port_count;
  logic [4:0]              port_taken;
  logic [4:0]              taken;
  logic                    all_within_taken;
  logic                    complete;

  always_comb begin
    held_within = '0;
    held_count = '0;
    port_within = '0;
    port_count = '0;
    for (int row = 0; row < OFFSET_LANES; row++) begin
      held_within = held_within + 5'(row_within[row]);
      held_count = held_count + 5'(row_valid[row]);
      port_within = port_within + 5'(row_within[OFFSET_LANES + row]);
      port_count = port_count + 5'(row_valid[OFFSET_LANES + row]);
    end
    if (port_within > 5'd16 - held_within) begin
      port_taken = 5'd16 - held_within;
    end else begin
      port_taken = port_within;
    end
    taken = held_within + port_taken;
    all_within_taken = (port_taken == port_within);
    complete = all_within_taken && ((|row_beyond) || all_visible);
  end

  // SLOTS IN ROW ORDER
  logic [3:0]              slot_position [OFFSET_LANES];
  logic [3:0]              previous_position [OFFSET_LANES];
  logic [OFFSET_LANES-1:0] slot_used;
  logic [OFFSET_LANES-1:0] slot_nonempty;

  always_comb begin
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      if (5'(slot) < held_within) begin
        slot_position[slot] = row_position[5'(held_head) + 5'(slot)];
      end else begin
        slot_position[slot] = row_position[OFFSET_LANES + 32'(5'(slot) - held_within)];
      end
      slot_used[slot] = 5'(slot) < taken;
    end
    // The row before the first slot ended at segment_low when a boundary is
    // held there, and before it otherwise, so 15 never matches.
    previous_position[0] = boundary ? segment_low : 4'hF;
    for (int slot = 1; slot < OFFSET_LANES; slot++) begin
      previous_position[slot] = slot_position[slot-1];
    end
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      slot_nonempty[slot] = slot_used[slot] && (slot_position[slot] != previous_position[slot]);
    end
  end

  // SEGMENT END
  logic [3:0] segment_high;
  logic [3:0] last_position;
  logic       boundary_next;

  always_comb begin
    last_position = segment_low;
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      if (slot_used[slot]) begin
        last_position = slot_position[slot];
      end
    end
    if (complete) begin
      segment_high = size;
    end else begin
      segment_high = last_position;
    end
    if (taken != '0) begin
      boundary_next = (last_position == segment_high);
    end else if (segment_high == segment_low) begin
      boundary_next = boundary;
    end else begin
      boundary_next = 1'b0;
    end
  end

  // LANE FLAGS
  logic [8:0]       end_at;
  logic [LANES-1:0] lane_in;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;

  always_comb begin
    end_at = '0;
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      if (slot_used[slot] && slot_position[slot] <= 4'd8) begin
        end_at[slot_position[slot]] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in[lane] = beat_present && (4'(lane) >= segment_low) && (4'(lane) < segment_high);
      if (4'(lane) == segment_low) begin
        lane_first[lane] = lane_in[lane] && boundary;
      end else begin
        lane_first[lane] = lane_in[lane] && end_at[lane];
      end
      lane_last[lane] = lane_in[lane] && end_at[lane+1];
    end
  end

  // LISTS OF THE SEGMENT
  // A list that runs past the end of the segment takes rank 0, because it is
  // the one most likely to fill its queue. The others follow in row order.
  logic [3:0]       list_count;
  logic [3:0]       lane_list [LANES];
  logic [LANES-1:0] lane_cont;
  logic             spill;
  logic [2:0]       lane_rank [LANES];
  logic [3:0]       list_length [LANES];
  logic [3:0]       cont_count;

  always_comb begin
    list_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      list_count = list_count + 4'(lane_first[lane]);
      lane_list[lane] = list_count - 4'd1;
      lane_cont[lane] = lane_in[lane] && (list_count == '0);
    end
    spill = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_in[lane] && !lane_cont[lane] && 4'(lane) == segment_high - 4'd1 && !lane_last[lane]) begin
        spill = list_count > 4'd1;
      end
    end
    cont_count = '0;
    for (int list = 0; list < LANES; list++) begin
      list_length[list] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!spill || lane_list[lane] == list_count - 4'd1) begin
        lane_rank[lane] = spill ? 3'd0 : lane_list[lane][2:0];
      end else begin
        lane_rank[lane] = lane_list[lane][2:0] + 3'd1;
      end
      if (lane_cont[lane]) begin
        cont_count = cont_count + 4'd1;
      end else if (lane_in[lane]) begin
        list_length[lane_rank[lane]] = list_length[lane_rank[lane]] + 4'd1;
      end
    end
  end

  // SLOT REFERENCES
  // A non-empty row either closes the list left open before the segment or
  // closes one that started in it.
  logic [OFFSET_LANES-1:0] slot_cont;
  logic [2:0]              slot_rank [OFFSET_LANES];

  always_comb begin
    logic [3:0] closed;
    closed = '0;
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      slot_cont[slot] = slot_nonempty[slot] && !boundary && (closed == '0);
      if (spill) begin
        slot_rank[slot] = 3'(closed - 4'(!boundary)) + 3'd1;
      end else begin
        slot_rank[slot] = 3'(closed - 4'(!boundary));
      end
      closed = closed + 4'(slot_nonempty[slot]);
    end
  end

  // QUERY END
  logic end_due;
  logic value_complete;

  assign value_complete = value_done || (beat_present && complete && val_last);
  assign end_due = query_open && value_complete && all_visible && (held_within == held_count)
                   && (port_taken == port_count) && (taken < 5'd16);

  // STEP
  logic step;
  logic take_base;
  logic beat_done;
  logic refill;

  assign step = query_open && (value_done || val_valid) && advance;
  assign take_base = base_pending && !query_open && off_valid;
  assign beat_done = step && beat_present && complete;
  assign refill = step && port_visible && (held_within == held_count);

  assign val_ready = beat_done;
  assign off_ready = take_base || refill;

  // OUTPUTS
  assign seg_valid = step && ((segment_high != segment_low && beat_present) || taken != '0 || end_due);
  assign seg_lane = lane_in;
  assign seg_first = lane_first;
  assign seg_last = lane_last;
  assign seg_cont = lane_cont;
  assign seg_lists = list_count;
  assign seg_cont_count = cont_count;
  assign seg_end = end_due;
  assign seg_slots = taken + 5'(end_due);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      seg_rank[3*lane +: 3] = lane_rank[lane];
      seg_length[4*lane +: 4] = list_length[lane];
    end
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      if (slot_used[slot]) begin
        seg_kind[2*slot +: 2] = slot_nonempty[slot] ? ORDER_ROW : ORDER_EMPTY;
      end else if (5'(slot) == taken && end_due) begin
        seg_kind[2*slot +: 2] = ORDER_END;
      end else begin
        seg_kind[2*slot +: 2] = ORDER_EMPTY;
      end
      seg_slot_cont[slot] = slot_cont[slot];
      seg_slot_rank[3*slot +: 3] = slot_rank[slot];
    end
  end

  // QUERY FRAMING
  logic value_last_now;
  logic offset_last_now;

  assign value_last_now = val_ready && val_valid && val_last;
  assign offset_last_now = off_ready && off_valid && off_last;
  assign query_taken = (value_last_now || value_last_taken) && (offset_last_now || offset_last_taken);
  assign busy = base_pending || query_open || value_last_taken || offset_last_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_pending <= 1'b0;
      query_open <= 1'b0;
      value_done <= 1'b0;
      segment_low <= '0;
      boundary <= 1'b0;
      held_valid <= '0;
      held_head <= '0;
      held_last <= 1'b0;
      value_last_taken <= 1'b0;
      offset_last_taken <= 1'b0;
    end else begin
      if (query_go) begin
        base_pending <= 1'b1;
      end

      if (query_taken) begin
        value_last_taken <= 1'b0;
        offset_last_taken <= 1'b0;
      end else begin
        if (value_last_now) begin
          value_last_taken <= 1'b1;
        end
        if (offset_last_now) begin
          offset_last_taken <= 1'b1;
        end
      end

      if (take_base) begin
        base_pending <= 1'b0;
        query_open <= 1'b1;
        value_done <= 1'b0;
        segment_low <= '0;
        boundary <= 1'b1;
        held_valid <= off_lanes & ~OFFSET_LANES'(1);
        held_head <= 4'd1;
        held_last <= off_last;
      end else if (step) begin
        // Held rows
        if (refill) begin
          held_valid <= off_lanes & ~((OFFSET_LANES'(1) << port_taken) - OFFSET_LANES'(1));
          held_head <= port_taken[3:0];
          held_last <= off_last;
        end else begin
          held_valid <= held_valid & ~(((OFFSET_LANES'(1) << held_within) - OFFSET_LANES'(1)) << held_head);
          held_head <= held_head + held_within[3:0];
        end

        // Beat position
        boundary <= boundary_next;
        if (beat_done) begin
          segment_low <= '0;
          if (val_last) begin
            value_done <= 1'b1;
          end
        end else begin
          segment_low <= segment_high;
        end

        if (end_due) begin
          query_open <= 1'b0;
          value_done <= 1'b0;
          held_valid <= '0;
          held_last <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_base) begin
      beat_base <= off_data[31:0];
    end else if (beat_done) begin
      beat_base <= beat_base + 32'(size);
    end
  end

  always_ff @(posedge clk) begin
    if (take_base || refill) begin
      for (int row = 0; row < OFFSET_LANES; row++) begin
        held_offset[row] <= off_data[32*row +: 32];
      end
    end
  end

endmodule
