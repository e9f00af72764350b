// Dealer that deals every list of a query to one of the eight pipes.
module aim_dealer
  import aim_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // QUERY STREAMS FROM THE PORT REGISTERS
  input  logic [511:0] val_data,
  input  logic [7:0]   val_lanes,
  input  logic         val_last,
  input  logic         val_valid,
  output logic         val_ready,
  input  logic [511:0] off_data,
  input  logic [15:0]  off_lanes,
  input  logic         off_last,
  input  logic         off_valid,
  output logic         off_ready,

  // QUERY CONTROL
  input  logic         query_go,
  output logic         query_taken,
  output logic         idle,
  input  logic         epoch_load,
  input  logic [15:0]  epoch_init,

  // DEALT LANES, ONE KEY BUS A TILE PAIR
  output logic [1023:0] deal_key,
  output logic [63:0]  deal_valid,
  output logic [15:0]  deal_first,
  output logic [15:0]  deal_last,
  output logic [7:0]   deal_clear,

  // ORDER SLOTS
  output logic [4:0]   order_count,
  output logic [79:0]  order_slot,

  // CREDITS FROM THE COMPACTOR
  input  logic [31:0]  credit_stage,
  input  logic [4:0]   credit_row,
  input  logic [15:0]  credit_rowend,

  // COUNTER EVENTS
  output logic [4:0]   rows_accepted,
  output logic [3:0]   elements_accepted,
  output logic [3:0]   wraps_started,

  input  logic         scan_en
);

  localparam int COPY_W  = OCC_W + 1;
  localparam int LOAD_W  = 6;
  localparam int STAGE_W = $clog2(STAGE_CREDITS + 1);
  localparam int ROW_W   = $clog2(ROW_CREDITS + 1);
  localparam int ROWEND_W = $clog2(ROWEND_DEPTH + 1);
  localparam int HOLD_W  = $clog2(WRAP_HOLD + 1);

  // CREDIT INPUT REGISTERS
  logic [31:0] credit_stage_q;
  logic [4:0]  credit_row_q;
  logic [15:0] credit_rowend_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_stage_q <= '0;
      credit_row_q <= '0;
      credit_rowend_q <= '0;
    end else begin
      credit_stage_q <= credit_stage;
      credit_row_q <= credit_row;
      credit_rowend_q <= credit_rowend;
    end
  end

  // LIST BOUNDARIES
  logic                      advance;
  logic                      seg_valid;
  logic [LANES-1:0]          seg_lane;
  logic [LANES-1:0]          seg_first;
  logic [LANES-1:0]          seg_last;
  logic                      seg_open;
  logic [2*OFFSET_LANES-1:0] seg_nonempty;
  logic [3:0]                seg_held_head;
  logic [4:0]                seg_held_taken;
  logic [4:0]                seg_taken;
  logic                      seg_end;
  logic                      rows_busy;

  aim_dealer_rows u_rows (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .val_lanes      (val_lanes),
    .val_last       (val_last),
    .val_valid      (val_valid),
    .val_ready      (val_ready),
    .off_data       (off_data),
    .off_lanes      (off_lanes),
    .off_last       (off_last),
    .off_valid      (off_valid),
    .off_ready      (off_ready),
    .query_go       (query_go),
    .query_taken    (query_taken),
    .busy           (rows_busy),
    .advance        (advance),
    .seg_valid      (seg_valid),
    .seg_lane       (seg_lane),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_open       (seg_open),
    .seg_nonempty   (seg_nonempty),
    .seg_held_head  (seg_held_head),
    .seg_held_taken (seg_held_taken),
    .seg_taken      (seg_taken),
    .seg_end        (seg_end),
    .scan_en        (scan_en)
  );

  // WINDOW REGISTERS
  // The new segment takes its pipes in the first cycle it is here and may be
  // dealt in that cycle. The held segment keeps lanes that could not go yet,
  // and the middle segment keeps those of a later segment that could not
  // join the held one.
  logic                      new_valid;
  logic                      new_assigned;
  logic [LANES-1:0]          new_lane;
  logic [LANES-1:0]          new_first;
  logic [LANES-1:0]          new_last;
  logic [LANES-1:0]          new_span;
  logic                      new_open;
  logic [2*OFFSET_LANES-1:0] new_nonempty;
  logic [3:0]                new_held_head;
  logic [4:0]                new_held_taken;
  logic [4:0]                new_taken;
  logic                      new_end;
  logic [2:0]                new_pipe [LANES];

  logic [LANES-1:0]          held_lane;
  logic [2:0]                held_pipe [LANES];
  logic [LANES-1:0]          mid_lane;
  logic [2:0]                mid_pipe [LANES];

  // LANE STORE
  // Every bus lane has four entries for the held, the middle, the new and
  // the skid segment. Lanes keep their bus lane, so a segment that moves on
  // only changes the roles of the entries, and no key is copied. The skid
  // entry is always free when the boundary stage runs, so arriving lanes go
  // there.
  localparam int ENTRY_W = KEY_W + 2;

  logic [ENTRY_W-1:0] entry [4][LANES];
  logic [1:0]         held_entry [LANES];
  logic [1:0]         mid_entry [LANES];
  logic [1:0]         new_entry [LANES];
  logic [1:0]         skid_entry [LANES];
  logic [KEY_W-1:0]   held_key [LANES];
  logic [LANES-1:0]   held_first;
  logic [LANES-1:0]   held_last;
  logic [KEY_W-1:0]   mid_key [LANES];
  logic [LANES-1:0]   mid_first;
  logic [LANES-1:0]   mid_last;
  logic [KEY_W-1:0]   new_key [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {held_first[lane], held_last[lane], held_key[lane]} = entry[held_entry[lane]][lane];
      {mid_first[lane], mid_last[lane], mid_key[lane]} = entry[mid_entry[lane]][lane];
      new_key[lane] = entry[new_entry[lane]][lane][KEY_W-1:0];
    end
  end

  // LISTS OF THE NEW SEGMENT
  // Worked out from the skid or boundary stage as the segment enters the new
  // register, so the grants start from registered lists.
  logic [LANES-1:0]   new_cont;
  logic [3*LANES-1:0] new_rank_flat;
  logic [2:0]         new_rank [LANES];
  logic [3:0]         new_lists;
  logic [4*LANES-1:0] new_length_flat;
  logic [3:0]         new_length [LANES];
  logic [3:0]         new_cont_count;
  logic               new_spill;
  logic [4:0]         new_slots;

  assign new_slots = new_taken + 5'(new_end);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_rank[lane] = new_rank_flat[3*lane +: 3];
      new_length[lane] = new_length_flat[4*lane +: 4];
    end
  end

  // PIPE STATE
  logic [COPY_W-1:0]   previous_copy [PIPES];   // queue copy of the last cycle
  logic [LOAD_W-1:0]   load [PIPES];            // queue copy plus lanes in the window
  logic [STAGE_W-1:0]  stage_credit [PIPES];
  logic [ROWEND_W-1:0] rowend_credit [PIPES];
  logic [EPOCH_W-1:0]  epoch [PIPES];
  logic [HOLD_W-1:0]   hold [PIPES];
  logic [ROW_W-1:0]    row_credit;
  logic [2:0]          open_pipe;               // pipe of the list left open by the last segment
  logic                open_active;             // that list has lanes still to come

  // QUEUE COPIES
  // The lanes of the last cycle are still on deal_valid, so the exact copy
  // of this cycle is the copy of the last one plus those lanes, less its issue.
  logic [3:0]          sent_last [PIPES];
  logic [COPY_W-1:0]   copy [PIPES];
  logic [PIPES-1:0]    issue;
  logic [STAGE_W-1:0]  stage_free [PIPES];
  logic [COPY_W-1:0]   room [PIPES];            // free entries, counting this cycle's issue
  logic [COPY_W-1:0]   previous_room [PIPES];
  logic [LANES-1:0]    fit [PIPES];             // bit i: the pipe can take i + 1 lanes

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      sent_last[pipe] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sent_last[pipe] = sent_last[pipe] + 4'(deal_valid[LANES*pipe + lane]);
      end
      copy[pipe] = previous_copy[pipe] + COPY_W'(sent_last[pipe]) - COPY_W'(previous_copy[pipe] != '0);
      room[pipe] = COPY_W'(DISPATCH_DEPTH) - copy[pipe] + COPY_W'(issue[pipe]);
      stage_free[pipe] = stage_credit[pipe] - STAGE_W'(sent_last[pipe]);
    end
  end

  // LANE FIT
  // The room of this cycle is the room of the last one, less the lanes it
  // sent, plus this cycle's issue. The lanes sent are sorted into a
  // thermometer by a network of AND and OR gates, and each limit is taken
  // from registers, so no adder sits in front of the grants.
  function automatic logic [LANES-1:0] sorted_ones(input logic [LANES-1:0] bits);
    logic [LANES-1:0] value;
    value = bits;
    for (int pass = 0; pass < 6; pass++) begin
      for (int low = 0; low < LANES; low++) begin
        for (int high = low + 1; high < LANES; high++) begin
          logic pair;
          case (pass)
            0: pair = (high == low + 1) && (low % 2 == 0);
            1: pair = (high == low + 2) && (low % 4 < 2);
            2: pair = (low == 1 && high == 2) || (low == 5 && high == 6);
            3: pair = (high == low + 4);
            4: pair = (low == 2 && high == 4) || (low == 3 && high == 5);
            default: pair = (high == low + 1) && (low % 2 == 1);
          endcase
          if (pair) begin
            {value[low], value[high]} = {value[low] | value[high], value[low] & value[high]};
          end
        end
      end
    end
    return value;
  endfunction

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [LANES-1:0] sent_at_least;          // bit k: at least k + 1 lanes were sent
      sent_at_least = sorted_ones(deal_valid[LANES*pipe +: LANES]);
      issue[pipe] = (previous_copy[pipe] > COPY_W'(1)) || sent_at_least[0];
      for (int count = 0; count < LANES; count++) begin
        int room_limit;
        int stage_limit;
        logic room_fits;
        logic stage_fits;
        room_limit = int'(previous_room[pipe]) + int'(issue[pipe]) - count;
        stage_limit = int'(stage_credit[pipe]) - count;
        if (room_limit > LANES) begin
          room_fits = 1'b1;
        end else if (room_limit <= 0) begin
          room_fits = 1'b0;
        end else begin
          room_fits = !sent_at_least[room_limit - 1];
        end
        if (stage_limit > LANES) begin
          stage_fits = 1'b1;
        end else if (stage_limit <= 0) begin
          stage_fits = 1'b0;
        end else begin
          stage_fits = !sent_at_least[stage_limit - 1];
        end
        fit[pipe][count] = room_fits && stage_fits;
      end
    end
  end

  // PIPE RANKING
  logic [PIPES-1:0]    eligible;
  logic [6*PIPES-1:0]  rank_load;
  logic [3*PIPES-1:0]  rank_flat;
  logic [2:0]          rank [PIPES];
  logic [PIPES*PIPES-1:0] rank_hot_flat;
  logic [PIPES-1:0]    rank_hot [PIPES];
  logic [3:0]          eligible_count;
  logic                new_has_cont;

  assign new_has_cont = |(new_lane & new_cont);

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      eligible[pipe] = (rowend_credit[pipe] != '0) && (hold[pipe] == '0) && (epoch[pipe] != '1)
                       && !(new_has_cont && open_pipe == 3'(pipe));
      rank_load[6*pipe +: 6] = 6'(load[pipe]);
      rank[pipe] = rank_flat[3*pipe +: 3];
      rank_hot[pipe] = rank_hot_flat[PIPES*pipe +: PIPES];
    end
  end

  aim_dealer_rank u_rank (
    .load           (rank_load),
    .eligible       (eligible),
    .rank           (rank_flat),
    .rank_hot       (rank_hot_flat),
    .eligible_count (eligible_count)
  );

  // ASSIGNMENT
  logic             assign_now;
  logic             new_active;
  logic [PIPES-1:0] lane_pipe_hot [LANES];
  logic [2:0]       lane_pipe [LANES];
  logic [PIPES-1:0] list_pipe;

  assign assign_now = new_valid && !new_assigned && (eligible_count >= new_lists)
                      && (32'(row_credit) >= 32'(new_slots));
  assign new_active = new_valid && (new_assigned || assign_now);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pipe[lane] = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (new_assigned) begin
          lane_pipe_hot[lane][pipe] = (new_pipe[lane] == 3'(pipe));
        end else if (new_cont[lane]) begin
          lane_pipe_hot[lane][pipe] = (open_pipe == 3'(pipe));
        end else begin
          lane_pipe_hot[lane][pipe] = (rank[pipe] == new_rank[lane]);
        end
        if (lane_pipe_hot[lane][pipe]) begin
          lane_pipe[lane] = lane_pipe[lane] | 3'(pipe);
        end
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      list_pipe[pipe] = assign_now && eligible[pipe] && (4'(rank[pipe]) < new_lists);
    end
  end

  // HELD LANES
  // A held pipe whose lanes all fit goes first. One that cannot finish
  // yields the bus lanes that the new segment holds, to avoid stepping the
  // new segment down one lane a cycle behind it.
  logic [PIPES-1:0] held_pipe_hot [LANES];
  logic [3:0]       waiting [PIPES];
  logic [PIPES-1:0] held_has;
  logic [PIPES-1:0] finishing;
  logic [LANES-1:0] held_finish;
  logic [LANES-1:0] held_trickle;
  logic [LANES-1:0] held_go;
  logic [LANES-1:0] held_pair;              // key bus of the held lane's pipe
  logic [LANES-1:0] new_pair;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held_pair[lane] = held_pipe[lane][PIPE_W-1];
      new_pair[lane] = lane_pipe[lane][PIPE_W-1];
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        held_pipe_hot[lane][pipe] = held_lane[lane] && (held_pipe[lane] == 3'(pipe));
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      waiting[pipe] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        waiting[pipe] = waiting[pipe] + 4'(held_pipe_hot[lane][pipe]);
      end
      held_has[pipe] = (waiting[pipe] != '0);
      finishing[pipe] = !held_has[pipe] || fit[pipe][3'(waiting[pipe] - 4'd1)];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      held_finish[lane] = held_lane[lane] && finishing[held_pipe[lane]];
    end
  end

  // MIDDLE LANES
  // A lane of the middle segment goes when its pipe has no held lanes, its
  // bus lane is not taken by a finishing held pipe of its pair, and every
  // lane earlier in its list goes.
  logic [PIPES-1:0] mid_pipe_hot [LANES];
  logic [PIPES-1:0] mid_has;
  logic [LANES-1:0] mid_pair;
  logic [LANES-1:0] mid_go;

  always_comb begin
    mid_has = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      mid_pair[lane] = mid_pipe[lane][PIPE_W-1];
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        mid_pipe_hot[lane][pipe] = mid_lane[lane] && (mid_pipe[lane] == 3'(pipe));
      end
      mid_has = mid_has | mid_pipe_hot[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] index;
      logic       blocked;
      index = '0;
      blocked = held_finish[lane] && (held_pair[lane] == mid_pair[lane]);
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (mid_lane[earlier] && mid_pipe[earlier] == mid_pipe[lane]) begin
          index = index + 4'd1;
          blocked = blocked || (held_finish[earlier] && (held_pair[earlier] == mid_pair[lane]));
        end
      end
      mid_go[lane] = mid_lane[lane] && !held_has[mid_pipe[lane]] && fit[mid_pipe[lane]][index[2:0]] && !blocked;
    end
  end

  // NEW LANES
  // A lane of the new segment goes on its own lane of its pair's bus when
  // that lane is free, its pipe has no held or middle lanes, and every lane
  // earlier in its list goes. An older lane blocks the bus lane only for
  // its own pair.
  logic [LANES-1:0] new_go;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] index;
      logic       blocked;
      logic       fits;
      index = '0;
      blocked = (held_finish[lane] && (held_pair[lane] == new_pair[lane]))
                || (mid_lane[lane] && (mid_pair[lane] == new_pair[lane]));
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (new_lane[earlier] && (new_cont[earlier] ? new_cont[lane]
                                                  : (!new_cont[lane] && new_rank[earlier] == new_rank[lane]))) begin
          index = index + 4'd1;
          blocked = blocked || (held_finish[earlier] && (held_pair[earlier] == new_pair[lane]))
                    || (mid_lane[earlier] && (mid_pair[earlier] == new_pair[lane]));
        end
      end
      fits = 1'b0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        fits = fits || (lane_pipe_hot[lane][pipe] && !held_has[pipe] && !mid_has[pipe] && fit[pipe][index[2:0]]);
      end
      new_go[lane] = new_active && new_lane[lane] && fits && !blocked;
    end
  end

  // TRICKLING HELD LANES
  // A held pipe that cannot finish sends what fits on bus lanes that no
  // middle or new lane of its pair takes, in lane order, and stops at the
  // first bus lane that one takes.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] index;
      logic       clear;
      index = '0;
      clear = !(new_go[lane] && (new_pair[lane] == held_pair[lane]))
              && !(mid_go[lane] && (mid_pair[lane] == held_pair[lane]));
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (held_lane[earlier] && held_pipe[earlier] == held_pipe[lane]) begin
          index = index + 4'd1;
          clear = clear && !(new_go[earlier] && (new_pair[earlier] == held_pair[lane]))
                  && !(mid_go[earlier] && (mid_pair[earlier] == held_pair[lane]));
        end
      end
      held_trickle[lane] = held_lane[lane] && !finishing[held_pipe[lane]] && clear
                        && fit[held_pipe[lane]][index[2:0]];
    end
    held_go = held_finish | held_trickle;
  end

  // WINDOW SHIFT
  // After the grants the segments move up, oldest first, and neighbours
  // share a register when their lanes and pipes are apart. The new segment
  // stays only when all three still differ. A pipe keeps lanes of an older
  // segment exactly when none of its later lanes go, so the tests against
  // the held segment need no grant.
  logic [LANES-1:0] held_left;
  logic [LANES-1:0] mid_left;
  logic [LANES-1:0] new_left;
  logic [PIPES-1:0] held_pipes_left;
  logic [PIPES-1:0] mid_pipes_left;
  logic [PIPES-1:0] new_pipes;
  logic             held_mid_apart;
  logic             held_new_apart;
  logic             mid_new_apart;
  logic             mid_to_held;
  logic             new_to_held;
  logic             new_to_mid;
  logic             new_moves;

  always_comb begin
    held_left = held_lane & ~held_go;
    mid_left = mid_lane & ~mid_go;
    new_left = new_lane & ~new_go;
    held_pipes_left = held_has & ~finishing;
    mid_pipes_left = '0;
    new_pipes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mid_left[lane]) begin
        mid_pipes_left = mid_pipes_left | mid_pipe_hot[lane];
      end
      if (new_lane[lane]) begin
        new_pipes = new_pipes | lane_pipe_hot[lane];
      end
    end
    held_mid_apart = ((held_left & mid_left) == '0) && ((held_pipes_left & mid_has) == '0);
    held_new_apart = ((held_left & new_left) == '0) && ((held_pipes_left & new_pipes) == '0);
    mid_new_apart = ((mid_left & new_left) == '0) && ((mid_pipes_left & new_pipes) == '0);
    mid_to_held = held_mid_apart;
    new_to_held = new_active && held_mid_apart && held_new_apart && mid_new_apart;
    new_to_mid = new_active && (held_mid_apart ? !(held_new_apart && mid_new_apart) : mid_new_apart);
    new_moves = new_active && (held_mid_apart || mid_new_apart);
  end

  // SKID REGISTER
  // A segment made while the new register stays full waits here. The
  // boundary stage runs only while it is empty, which is known from a
  // register, so the window's shift decision does not reach the offset and
  // port registers.
  logic                      new_free;
  logic                      skid_valid;
  logic [LANES-1:0]          skid_lane;
  logic [LANES-1:0]          skid_first;
  logic [LANES-1:0]          skid_last;
  logic                      skid_open;
  logic [2*OFFSET_LANES-1:0] skid_nonempty;
  logic [3:0]                skid_held_head;
  logic [4:0]                skid_held_taken;
  logic [4:0]                skid_taken;
  logic                      skid_end;
  logic                      from_skid;
  logic                      from_rows;

  assign advance = !skid_valid;
  assign new_free = !new_valid || new_moves;
  assign from_skid = new_free && skid_valid;
  assign from_rows = new_free && !skid_valid && seg_valid;

  // LISTS OF THE NEXT SEGMENT
  logic [LANES-1:0]   next_span;
  logic [LANES-1:0]   next_first;
  logic [LANES-1:0]   next_last;
  logic [LANES-1:0]   next_cont;
  logic [3*LANES-1:0] next_rank_flat;
  logic [3:0]         next_lists;
  logic [4*LANES-1:0] next_length_flat;
  logic [3:0]         next_cont_count;
  logic               next_spill;

  assign next_span = skid_valid ? skid_lane : seg_lane;
  assign next_first = skid_valid ? skid_first : seg_first;
  assign next_last = skid_valid ? skid_last : seg_last;

  aim_dealer_lists u_lists (
    .span       (next_span),
    .first      (next_first),
    .last       (next_last),
    .cont       (next_cont),
    .rank       (next_rank_flat),
    .lists      (next_lists),
    .length     (next_length_flat),
    .cont_count (next_cont_count),
    .spill      (next_spill)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (from_skid) begin
      skid_valid <= 1'b0;
    end else if (!new_free && seg_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Each entry has its own clock gate. The skid entry is free whenever the
  // skid register is empty, so it takes every value beat then, and only the
  // lanes of a segment are ever read.
  logic entry_write;

  assign entry_write = !skid_valid && val_valid;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic entry_clk;

      aim_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (entry_write && skid_entry[lane] == 2'(index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [ENTRY_W-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= {seg_first[lane], seg_last[lane], val_data[KEY_W*lane +: KEY_W]};
      end

      assign entry[index][lane] = stored;
    end
  end

  // Entry roles after the shift. The held and middle roles take the entry
  // of the lanes that move into them, else keep their own, and the skid
  // role takes the entry left over. Each choice is a select on registered
  // pointers, so the late shift decision passes only one multiplexer.
  logic [1:0] held_entry_next [LANES];
  logic [1:0] mid_entry_next [LANES];
  logic [1:0] new_entry_next [LANES];
  logic [1:0] skid_entry_next [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic mid_up;                            // middle lane moves to the held role
      logic new_up;                            // new lane moves to the held role
      logic new_middle;                        // new lane moves to the middle role
      mid_up = mid_to_held && mid_left[lane];
      new_up = new_to_held && new_left[lane];
      new_middle = new_to_mid && new_left[lane];
      if (mid_up) begin
        held_entry_next[lane] = mid_entry[lane];
      end else if (new_up) begin
        held_entry_next[lane] = new_entry[lane];
      end else begin
        held_entry_next[lane] = held_entry[lane];
      end
      if (new_middle) begin
        mid_entry_next[lane] = new_entry[lane];
      end else if (mid_up) begin
        mid_entry_next[lane] = held_entry[lane];
      end else begin
        mid_entry_next[lane] = mid_entry[lane];
      end
      if (!new_free) begin
        new_entry_next[lane] = new_entry[lane];
        skid_entry_next[lane] = skid_entry[lane];
      end else begin
        new_entry_next[lane] = skid_entry[lane];
        if (new_up || (new_middle && mid_up)) begin
          skid_entry_next[lane] = held_entry[lane];
        end else if (new_middle) begin
          skid_entry_next[lane] = mid_entry[lane];
        end else begin
          skid_entry_next[lane] = new_entry[lane];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        held_entry[lane] <= 2'd0;
        mid_entry[lane] <= 2'd1;
        new_entry[lane] <= 2'd2;
        skid_entry[lane] <= 2'd3;
      end
    end else begin
      held_entry <= held_entry_next;
      mid_entry <= mid_entry_next;
      new_entry <= new_entry_next;
      skid_entry <= skid_entry_next;
    end
  end

  // The skid register follows the boundary stage while it is empty, so its
  // load does not wait for the window's shift decision.
  logic skid_clk;

  aim_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (!skid_valid && rows_busy),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_lane <= seg_lane;
    skid_first <= seg_first;
    skid_last <= seg_last;
    skid_open <= seg_open;
    skid_nonempty <= seg_nonempty;
    skid_held_head <= seg_held_head;
    skid_held_taken <= seg_held_taken;
    skid_taken <= seg_taken;
    skid_end <= seg_end;
  end

  // NEW REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_assigned <= 1'b0;
      new_lane <= '0;
      held_lane <= '0;
      mid_lane <= '0;
    end else begin
      held_lane <= held_left | (mid_to_held ? mid_left : '0) | (new_to_held ? new_left : '0);
      mid_lane <= (mid_to_held ? '0 : mid_left) | (new_to_mid ? new_left : '0);
      if (new_free) begin
        new_valid <= skid_valid || seg_valid;
        new_assigned <= 1'b0;
        new_lane <= skid_valid ? skid_lane : seg_lane;
      end else begin
        new_assigned <= new_active;
        new_lane <= new_active ? new_left : new_lane;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (mid_to_held && mid_left[lane]) begin
        held_pipe[lane] <= mid_pipe[lane];
      end else if (new_to_held && new_left[lane]) begin
        held_pipe[lane] <= lane_pipe[lane];
      end
      if (new_to_mid && new_left[lane]) begin
        mid_pipe[lane] <= lane_pipe[lane];
      end
    end
    if (from_skid || from_rows) begin
      new_cont <= next_cont;
      new_rank_flat <= next_rank_flat;
      new_lists <= next_lists;
      new_length_flat <= next_length_flat;
      new_cont_count <= next_cont_count;
      new_spill <= next_spill;
    end
    if (from_skid) begin
      new_span <= skid_lane;
      new_first <= skid_first;
      new_last <= skid_last;
      new_open <= skid_open;
      new_nonempty <= skid_nonempty;
      new_held_head <= skid_held_head;
      new_held_taken <= skid_held_taken;
      new_taken <= skid_taken;
      new_end <= skid_end;
    end else if (from_rows) begin
      new_span <= seg_lane;
      new_first <= seg_first;
      new_last <= seg_last;
      new_open <= seg_open;
      new_nonempty <= seg_nonempty;
      new_held_head <= seg_held_head;
      new_held_taken <= seg_held_taken;
      new_taken <= seg_taken;
      new_end <= seg_end;
    end else if (assign_now) begin
      for (int lane = 0; lane < LANES; lane++) begin
        new_pipe[lane] <= lane_pipe[lane];
      end
    end
  end

  // DEALT BEAT
  logic [LANES*PIPES-1:0] deal_valid_next;
  logic [2*BEAT_W-1:0]    deal_key_next;
  logic [2*LANES-1:0]     deal_first_next;
  logic [2*LANES-1:0]     deal_last_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        deal_valid_next[LANES*pipe + lane] = (held_go[lane] && held_pipe_hot[lane][pipe])
                                             || (mid_go[lane] && mid_pipe_hot[lane][pipe])
                                             || (new_go[lane] && lane_pipe_hot[lane][pipe]);
      end
      // Two lanes on one lane of a pair's bus never both go, so the held
      // entry is the default and only the later grants select. A bus lane
      // that no lane of its pair holds stays at zero for the OR with the
      // build keys.
      for (int pair = 0; pair < 2; pair++) begin
        if (new_go[lane] && new_pair[lane] == 1'(pair)) begin
          deal_key_next[BEAT_W*pair + KEY_W*lane +: KEY_W] = new_key[lane];
          deal_first_next[LANES*pair + lane] = new_first[lane];
          deal_last_next[LANES*pair + lane] = new_last[lane];
        end else if (mid_go[lane] && mid_pair[lane] == 1'(pair)) begin
          deal_key_next[BEAT_W*pair + KEY_W*lane +: KEY_W] = mid_key[lane];
          deal_first_next[LANES*pair + lane] = mid_first[lane];
          deal_last_next[LANES*pair + lane] = mid_last[lane];
        end else if (held_lane[lane] && held_pair[lane] == 1'(pair)) begin
          deal_key_next[BEAT_W*pair + KEY_W*lane +: KEY_W] = held_key[lane];
          deal_first_next[LANES*pair + lane] = held_first[lane];
          deal_last_next[LANES*pair + lane] = held_last[lane];
        end else begin
          deal_key_next[BEAT_W*pair + KEY_W*lane +: KEY_W] = '0;
          deal_first_next[LANES*pair + lane] = 1'b0;
          deal_last_next[LANES*pair + lane] = 1'b0;
        end
      end
    end
  end

  // ORDER SLOTS
  // A segment's rows are placed in slots in the two cycles after its
  // assignment, from the ranking of the assignment cycle, and written out
  // one cycle later still, since nothing waits on them that soon.
  logic [2:0]                rank_pipe [LANES];
  logic                      order_valid;
  logic [OFFSET_LANES-1:0]   slot_nonempty;
  logic [OFFSET_LANES-1:0]   order_nonempty;
  logic [4:0]                order_taken;
  logic                      order_end;
  logic                      order_open;
  logic                      order_spill;
  logic [2:0]                order_rank_pipe [LANES];
  logic [2:0]                order_open_pipe;
  logic [2*OFFSET_LANES-1:0] order_kind;
  logic [OFFSET_LANES-1:0]   order_cont;
  logic [3*OFFSET_LANES-1:0] order_rank;
  logic [79:0]               order_slot_next;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      rank_pipe[position] = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (rank_hot[pipe][position]) begin
          rank_pipe[position] = rank_pipe[position] | 3'(pipe);
        end
      end
    end
  end

  // Held rows come first from the held head, then the port rows.
  always_comb begin
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      if (5'(slot) < new_held_taken) begin
        slot_nonempty[slot] = new_nonempty[5'(new_held_head) + 5'(slot)];
      end else begin
        slot_nonempty[slot] = new_nonempty[OFFSET_LANES + 32'(5'(slot) - new_held_taken)];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= assign_now;
    end
  end

  logic order_clk;

  aim_clock_gate u_order_gate (
    .clk         (core_clk),
    .enable      (assign_now),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_nonempty <= slot_nonempty;
    order_taken <= new_taken;
    order_end <= new_end;
    order_open <= new_open;
    order_spill <= new_spill;
    order_rank_pipe <= rank_pipe;
    order_open_pipe <= open_pipe;
  end

  // A non-empty row either closes the list left open before the segment or
  // one that started in it. The rows closed before each slot are counted by
  // a prefix network, since a chain of sixteen adders does not fit the cycle.
  logic [OFFSET_LANES-1:0] order_closing;
  logic [3:0]              closed [OFFSET_LANES];

  always_comb begin
    logic [3:0] sum [OFFSET_LANES];
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      order_closing[slot] = (5'(slot) < order_taken) && order_nonempty[slot];
      sum[slot] = 4'(order_closing[slot]);
    end
    for (int step = 1; step < OFFSET_LANES; step = 2 * step) begin
      logic [3:0] partial [OFFSET_LANES];
      partial = sum;
      for (int slot = step; slot < OFFSET_LANES; slot++) begin
        sum[slot] = partial[slot] + partial[slot - step];
      end
    end
    closed[0] = '0;
    for (int slot = 1; slot < OFFSET_LANES; slot++) begin
      closed[slot] = sum[slot-1];
    end
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      order_cont[slot] = order_closing[slot] && order_open && (closed[slot] == '0);
      order_rank[3*slot +: 3] = 3'(closed[slot] - 4'(order_open)) + 3'(order_spill);
      if (5'(slot) < order_taken) begin
        order_kind[2*slot +: 2] = order_nonempty[slot] ? ORDER_ROW : ORDER_EMPTY;
      end else if (5'(slot) == order_taken && order_end) begin
        order_kind[2*slot +: 2] = ORDER_END;
      end else begin
        order_kind[2*slot +: 2] = ORDER_EMPTY;
      end
    end
  end

  // Kinds and ranks are registered before the pipe lookup, because the
  // prefix count and the lookup together do not fit the cycle.
  logic                      placed_valid;
  logic [2*OFFSET_LANES-1:0] placed_kind;
  logic [OFFSET_LANES-1:0]   placed_cont;
  logic [3*OFFSET_LANES-1:0] placed_rank;
  logic [2:0]                placed_rank_pipe [LANES];
  logic [2:0]                placed_open_pipe;
  logic [4:0]                placed_count;
  logic [4:0]                placed_rows;
  logic                      placed_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      placed_valid <= 1'b0;
    end else begin
      placed_valid <= order_valid;
    end
  end

  aim_clock_gate u_placed_gate (
    .clk         (core_clk),
    .enable      (order_valid),
    .test_enable (scan_en),
    .gated_clk   (placed_clk)
  );

  always_ff @(posedge placed_clk) begin
    placed_kind <= order_kind;
    placed_cont <= order_cont;
    placed_rank <= order_rank;
    placed_rank_pipe <= order_rank_pipe;
    placed_open_pipe <= order_open_pipe;
    placed_count <= order_taken + 5'(order_end);
    placed_rows <= order_taken;
  end

  always_comb begin
    for (int slot = 0; slot < OFFSET_LANES; slot++) begin
      logic [1:0] kind;
      logic [2:0] pipe;
      kind = placed_kind[2*slot +: 2];
      if (kind != ORDER_ROW) begin
        pipe = '0;
      end else if (placed_cont[slot]) begin
        pipe = placed_open_pipe;
      end else begin
        pipe = placed_rank_pipe[placed_rank[3*slot +: 3]];
      end
      order_slot_next[5*slot +: 5] = {kind, pipe};
    end
  end

  // OPEN LIST
  logic       open_update;
  logic [2:0] open_next;
  logic       lanes_update;
  logic       open_active_next;

  always_comb begin
    open_update = 1'b0;
    open_next = open_pipe;
    lanes_update = 1'b0;
    open_active_next = open_active;
    for (int lane = 0; lane < LANES; lane++) begin
      if (new_lane[lane] && !new_cont[lane]) begin
        open_update = 1'b1;
        open_next = lane_pipe[lane];
      end
      if (new_lane[lane]) begin
        lanes_update = 1'b1;
        open_active_next = !new_last[lane];
      end
    end
  end

  // EPOCH WRAP
  // A pipe at epoch 65535 takes no new list. Once nothing of it is left in
  // the window or its queue, and its last list has no lanes still to come,
  // it gets its clear pulse and rests WRAP_HOLD cycles.
  logic [PIPES-1:0] clear_now;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      clear_now[pipe] = (epoch[pipe] == '1) && (hold[pipe] == '0) && (load[pipe] == '0)
                        && !(open_active && open_pipe == 3'(pipe));
    end
  end

  // PIPE BOOKKEEPING
  logic [3:0] assigned_lanes [PIPES];

  always_comb begin
    // A rank past the segment's lists has length 0, and every rank below
    // the list count is an eligible pipe once the segment is assigned, so
    // the one-hot rank alone selects the length. The open pipe is never
    // eligible while the segment continues its list, so its lanes join by OR.
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      assigned_lanes[pipe] = '0;
      for (int position = 0; position < LANES; position++) begin
        if (assign_now && rank_hot[pipe][position]) begin
          assigned_lanes[pipe] = assigned_lanes[pipe] | new_length[position];
        end
      end
      if (assign_now && new_has_cont && open_pipe == 3'(pipe)) begin
        assigned_lanes[pipe] = assigned_lanes[pipe] | new_cont_count;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        previous_copy[pipe] <= '0;
        previous_room[pipe] <= COPY_W'(DISPATCH_DEPTH);
        load[pipe] <= '0;
        stage_credit[pipe] <= STAGE_W'(STAGE_CREDITS);
        rowend_credit[pipe] <= ROWEND_W'(ROWEND_DEPTH);
        epoch[pipe] <= '0;
        hold[pipe] <= '0;
      end
      row_credit <= ROW_W'(ROW_CREDITS);
      open_pipe <= '0;
      open_active <= 1'b0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        previous_copy[pipe] <= copy[pipe];
        previous_room[pipe] <= room[pipe];
        load[pipe] <= load[pipe] - LOAD_W'(issue[pipe]) + LOAD_W'(assigned_lanes[pipe]);
        stage_credit[pipe] <= stage_free[pipe] + STAGE_W'(credit_stage_q[4*pipe +: 4]);
        rowend_credit[pipe] <= rowend_credit[pipe] - ROWEND_W'(list_pipe[pipe])
                               + ROWEND_W'(credit_rowend_q[2*pipe +: 2]);
        if (epoch_load) begin
          epoch[pipe] <= epoch_init;
        end else if (list_pipe[pipe]) begin
          epoch[pipe] <= epoch[pipe] + 1'b1;
        end else if (hold[pipe] == HOLD_W'(1)) begin
          epoch[pipe] <= '0;
        end
        if (clear_now[pipe]) begin
          hold[pipe] <= HOLD_W'(WRAP_HOLD);
        end else if (hold[pipe] != '0) begin
          hold[pipe] <= hold[pipe] - 1'b1;
        end
      end
      row_credit <= row_credit - (assign_now ? ROW_W'(new_slots) : '0) + ROW_W'(credit_row_q);
      if (assign_now && open_update) begin
        open_pipe <= open_next;
      end
      if (assign_now && lanes_update) begin
        open_active <= open_active_next;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [3:0] elements_now;
  logic [3:0] clears_now;

  always_comb begin
    elements_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      elements_now = elements_now + 4'(val_lanes[lane]);
    end
    clears_now = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      clears_now = clears_now + 4'(clear_now[pipe]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deal_valid <= '0;
      deal_first <= '0;
      deal_last <= '0;
      deal_clear <= '0;
      order_count <= '0;
      rows_accepted <= '0;
      elements_accepted <= '0;
      wraps_started <= '0;
    end else begin
      deal_valid <= deal_valid_next;
      deal_first <= deal_first_next;
      deal_last <= deal_last_next;
      deal_clear <= clear_now;
      order_count <= placed_valid ? placed_count : '0;
      rows_accepted <= placed_valid ? placed_rows : '0;
      elements_accepted <= (val_ready && val_valid) ? elements_now : '0;
      wraps_started <= clears_now;
    end
  end

  always_ff @(posedge core_clk) begin
    deal_key <= deal_key_next;
    order_slot <= order_slot_next;
  end

  // IDLE
  logic pipes_quiet;

  always_comb begin
    pipes_quiet = 1'b1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes_quiet = pipes_quiet && (load[pipe] == '0) && (hold[pipe] == '0) && (epoch[pipe] != '1)
                    && (stage_credit[pipe] == STAGE_W'(STAGE_CREDITS)) && (deal_valid[LANES*pipe +: LANES] == '0)
                    && (rowend_credit[pipe] == ROWEND_W'(ROWEND_DEPTH));
    end
  end

  assign idle = pipes_quiet && !rows_busy && !new_valid && !skid_valid && !order_valid && !placed_valid && (held_lane == '0) && (mid_lane == '0) && (row_credit == ROW_W'(ROW_CREDITS))
                && (credit_stage_q == '0) && (credit_row_q == '0) && (credit_rowend_q == '0);

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks start once the reset has been low for four cycles in a row,
  // since the state is unknown before it and a random start can pulse the
  // synchronized reset for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen;

  always_ff @(posedge core_clk) begin
    if (reset_cycles == 3'd4) begin
      reset_cycles <= reset_cycles;
    end else if (rst_n !== 1'b1) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_cycles <= '0;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_check
    a_copy_bound : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      copy[pipe] <= COPY_W'(DISPATCH_DEPTH))
      else $error("queue copy of pipe %0d above the dispatch depth", pipe);

    // A credit returned twice shows as a count above its reset value.
    a_rowend_bound : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      rowend_credit[pipe] <= ROWEND_W'(ROWEND_DEPTH))
      else $error("row-end credits of pipe %0d above the row-end depth", pipe);
  end

  // The four roles of a bus lane's entries must stay a permutation, or two
  // segments would share a key.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_roles
    a_entry_roles : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (held_entry[lane] != mid_entry[lane]) && (held_entry[lane] != new_entry[lane])
      && (held_entry[lane] != skid_entry[lane]) && (mid_entry[lane] != new_entry[lane])
      && (mid_entry[lane] != skid_entry[lane]) && (new_entry[lane] != skid_entry[lane]))
      else $error("lane %0d: two roles on one lane store entry", lane);
  end

  a_row_bound : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    row_credit <= ROW_W'(ROW_CREDITS))
    else $error("row credits above ROW_CREDITS");
`endif

endmodule
