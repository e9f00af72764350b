// Unit testbench of the dealer with models of the queues and of the compactor's credits.
`timescale 1ns / 1ps

module aim_dealer_tb;
  import aim_pkg::*;

  localparam int PIPE_DELAY = 2;     // repeater and tile input register
  localparam int MAX_CYCLES = 400000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] val_data;
  logic [7:0]   val_lanes;
  logic         val_last;
  logic         val_valid;
  logic         val_ready;
  logic [511:0] off_data;
  logic [15:0]  off_lanes;
  logic         off_last;
  logic         off_valid;
  logic         off_ready;
  logic         query_go;
  logic         query_taken;
  logic         idle;
  logic         epoch_load;
  logic [15:0]  epoch_init;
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

  // QUERY SOURCE
  typedef logic [63:0] key_list_t [$];

  int          row_length [$];      // every row of every query, in order
  int          query_rows [$];      // rows of each query
  logic [63:0] row_keys [$][$];
  logic [63:0] value_beats_data [$];
  int          errors = 0;
  int          queries_done = 0;
  int          next_key = 0;
  int          key_row [logic [63:0]];
  int          key_position [logic [63:0]];

  // Value beats and offset beats of one query, pushed as whole beats
  typedef struct {
    logic [511:0] data;
    logic [15:0]  lanes;
    logic         last;
  } beat_t;

  beat_t value_queue [$];
  beat_t offset_queue [$];
  int    query_starts [$];          // number of queries waiting to start

  int given_length [$];               // lengths for make_query to take before drawing any

  task automatic make_query(input int rows, input int min_length, input int max_length,
                            input int empty_percent);
    int          offsets [$];
    logic [63:0] keys [$];
    int          base;
    beat_t       beat;
    base = $urandom_range(0, 1000) - 500;
    offsets.push_back(base);
    for (int row = 0; row < rows; row++) begin
      int length;
      logic [63:0] this_row [$];
      if (given_length.size() > 0) begin
        length = given_length.pop_front();
      end else begin
        length = ($urandom_range(0, 99) < empty_percent) ? 0 : $urandom_range(min_length, max_length);
      end
      for (int element = 0; element < length; element++) begin
        logic [63:0] key;
        key = {16'hA11D, 16'(query_rows.size()), 32'(next_key)};
        next_key++;
        key_row[key] = row_length.size();
        key_position[key] = element;
        keys.push_back(key);
        this_row.push_back(key);
      end
      row_length.push_back(length);
      row_keys.push_back(this_row);
      offsets.push_back(offsets[$] + length);
    end
    query_rows.push_back(rows);

    // Offset beats, with an empty closing beat now and then
    for (int start = 0; start < offsets.size(); start += 16) begin
      beat.data = '0;
      beat.lanes = '0;
      for (int lane = 0; lane < 16 && start + lane < offsets.size(); lane++) begin
        beat.data[32*lane +: 32] = offsets[start + lane];
        beat.lanes[lane] = 1'b1;
      end
      beat.last = (start + 16 >= offsets.size());
      if (beat.last && beat.lanes == '1 && $urandom_range(0, 1)) begin
        beat.last = 1'b0;
        offset_queue.push_back(beat);
        beat.data = '0;
        beat.lanes = '0;
        beat.last = 1'b1;
      end
      offset_queue.push_back(beat);
    end

    // Value beats
    if (keys.size() == 0) begin
      beat.data = '0;
      beat.lanes = '0;
      beat.last = 1'b1;
      value_queue.push_back(beat);
    end
    for (int start = 0; start < keys.size(); start += 8) begin
      beat.data = '0;
      beat.lanes = '0;
      for (int lane = 0; lane < 8 && start + lane < keys.size(); lane++) begin
        beat.data[64*lane +: 64] = keys[start + lane];
        beat.lanes[lane] = 1'b1;
      end
      beat.last = (start + 8 >= keys.size());
      if (beat.last && beat.lanes[7:0] == '1 && $urandom_range(0, 1)) begin
        beat.last = 1'b0;
        value_queue.push_back(beat);
        beat.data = '0;
        beat.lanes = '0;
        beat.last = 1'b1;
      end
      value_queue.push_back(beat);
    end
    query_starts.push_back(1);
  endtask

  // STREAM DRIVERS
  int  valid_percent = 100;
  bit  query_running = 0;
  bit  value_open = 0;
  bit  offset_open = 0;
  int  value_sent = 0;
  int  offset_sent = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      val_valid <= 1'b0;
      off_valid <= 1'b0;
      query_go <= 1'b0;
      query_running <= 0;
    end else begin
      query_go <= 1'b0;
      if (query_taken) begin
        query_running <= 0;
        queries_done <= queries_done + 1;
      end
      if (!query_running && !query_taken && !query_go && query_starts.size() > 0 && !epoch_load) begin
        void'(query_starts.pop_front());
        query_go <= 1'b1;
        query_running <= 1;
        value_open <= 1;
        offset_open <= 1;
      end

      if (val_valid && val_ready) begin
        if (val_last) begin
          value_open <= 0;
        end
      end
      if (!val_valid || val_ready) begin
        if (value_open && !(val_valid && val_ready && val_last) && !query_go
            && value_queue.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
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

      if (off_valid && off_ready) begin
        if (off_last) begin
          offset_open <= 0;
        end
      end
      if (!off_valid || off_ready) begin
        if (offset_open && !(off_valid && off_ready && off_last) && !query_go
            && offset_queue.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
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

  // QUEUE MODELS
  localparam int PAIR_PIPES = PIPES / 2;

  // Pipes 0 to 3 take the low key bus, pipes 4 to 7 the high one
  function automatic int pair_of(input int pipe);
    return pipe / PAIR_PIPES;
  endfunction

  logic [63:0] deal_valid_line [PIPE_DELAY];
  logic [1023:0] deal_key_line [PIPE_DELAY];
  logic [15:0] deal_first_line [PIPE_DELAY];
  logic [15:0] deal_last_line [PIPE_DELAY];
  logic [7:0]  deal_clear_line [PIPE_DELAY];

  typedef struct {
    logic [63:0] key;
    logic        first;
    logic        last;
  } entry_t;

  entry_t      queue [PIPES][$];
  logic [63:0] building [PIPES][$];
  key_list_t   finished [PIPES][$];
  int          issued [PIPES];
  int          epoch_count [PIPES];
  int          rest [PIPES];

  // Credit returns, kept as counts due in future cycles
  int stage_due [PIPES][int];
  int rowend_due [PIPES][int];
  int row_due [int];
  int stage_waiting [PIPES];
  int rowend_waiting [PIPES];
  int row_waiting;
  int cycle = 0;
  int credit_delay_max = 12;

  // A due cycle is drawn into a variable first, so that the read and the
  // write of its count use the same cycle.
  function automatic int due_cycle(input int least);
    return cycle + $urandom_range(least, credit_delay_max);
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    deal_valid_line[0] <= rst_n ? deal_valid : '0;
    deal_key_line[0] <= deal_key;
    deal_first_line[0] <= deal_first;
    deal_last_line[0] <= deal_last;
    deal_clear_line[0] <= rst_n ? deal_clear : '0;
    for (int stage = 1; stage < PIPE_DELAY; stage++) begin
      deal_valid_line[stage] <= deal_valid_line[stage-1];
      deal_key_line[stage] <= deal_key_line[stage-1];
      deal_first_line[stage] <= deal_first_line[stage-1];
      deal_last_line[stage] <= deal_last_line[stage-1];
      deal_clear_line[stage] <= deal_clear_line[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int written;
        int free;
        int when;
        logic issue;
        issue = (queue[pipe].size() > 0);
        free = DISPATCH_DEPTH - queue[pipe].size() + int'(issue);

        // Issue one element
        if (issue) begin
          entry_t head;
          head = queue[pipe].pop_front();
          issued[pipe]++;
          if (head.first && building[pipe].size() != 0) begin
            $error("pipe %0d: list started before the last one ended", pipe);
            errors++;
          end
          if (head.first) begin
            epoch_count[pipe]++;
          end
          building[pipe].push_back(head.key);
          when = due_cycle(2);
          stage_due[pipe][when] = stage_due[pipe][when] + 1;
          if (head.last) begin
            finished[pipe].push_back(building[pipe]);
            building[pipe] = {};
          end
        end

        // Take the lanes of the beat in lane order, from the pair's own bus
        written = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (deal_valid_line[PIPE_DELAY-1][LANES*pipe + lane]) begin
            entry_t entry;
            entry.key = deal_key_line[PIPE_DELAY-1][BEAT_W*pair_of(pipe) + KEY_W*lane +: KEY_W];
            entry.first = deal_first_line[PIPE_DELAY-1][LANES*pair_of(pipe) + lane];
            entry.last = deal_last_line[PIPE_DELAY-1][LANES*pair_of(pipe) + lane];
            queue[pipe].push_back(entry);
            written++;
          end
        end
        if (written > free) begin
          $error("pipe %0d: %0d lanes written with %0d free entries", pipe, written, free);
          errors++;
        end
        if (written > 0 && rest[pipe] > 0) begin
          $error("pipe %0d: dealt to during its wrap hold", pipe);
          errors++;
        end
      end
    end
  end

  // Clear pulses and the hold after them
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (rest[pipe] > 0) begin
          rest[pipe]--;
        end
        if (deal_clear_line[PIPE_DELAY-1][pipe]) begin
          if (queue[pipe].size() != 0 || building[pipe].size() != 0) begin
            $error("pipe %0d: clear pulse with %0d elements in the queue, %0d in the list", pipe, queue[pipe].size(), building[pipe].size());
            errors++;
          end
          if (epoch_count[pipe] != 65535) begin
            $error("pipe %0d: clear pulse at epoch %0d", pipe, epoch_count[pipe]);
            errors++;
          end
          epoch_count[pipe] = 0;
          rest[pipe] = WRAP_HOLD;
        end
        if (epoch_count[pipe] > 65535) begin
          $error("pipe %0d: epoch past 65535", pipe);
          errors++;
        end
      end
    end
  end

  // DEALT LANE CHECKS
  // Each key is followed from its value lane to the bus lane that deals it.
  // The bench's keys are unique, so a key seen twice was dealt twice.
  int waiting [logic [63:0]];               // value lane of each offered key not yet dealt
  int key_lane [logic [63:0]];
  int dealt_pipe [logic [63:0]];
  int row_pipe [int];
  int filling_row [PIPES];                  // list that the pipe is taking, -1 between lists
  int filling_next [PIPES];
  int keys_dealt = 0;
  int shared_cycles = 0;                    // both buses carry a key on one lane
  int past_held_cycles = 0;                 // a bus lane used while the other pair holds it
  int past_held_split [2] = '{0, 0};        // the same, by the pair that holds the lane
  int past_held_split_start [2] = '{0, 0};

  task automatic take_key(input int pipe, input int lane, input logic [63:0] key,
                          input logic first, input logic last);
    int row;
    int position;
    if (!key_row.exists(key)) begin
      $error("pipe %0d lane %0d: key %h was never sent", pipe, lane, key);
      errors++;
      return;
    end
    if (dealt_pipe.exists(key)) begin
      if (pair_of(dealt_pipe[key]) != pair_of(pipe)) begin
        $error("key %h dealt to pipe %0d is valid again on the other pair's bus, for pipe %0d",
               key, dealt_pipe[key], pipe);
      end else begin
        $error("key %h dealt twice, to pipe %0d and pipe %0d", key, dealt_pipe[key], pipe);
      end
      errors++;
      return;
    end
    if (!key_lane.exists(key)) begin
      $error("pipe %0d: key %h dealt before its value beat was offered", pipe, key);
      errors++;
    end else if (key_lane[key] != lane) begin
      $error("key %h from value lane %0d dealt on bus lane %0d", key, key_lane[key], lane);
      errors++;
    end
    dealt_pipe[key] = pipe;
    waiting.delete(key);
    keys_dealt++;

    // Whole lists to one pipe, in list order
    row = key_row[key];
    position = key_position[key];
    if (position == 0) begin
      if (filling_row[pipe] >= 0) begin
        $error("pipe %0d: row %0d started while row %0d still has keys to come", pipe, row, filling_row[pipe]);
        errors++;
      end
      row_pipe[row] = pipe;
    end else if (!row_pipe.exists(row)) begin
      $error("row %0d: key %0d dealt to pipe %0d before the list's first key", row, position, pipe);
      errors++;
    end else if (row_pipe[row] != pipe) begin
      $error("row %0d: key %0d dealt to pipe %0d, the list's pipe is %0d", row, position, pipe, row_pipe[row]);
      errors++;
    end else if (filling_row[pipe] != row || filling_next[pipe] != position) begin
      $error("pipe %0d: key %0d of row %0d out of list order", pipe, position, row);
      errors++;
    end
    if (first != (position == 0) || last != (position == row_length[row] - 1)) begin
      $error("row %0d key %0d: flags first %0d last %0d", row, position, first, last);
      errors++;
    end
    filling_row[pipe] = (position == row_length[row] - 1) ? -1 : row;
    filling_next[pipe] = position + 1;
  endtask

  always_ff @(posedge clk) begin
    if (rst_n) begin
      bit shared;
      bit past_held;
      bit past_pair [2];
      shared = 0;
      past_held = 0;
      past_pair = '{0, 0};

      // The build keys are ORed onto both buses while the dealer is idle
      if (idle && deal_key != '0) begin
        $error("idle dealer drives keys on its buses");
        errors++;
      end

      // Lanes on each pair's bus
      for (int lane = 0; lane < LANES; lane++) begin
        int takers [2];
        for (int pair = 0; pair < 2; pair++) begin
          takers[pair] = 0;
          for (int pipe = PAIR_PIPES*pair; pipe < PAIR_PIPES*(pair + 1); pipe++) begin
            if (deal_valid[LANES*pipe + lane]) begin
              takers[pair]++;
              take_key(pipe, lane, deal_key[BEAT_W*pair + KEY_W*lane +: KEY_W],
                       deal_first[LANES*pair + lane], deal_last[LANES*pair + lane]);
            end
          end
          if (takers[pair] > 1) begin
            $error("lane %0d of bus %0d valid for %0d pipes", lane, pair, takers[pair]);
            errors++;
          end
        end
        if (takers[0] > 0 && takers[1] > 0) begin
          shared = 1;
        end
      end

      // A key still waiting for a pipe that already took the start of its
      // list is held for that pipe.
      foreach (waiting[key]) begin
        int row;
        int other;
        row = key_row[key];
        if (row_pipe.exists(row)) begin
          other = 1 - pair_of(row_pipe[row]);
          for (int pipe = PAIR_PIPES*other; pipe < PAIR_PIPES*(other + 1); pipe++) begin
            if (deal_valid[LANES*pipe + waiting[key]]) begin
              past_held = 1;
              past_pair[1 - other] = 1;
            end
          end
        end
      end
      shared_cycles <= shared_cycles + int'(shared);
      past_held_cycles <= past_held_cycles + int'(past_held);
      for (int pair = 0; pair < 2; pair++) begin
        past_held_split[pair] <= past_held_split[pair] + int'(past_pair[pair]);
      end

      // Keys offered at the value port. The dealer may deal lanes of the
      // port's beat before its ready takes the whole beat, so a key counts
      // from the first cycle that it is offered.
      if (val_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [63:0] key;
          key = val_data[KEY_W*lane +: KEY_W];
          if (val_lanes[lane] && !key_lane.exists(key)) begin
            key_lane[key] = lane;
            waiting[key] = lane;
          end
        end
      end
    end
  end

  // ORDER CHECK
  typedef struct {
    logic [1:0] kind;
    logic [2:0] pipe;
  } slot_t;

  slot_t slots [$];
  int    row_index = 0;
  int    query_index = 0;
  int    rows_in_query = 0;
  int    rows_counted = 0;
  int    elements_counted = 0;
  int    wraps_counted = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      rows_counted <= rows_counted + rows_accepted;
      elements_counted <= elements_counted + elements_accepted;
      wraps_counted <= wraps_counted + wraps_started;
      for (int slot = 0; slot < int'(order_count); slot++) begin
        slot_t entry;
        entry.kind = order_slot[5*slot + 3 +: 2];
        entry.pipe = order_slot[5*slot +: 3];
        slots.push_back(entry);
      end

      // Match slots to rows while the lists are there
      while (slots.size() > 0) begin
        slot_t entry;
        int    when;
        entry = slots[0];
        if (entry.kind == ORDER_END) begin
          if (rows_in_query != query_rows[query_index]) begin
            $error("query %0d: end after %0d of %0d rows", query_index, rows_in_query, query_rows[query_index]);
            errors++;
          end
          query_index++;
          rows_in_query = 0;
          when = due_cycle(1);
          row_due[when] = row_due[when] + 1;
          void'(slots.pop_front());
        end else if (entry.kind == ORDER_EMPTY) begin
          if (row_length[row_index] != 0) begin
            $error("row %0d: empty slot for a row of %0d", row_index, row_length[row_index]);
            errors++;
          end
          row_index++;
          rows_in_query++;
          when = due_cycle(1);
          row_due[when] = row_due[when] + 1;
          void'(slots.pop_front());
        end else if (entry.kind == ORDER_ROW) begin
          if (finished[entry.pipe].size() == 0) begin
            break;
          end
          if (row_length[row_index] == 0) begin
            $error("row %0d: row slot for an empty row", row_index);
            errors++;
          end
          if (finished[entry.pipe][0] != row_keys[row_index]) begin
            $error("row %0d: pipe %0d holds a different list (%0d keys, %0d expected)", row_index,
                   entry.pipe, finished[entry.pipe][0].size(), row_keys[row_index].size());
            errors++;
          end
          void'(finished[entry.pipe].pop_front());
          row_index++;
          rows_in_query++;
          when = due_cycle(1);
          row_due[when] = row_due[when] + 1;
          when = due_cycle(1);
          rowend_due[entry.pipe][when] = rowend_due[entry.pipe][when] + 1;
          void'(slots.pop_front());
        end else begin
          $error("unknown slot kind");
          errors++;
          void'(slots.pop_front());
        end
      end
    end
  end

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage <= '0;
      credit_row <= '0;
      credit_rowend <= '0;
    end else begin
      int amount;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (stage_due[pipe].exists(cycle)) begin
          stage_waiting[pipe] += stage_due[pipe][cycle];
          stage_due[pipe].delete(cycle);
        end
        if (rowend_due[pipe].exists(cycle)) begin
          rowend_waiting[pipe] += rowend_due[pipe][cycle];
          rowend_due[pipe].delete(cycle);
        end
        amount = (stage_waiting[pipe] > 9) ? 9 : stage_waiting[pipe];
        stage_waiting[pipe] -= amount;
        credit_stage[4*pipe +: 4] <= 4'(amount);
        amount = (rowend_waiting[pipe] > 3) ? 3 : rowend_waiting[pipe];
        rowend_waiting[pipe] -= amount;
        credit_rowend[2*pipe +: 2] <= 2'(amount);
      end
      if (row_due.exists(cycle)) begin
        row_waiting += row_due[cycle];
        row_due.delete(cycle);
      end
      amount = (row_waiting > 16) ? 16 : row_waiting;
      row_waiting -= amount;
      credit_row <= 5'(amount);
    end
  end

  // PHASES
  task automatic wait_done();
    int start;
    start = cycle;
    while (query_starts.size() > 0 || query_running || value_queue.size() > 0 || !idle
           || query_index < query_rows.size()) begin
      @(posedge clk);
      if (cycle - start > MAX_CYCLES) begin
        $display("debug rows low %0d boundary %0d held_valid %b head %0d held_last %0d open %0d done %0d base %0d val %0d/%b off %0d/%b complete %0d taken %0d within %b beyond %b near %b",
                 dut.u_rows.segment_low, dut.u_rows.boundary, dut.u_rows.held_valid, dut.u_rows.held_head, dut.u_rows.held_last,
                 dut.u_rows.query_open, dut.u_rows.value_done, dut.u_rows.beat_start, val_valid, val_lanes, off_valid, off_lanes,
                 dut.u_rows.complete, dut.u_rows.taken, dut.u_rows.row_within, dut.u_rows.row_beyond, dut.u_rows.row_near);
        for (int row = 0; row < 16; row++) $display("debug row %0d %0d", row, $signed(dut.u_rows.held_offset[row]));
        $display("debug rows_busy %0d new_valid %0d held %b row_credit %0d", dut.rows_busy, dut.new_valid, dut.held_lane, dut.row_credit);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          $display("debug pipe %0d load %0d stage %0d rowend %0d hold %0d epoch %0d queue %0d", pipe, dut.load[pipe],
                   dut.stage_credit[pipe], dut.rowend_credit[pipe], dut.hold[pipe], dut.epoch[pipe], queue[pipe].size());
        end
        $error("timeout: %0d queries started, %0d ended, %0d slots waiting, running %0d, idle %0d",
               query_rows.size(), query_index, slots.size(), query_running, idle);
        errors++;
        $finish;
      end
    end
  endtask

  int first_element;
  int first_cycle;
  int shared_start = 0;
  int past_held_start = 0;
  int held_rounds [2];                  // by pattern of the held-lane rounds

  // Bus lanes used by both pairs in one cycle, since the last report
  task automatic report_lanes(input string phase);
    $display("%s: %0d cycles with both buses on one lane, %0d with a lane used past the other pair's held key",
             phase, shared_cycles - shared_start, past_held_cycles - past_held_start);
    shared_start = shared_cycles;
    past_held_start = past_held_cycles;
    past_held_split_start = past_held_split;
  endtask

  initial begin
    val_data = '0;
    val_lanes = '0;
    val_last = 1'b0;
    off_data = '0;
    off_lanes = '0;
    off_last = 1'b0;
    epoch_load = 1'b0;
    epoch_init = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      issued[pipe] = 0;
      epoch_count[pipe] = 0;
      rest[pipe] = 0;
      stage_waiting[pipe] = 0;
      rowend_waiting[pipe] = 0;
      filling_row[pipe] = -1;
      filling_next[pipe] = 0;
    end
    row_waiting = 0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (!idle) begin
      $error("not idle after reset");
      errors++;
    end

    // Mixed rows with empties and long lists, ragged streams
    valid_percent = 70;
    for (int query = 0; query < 40; query++) begin
      make_query($urandom_range(0, 40), 1, 2 * DISPATCH_DEPTH + 3, 30);
    end
    wait_done();
    $display("mixed queries: %0d rows, %0d queries", row_index, query_index);
    report_lanes("mixed queries");

    // Empty queries and rows that are mostly empty
    valid_percent = 100;
    make_query(0, 1, 1, 0);
    make_query(5, 1, 1, 100);
    make_query(60, 1, 1, 50);
    make_query(100, 1, 3, 80);
    make_query(3, 1, 1, 0);
    wait_done();
    $display("empty rows: %0d rows, %0d queries", row_index, query_index);
    report_lanes("empty rows");

    // Epoch wrap: every pipe wraps after five lists
    @(posedge clk);
    epoch_init = 16'd65530;
    epoch_load = 1'b1;
    @(posedge clk);
    epoch_load = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      epoch_count[pipe] = 65530;
    end
    make_query(120, 1, DISPATCH_DEPTH, 10);
    wait_done();
    $display("epoch wrap: %0d clears", wraps_counted);
    report_lanes("epoch wrap");
    if (wraps_counted < PIPES) begin
      $error("expected every pipe to wrap, saw %0d clears", wraps_counted);
      errors++;
    end

    // A full queue of pair 0 while pair 1 has room. Each round starts from
    // an idle dealer, so ties go to the lower pipes. A beat-long list fills
    // pipe 0 and holds the lanes beyond its queue, and the single keys of
    // the next beat go to pipes 1 to 7, those of pipes 4 to 7 on bus lanes
    // that pipe 0 still holds. Odd rounds fill pipes 0 to 3 first. Whether
    // their last beat still meets a held lane depends on the depth of the
    // window, so those rounds are counted and not required.
    credit_delay_max = 4;
    held_rounds = '{0, 0};
    first_element = next_key;
    first_cycle = cycle;
    for (int round = 0; round < 20; round++) begin
      int shared_before;
      int past_before;
      shared_before = shared_cycles;
      past_before = past_held_split[0];
      if (round % 2 == 0) begin
        given_length = '{LANES, 1, 1, 1, 1, 1, 1, 1, 1};
      end else begin
        given_length = '{LANES, LANES, LANES, LANES, LANES / 2, 1, 1, 1, 1};
      end
      make_query(given_length.size(), 1, 1, 0);
      wait_done();
      if (past_held_split[0] != past_before && shared_cycles != shared_before) begin
        held_rounds[round % 2]++;
      end
    end
    $display("held lanes: %0d keys in %0d cycles", next_key - first_element, cycle - first_cycle);
    $display("held lanes: %0d cycles with bus 1 used past a key held for pipes 0 to 3, %0d with bus 0 past pipes 4 to 7",
             past_held_split[0] - past_held_split_start[0], past_held_split[1] - past_held_split_start[1]);
    $display("held lanes: bus 1 used on a lane held for pipes 0 to 3 in %0d of 10 rounds with pipe 0 full, %0d of 10 with pipes 0 to 3 full",
             held_rounds[0], held_rounds[1]);
    if (held_rounds[0] != 10) begin
      $error("held lanes: %0d rounds with pipe 0 full in which bus 1 took no lane that pipe 0 held or the buses shared no lane",
             10 - held_rounds[0]);
      errors++;
    end
    report_lanes("held lanes");

    // Sustained lists of 1 to DISPATCH_DEPTH keys with prompt credits
    for (int query = 0; query < 4; query++) begin
      make_query(2000, 1, DISPATCH_DEPTH, 0);
    end
    repeat (200) @(posedge clk);
    first_element = elements_counted;
    first_cycle = cycle;

    // The window closes when the last value beat is on the port, so the
    // stream was offered a beat in every cycle that it counts.
    while (value_queue.size() > 0) begin
      @(posedge clk);
    end
    $display("sustained lists: %0d keys in %0d cycles", elements_counted - first_element, cycle - first_cycle);
    $display("FIGURE elements_per_cycle %0.3f", real'(elements_counted - first_element) / real'(cycle - first_cycle));
    wait_done();
    report_lanes("sustained lists");

    // Every key dealt once
    if (keys_dealt != next_key || waiting.size() != 0) begin
      $error("%0d of %0d keys dealt, %0d still waiting", keys_dealt, next_key, waiting.size());
      errors++;
    end
    $display("bus lanes: %0d cycles with both buses on one lane, %0d with a lane used past the other pair's held key",
             shared_cycles, past_held_cycles);

    // Counters
    if (rows_counted != row_index) begin
      $error("rows_accepted counted %0d rows, %0d expected", rows_counted, row_index);
      errors++;
    end
    if (elements_counted != next_key) begin
      $error("elements_accepted counted %0d keys, %0d expected", elements_counted, next_key);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS aim_dealer_tb");
    end else begin
      $display("FAIL aim_dealer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
