// Self-checking unit test of the compaction partition through its ports.
`timescale 1ps / 1ps

module compactor_tb;

  import aim_pkg::*;

  // SETTINGS
  int seed;
  int queries;
  int max_rows;
  int max_elements;
  int hit_percent;
  int empty_percent;
  int ready_percent;
  int issue_percent;
  int max_delay;
  int dealer;                         // 1 deals like the top level, 0 at random
  int ready_toggle;                   // 1 toggles both readys every cycle, in opposite phase
  int ready_hold;                     // with ready_toggle, cycles both readys stay low in every 4
  int alternate;                      // 1 gives every query max_rows rows of 0 and 1 key in turn
  int min_rate_milli;                 // least elements a cycle, in thousandths, over the middle of the run

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #500 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [7:0]   surv_valid;
  logic [7:0]   surv_hit;
  logic [7:0]   surv_last;
  logic [511:0] surv_key;
  logic [4:0]   order_count;
  logic [79:0]  order_slot;
  logic [31:0]  credit_stage;
  logic [4:0]   credit_row;
  logic [15:0]  credit_rowend;
  logic [511:0] out_val_tdata;
  logic [63:0]  out_val_tkeep;
  logic         out_val_tlast;
  logic         out_val_tvalid;
  logic         out_val_tready;
  logic [511:0] out_off_tdata;
  logic [63:0]  out_off_tkeep;
  logic         out_off_tlast;
  logic         out_off_tvalid;
  logic         out_off_tready;
  logic [3:0]   stat_survivors;
  logic [3:0]   scan_out;

  compactor dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .surv_valid     (surv_valid),
    .surv_hit       (surv_hit),
    .surv_last      (surv_last),
    .surv_key       (surv_key),
    .order_count    (order_count),
    .order_slot     (order_slot),
    .credit_stage   (credit_stage),
    .credit_row     (credit_row),
    .credit_rowend  (credit_rowend),
    .out_val_tdata  (out_val_tdata),
    .out_val_tkeep  (out_val_tkeep),
    .out_val_tlast  (out_val_tlast),
    .out_val_tvalid (out_val_tvalid),
    .out_val_tready (out_val_tready),
    .out_off_tdata  (out_off_tdata),
    .out_off_tkeep  (out_off_tkeep),
    .out_off_tlast  (out_off_tlast),
    .out_off_tvalid (out_off_tvalid),
    .out_off_tready (out_off_tready),
    .stat_survivors (stat_survivors),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // WORKLOAD
  // Slots in row order; kind, pipe and the index of the row's first element.
  int slot_kind [$];
  int slot_pipe [$];
  int slot_first [$];
  int slot_elements [$];
  // Elements of all rows, in row order.
  bit          element_hit [$];
  logic [63:0] element_key [$];
  // Expected results.
  logic [63:0] expect_key [$];
  int          expect_key_query [$];
  int          expect_value_beats [$];   // beats of each query's value packet
  int          expect_offset [$];
  int          expect_offset_beats [$];
  int          expect_offset_count [$];  // offsets of each query
  int          expect_key_count [$];     // survivors of each query
  int          nonempty_rows;

  function automatic logic [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  task automatic build_workload();
    int total_keys;
    total_keys = 0;
    for (int query = 0; query < queries; query++) begin
      int rows;
      int survivors;
      rows = (alternate != 0) ? max_rows : $urandom_range(max_rows, 0);
      survivors = 0;
      expect_offset.push_back(0);
      for (int row = 0; row < rows; row++) begin
        int elements;
        if (alternate != 0) begin
          elements = row % 2;
        end else begin
          elements = ($urandom_range(99, 0) < empty_percent) ? 0 : $urandom_range(max_elements, 1);
        end
        slot_kind.push_back(elements == 0 ? int'(ORDER_EMPTY) : int'(ORDER_ROW));
        nonempty_rows += (elements != 0);
        slot_pipe.push_back($urandom_range(PIPES - 1, 0));
        slot_first.push_back(element_hit.size());
        slot_elements.push_back(elements);
        for (int element = 0; element < elements; element++) begin
          bit hit;
          logic [63:0] key;
          hit = ($urandom_range(99, 0) < hit_percent);
          key = random_key();
          element_hit.push_back(hit);
          element_key.push_back(key);
          if (hit) begin
            expect_key.push_back(key);
            expect_key_query.push_back(query);
            survivors++;
          end
        end
        expect_offset.push_back(survivors);
      end
      slot_kind.push_back(int'(ORDER_END));
      slot_pipe.push_back(0);
      slot_first.push_back(element_hit.size());
      slot_elements.push_back(0);
      expect_key_count.push_back(survivors);
      expect_value_beats.push_back(survivors / 8 + 1);
      expect_offset_count.push_back(rows + 1);
      expect_offset_beats.push_back((rows + 1) / 16 + 1);
      total_keys += survivors;
    end
    $display("workload: %0d queries, %0d slots, %0d elements, %0d survivors",
             queries, slot_kind.size(), element_hit.size(), total_keys);
  endtask

  // RESULT READY
  // Toggled, each ready is low for ready_hold cycles and then alternates
  // for three times as long, so that beats meet a stall in every cycle of a
  // burst.
  task automatic drive_ready();
    if (ready_toggle != 0) begin
      longint phase;
      phase = cycle % (4 * ready_hold);
      out_val_tready = (phase >= ready_hold) && cycle[0];
      out_off_tready = (phase >= ready_hold) && !cycle[0];
    end else begin
      out_val_tready = ($urandom_range(99, 0) < ready_percent);
      out_off_tready = ($urandom_range(99, 0) < ready_percent);
    end
  endtask

  // DEALER MODEL
  int  row_credits;
  int  rowend_credits [PIPES];
  int  stage_credits [PIPES];
  int  next_slot;
  // Elements dealt to each pipe and not yet sent, with the cycle they may leave.
  int  pipe_element [PIPES][$];
  bit  pipe_last [PIPES][$];
  longint pipe_ready_cycle [PIPES][$];
  longint elements_sent;
  longint survivors_sent;
  longint first_element_cycle;
  longint last_element_cycle;
  longint element_cycle [$];          // cycle of each element sent to the partition

  // Inputs change on the falling edge, so that the gated combining
  // registers never race the testbench.
  task automatic drive_inputs();
    int slots;
    surv_valid = '0;
    surv_hit = '0;
    surv_last = '0;
    order_count = '0;
    order_slot = '0;
    slots = 0;
    while (slots < 16 && next_slot < slot_kind.size() && row_credits > 0) begin
      int kind;
      int pipe;
      kind = slot_kind[next_slot];
      pipe = slot_pipe[next_slot];
      if (kind == int'(ORDER_ROW) && rowend_credits[pipe] == 0) begin
        break;
      end
      order_slot[5*slots +: 5] = {2'(kind), 3'(pipe)};
      row_credits--;
      if (kind == int'(ORDER_ROW)) begin
        longint ready;
        rowend_credits[pipe]--;
        ready = cycle + 2 + $urandom_range(max_delay, 0);
        for (int element = 0; element < slot_elements[next_slot]; element++) begin
          pipe_element[pipe].push_back(slot_first[next_slot] + element);
          pipe_last[pipe].push_back(element == slot_elements[next_slot] - 1);
          pipe_ready_cycle[pipe].push_back(ready + element);
        end
      end
      next_slot++;
      slots++;
    end
    order_count = 5'(slots);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe_element[pipe].size() != 0 && pipe_ready_cycle[pipe][0] <= cycle &&
          stage_credits[pipe] > 0 && $urandom_range(99, 0) < issue_percent) begin
        int element;
        element = pipe_element[pipe].pop_front();
        surv_valid[pipe] = 1'b1;
        surv_hit[pipe] = element_hit[element];
        surv_last[pipe] = pipe_last[pipe].pop_front();
        surv_key[64*pipe +: 64] = element_key[element];
        void'(pipe_ready_cycle[pipe].pop_front());
        stage_credits[pipe]--;
        elements_sent++;
        if (element_hit[element]) begin
          survivors_sent++;
        end
        if (first_element_cycle < 0) begin
          first_element_cycle = cycle;
        end
        last_element_cycle = cycle;
        element_cycle.push_back(cycle);
      end else begin
        surv_key[64*pipe +: 64] = random_key();
      end
    end
    drive_ready();
  endtask

  // BALANCED DEALER
  // Deals like the top level: up to eight elements and sixteen slots a
  // cycle, each non-empty row to the pipe with the fewest queued elements,
  // a dispatch queue of DISPATCH_DEPTH elements issuing one a cycle, and the
  // staging credit taken when the element is dealt. Elements reach the
  // partition ten cycles after they are dealt.
  int queued [PIPES];
  int row_pipe_now;                   // pipe of a row split across cycles, or -1
  int row_left;

  longint stop_row_credit;
  longint stop_rowend_credit;
  longint stop_element;
  longint stop_budget;

  task automatic deal_balanced();
    int slots;
    int elements;
    surv_valid = '0;
    surv_hit = '0;
    surv_last = '0;
    order_count = '0;
    order_slot = '0;
    slots = 0;
    elements = 0;
    while (next_slot < slot_kind.size() && slots < 16 && elements < LANES) begin
      int kind;
      int pipe;
      int count;
      kind = slot_kind[next_slot];
      count = slot_elements[next_slot];
      if (row_left == 0) begin
        if (row_credits == 0) begin
          stop_row_credit++;
          break;
        end
        pipe = -1;
        if (kind == int'(ORDER_ROW)) begin
          for (int candidate = 0; candidate < PIPES; candidate++) begin
            if (rowend_credits[candidate] > 0 && (pipe < 0 || queued[candidate] < queued[pipe])) begin
              pipe = candidate;
            end
          end
          if (pipe < 0) begin
            stop_rowend_credit++;
            break;
          end
          rowend_credits[pipe]--;
          row_pipe_now = pipe;
          row_left = count;
        end
        order_slot[5*slots +: 5] = {2'(kind), 3'(pipe < 0 ? 0 : pipe)};
        row_credits--;
        slots++;
        if (kind != int'(ORDER_ROW)) begin
          next_slot++;
          continue;
        end
      end
      pipe = row_pipe_now;
      while (row_left > 0 && elements < LANES && queued[pipe] < DISPATCH_DEPTH && stage_credits[pipe] > 0) begin
        int element;
        element = slot_first[next_slot] + count - row_left;
        pipe_element[pipe].push_back(element);
        pipe_last[pipe].push_back(row_left == 1);
        pipe_ready_cycle[pipe].push_back(cycle + 10);
        queued[pipe]++;
        stage_credits[pipe]--;
        elements++;
        elements_sent++;
        row_left--;
      end
      if (row_left > 0) begin
        if (elements < LANES) begin
          stop_element++;
        end else begin
          stop_budget++;
        end
        break;
      end
      next_slot++;
    end
    order_count = 5'(slots);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe_element[pipe].size() != 0 && pipe_ready_cycle[pipe][0] <= cycle) begin
        int element;
        element = pipe_element[pipe].pop_front();
        surv_valid[pipe] = 1'b1;
        surv_hit[pipe] = element_hit[element];
        surv_last[pipe] = pipe_last[pipe].pop_front();
        surv_key[64*pipe +: 64] = element_key[element];
        void'(pipe_ready_cycle[pipe].pop_front());
        if (element_hit[element]) begin
          survivors_sent++;
        end
        if (first_element_cycle < 0) begin
          first_element_cycle = cycle;
        end
        last_element_cycle = cycle;
        element_cycle.push_back(cycle);
      end else begin
        surv_key[64*pipe +: 64] = random_key();
      end
      // The dispatch queue issues one element a cycle, ten cycles before
      // the element reaches the partition.
      if (queued[pipe] > 0) begin
        queued[pipe]--;
      end
    end
    drive_ready();
  endtask

  // CREDIT RETURNS
  longint rows_returned;
  longint rowends_returned;
  longint stage_returned;

  always @(posedge clk) begin
    if (rst_n) begin
      row_credits += credit_row;
      rows_returned += credit_row;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        rowend_credits[pipe] += credit_rowend[2*pipe +: 2];
        rowends_returned += credit_rowend[2*pipe +: 2];
        stage_credits[pipe] += credit_stage[4*pipe +: 4];
        stage_returned += credit_stage[4*pipe +: 4];
        if (stage_credits[pipe] > STAGE_CREDITS || rowend_credits[pipe] > ROWEND_DEPTH) begin
          $error("credits of pipe %0d returned twice", pipe);
        end
      end
      if (row_credits > ROW_CREDITS) begin
        $error("row credits returned twice");
      end
    end
  end

  // RESULT CHECKS
  int     errors;
  bit     checking = 1'b0;
  int     value_key;          // next expected key
  int     value_query;
  int     value_beat;         // beat within the query's value packet
  int     offset_query;
  int     offset_index;       // next expected offset of all queries
  int     offset_in_query;
  int     offset_beat;
  longint keys_received;
  longint survivor_stat;
  longint last_output_cycle;

  always @(posedge clk) begin
    if (checking && out_val_tvalid && out_val_tready) begin
      int keys;
      int expected_keys;
      bit expected_last;
      keys = 0;
      if (value_query >= queries) begin
        $error("value beat after the last query");
        errors++;
      end else begin
        expected_last = (value_beat == expect_value_beats[value_query] - 1);
        expected_keys = expected_last ? expect_key_count[value_query] % 8 : 8;
        for (int lane = 0; lane < 8; lane++) begin
          if (out_val_tkeep[8*lane +: 8] == 8'hFF) begin
            if (lane != keys) begin
              $error("value beat with a gap at lane %0d", lane);
              errors++;
            end
            keys++;
            if (out_val_tdata[64*lane +: 64] !== expect_key[value_key]) begin
              $error("query %0d key %0d: got %h, expected %h", value_query, value_key,
                     out_val_tdata[64*lane +: 64], expect_key[value_key]);
              errors++;
            end
            value_key++;
          end else if (out_val_tkeep[8*lane +: 8] != 8'h00) begin
            $error("value lane %0d with a partial keep", lane);
            errors++;
          end
        end
        if (keys != expected_keys || out_val_tlast !== expected_last) begin
          $error("query %0d value beat %0d: %0d keys last %b, expected %0d keys last %b",
                 value_query, value_beat, keys, out_val_tlast, expected_keys, expected_last);
          errors++;
        end
        keys_received += keys;
        if (expected_last) begin
          value_query++;
          value_beat = 0;
        end else begin
          value_beat++;
        end
      end
      last_output_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (checking && out_off_tvalid && out_off_tready) begin
      int offsets;
      int expected_offsets;
      bit expected_last;
      offsets = 0;
      if (offset_query >= queries) begin
        $error("offset beat after the last query");
        errors++;
      end else begin
        expected_last = (offset_beat == expect_offset_beats[offset_query] - 1);
        expected_offsets = expected_last ? expect_offset_count[offset_query] % 16 : 16;
        for (int lane = 0; lane < 16; lane++) begin
          if (out_off_tkeep[4*lane +: 4] == 4'hF) begin
            if (lane != offsets) begin
              $error("offset beat with a gap at lane %0d", lane);
              errors++;
            end
            offsets++;
            if (out_off_tdata[32*lane +: 32] !== 32'(expect_offset[offset_index])) begin
              $error("query %0d offset %0d: got %0d, expected %0d", offset_query, offset_in_query,
                     out_off_tdata[32*lane +: 32], expect_offset[offset_index]);
              errors++;
            end
            offset_index++;
            offset_in_query++;
          end else if (out_off_tkeep[4*lane +: 4] != 4'h0) begin
            $error("offset lane %0d with a partial keep", lane);
            errors++;
          end
        end
        if (offsets != expected_offsets || out_off_tlast !== expected_last) begin
          $error("query %0d offset beat %0d: %0d offsets last %b, expected %0d offsets last %b",
                 offset_query, offset_beat, offsets, out_off_tlast, expected_offsets, expected_last);
          errors++;
        end
        if (expected_last) begin
          offset_query++;
          offset_beat = 0;
          offset_in_query = 0;
        end else begin
          offset_beat++;
        end
      end
      last_output_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      survivor_stat += stat_survivors;
    end
  end

  // STALLED BEATS
  // A beat that is offered and not taken must stay as it is until taken.
  logic         value_stalled = 1'b0;
  logic [576:0] value_held;
  logic         offset_stalled = 1'b0;
  logic [576:0] offset_held;

  always @(posedge clk) begin
    if (value_stalled && {out_val_tvalid, out_val_tlast, out_val_tkeep, out_val_tdata} !== {1'b1, value_held}) begin
      $error("value beat changed or withdrawn while stalled");
      errors++;
    end
    if (offset_stalled && {out_off_tvalid, out_off_tlast, out_off_tkeep, out_off_tdata} !== {1'b1, offset_held}) begin
      $error("offset beat changed or withdrawn while stalled");
      errors++;
    end
    value_stalled <= rst_n && out_val_tvalid && !out_val_tready;
    value_held <= {out_val_tlast, out_val_tkeep, out_val_tdata};
    offset_stalled <= rst_n && out_off_tvalid && !out_off_tready;
    offset_held <= {out_off_tlast, out_off_tkeep, out_off_tdata};
  end

`ifdef PROFILE
  // Why pipes take nothing: no placed row, a row beyond the window, or a row
  // in the window with no survivor ready in staging.
  longint profile_cycles;
  longint profile_no_row;
  longint profile_outside;
  longint profile_starved;
  longint profile_taken;
  longint profile_busy;

  always @(posedge clk) begin
    if (checking) begin
      profile_cycles++;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int staged;
        staged = dut.g_stage[0].u_stage.arrivals;
        case (pipe)
          0: staged = dut.g_stage[0].u_stage.arrivals - dut.g_stage[0].u_stage.head;
          1: staged = dut.g_stage[1].u_stage.arrivals - dut.g_stage[1].u_stage.head;
          2: staged = dut.g_stage[2].u_stage.arrivals - dut.g_stage[2].u_stage.head;
          3: staged = dut.g_stage[3].u_stage.arrivals - dut.g_stage[3].u_stage.head;
          4: staged = dut.g_stage[4].u_stage.arrivals - dut.g_stage[4].u_stage.head;
          5: staged = dut.g_stage[5].u_stage.arrivals - dut.g_stage[5].u_stage.head;
          6: staged = dut.g_stage[6].u_stage.arrivals - dut.g_stage[6].u_stage.head;
          default: staged = dut.g_stage[7].u_stage.arrivals - dut.g_stage[7].u_stage.head;
        endcase
        staged = staged & 511;
        if (staged == 0) continue;
        profile_busy++;
        if (dut.take[3*pipe +: 3] != 0) begin
          profile_taken += dut.take[3*pipe +: 3];
        end else if (!(dut.u_values.loaded[pipe] || dut.row_resolved[pipe])) begin
          profile_no_row++;
        end else if (dut.available[3*pipe +: 3] == 0) begin
          profile_starved++;
        end else begin
          profile_outside++;
        end
      end
    end
  end

  final begin
    $display("profile: %0d cycles, %0d pipe-cycles with staged survivors: taken %0d survivors, no placed row %0d, beyond the window %0d, nothing available %0d",
             profile_cycles, profile_busy, profile_taken, profile_no_row, profile_outside, profile_starved);
  end
`endif

  // LATENCY
  // One row of one surviving key, alone in its query, in an idle partition.
  task automatic measure_latency(output longint latency);
    longint arrival;
    @(negedge clk);
    order_slot = '0;
    order_slot[4:0] = {2'(ORDER_ROW), 3'd5};
    order_slot[9:5] = {2'(ORDER_END), 3'd0};
    order_count = 5'd2;
    row_credits -= 2;
    rowend_credits[5]--;
    stage_credits[5]--;
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
    @(negedge clk);
    order_count = 5'd0;
    repeat (20) @(negedge clk);
    surv_valid[5] = 1'b1;
    surv_hit[5] = 1'b1;
    surv_last[5] = 1'b1;
    surv_key[64*5 +: 64] = 64'h0123_4567_89AB_CDEF;
    @(posedge clk);
    arrival = cycle + 1;
    @(negedge clk);
    surv_valid = '0;
    while (!out_val_tvalid) begin
      @(posedge clk);
    end
    latency = cycle - arrival;
    if (out_val_tdata[63:0] !== 64'h0123_4567_89AB_CDEF || out_val_tkeep !== 64'hFF || !out_val_tlast) begin
      $error("latency beat holds the wrong key");
      errors++;
    end
    repeat (20) @(negedge clk);
  endtask

  // Eight rows of one surviving key, one row in each pipe, arriving together.
  task automatic measure_wide_latency(output longint latency);
    longint arrival;
    @(negedge clk);
    order_slot = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      order_slot[5*pipe +: 5] = {2'(ORDER_ROW), 3'(pipe)};
      rowend_credits[pipe]--;
      stage_credits[pipe]--;
    end
    order_slot[5*PIPES +: 5] = {2'(ORDER_END), 3'd0};
    order_count = 5'(PIPES + 1);
    row_credits -= PIPES + 1;
    @(negedge clk);
    order_count = 5'd0;
    repeat (20) @(negedge clk);
    surv_valid = '1;
    surv_hit = '1;
    surv_last = '1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      surv_key[64*pipe +: 64] = 64'hA000 + 64'(pipe);
    end
    @(posedge clk);
    arrival = cycle + 1;
    @(negedge clk);
    surv_valid = '0;
    while (!out_val_tvalid) begin
      @(posedge clk);
    end
    latency = cycle - arrival;
    for (int lane = 0; lane < 8; lane++) begin
      if (out_val_tdata[64*lane +: 64] !== 64'hA000 + 64'(lane) || out_val_tlast) begin
        $error("wide latency beat lane %0d holds the wrong key", lane);
        errors++;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // MAIN
  initial begin
    longint latency;
    longint wide_latency;
    longint limit;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("queries=%d", queries)) queries = 40;
    if (!$value$plusargs("max_rows=%d", max_rows)) max_rows = 40;
    if (!$value$plusargs("max_elements=%d", max_elements)) max_elements = 8;
    if (!$value$plusargs("hit_percent=%d", hit_percent)) hit_percent = 60;
    if (!$value$plusargs("empty_percent=%d", empty_percent)) empty_percent = 10;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("issue_percent=%d", issue_percent)) issue_percent = 100;
    if (!$value$plusargs("max_delay=%d", max_delay)) max_delay = 12;
    if (!$value$plusargs("dealer=%d", dealer)) dealer = 0;
    if (!$value$plusargs("ready_toggle=%d", ready_toggle)) ready_toggle = 0;
    if (!$value$plusargs("ready_hold=%d", ready_hold)) ready_hold = 16;
    if (!$value$plusargs("alternate=%d", alternate)) alternate = 0;
    if (!$value$plusargs("min_rate_milli=%d", min_rate_milli)) min_rate_milli = 0;
    void'($urandom(seed));
    errors = 0;
    first_element_cycle = -1;
    row_credits = ROW_CREDITS;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      rowend_credits[pipe] = ROWEND_DEPTH;
      stage_credits[pipe] = STAGE_CREDITS;
    end
    surv_valid = '0;
    surv_hit = '0;
    surv_last = '0;
    surv_key = '0;
    order_count = '0;
    order_slot = '0;
    out_val_tready = 1'b0;
    out_off_tready = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // The latency run is a query of its own ahead of the workload.
    measure_latency(latency);
    $display("measured pack_latency_cycles %0d", latency);
    measure_wide_latency(wide_latency);
    if (wide_latency != latency) begin
      $error("eight rows took %0d cycles, one row %0d", wide_latency, latency);
      errors++;
    end
    if (latency != PACK_LATENCY) begin
      $display("note: measured latency %0d differs from PACK_LATENCY %0d", latency, PACK_LATENCY);
    end

    build_workload();
    checking = 1'b1;
    limit = cycle + 200000;
    row_left = 0;
    while ((value_query < queries || offset_query < queries) && cycle < limit) begin
      @(negedge clk);
      if (dealer != 0) begin
        deal_balanced();
      end else begin
        drive_inputs();
      end
    end
    repeat (20) @(negedge clk);

    if (value_query != queries || offset_query != queries) begin
      $error("timeout: %0d of %0d value packets, %0d offset packets", value_query, queries, offset_query);
      errors++;
    end
    // The latency queries add eleven slots, nine elements and nine survivors.
    if (rows_returned != slot_kind.size() + 11) begin
      $error("row credits: %0d returned for %0d slots", rows_returned, slot_kind.size() + 11);
      errors++;
    end
    if (rowends_returned != nonempty_rows + 9) begin
      $error("row-end credits: %0d returned for %0d non-empty rows", rowends_returned, nonempty_rows + 9);
      errors++;
    end
    if (stage_returned != elements_sent + 9) begin
      $error("staging credits: %0d returned for %0d elements", stage_returned, elements_sent + 9);
      errors++;
    end
    if (survivor_stat != keys_received + 9) begin
      $error("survivor count %0d, expected %0d", survivor_stat, keys_received + 9);
      errors++;
    end
    if (last_element_cycle > first_element_cycle) begin
      $display("measured elements_per_cycle %0.3f",
               real'(elements_sent) / real'(last_element_cycle - first_element_cycle + 1));
      $display("measured survivors_per_cycle %0.3f",
               real'(survivors_sent) / real'(last_element_cycle - first_element_cycle + 1));
    end
    // The rate over the middle 80% of the elements leaves out the start and
    // the drain, as the top-level bench does with its value beats.
    if (element_cycle.size() >= 100) begin
      int  first;
      int  last;
      real rate;
      first = element_cycle.size() / 10;
      last = element_cycle.size() * 9 / 10;
      rate = real'(last - first) / real'(element_cycle[last] - element_cycle[first]);
      $display("measured window_elements_per_cycle %0.3f", rate);
      if (min_rate_milli > 0 && rate * 1000.0 < real'(min_rate_milli)) begin
        $error("%0.3f elements a cycle, under %0.3f", rate, real'(min_rate_milli) / 1000.0);
        errors++;
      end
    end
    if (dealer != 0) begin
      $display("dealer stops: row credit %0d, row-end credit %0d, queue or staging %0d, element budget %0d",
               stop_row_credit, stop_rowend_credit, stop_element, stop_budget);
    end
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
    end else begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
