// Unit testbench of the dealer's three-segment window under held credits and a core reset.
`timescale 1ns / 1ps

module aim_dealer_window_tb;
  import aim_pkg::*;

  localparam int PIPE_DELAY = 2;     // repeater and tile input register
  localparam int PAIR_PIPES = PIPES / 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] val_data = '0;
  logic [7:0]   val_lanes = '0;
  logic         val_last = 1'b0;
  logic         val_valid;
  logic         val_ready;
  logic [511:0] off_data = '0;
  logic [15:0]  off_lanes = '0;
  logic         off_last = 1'b0;
  logic         off_valid;
  logic         off_ready;
  logic         query_go;
  logic         query_taken;
  logic         idle;
  logic         epoch_load = 1'b0;
  logic [15:0]  epoch_init = '0;
  logic [1023:0] deal_key;
  logic [63:0]  deal_valid;
  logic [15:0]  deal_first;
  logic [15:0]  deal_last;
  logic [7:0]   deal_clear;
  logic [4:0]   order_count;
  logic [79:0]  order_slot;
  logic [31:0]  credit_stage;
  logic [4:0]   credit_row;
  logic [15:0]  credit_rowend;
  logic [4:0]   rows_accepted;
  logic [3:0]   elements_accepted;
  logic [3:0]   wraps_started;
  logic         scan_en = 1'b0;

  aim_dealer dut (.core_clk(clk), .*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  // QUERY SOURCE
  // A key holds its query number, row and position, so a key that comes
  // back after a reset, or lands on the wrong lane, is seen at once.
  typedef struct {
    logic [511:0] data;
    logic [15:0]  lanes;
    logic         last;
  } beat_t;

  beat_t value_queue [$];
  beat_t offset_queue [$];
  int    query_starts [$];
  int    query_count = 0;
  int    dead_below = 0;                    // queries below this one were cut by a reset
  int    row_length [int][$];               // by query
  int    row_of_key [logic [63:0]];
  int    position_of_key [logic [63:0]];
  int    query_of_key [logic [63:0]];
  int    lane_of_key [logic [63:0]];
  int    keys_made = 0;

  task automatic make_query(input int lengths [$]);
    int          offsets [$];
    logic [63:0] keys [$];
    beat_t       beat;
    int          query;
    query = query_count++;
    offsets.push_back(0);
    foreach (lengths[row]) begin
      for (int element = 0; element < lengths[row]; element++) begin
        logic [63:0] key;
        key = {16'hB00F, 16'(query), 16'(row), 16'(element)};
        row_of_key[key] = row;
        position_of_key[key] = element;
        query_of_key[key] = query;
        lane_of_key[key] = keys.size() % LANES;
        keys.push_back(key);
      end
      row_length[query].push_back(lengths[row]);
      offsets.push_back(offsets[$] + lengths[row]);
    end
    keys_made += keys.size();

    for (int start = 0; start < offsets.size(); start += 16) begin
      beat.data = '0;
      beat.lanes = '0;
      for (int lane = 0; lane < 16 && start + lane < offsets.size(); lane++) begin
        beat.data[32*lane +: 32] = offsets[start + lane];
        beat.lanes[lane] = 1'b1;
      end
      beat.last = (start + 16 >= offsets.size());
      offset_queue.push_back(beat);
    end
    if (keys.size() == 0) begin
      beat.data = '0;
      beat.lanes = '0;
      beat.last = 1'b1;
      value_queue.push_back(beat);
    end
    for (int start = 0; start < keys.size(); start += LANES) begin
      beat.data = '0;
      beat.lanes = '0;
      for (int lane = 0; lane < LANES && start + lane < keys.size(); lane++) begin
        beat.data[KEY_W*lane +: KEY_W] = keys[start + lane];
        beat.lanes[lane] = 1'b1;
      end
      beat.last = (start + LANES >= keys.size());
      value_queue.push_back(beat);
    end
    query_starts.push_back(query);
  endtask

  task automatic random_query(input int rows, input int max_length, input int empty_percent);
    int lengths [$];
    for (int row = 0; row < rows; row++) begin
      lengths.push_back(($urandom_range(0, 99) < empty_percent) ? 0 : $urandom_range(1, max_length));
    end
    make_query(lengths);
  endtask

  // STREAM DRIVERS
  bit query_running = 0;
  bit value_open = 0;
  bit offset_open = 0;
  int running_query [$];                    // queries started and not yet ended in the dealer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      val_valid <= 1'b0;
      off_valid <= 1'b0;
      query_go <= 1'b0;
      query_running <= 0;
      value_open <= 0;
      offset_open <= 0;
    end else begin
      query_go <= 1'b0;
      if (query_taken) begin
        query_running <= 0;
      end
      if (!query_running && !query_taken && !query_go && query_starts.size() > 0) begin
        running_query.push_back(query_starts.pop_front());
        query_go <= 1'b1;
        query_running <= 1;
        value_open <= 1;
        offset_open <= 1;
      end
      if (val_valid && val_ready && val_last) begin
        value_open <= 0;
      end
      if (!val_valid || val_ready) begin
        if (value_open && !(val_valid && val_ready && val_last) && !query_go && value_queue.size() > 0) begin
          beat_t beat;
          beat = value_queue.pop_front();
          val_data <= beat.data;
          val_lanes <= beat.lanes[7:0];
          val_last <= beat.last;
          val_valid <= 1'b1;
        end else begin
          val_valid <= 1'b0;
        end
      end
      if (off_valid && off_ready && off_last) begin
        offset_open <= 0;
      end
      if (!off_valid || off_ready) begin
        if (offset_open && !(off_valid && off_ready && off_last) && !query_go && offset_queue.size() > 0) begin
          beat_t beat;
          beat = offset_queue.pop_front();
          off_data <= beat.data;
          off_lanes <= beat.lanes;
          off_last <= beat.last;
          off_valid <= 1'b1;
        end else begin
          off_valid <= 1'b0;
        end
      end
    end
  end

  // QUEUE OCCUPANCY AND WRAP HOLD
  // A tile's queue issues one element each cycle that it is not empty.
  logic [63:0] valid_line [PIPE_DELAY];
  logic [7:0]  clear_line [PIPE_DELAY];
  int          occupancy [PIPES];
  int          rest [PIPES];

  always_ff @(posedge clk) begin
    valid_line[0] <= rst_n ? deal_valid : '0;
    clear_line[0] <= rst_n ? deal_clear : '0;
    for (int stage = 1; stage < PIPE_DELAY; stage++) begin
      valid_line[stage] <= valid_line[stage-1];
      clear_line[stage] <= clear_line[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        occupancy[pipe] = 0;
        rest[pipe] = 0;
      end
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int written;
        written = $countones(valid_line[PIPE_DELAY-1][LANES*pipe +: LANES]);
        occupancy[pipe] = occupancy[pipe] - int'(occupancy[pipe] > 0) + written;
        if (occupancy[pipe] > DISPATCH_DEPTH) begin
          $error("pipe %0d: queue holds %0d of %0d", pipe, occupancy[pipe], DISPATCH_DEPTH);
          errors++;
        end
        if (rest[pipe] > 0) begin
          if (written > 0) begin
            $error("pipe %0d: dealt to during its wrap hold", pipe);
            errors++;
          end
          rest[pipe]--;
        end
        if (clear_line[PIPE_DELAY-1][pipe]) begin
          if (occupancy[pipe] != 0) begin
            $error("pipe %0d: clear pulse with %0d queued", pipe, occupancy[pipe]);
            errors++;
          end
          rest[pipe] = WRAP_HOLD;
        end
      end
    end
  end

  // CREDIT MODEL
  // Returns wait in a count while their hold flag is set.
  bit stage_hold [PIPES];
  bit row_hold = 0;
  int credit_delay = 6;
  int stage_due [PIPES][int];
  int stage_waiting [PIPES];
  int row_due [int];
  int row_waiting = 0;
  int rowend_due [PIPES][int];
  int rowend_waiting [PIPES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage <= '0;
      credit_row <= '0;
      credit_rowend <= '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        stage_due[pipe].delete();
        rowend_due[pipe].delete();
        stage_waiting[pipe] = 0;
        rowend_waiting[pipe] = 0;
      end
      row_due.delete();
      row_waiting = 0;
    end else begin
      int amount;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int sent;
        sent = $countones(deal_valid[LANES*pipe +: LANES]);
        if (sent > 0) begin
          stage_due[pipe][cycle + credit_delay] += sent;
        end
        if (stage_due[pipe].exists(cycle)) begin
          stage_waiting[pipe] += stage_due[pipe][cycle];
          stage_due[pipe].delete(cycle);
        end
        if (rowend_due[pipe].exists(cycle)) begin
          rowend_waiting[pipe] += rowend_due[pipe][cycle];
          rowend_due[pipe].delete(cycle);
        end
        amount = stage_hold[pipe] ? 0 : ((stage_waiting[pipe] > 9) ? 9 : stage_waiting[pipe]);
        stage_waiting[pipe] -= amount;
        credit_stage[4*pipe +: 4] <= 4'(amount);
        amount = row_hold ? 0 : ((rowend_waiting[pipe] > 3) ? 3 : rowend_waiting[pipe]);
        rowend_waiting[pipe] -= amount;
        credit_rowend[2*pipe +: 2] <= 2'(amount);
      end
      for (int slot = 0; slot < int'(order_count); slot++) begin
        row_due[cycle + credit_delay] += 1;
        if (order_slot[5*slot + 3 +: 2] == ORDER_ROW) begin
          rowend_due[order_slot[5*slot +: 3]][cycle + credit_delay] += 1;
        end
      end
      if (row_due.exists(cycle)) begin
        row_waiting += row_due[cycle];
        row_due.delete(cycle);
      end
      amount = row_hold ? 0 : ((row_waiting > 16) ? 16 : row_waiting);
      row_waiting -= amount;
      credit_row <= 5'(amount);
    end
  end

  // DEALT LANE CHECKS
  int dealt [logic [63:0]];                 // pipe of each dealt key
  int row_pipe [int][int];                  // by query and row
  int next_position [int][int];
  int keys_dealt = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (idle && deal_key != '0) begin
        $error("idle dealer drives keys on its buses");
        errors++;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (deal_valid[LANES*pipe + lane]) begin
            int          pair;
            logic [63:0] key;
            int          query;
            int          row;
            int          position;
            pair = pipe / PAIR_PIPES;
            key = deal_key[BEAT_W*pair + KEY_W*lane +: KEY_W];
            if (!query_of_key.exists(key)) begin
              $error("pipe %0d lane %0d: key %h was never sent", pipe, lane, key);
              errors++;
            end else if (query_of_key[key] < dead_below) begin
              $error("pipe %0d lane %0d: key %h of query %0d, cut by the reset, dealt after it",
                     pipe, lane, key, query_of_key[key]);
              errors++;
            end else if (dealt.exists(key)) begin
              $error("key %h dealt twice, to pipes %0d and %0d", key, dealt[key], pipe);
              errors++;
            end else begin
              query = query_of_key[key];
              row = row_of_key[key];
              position = position_of_key[key];
              dealt[key] = pipe;
              keys_dealt++;
              if (lane_of_key[key] != lane) begin
                $error("key %h of value lane %0d on bus lane %0d", key, lane_of_key[key], lane);
                errors++;
              end
              if (position == 0) begin
                row_pipe[query][row] = pipe;
                next_position[query][row] = 0;
              end
              if (!row_pipe[query].exists(row) || row_pipe[query][row] != pipe
                  || next_position[query][row] != position) begin
                $error("query %0d row %0d: key %0d to pipe %0d out of list order", query, row, position, pipe);
                errors++;
              end else begin
                next_position[query][row] = position + 1;
              end
              if (deal_first[LANES*pair + lane] != (position == 0)
                  || deal_last[LANES*pair + lane] != (position == row_length[query][row] - 1)) begin
                $error("query %0d row %0d key %0d: wrong first or last flag", query, row, position);
                errors++;
              end
            end
          end
        end
      end
    end
  end

  // ORDER SLOTS
  typedef struct {
    logic [1:0] kind;
    logic [2:0] pipe;
  } slot_t;

  slot_t slots [$];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < int'(order_count); slot++) begin
        slot_t entry;
        entry.kind = order_slot[5*slot + 3 +: 2];
        entry.pipe = order_slot[5*slot +: 3];
        slots.push_back(entry);
      end
    end
  end

  // Slots of the queries from first on, in query and row order
  task automatic check_slots(input int first, input string phase);
    int index;
    index = 0;
    for (int query = first; query < query_count; query++) begin
      foreach (row_length[query][row]) begin
        if (index >= slots.size()) begin
          $error("%s: query %0d row %0d has no order slot", phase, query, row);
          errors++;
          return;
        end
        if (row_length[query][row] == 0 && slots[index].kind != ORDER_EMPTY) begin
          $error("%s: query %0d row %0d: slot kind %0d for an empty row", phase, query, row, slots[index].kind);
          errors++;
        end
        if (row_length[query][row] != 0 && (slots[index].kind != ORDER_ROW
            || int'(slots[index].pipe) != row_pipe[query][row])) begin
          $error("%s: query %0d row %0d: slot kind %0d pipe %0d, row went to pipe %0d", phase, query, row,
                 slots[index].kind, slots[index].pipe, row_pipe[query][row]);
          errors++;
        end
        index++;
      end
      if (index >= slots.size() || slots[index].kind != ORDER_END) begin
        $error("%s: query %0d: no end slot after its rows", phase, query);
        errors++;
        return;
      end
      index++;
    end
    if (index != slots.size()) begin
      $error("%s: %0d slots beyond the queries' rows", phase, slots.size() - index);
      errors++;
    end
  endtask

  // WINDOW COVERAGE
  int three_segments = 0;                   // held, middle and new segments all hold lanes
  int pipe_in_three = 0;                    // one pipe has lanes in all three
  int middle_moves = 0;
  int wraps = 0;
  int ends_held = 0;                        // query ends with lanes still in the window
  int new_waits = 0;                        // new segment waits for pipes with the window empty

  always_ff @(posedge clk) begin
    if (rst_n) begin
      logic [PIPES-1:0] in_held;
      logic [PIPES-1:0] in_mid;
      logic [PIPES-1:0] in_new;
      in_held = '0;
      in_mid = '0;
      in_new = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.held_lane[lane]) in_held[dut.held_pipe[lane]] = 1'b1;
        if (dut.mid_lane[lane]) in_mid[dut.mid_pipe[lane]] = 1'b1;
        if (dut.new_active && dut.new_lane[lane]) in_new[dut.lane_pipe[lane]] = 1'b1;
      end
      if (in_held != '0 && in_mid != '0 && in_new != '0) three_segments <= three_segments + 1;
      if ((in_held & in_mid & in_new) != '0) pipe_in_three <= pipe_in_three + 1;
      if (dut.mid_to_held && dut.mid_left != '0) middle_moves <= middle_moves + 1;
      wraps <= wraps + $countones(deal_clear);
      if (query_taken && (dut.held_lane != '0 || dut.mid_lane != '0)) ends_held <= ends_held + 1;
      if (dut.new_valid && !dut.new_active && dut.held_lane == '0 && dut.mid_lane == '0 && dut.skid_valid) begin
        new_waits <= new_waits + 1;
      end
    end
  end

  task automatic wait_idle(input string phase, input int limit);
    int start;
    start = cycle;
    while (query_starts.size() > 0 || query_running || value_queue.size() > 0 || !idle) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("%s: not idle after %0d cycles (held %b middle %b new %0d skid %0d)", phase, limit,
               dut.held_lane, dut.mid_lane, dut.new_valid, dut.skid_valid);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_roles(input string phase);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] used;
      used = '0;
      used[dut.held_entry[lane]] = 1'b1;
      used[dut.mid_entry[lane]] = 1'b1;
      used[dut.new_entry[lane]] = 1'b1;
      used[dut.skid_entry[lane]] = 1'b1;
      if (used != '1) begin
        $error("%s: lane %0d roles %0d %0d %0d %0d", phase, lane, dut.held_entry[lane],
               dut.mid_entry[lane], dut.new_entry[lane], dut.skid_entry[lane]);
        errors++;
      end
    end
  endtask

  // PHASES
  string phase_name;
  int    first_query;
  int    full_cycles;
  bit    window_full;

  initial begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stage_hold[pipe] = 0;
    end
    if (!$value$plusargs("case=%s", phase_name)) phase_name = "all";
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // One pair's staging credits held while the other's run, swapped now
    // and then, with lists across beat edges and lists over three beats.
    // The epochs start near the wrap so that clears meet the window.
    @(posedge clk);
    epoch_init = 16'd65500;
    epoch_load = 1'b1;
    @(posedge clk);
    epoch_load = 1'b0;
    first_query = query_count;
    for (int query = 0; query < 30; query++) begin
      random_query($urandom_range(1, 60), (query % 3 == 0) ? 20 : 3 * DISPATCH_DEPTH, 15);
    end
    fork
      begin
        while (query_starts.size() > 0 || query_running) begin
          int pair;
          pair = $urandom_range(0, 1);
          for (int pipe = 0; pipe < PIPES; pipe++) begin
            stage_hold[pipe] = (pipe / PAIR_PIPES == pair) && ($urandom_range(0, 2) != 0);
          end
          row_hold = ($urandom_range(0, 5) == 0);
          repeat ($urandom_range(10, 80)) @(posedge clk);
        end
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          stage_hold[pipe] = 0;
        end
        row_hold = 0;
      end
    join
    wait_idle("pair holds", 20000);
    check_slots(first_query, "pair holds");
    check_roles("pair holds");
    $display("pair holds: %0d queries, %0d keys dealt, %0d cycles with three segments, %0d with one pipe in all three, %0d middle moves, %0d wrap clears",
             query_count - first_query, keys_dealt, three_segments, pipe_in_three, middle_moves, wraps);
    $display("pair holds: %0d query ends with lanes in the window, %0d cycles in which the new segment waits for pipes with the window empty and a beat in the skid register",
             ends_held, new_waits);
    if (three_segments == 0 || pipe_in_three == 0) begin
      $error("pair holds: the window never held three segments with one pipe in all of them");
      errors++;
    end

    // A core reset with the window and the skid register full. Every
    // staging credit is held, so the lanes stop in the window.
    slots.delete();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stage_hold[pipe] = 1;
    end
    random_query(1200, DISPATCH_DEPTH, 0);
    random_query(40, 3, 10);
    full_cycles = 0;
    window_full = 0;
    for (int wait_cycle = 0; wait_cycle < 5000 && !window_full; wait_cycle++) begin
      @(posedge clk);
      full_cycles = (dut.held_lane != '0 && dut.mid_lane != '0 && dut.new_valid && dut.skid_valid && !val_ready)
                    ? full_cycles + 1 : 0;
      window_full = (full_cycles == 10);
    end
    if (!window_full) begin
      $error("reset: the window never filled");
      errors++;
    end
    $display("reset: window full at cycle %0d (held %b, middle %b, new and skid valid), %0d keys dealt",
             cycle, dut.held_lane, dut.mid_lane, keys_dealt);
    rst_n = 1'b0;
    dead_below = query_count;
    query_starts.delete();
    value_queue.delete();
    offset_queue.delete();
    running_query.delete();
    @(posedge clk);
    #0.1;
    for (int reset_cycle = 1; reset_cycle < 16; reset_cycle++) begin
      if (deal_valid != '0 || deal_clear != '0 || order_count != '0 || val_ready || off_ready) begin
        $error("reset: dealer outputs active in reset cycle %0d", reset_cycle);
        errors++;
      end
      @(posedge clk);
      #0.1;
    end
    if (deal_key != '0) begin
      $error("reset: key buses not zero at the end of the reset");
      errors++;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stage_hold[pipe] = 0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (!idle || dut.held_lane != '0 || dut.mid_lane != '0 || dut.new_valid || dut.skid_valid) begin
      $error("reset: dealer not idle with an empty window after the reset");
      errors++;
    end
    check_roles("reset");

    // Queries after the reset, the first at once, with short holds
    slots.delete();
    first_query = query_count;
    make_query('{3, 0, 9, 1, 1, 4, 12, 2, 0, 0, 5});
    for (int query = 0; query < 10; query++) begin
      random_query($urandom_range(0, 50), 3 * DISPATCH_DEPTH, 25);
    end
    fork
      begin
        while (query_starts.size() > 0 || query_running) begin
          for (int pipe = 0; pipe < PIPES; pipe++) begin
            stage_hold[pipe] = ($urandom_range(0, 3) == 0);
          end
          row_hold = ($urandom_range(0, 7) == 0);
          repeat ($urandom_range(5, 40)) @(posedge clk);
        end
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          stage_hold[pipe] = 0;
        end
        row_hold = 0;
      end
    join
    wait_idle("after reset", 20000);
    check_slots(first_query, "after reset");
    check_roles("after reset");

    // Every key of a query that was not cut dealt once
    begin
      int expected;
      expected = 0;
      foreach (query_of_key[key]) begin
        if (query_of_key[key] >= dead_below) begin
          expected++;
          if (!dealt.exists(key)) begin
            $error("key %h of query %0d never dealt", key, query_of_key[key]);
            errors++;
            break;
          end
        end
      end
      $display("after reset: %0d queries, %0d keys dealt in all, %0d of the new queries' keys expected",
               query_count - first_query, keys_dealt, expected);
    end

    if (errors == 0) begin
      $display("PASS aim_dealer_window_tb");
    end else begin
      $display("FAIL aim_dealer_window_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
