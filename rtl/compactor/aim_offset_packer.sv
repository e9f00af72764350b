// Offset packer: retires order slots, sums row counts into result offsets and places each row.
module aim_offset_packer #(
  parameter int INDEX_W = $clog2(aim_pkg::ROW_CREDITS) + 1    // order slot index with its lap bit
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // order window
  output logic [INDEX_W-1:0] base,
  input  logic [63:0]  window,           // slot codes from the order queue
  input  logic [15:0]  window_valid,
  input  logic [63:0]  next_window,
  input  logic [15:0]  next_window_valid,

  // row-end counts, pipe p in bits 8p+7:8p
  input  logic [63:0]  first_count,
  input  logic [63:0]  second_count,
  input  logic [7:0]   first_ready,
  input  logic [7:0]   second_ready,
  output logic [15:0]  consume,
  output logic [15:0]  retired_rows,     // rows consumed in the last cycle, two bits a pipe

  // placed rows, pipe p in bits 12p+11:12p
  output logic [15:0]  place,
  output logic [95:0]  first_position,
  output logic [95:0]  second_position,
  output logic [63:0]  first_place_count,
  output logic [63:0]  second_place_count,
  output logic [1:0]   place_tag,
  input  logic [7:0]   row_pop,

  // query totals
  output logic         total_push,
  output logic [31:0]  total,
  input  logic         total_pop,

  output logic [4:0]   retired,          // order slots retired this cycle

  // result offset stream
  output logic [511:0] out_off_tdata,
  output logic [63:0]  out_off_tkeep,
  output logic         out_off_tlast,
  output logic         out_off_tvalid,
  input  logic         out_off_tready
);

  import aim_pkg::*;

  localparam int OFFSETS = OFFSET_LANES;

  // OUTPUT BUFFER STATE
  logic          parked;             // a complete beat waits in the accumulator
  logic          advance;

  // The whole offset pipeline holds while a complete beat waits for the
  // output register.
  assign advance = ~parked;

  logic stage_clk;

  aim_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // WINDOW REGISTER
  logic [3:0]       fill;              // first offset lane of the beat not yet written
  logic             window_ready;
  logic [1:0]       query_tag;
  logic [1:0]       totals_held;       // query totals not yet taken by the value packer
  logic [OFFSETS-1:0] window_row;
  logic [OFFSETS-1:0] window_end;
  logic [2:0]       window_pipe [OFFSETS];
  logic [OFFSETS-1:0] window_lane_valid;

  // Both windows are registered every cycle, and a beat that completes only
  // selects the second one in the next cycle, which keeps the decision off
  // the window registers' inputs.
  logic [63:0]        held_window;
  logic [63:0]        held_next_window;
  logic [OFFSETS-1:0] held_valid;
  logic [OFFSETS-1:0] held_next_valid;
  logic [3:0]         use_next;          // one copy for each group of four lanes

  logic [7:0]         pipe_select [OFFSETS];
  logic [OFFSETS-1:0] earlier_row [OFFSETS];   // earlier valid lanes with a row of the same pipe

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      logic [3:0] code;
      code = use_next[lane / 4] ? held_next_window[4*lane +: 4] : held_window[4*lane +: 4];
      window_row[lane] = code[3];
      window_end[lane] = ~code[3] & code[0];
      window_pipe[lane] = code[2:0];
      pipe_select[lane] = 8'd1 << code[2:0];
    end
    for (int lane = 0; lane < OFFSETS; lane++) begin
      earlier_row[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        earlier_row[lane][earlier] = window_lane_valid[earlier] & window_row[earlier]
                                   & (window_pipe[earlier] == window_pipe[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      window_lane_valid[lane] = use_next[lane / 4] ? held_next_valid[lane] : held_valid[lane];
    end
  end

  // SLOT DECISION
  logic [OFFSETS-1:0] candidate;
  logic [OFFSETS-1:0] is_row;
  logic [OFFSETS-1:0] is_end;
  logic [OFFSETS-1:0] is_empty;
  logic [OFFSETS-1:0] second_of_pipe;    // an earlier lane holds a row of the same pipe
  logic [OFFSETS-1:0] third_of_pipe;
  logic [OFFSETS-1:0] slot_ok;
  logic [OFFSETS-1:0] go;
  logic [OFFSETS-1:0] write_lane;
  logic [7:0]       lane_count [OFFSETS];
  logic             beat_done;
  logic             query_done;
  logic [3:0]       end_lane;
  logic             end_allowed;

  assign end_allowed = (totals_held < 2'd2);

  // PLACED-ROW RESERVATIONS
  // Each pipe's placed-row queue holds eight rows, so a row is retired only
  // while its pipe has room for it. The counters take rows and pops a cycle
  // late, which only counts a popped row as held for one cycle more.
  logic [3:0]  reserved [PIPES];
  logic [3:0]  reserved_next [PIPES];
  logic [3:0]  reserved_below [PIPES];   // bit k: fewer than 8 - k rows reserved
  logic [15:0] consumed;
  logic [7:0]  popped_rows;
  logic [7:0]  room_first;
  logic [7:0]  room_second;

  // Room is read from flags of the reserved count, registered a cycle
  // ahead, so that the last cycle's rows only select a flag.
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      reserved_next[pipe] = reserved[pipe] + {2'd0, consumed[2*pipe +: 2]} - {3'd0, popped_rows[pipe]};
      case (consumed[2*pipe +: 2])
        2'd0: begin
          room_first[pipe] = reserved_below[pipe][0];
          room_second[pipe] = reserved_below[pipe][1];
        end
        2'd1: begin
          room_first[pipe] = reserved_below[pipe][1];
          room_second[pipe] = reserved_below[pipe][2];
        end
        default: begin
          room_first[pipe] = reserved_below[pipe][2];
          room_second[pipe] = reserved_below[pipe][3];
        end
      endcase
    end
  end

  assign retired_rows = consumed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed <= '0;
      popped_rows <= '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        reserved[pipe] <= 4'd0;
        reserved_below[pipe] <= 4'b1111;
      end
    end else begin
      consumed <= consume;
      popped_rows <= row_pop;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        reserved[pipe] <= reserved_next[pipe];
        for (int least = 0; least < 4; least++) begin
          reserved_below[pipe][least] <= (reserved_next[pipe] < 4'(8 - least));
        end
      end
    end
  end

  logic [OFFSETS-1:0] below_fill;        // lanes below the fill lane, kept beside it

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      candidate[lane] = window_ready & window_lane_valid[lane] & ~below_fill[lane];
      is_row[lane] = candidate[lane] & window_row[lane];
      is_end[lane] = candidate[lane] & window_end[lane];
      is_empty[lane] = candidate[lane] & ~is_row[lane] & ~is_end[lane];
    end
  end

  // A lane is the third of its pipe when two earlier candidate lanes hold
  // rows of that pipe, found without a subtraction.
  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      logic [OFFSETS-1:0] same_pipe;
      logic               pair;
      same_pipe = earlier_row[lane] & ~below_fill & {OFFSETS{window_ready}};
      pair = 1'b0;
      for (int later = 1; later < lane; later++) begin
        pair = pair | (same_pipe[later] & (|(same_pipe & OFFSETS'((32'd1 << later) - 1))));
      end
      second_of_pipe[lane] = |same_pipe;
      third_of_pipe[lane] = pair;
    end
  end

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      logic row_ready;
      if (second_of_pipe[lane]) begin
        row_ready = ~third_of_pipe[lane] & (|(pipe_select[lane] & second_ready & room_second));
      end else begin
        row_ready = |(pipe_select[lane] & first_ready & room_first);
      end
      slot_ok[lane] = is_empty[lane] | (is_end[lane] & end_allowed) | (is_row[lane] & row_ready);
    end
  end

  // Lanes are retired in order from the fill lane up to the first slot that
  // is not ready, and at most one query end is retired in a cycle. Each
  // lane's term is a reduction of its own, which keeps the sixteen lanes
  // from forming a chain.
  always_comb begin
    logic [OFFSETS-1:0] pass;
    pass = slot_ok | below_fill;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      go[lane] = advance & ~below_fill[lane]
               & (&(pass | ~OFFSETS'((32'd2 << lane) - 1)))
               & ~(|(is_end & OFFSETS'((32'd1 << lane) - 1)));
    end
  end

  // Retired lanes always run from the fill lane up, so the last of them
  // alone gives the count and the next fill lane. Both are picked from
  // values made from the fill lane ahead of the decision.
  logic [OFFSETS-1:0] go_last;
  logic [4:0]         retired_count;
  logic [3:0]         next_fill;

  always_comb begin
    retired_count = 5'd0;
    next_fill = (|go) ? 4'd0 : fill;
    end_lane = 4'd0;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      go_last[lane] = go[lane] & ((lane == OFFSETS - 1) ? 1'b1 : ~go[(lane + 1) % OFFSETS]);
      retired_count = retired_count | ({5{go_last[lane]}} & (5'(lane + 1) - {1'b0, fill}));
      next_fill = next_fill | ({4{go_last[lane]}} & 4'(lane + 1));
      if (go[lane] && is_end[lane]) begin
        end_lane = 4'(lane);
      end
    end
  end

  // The first batch of a query also writes its leading offset 0 in lane 0,
  // where the lane sum is 0 and the running total has been cleared.
  logic query_start;

  assign write_lane = (go & (is_row | is_empty)) | {15'd0, query_start & (|go)};
  assign query_done = |(go & is_end);
  assign beat_done = go[OFFSETS-1] & ~is_end[OFFSETS-1];

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      if (second_of_pipe[lane]) begin
        lane_count[lane] = second_count[8*window_pipe[lane] +: 8];
      end else begin
        lane_count[lane] = first_count[8*window_pipe[lane] +: 8];
      end
    end
  end

  // A pipe gives at most two rows a cycle, and its second row is retired
  // only behind its first, so the count is two flags and needs no adder.
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [OFFSETS-1:0] taken;
      logic               first_taken;
      logic               second_taken;
      for (int lane = 0; lane < OFFSETS; lane++) begin
        taken[lane] = go[lane] & is_row[lane] & pipe_select[lane][pipe];
      end
      first_taken = |(taken & ~second_of_pipe);
      second_taken = |(taken & second_of_pipe);
      consume[2*pipe +: 2] = {second_taken, first_taken & ~second_taken};
    end
  end

  // The slot of a retired query end is the base plus its lane. The sums for
  // all lanes are made from the base alone, and the retired end picks one.
  logic [INDEX_W-5:0] base_high_next;
  logic [INDEX_W-1:0] end_base;

  assign base_high_next = base[INDEX_W-1:4] + 1'b1;

  always_comb begin
    logic [3:0] low;
    logic       carry;
    low = 4'd0;
    carry = 1'b0;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      logic [4:0] sum;
      sum = {1'b0, base[3:0]} + 5'(lane);
      if (go[lane] && is_end[lane]) begin
        low = low | sum[3:0];
        carry = carry | sum[4];
      end
    end
    end_base = {carry ? base_high_next : base[INDEX_W-1:4], low};
  end

  // WINDOW AND BEAT STATE
  logic [1:0] totals_held_kept;
  logic [1:0] totals_held_popped;

  // The pop comes from the value packer's emit decision, so it makes the last choice.
  assign totals_held_kept = query_done ? totals_held + 2'd1 : totals_held;
  assign totals_held_popped = query_done ? totals_held : totals_held - 2'd1;

  always_ff @(posedge clk) begin
    held_window <= window;
    held_next_window <= next_window;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_next_valid <= '0;
      use_next <= 4'd0;
      window_ready <= 1'b0;
      fill <= 4'd1;
      below_fill <= 16'd1;
      base <= '1;
      query_tag <= 2'd0;
      query_start <= 1'b1;
      totals_held <= 2'd0;
      retired <= 5'd0;
    end else begin
      held_valid <= window_valid;
      held_next_valid <= next_window_valid;
      use_next <= {4{beat_done}};
      window_ready <= ~query_done;
      retired <= retired_count;
      totals_held <= total_pop ? totals_held_popped : totals_held_kept;
      if (query_done) begin
        query_start <= 1'b1;
      end else if (|go) begin
        query_start <= 1'b0;
      end
      if (query_done) begin
        fill <= 4'd1;
        below_fill <= 16'd1;
        base <= end_base;
        query_tag <= query_tag + 2'd1;
      end else if (beat_done) begin
        fill <= 4'd0;
        below_fill <= 16'd0;
        base <= {base_high_next, base[3:0]};
      end else begin
        fill <= next_fill;
        below_fill <= below_fill | go;
      end
    end
  end

  // STAGE 2: PREFIX SUMS WITHIN GROUPS OF FOUR LANES
  logic             sum_valid;
  logic [OFFSETS-1:0] sum_write;
  logic [OFFSETS-1:0] sum_row;
  logic [OFFSETS-1:0] sum_second;
  logic [2:0]       sum_pipe [OFFSETS];
  logic [7:0]       sum_count [OFFSETS];
  logic             sum_beat_done;
  logic             sum_query_done;
  logic [3:0]       sum_end_lane;
  logic [1:0]       sum_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= |go;
    end
  end

  always_ff @(posedge stage_clk) begin
    sum_write <= write_lane;
    sum_row <= go & is_row;
    sum_second <= second_of_pipe;
    sum_beat_done <= beat_done;
    sum_query_done <= query_done;
    sum_end_lane <= end_lane;
    sum_tag <= query_tag;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      sum_pipe[lane] <= window_pipe[lane];
      sum_count[lane] <= lane_count[lane];
    end
  end

  // Counts are read for every lane and only masked here, which keeps the
  // retire decision off the count registers' inputs.
  logic [7:0] row_count [OFFSETS];
  logic [9:0] group_prefix [OFFSETS];

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      row_count[lane] = sum_row[lane] ? sum_count[lane] : 8'd0;
    end
    for (int group = 0; group < OFFSETS / 4; group++) begin
      logic [9:0] pair;
      pair = {2'd0, row_count[4*group]} + {2'd0, row_count[4*group+1]};
      group_prefix[4*group] = {2'd0, row_count[4*group]};
      group_prefix[4*group+1] = pair;
      group_prefix[4*group+2] = pair + {2'd0, row_count[4*group+2]};
      group_prefix[4*group+3] = pair + {2'd0, row_count[4*group+2]} + {2'd0, row_count[4*group+3]};
    end
  end

  // STAGE 3: SUMS ACROSS GROUPS
  logic             group_valid;
  logic [OFFSETS-1:0] group_write;
  logic [OFFSETS-1:0] group_row;
  logic [OFFSETS-1:0] group_second;
  logic [2:0]       group_pipe [OFFSETS];
  logic [9:0]       group_inner [OFFSETS];
  logic             group_beat_done;
  logic             group_query_done;
  logic [3:0]       group_end_lane;
  logic [1:0]       group_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= sum_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    group_write <= sum_write;
    group_row <= sum_row;
    group_second <= sum_second;
    group_beat_done <= sum_beat_done;
    group_query_done <= sum_query_done;
    group_end_lane <= sum_end_lane;
    group_tag <= sum_tag;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      group_pipe[lane] <= sum_pipe[lane];
      group_inner[lane] <= group_prefix[lane];
    end
  end

  logic [11:0] lane_sum [OFFSETS];    // survivors of the batch up to and including the lane

  // The earlier groups' totals are added as a tree, two deep at most.
  logic [11:0] first_groups;          // groups 0 and 1
  logic [11:0] third_group;

  assign first_groups = {2'd0, group_inner[3]} + {2'd0, group_inner[7]};
  assign third_group = {2'd0, group_inner[11]};

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      case (lane / 4)
        0: lane_sum[lane] = {2'd0, group_inner[lane]};
        1: lane_sum[lane] = {2'd0, group_inner[lane]} + {2'd0, group_inner[3]};
        2: lane_sum[lane] = {2'd0, group_inner[lane]} + first_groups;
        default: lane_sum[lane] = ({2'd0, group_inner[lane]} + third_group) + first_groups;
      endcase
    end
  end

  // STAGE 4: OFFSETS
  logic               place_valid;
  logic [OFFSETS-1:0] place_write;
  logic [OFFSETS-1:0] place_row;
  logic [OFFSETS-1:0] place_second;
  logic [2:0]         place_pipe [OFFSETS];
  logic [11:0]        place_sum [OFFSETS];
  logic               place_beat_done;
  logic               place_query_done;
  logic [3:0]         place_end_lane;
  logic [1:0]         place_batch_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= group_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    place_write <= group_write;
    place_row <= group_row;
    place_second <= group_second;
    place_beat_done <= group_beat_done;
    place_query_done <= group_query_done;
    place_end_lane <= group_end_lane;
    place_batch_tag <= group_tag;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      place_pipe[lane] <= group_pipe[lane];
      place_sum[lane] <= lane_sum[lane];
    end
  end

  // Twelve-bit sums are split in two halves, and the carry of the low half
  // picks the high half, to keep the carry chains short.
  function automatic logic [12:0] add_split(input logic [11:0] left, input logic [11:0] right);
    logic [6:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low = {1'b0, left[5:0]} + {1'b0, right[5:0]};
    high = {1'b0, left[11:6]} + {1'b0, right[11:6]};
    high_carry = {1'b0, left[11:6]} + {1'b0, right[11:6]} + 7'd1;
    return {low[6] ? high_carry : high, low[5:0]};
  endfunction

  // The running total keeps its upper part and that part plus one, so that
  // the carry out of the twelve-bit sums only selects between them.
  logic [11:0] total_low;             // survivors of the query in retired rows
  logic [19:0] total_high;
  logic [19:0] total_high_plus;
  logic [31:0] lane_value [OFFSETS];
  logic [OFFSETS-1:0] lane_carry;
  logic        placing;
  logic        land;

  assign placing = advance & place_valid;
  assign land = placing & (place_beat_done | place_query_done);

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      logic [12:0] low;
      low = add_split(total_low, place_sum[lane]);
      lane_carry[lane] = low[12];
      lane_value[lane] = {low[12] ? total_high_plus : total_high, low[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_low <= 12'd0;
      total_high <= 20'd0;
      total_high_plus <= 20'd1;
    end else if (placing && place_query_done) begin
      total_low <= 12'd0;
      total_high <= 20'd0;
      total_high_plus <= 20'd1;
    end else if (placing) begin
      total_low <= lane_value[OFFSETS-1][11:0];
      if (lane_carry[OFFSETS-1]) begin
        total_high <= total_high_plus;
        total_high_plus <= total_high_plus + 20'd1;
      end
    end
  end

  assign total_push = placing & place_query_done;
  assign total = lane_value[OFFSETS-1];

  // A row starts at the offset of the lane before it, which stage 4 has
  // already summed for the beat. Its count is the step of the batch sums at
  // its lane, and travels with the row to the placed-row queue, because the
  // count table entry is free once the row is retired.
  logic [11:0] first_start [PIPES];
  logic [11:0] second_start [PIPES];
  logic [7:0]  first_count_placed [PIPES];
  logic [7:0]  second_count_placed [PIPES];
  logic [1:0]  pipe_rows [PIPES];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      first_start[pipe] = 12'd0;
      second_start[pipe] = 12'd0;
      first_count_placed[pipe] = 8'd0;
      second_count_placed[pipe] = 8'd0;
      pipe_rows[pipe] = 2'd0;
      for (int lane = 0; lane < OFFSETS; lane++) begin
        logic [11:0] start;
        logic [7:0]  count;
        start = (lane == 0) ? total_low : lane_value[(lane + OFFSETS - 1) % OFFSETS][11:0];
        count = (lane == 0) ? place_sum[0][7:0] : place_sum[lane][7:0] - place_sum[(lane + OFFSETS - 1) % OFFSETS][7:0];
        if (place_row[lane] && place_pipe[lane] == 3'(pipe) && !place_second[lane]) begin
          first_start[pipe] = first_start[pipe] | start;
          first_count_placed[pipe] = first_count_placed[pipe] | count;
        end
        if (place_row[lane] && place_pipe[lane] == 3'(pipe) && place_second[lane]) begin
          second_start[pipe] = second_start[pipe] | start;
          second_count_placed[pipe] = second_count_placed[pipe] | count;
        end
        if (place_row[lane] && place_pipe[lane] == 3'(pipe)) begin
          pipe_rows[pipe] = pipe_rows[pipe] + 2'd1;
        end
      end
    end
  end

  // STAGE 5: ROW POSITIONS
  logic        position_valid;
  logic [11:0] position_first [PIPES];
  logic [11:0] position_second [PIPES];
  logic [7:0]  position_first_count [PIPES];
  logic [7:0]  position_second_count [PIPES];
  logic [1:0]  position_rows [PIPES];
  logic [1:0]  position_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= placing;
    end
  end

  always_ff @(posedge stage_clk) begin
    position_tag <= place_batch_tag;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      position_first[pipe] <= first_start[pipe];
      position_second[pipe] <= second_start[pipe];
      position_first_count[pipe] <= first_count_placed[pipe];
      position_second_count[pipe] <= second_count_placed[pipe];
      position_rows[pipe] <= pipe_rows[pipe];
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      place[2*pipe +: 2] = position_valid ? position_rows[pipe] : 2'd0;
      first_position[12*pipe +: 12] = position_first[pipe];
      second_position[12*pipe +: 12] = position_second[pipe];
      first_place_count[8*pipe +: 8] = position_first_count[pipe];
      second_place_count[8*pipe +: 8] = position_second_count[pipe];
    end
  end

  assign place_tag = position_tag;

  // BEAT ACCUMULATOR
  logic [OFFSETS-1:0][31:0] beat_lane;
  logic [511:0]     beat_merged;
  logic [OFFSETS-1:0] beat_keep;

  for (genvar lane = 0; lane < OFFSETS; lane++) begin : g_beat
    logic        lane_clk;
    logic [31:0] lane_stored;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (placing & place_write[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_stored <= lane_value[lane];
    end

    assign beat_lane[lane] = lane_stored;

    assign beat_merged[32*lane +: 32] = (placing & place_write[lane]) ? lane_value[lane] : beat_lane[lane];
    assign beat_keep[lane] = ~place_query_done | (4'(lane) < place_end_lane);
  end

  // OUTPUT REGISTER
  // Registers that drive ports hold their values inverted, so that the
  // flops' inverted outputs reach the ports with no gate between. The port
  // budgets leave less than a gate delay after the clock edge.
  // The register holds through its own multiplexers, not a clock gate. A
  // gate's clock pin is early in the tree, and the ready input could not
  // reach its enable within the port budget.
  logic [OFFSETS-1:0] parked_keep;
  logic               parked_last;
  logic [511:0]       out_data_inverted;
  logic [63:0]        out_keep_inverted;
  logic               out_last_inverted;
  logic               out_valid_inverted;
  logic [OFFSETS-1:0] keep_next;
  logic               offer;
  logic               out_load;

  assign out_off_tdata = ~out_data_inverted;
  assign out_off_tkeep = ~out_keep_inverted;
  assign out_off_tlast = ~out_last_inverted;
  assign out_off_tvalid = ~out_valid_inverted;
  assign offer = land | parked;
  assign out_load = ~out_off_tvalid | out_off_tready;
  assign keep_next = parked ? parked_keep : beat_keep;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_inverted <= ~beat_merged;
      for (int lane = 0; lane < OFFSETS; lane++) begin
        out_keep_inverted[4*lane +: 4] <= {4{~keep_next[lane]}};
      end
      out_last_inverted <= ~(parked ? parked_last : place_query_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_inverted <= 1'b1;
      parked <= 1'b0;
    end else begin
      parked <= offer & ~out_load;
      if (out_load) begin
        out_valid_inverted <= ~offer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      parked_keep <= beat_keep;
      parked_last <= place_query_done;
    end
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
      assert (!(land && parked))
        else $error("offset beat landed over a parked beat");
      assert (!(total_push && total_pop && totals_held == 2'd0))
        else $error("query total taken before it was sent");
    end
  end
`endif

endmodule
