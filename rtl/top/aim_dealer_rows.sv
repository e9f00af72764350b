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
  output logic                       seg_open,     // a list left open before the segment goes on
  output logic [2*OFFSET_LANES-1:0]  seg_nonempty, // held rows, then port rows
  output logic [3:0]                 seg_held_head,
  output logic [4:0]                 seg_held_taken,
  output logic [4:0]                 seg_taken,
  output logic                       seg_end,

  input  logic                       scan_en
);

  localparam int ROWS = 2 * OFFSET_LANES;

  // STATE
  logic [1:0]               base_count;         // started queries whose base is not taken
  logic                     base_pending;
  logic                     query_open;
  logic                     value_done;
  logic [3:0]               segment_low;
  logic                     boundary;           // a row ended at segment_low
  logic [31:0]              held_offset [OFFSET_LANES];
  logic [OFFSET_LANES-1:0]  held_valid;
  logic [3:0]               held_head;
  logic                     held_last;

  // VALUE BEAT SIZE
  // The beat base moves by a full beat only. After the last beat it stays,
  // and the lanes of that beat are kept to place the rows that end with it.
  logic [LANES-1:0] last_lanes;
  logic [LANES-1:0] lanes;
  logic [3:0]       size;
  logic             beat_present;

  assign lanes = value_done ? last_lanes : val_lanes;
  assign beat_present = query_open && !value_done && val_valid;

  always_comb begin
    size = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      size = size + 4'(lanes[lane]);
    end
  end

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
  // An unread row never ends before the beat, so its distance from the beat
  // start is below 2^32 and needs no sign. The distance is within a full
  // beat when its bits above 3 are zero, which is an equality of the upper
  // offset bits with those of the beat start, or of the beat start plus 16
  // when the low bits borrow. The lane mask is a prefix, so a position
  // within a short beat is a bit of the mask.
  logic [31:0]     beat_start;
  logic [27:0]     beat_upper_next;  // beat_start[31:4] + 1
  logic [ROWS-1:0] row_near;         // ends within a full beat
  logic [ROWS-1:0] row_within;       // ends at or before the end of the beat
  logic [ROWS-1:0] row_beyond;       // ends at or after the end of the beat
  logic [3:0]      row_position [ROWS];
  logic [8:0]      size_reaches;     // bit q: the beat holds at least q keys

  always_comb begin
    size_reaches[0] = 1'b1;
    for (int position = 1; position <= LANES; position++) begin
      size_reaches[position] = lanes[position-1];
    end
    for (int row = 0; row < ROWS; row++) begin
      logic borrow;
      borrow = row_offset[row][3:0] < beat_start[3:0];
      row_position[row] = row_offset[row][3:0] - beat_start[3:0];
      if (borrow) begin
        row_near[row] = (row_offset[row][31:4] == beat_upper_next) && (row_position[row] <= 4'd8);
      end else begin
        row_near[row] = (row_offset[row][31:4] == beat_start[31:4]) && (row_position[row] <= 4'd8);
      end
      row_within[row] = row_valid[row] && row_near[row] && size_reaches[row_position[row]];
      if (row_position[row] >= 4'd8) begin
        row_beyond[row] = row_valid[row];
      end else begin
        row_beyond[row] = row_valid[row] && (!row_near[row] || !size_reaches[row_position[row] + 4'd1]);
      end
    end
  end

  // ROWS TAKEN
  // At most sixteen rows are taken a cycle, so a port row is taken only
  // while the held rows leave room for it. The room comes from the held
  // valid bits alone, because a port row can end within the beat only once
  // every held row does.
  logic [4:0]              held_count;
  logic [OFFSET_LANES-1:0] port_room;
  logic [ROWS-1:0]         row_taken;
  logic [4:0]              held_within;
  logic [4:0]              port_within;
  logic [4:0]              taken;
  logic                    held_all;          // every held row is taken
  logic                    port_all;          // every port row is taken
  logic                    any_taken;
  logic                    taken_full;        // sixteen rows are taken
  logic                    complete;

  always_comb begin
    held_count = '0;
    for (int row = 0; row < OFFSET_LANES; row++) begin
      held_count = held_count + 5'(held_valid[row]);
    end
    for (int row = 0; row < OFFSET_LANES; row++) begin
      port_room[row] = (held_count + 5'(row) < 5'd16);
    end
    row_taken = {row_within[ROWS-1:OFFSET_LANES] & port_room, row_within[OFFSET_LANES-1:0]};
    held_all = ((row_valid[OFFSET_LANES-1:0] & ~row_taken[OFFSET_LANES-1:0]) == '0);
    port_all = ((row_valid[ROWS-1:OFFSET_LANES] & ~row_taken[ROWS-1:OFFSET_LANES]) == '0);
  end

  // Taken rows are a prefix of the unread rows, so the counts come from the
  // first row left, and the held count is known from registers.
  always_comb begin
    logic [4:0] held_stop;
    held_stop = 5'd16;
    for (int row = OFFSET_LANES - 1; row >= 0; row--) begin
      if (row_valid[row] && !row_taken[row]) begin
        held_stop = 5'(row);
      end
    end
    port_within = 5'd16;
    for (int row = OFFSET_LANES - 1; row >= 0; row--) begin
      if (!row_taken[OFFSET_LANES + row]) begin
        port_within = 5'(row);
      end
    end
    held_within = held_all ? held_count : held_stop - 5'(held_head);
    taken = held_all ? held_count + port_within : held_stop - 5'(held_head);
    any_taken = |row_taken;
    taken_full = held_all && (held_count[4] || row_taken[OFFSET_LANES + 15 - 32'(held_count[3:0])]);
    complete = ((row_within & ~row_taken) == '0) && ((|row_beyond) || all_visible);
  end

  // ROW KINDS
  // A row is empty when it ends where the row before it ended. The row
  // before the first held row ended at segment_low when a boundary is held
  // there, and before it otherwise, so 15 never matches.
  logic [ROWS-1:0] row_nonempty;
  logic [3:0]      start_position;
  logic [3:0]      held_top_position;
  logic [3:0]      previous_position [ROWS];

  always_comb begin
    start_position = boundary ? segment_low : 4'hF;
    held_top_position = start_position;
    for (int row = 0; row < OFFSET_LANES; row++) begin
      if (row_taken[row]) begin
        held_top_position = row_position[row];
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      if (row == 0 || row == 32'(held_head)) begin
        previous_position[row] = start_position;
      end else if (row == OFFSET_LANES) begin
        previous_position[row] = held_top_position;
      end else begin
        previous_position[row] = row_position[row-1];
      end
      row_nonempty[row] = row_taken[row] && (row_position[row] != previous_position[row]);
    end
  end

  // SEGMENT END
  // Positions of taken rows rise with the row, so the last one ends furthest.
  logic [8:0] end_at;
  logic [8:0] end_after;          // bit q: a taken row ends after position q
  logic [3:0] segment_high;
  logic       last_at_high;
  logic       boundary_next;

  always_comb begin
    end_at = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (row_taken[row] && row_position[row] <= 4'd8) begin
        end_at[row_position[row]] = 1'b1;
      end
    end
    for (int position = 0; position <= 8; position++) begin
      end_after[position] = 1'b0;
      for (int later = position + 1; later <= 8; later++) begin
        end_after[position] = end_after[position] || end_at[later];
      end
    end
    segment_high = segment_low;
    for (int position = 0; position <= 8; position++) begin
      if (end_at[position]) begin
        segment_high = 4'(position);
      end
    end
    last_at_high = any_taken;
    if (complete) begin
      last_at_high = end_at[size];
      segment_high = size;
    end
    if (any_taken || segment_high != segment_low) begin
      boundary_next = last_at_high;
    end else begin
      boundary_next = boundary;
    end
  end

  // LANE FLAGS
  logic [LANES-1:0] lane_in;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in[lane] = beat_present && (4'(lane) >= segment_low)
                      && (complete ? val_lanes[lane] : end_after[lane]);
      if (4'(lane) == segment_low) begin
        lane_first[lane] = lane_in[lane] && boundary;
      end else begin
        lane_first[lane] = lane_in[lane] && end_at[lane];
      end
      lane_last[lane] = lane_in[lane] && end_at[lane+1];
    end
  end

  // QUERY END
  logic end_due;
  logic value_complete;

  assign value_complete = value_done || (beat_present && complete && val_last);
  assign end_due = query_open && value_complete && all_visible && held_all && port_all
                   && !taken_full;

  // NEXT BASE
  // With every offset of the query held, the port register can only hold
  // the next query's first offset beat, so its base is taken in the step
  // that ends the query. With no port row that end needs only held_all
  // beyond registers, and the offset ready is written so that held_all
  // meets it at the last gate, as for a refill. A query can start at the
  // ports before the one ahead of it has taken its base, when that one's
  // offsets come late and its value packet is short, so the starts are
  // counted.
  logic base_ready;
  logic base_next;

  assign base_pending = base_count != '0;
  assign base_ready = base_pending && off_valid && !query_open;
  assign base_next = base_pending && off_valid && held_last && (value_done || (beat_present && val_last))
                     && !held_count[4];

  // STEP
  logic step;
  logic take_base;
  logic beat_done;
  logic refill;

  assign step = query_open && (value_done || val_valid) && advance;
  assign take_base = base_ready || (step && held_all && base_next);
  assign beat_done = step && beat_present && complete;
  assign refill = step && port_visible && held_all;

  assign val_ready = beat_done;
  assign off_ready = base_ready || (step && held_all && (port_visible || base_next));

  // OUTPUTS
  assign seg_valid = step && ((|lane_in) || any_taken || end_due);
  assign seg_lane = lane_in;
  assign seg_first = lane_first;
  assign seg_last = lane_last;
  assign seg_open = !boundary;
  assign seg_nonempty = row_nonempty;
  assign seg_held_head = held_head;
  assign seg_held_taken = held_within;
  assign seg_taken = taken;
  assign seg_end = end_due;

  // QUERY FRAMING
  assign query_taken = step && end_due;
  assign busy = base_pending || query_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_count <= '0;
      query_open <= 1'b0;
      value_done <= 1'b0;
      segment_low <= '0;
      boundary <= 1'b0;
      held_valid <= '0;
      held_head <= '0;
      held_last <= 1'b0;
    end else begin
      base_count <= base_count + 2'(query_go) - 2'(take_base);

      if (take_base) begin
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
          held_valid <= off_lanes & ~row_taken[ROWS-1:OFFSET_LANES];
          held_head <= port_within[3:0];
          held_last <= off_last;
        end else begin
          held_valid <= held_valid & ~row_taken[OFFSET_LANES-1:0];
          held_head <= held_head + held_within[3:0];
        end

        // Beat position
        boundary <= boundary_next;
        if (beat_done && val_last) begin
          segment_low <= size;
          value_done <= 1'b1;
        end else if (beat_done) begin
          segment_low <= '0;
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
      beat_start <= off_data[31:0];
      beat_upper_next <= off_data[31:4] + 28'd1;
    end else if (beat_done && !val_last) begin
      beat_start <= beat_start + 32'd8;
      beat_upper_next <= beat_start[31:4] + 28'(beat_start[3]) + 28'd1;
    end
    if (beat_done && val_last) begin
      last_lanes <= val_lanes;
    end
  end

  // HELD OFFSETS
  logic offset_clk;

  aim_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (take_base || refill),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    for (int row = 0; row < OFFSET_LANES; row++) begin
      held_offset[row] <= off_data[32*row +: 32];
    end
  end

endmodule
