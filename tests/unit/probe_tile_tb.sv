// Unit testbench of the probe tile: loads, lookups with repeats, first-seen across lists and epoch wraps.
module probe_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import aim_pkg::*;

  parameter int QUEUE_DEPTH = DISPATCH_DEPTH;

  localparam int OUTPUT_LATENCY = 8;     // port cycle to survivor register
  localparam int CLEAR_LIMIT    = 137;   // input register to the end of a wrap clear
  localparam int BUSY_LIMIT     = 3;     // input register to stat_busy

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic [511:0] deal_key;
  logic [15:0]  deal_valid;
  logic [7:0]   deal_first;
  logic [7:0]   deal_last;
  logic [1:0]   deal_clear;
  logic [7:0]   build_valid;
  logic         build_start;
  logic [63:0]  cfg_seed0;
  logic [63:0]  cfg_seed1;
  logic [15:0]  cfg_epoch_init;
  logic [1:0]   surv_valid;
  logic [1:0]   surv_hit;
  logic [1:0]   surv_last;
  logic [127:0] surv_key;
  logic         stat_busy;
  logic         stat_fail;
  logic [7:0]   stat_keys;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  probe_tile #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .deal_key       (deal_key),
    .deal_valid     (deal_valid),
    .deal_first     (deal_first),
    .deal_last      (deal_last),
    .deal_clear     (deal_clear),
    .build_valid    (build_valid),
    .build_start    (build_start),
    .cfg_seed0      (cfg_seed0),
    .cfg_seed1      (cfg_seed1),
    .cfg_epoch_init (cfg_epoch_init),
    .surv_valid     (surv_valid),
    .surv_hit       (surv_hit),
    .surv_last      (surv_last),
    .surv_key       (surv_key),
    .stat_busy      (stat_busy),
    .stat_fail      (stat_fail),
    .stat_keys      (stat_keys),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK
  longint cycle;

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // MODEL STATE
  typedef struct {
    logic [63:0] key;
    bit          hit;
    bit          last;
    longint      due;
  } expected_t;

  int          errors;
  int          checked;
  int          survivors;
  int          wraps;
  int          forwards;
  int          displacements;
  int          loads;
  int          failed_loads;

  logic [63:0] model_table [2][256];
  bit          model_valid [2][256];
  bit          model_fail;
  int          model_count;

  bit          in_set [logic [63:0]];
  logic [63:0] set_keys [$];
  logic [63:0] by_word [128][$];
  int          slot_of [logic [63:0]];

  expected_t   expected [2][$];
  longint      last_due [2];
  int          copy [2];
  int          copy_before [2];
  int          epoch_copy [2];
  bit          in_list [2];
  int          remaining [2];
  bit          seen [2][logic [63:0]];
  logic [63:0] list_keys [2][$];
  logic [63:0] previous_key [2];
  bit          have_previous [2];
  bit          wrap_active [2];
  longint      wrap_release [2];

  bit          traffic_on;
  bit          starts_allowed;
  int          lane_rate;
  int          longest_list;
  int          hit_share;

  // ERRORS
  function automatic void fail_check(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // WHITE-BOX VIEWS
  function automatic logic [63:0] table_word(int pipe, int table_index, int address);
    logic [63:0] word;
    case ({pipe[0], table_index[0]})
      2'b00: word = dut.g_pipe[0].u_pipe.g_table[0].u_table.u_macro.memory[address];
      2'b01: word = dut.g_pipe[0].u_pipe.g_table[1].u_table.u_macro.memory[address];
      2'b10: word = dut.g_pipe[1].u_pipe.g_table[0].u_table.u_macro.memory[address];
      default: word = dut.g_pipe[1].u_pipe.g_table[1].u_table.u_macro.memory[address];
    endcase
    return word;
  endfunction

  function automatic logic [63:0] seen_word(int pipe, int address);
    if (pipe == 0) begin
      return dut.g_pipe[0].u_pipe.u_seen_set.u_regfile.u_macro.memory[address];
    end
    return dut.g_pipe[1].u_pipe.u_seen_set.u_regfile.u_macro.memory[address];
  endfunction

  function automatic logic [15:0] pipe_epoch(int pipe);
    if (pipe == 0) begin
      return dut.g_pipe[0].u_pipe.u_seen_set.epoch;
    end
    return dut.g_pipe[1].u_pipe.u_seen_set.epoch;
  endfunction

  function automatic bit pipe_clearing(int pipe);
    if (pipe == 0) begin
      return dut.g_pipe[0].u_pipe.u_seen_set.clearing;
    end
    return dut.g_pipe[1].u_pipe.u_seen_set.clearing;
  endfunction

  function automatic int queue_occupancy(int pipe);
    if (pipe == 0) begin
      return int'(dut.g_pipe[0].u_pipe.u_queue.occupancy);
    end
    return int'(dut.g_pipe[1].u_pipe.u_queue.occupancy);
  endfunction

  function automatic bit slot_valid(int table_index, int address);
    if (table_index == 0) begin
      return dut.u_engine.table0_valid[address];
    end
    return dut.u_engine.table1_valid[address];
  endfunction

  // SEEN-SET CHECK
  function automatic void check_seen_set_clear(int pipe, logic [15:0] epoch);
    for (int word = 0; word < SEEN_WORDS; word++) begin
      if (seen_word(pipe, word) !== 64'd0) begin
        fail_check($sformatf("pipe %0d seen-set word %0d is %h after a clear", pipe, word, seen_word(pipe, word)));
        break;
      end
    end
    if (pipe_clearing(pipe)) begin
      fail_check($sformatf("pipe %0d still clearing", pipe));
    end
    if (pipe_epoch(pipe) !== epoch) begin
      fail_check($sformatf("pipe %0d epoch %h, expected %h", pipe, pipe_epoch(pipe), epoch));
    end
  endfunction

  // INSERTION MODEL
  // The same cuckoo insertion as the engine's, so that the tables, the key
  // count and a failure can be predicted exactly.
  function automatic void model_load(logic [63:0] keys [$], logic [63:0] seed0, logic [63:0] seed1);
    logic [63:0] hand;
    logic [63:0] victim;
    logic [7:0]  home [2];
    logic [7:0]  slot;
    int          target;
    int          kicks;

    model_fail = 1'b0;
    model_count = 0;
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int address = 0; address < 256; address++) begin
        model_valid[table_index][address] = 1'b0;
      end
    end
    foreach (keys[index]) begin
      if (model_fail) begin
        break;
      end
      home[0] = seeded_hash(keys[index], seed0);
      home[1] = seeded_hash(keys[index], seed1);
      if ((model_valid[0][home[0]] && model_table[0][home[0]] == keys[index]) || (model_valid[1][home[1]] && model_table[1][home[1]] == keys[index])) begin
        continue;
      end
      if (!model_valid[0][home[0]]) begin
        model_valid[0][home[0]] = 1'b1;
        model_table[0][home[0]] = keys[index];
        model_count++;
        continue;
      end
      if (!model_valid[1][home[1]]) begin
        model_valid[1][home[1]] = 1'b1;
        model_table[1][home[1]] = keys[index];
        model_count++;
        continue;
      end
      hand = model_table[0][home[0]];
      model_table[0][home[0]] = keys[index];
      kicks = 1;
      target = 1;
      forever begin
        slot = (target == 0) ? seeded_hash(hand, seed0) : seeded_hash(hand, seed1);
        if (!model_valid[target][slot]) begin
          model_valid[target][slot] = 1'b1;
          model_table[target][slot] = hand;
          model_count++;
          break;
        end
        if (kicks == MAX_KICKS) begin
          model_fail = 1'b1;
          break;
        end
        victim = model_table[target][slot];
        model_table[target][slot] = hand;
        hand = victim;
        target = 1 - target;
        kicks++;
      end
    end
  endfunction

  // Keys whose slots in both tables lie below a limit, to crowd the tables
  function automatic void make_crowded_keys(int count, int slots, logic [63:0] seed0, logic [63:0] seed1, ref logic [63:0] keys [$]);
    logic [63:0] key;
    keys.delete();
    while (keys.size() < count) begin
      key = random_key();
      if (seeded_hash(key, seed0) < 8'(slots) && seeded_hash(key, seed1) < 8'(slots)) begin
        keys.push_back(key);
      end
    end
  endfunction

  // TABLE CHECK
  // Every valid slot holds a key of the set at its own hash, the same in both
  // pipes, and each key of the set is in one slot.
  function automatic void check_tables(bit complete, logic [63:0] seed0, logic [63:0] seed1);
    bit          found [logic [63:0]];
    logic [63:0] key;
    logic [7:0]  home;

    slot_of.delete();
    for (int word = 0; word < 128; word++) begin
      by_word[word].delete();
    end
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int address = 0; address < TABLE_WORDS; address++) begin
        if (slot_valid(table_index, address) != model_valid[table_index][address]) begin
          fail_check($sformatf("slot %0d.%0d valid %b, model %b", table_index, address, slot_valid(table_index, address), model_valid[table_index][address]));
        end else if (model_valid[table_index][address] && table_word(0, table_index, address) !== model_table[table_index][address]) begin
          fail_check($sformatf("slot %0d.%0d holds %h, model %h", table_index, address, table_word(0, table_index, address), model_table[table_index][address]));
        end
        if (slot_valid(table_index, address)) begin
          key = table_word(0, table_index, address);
          if (table_word(1, table_index, address) !== key) begin
            fail_check($sformatf("tables differ at %0d.%0d", table_index, address));
          end
          home = (table_index == 0) ? seeded_hash(key, seed0) : seeded_hash(key, seed1);
          if (home != 8'(address)) begin
            fail_check($sformatf("key %h in %0d.%0d, hash %0d", key, table_index, address, home));
          end
          if (!in_set.exists(key)) begin
            fail_check($sformatf("key %h in the table is not in the set", key));
          end
          if (found.exists(key)) begin
            fail_check($sformatf("key %h held twice", key));
          end
          found[key] = 1'b1;
          slot_of[key] = table_index * 256 + address;
          by_word[address / 2].push_back(key);
        end
      end
    end
    if (complete && (found.size() != in_set.size())) begin
      fail_check($sformatf("tables hold %0d keys, set has %0d", found.size(), in_set.size()));
    end
  endfunction

  // OUTPUT CHECK
  task automatic check_outputs();
    expected_t head;
    logic [63:0] key;

    for (int pipe = 0; pipe < 2; pipe++) begin
      key = surv_key[64*pipe +: 64];
      if (surv_valid[pipe] === 1'b1) begin
        if (expected[pipe].size() == 0) begin
          fail_check($sformatf("pipe %0d sent an element that was not dealt", pipe));
        end else begin
          head = expected[pipe].pop_front();
          checked++;
          if (head.hit) begin
            survivors++;
          end
          if (key !== head.key) begin
            fail_check($sformatf("pipe %0d key %h, expected %h", pipe, key, head.key));
          end
          if (surv_hit[pipe] !== head.hit) begin
            fail_check($sformatf("pipe %0d key %h hit %b, expected %b", pipe, key, surv_hit[pipe], head.hit));
          end
          if (surv_last[pipe] !== head.last) begin
            fail_check($sformatf("pipe %0d key %h last %b, expected %b", pipe, key, surv_last[pipe], head.last));
          end
          if (cycle != head.due) begin
            fail_check($sformatf("pipe %0d key %h out in cycle %0d, due %0d", pipe, key, cycle, head.due));
          end
        end
      end else begin
        if (surv_valid[pipe] !== 1'b0) begin
          fail_check($sformatf("pipe %0d surv_valid unknown", pipe));
        end
        if (surv_hit[pipe] !== 1'b0 || surv_last[pipe] !== 1'b0) begin
          fail_check($sformatf("pipe %0d flags without an element", pipe));
        end
        if (expected[pipe].size() != 0 && expected[pipe][0].due <= cycle) begin
          fail_check($sformatf("pipe %0d missed key %h due in %0d", pipe, expected[pipe][0].key, expected[pipe][0].due));
          void'(expected[pipe].pop_front());
        end
      end
      if (queue_occupancy(pipe) != copy_before[pipe]) begin
        fail_check($sformatf("pipe %0d queue holds %0d, copy %0d", pipe, queue_occupancy(pipe), copy_before[pipe]));
      end
      copy_before[pipe] = copy[pipe];
    end
  endtask

  // KEY CHOICE
  // Random keys are hashed until three share both h0 and h1, which takes
  // about 3,000 keys for 65,536 slot pairs.
  task automatic make_colliding_keys(logic [63:0] seed0, logic [63:0] seed1, output logic [63:0] keys [$]);
    logic [63:0] seen [logic [15:0]][$];
    logic [63:0] key;
    logic [15:0] pair;
    keys = {};
    forever begin
      key = random_key();
      pair = {seeded_hash(key, seed0), seeded_hash(key, seed1)};
      if (seen.exists(pair) && key inside {seen[pair]}) begin
        continue;
      end
      seen[pair].push_back(key);
      if (seen[pair].size() == 3) begin
        keys = seen[pair];
        break;
      end
    end
  endtask

  function automatic logic [63:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] miss_key();
    logic [63:0] key;
    key = random_key();
    while (in_set.exists(key)) begin
      key = random_key();
    end
    return key;
  endfunction

  function automatic logic [63:0] choose_key(int pipe, bit list_start);
    int          choice;
    int          word;
    logic [63:0] key;

    choice = $urandom_range(99);
    if (set_keys.size() == 0) begin
      return miss_key();
    end
    if (!list_start && choice < 15 && list_keys[pipe].size() != 0) begin
      return list_keys[pipe][$urandom_range(list_keys[pipe].size() - 1)];
    end
    if (choice < 35 && have_previous[pipe] && slot_of.exists(previous_key[pipe])) begin
      if (choice < 20) begin
        return previous_key[pipe];
      end
      word = (slot_of[previous_key[pipe]] % 256) / 2;
      key = by_word[word][$urandom_range(by_word[word].size() - 1)];
      return key;
    end
    if (choice < 35 + hit_share / 2) begin
      return set_keys[$urandom_range(set_keys.size() - 1)];
    end
    return miss_key();
  endfunction

  // DEALER MODEL
  // Copies of the queue occupancy count as the dealer's do: plus the lanes
  // dealt, minus one in every cycle in which the copy is not zero.
  function automatic int free_entries(int pipe);
    return QUEUE_DEPTH - copy[pipe] + ((copy[pipe] != 0) ? 1 : 0);
  endfunction

  function automatic bit may_deal(int pipe, int taken);
    if (wrap_active[pipe] || taken >= free_entries(pipe)) begin
      return 1'b0;
    end
    if (in_list[pipe]) begin
      return 1'b1;
    end
    return starts_allowed && (epoch_copy[pipe] != 65535);
  endfunction

  task automatic deal_element(int pipe, int lane, ref int taken [2]);
    expected_t   element;
    logic [63:0] key;
    bit          first;

    first = !in_list[pipe];
    if (first) begin
      in_list[pipe] = 1'b1;
      remaining[pipe] = $urandom_range(longest_list, 1);
      epoch_copy[pipe]++;
      seen[pipe].delete();
      list_keys[pipe].delete();
    end
    key = choose_key(pipe, first);
    if (have_previous[pipe] && slot_of.exists(key) && slot_of.exists(previous_key[pipe])) begin
      if (slot_of[key] / 2 % 128 == slot_of[previous_key[pipe]] / 2 % 128) begin
        forwards++;
      end
    end
    remaining[pipe]--;
    element.key = key;
    element.hit = in_set.exists(key) && !seen[pipe].exists(key);
    element.last = (remaining[pipe] == 0);
    element.due = (last_due[pipe] + 1 > cycle + OUTPUT_LATENCY) ? last_due[pipe] + 1 : cycle + OUTPUT_LATENCY;
    last_due[pipe] = element.due;
    expected[pipe].push_back(element);
    seen[pipe][key] = 1'b1;
    list_keys[pipe].push_back(key);
    previous_key[pipe] = key;
    have_previous[pipe] = 1'b1;
    if (element.last) begin
      in_list[pipe] = 1'b0;
    end

    deal_valid[8*pipe + lane] = 1'b1;
    deal_key[64*lane +: 64] = key;
    deal_first[lane] = first;
    deal_last[lane] = element.last;
    taken[pipe]++;
  endtask

  task automatic drive_traffic();
    int taken [2];
    int candidates [$];
    int pipe;

    deal_valid = '0;
    deal_clear = '0;
    deal_key = {8{random_key()}};
    deal_first = 8'($urandom());
    deal_last = 8'($urandom());
    taken[0] = 0;
    taken[1] = 0;

    // Epoch wraps
    for (int index = 0; index < 2; index++) begin
      if (wrap_active[index] && cycle == wrap_release[index]) begin
        check_seen_set_clear(index, 16'd0);
        wrap_active[index] = 1'b0;
        epoch_copy[index] = 0;
        wraps++;
      end
      if (!wrap_active[index] && !in_list[index] && epoch_copy[index] == 65535 && copy[index] == 0) begin
        deal_clear[index] = 1'b1;
        wrap_active[index] = 1'b1;
        wrap_release[index] = cycle + 1 + CLEAR_LIMIT;
      end
    end

    if (traffic_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        if ($urandom_range(99) < lane_rate) begin
          candidates.delete();
          for (int index = 0; index < 2; index++) begin
            if (may_deal(index, taken[index])) begin
              candidates.push_back(index);
            end
          end
          if (candidates.size() != 0) begin
            pipe = candidates[$urandom_range(candidates.size() - 1)];
            deal_element(pipe, lane, taken);
          end
        end
      end
    end

    for (int index = 0; index < 2; index++) begin
      copy[index] = copy[index] + taken[index] - ((copy[index] != 0) ? 1 : 0);
    end
  endtask

  // CYCLE
  task automatic next_cycle();
    @(negedge core_clk);
    check_outputs();
  endtask

  task automatic idle_inputs();
    deal_valid = '0;
    deal_clear = '0;
    build_valid = '0;
    build_start = 1'b0;
    deal_key = {8{random_key()}};
  endtask

  // TRAFFIC PHASE
  task automatic run_traffic(int cycles, int rate, int longest, int hits);
    lane_rate = rate;
    longest_list = longest;
    hit_share = hits;
    traffic_on = 1'b1;
    starts_allowed = 1'b1;
    repeat (cycles) begin
      next_cycle();
      drive_traffic();
    end

    // Drain: end open lists, finish wraps, empty the pipes
    starts_allowed = 1'b0;
    while (in_list[0] || in_list[1] || wrap_active[0] || wrap_active[1] || expected[0].size() != 0 || expected[1].size() != 0) begin
      next_cycle();
      drive_traffic();
    end
    traffic_on = 1'b0;
    repeat (4) begin
      next_cycle();
      drive_traffic();
    end
  endtask

  // BUSY WAIT
  // stat_busy must rise within BUSY_LIMIT cycles of the input register. The
  // checks after it falls show that the work was done.
  task automatic wait_busy(longint driven, string what);
    bit rose;
    rose = 1'b0;
    while (cycle < driven + 1 + BUSY_LIMIT) begin
      next_cycle();
      idle_inputs();
      if (stat_busy === 1'b1) begin
        rose = 1'b1;
      end
    end
    if (!rose) begin
      fail_check($sformatf("stat_busy not up %0d cycles after %s", BUSY_LIMIT, what));
    end
    while (stat_busy !== 1'b0) begin
      next_cycle();
      idle_inputs();
    end
  endtask

  // LOAD
  task automatic load(logic [63:0] keys [$], logic [63:0] seed0, logic [63:0] seed1, logic [15:0] epoch_init);
    int          position;
    int          lanes;
    int          lane;
    int          distinct;
    longint      driven;

    in_set.delete();
    set_keys.delete();
    for (int index = 0; index < keys.size(); index++) begin
      if (!in_set.exists(keys[index])) begin
        in_set[keys[index]] = 1'b1;
        set_keys.push_back(keys[index]);
      end
    end
    distinct = set_keys.size();
    model_load(keys, seed0, seed1);
    loads++;
    if (model_fail) begin
      failed_loads++;
    end

    // Start
    next_cycle();
    idle_inputs();
    build_start = 1'b1;
    cfg_seed0 = seed0;
    cfg_seed1 = seed1;
    cfg_epoch_init = epoch_init;
    driven = cycle;
    wait_busy(driven, "build_start");
    for (int pipe = 0; pipe < 2; pipe++) begin
      check_seen_set_clear(pipe, epoch_init);
    end

    // Beats of one to eight keys on random lanes, in key order
    position = 0;
    while (position < keys.size()) begin
      next_cycle();
      idle_inputs();
      lanes = $urandom_range(8, 1);
      lane = $urandom_range(8 - lanes);
      deal_key = {random_key(), random_key(), random_key(), random_key(), random_key(), random_key(), random_key(), random_key()};
      while (lane < 8 && position < keys.size()) begin
        if ($urandom_range(3) != 0 || 8 - lane <= lanes) begin
          build_valid[lane] = 1'b1;
          deal_key[64*lane +: 64] = keys[position];
          position++;
          lanes--;
        end
        lane++;
      end
      driven = cycle;
      wait_busy(driven, "a build beat");
    end

    if (stat_fail !== model_fail) begin
      fail_check($sformatf("stat_fail %b, expected %b", stat_fail, model_fail));
    end
    if (stat_keys !== 8'(model_count) || (!model_fail && model_count != distinct)) begin
      fail_check($sformatf("stat_keys %0d, expected %0d of %0d distinct", stat_keys, model_count, distinct));
    end
    check_tables(!model_fail, seed0, seed1);
    for (int pipe = 0; pipe < 2; pipe++) begin
      epoch_copy[pipe] = int'(epoch_init);
      have_previous[pipe] = 1'b0;
    end
  endtask

  // KEY SETS
  // Distinct keys in random order with repeats of earlier keys between them
  function automatic void make_keys(int count, int repeats, ref logic [63:0] keys [$]);
    int added;
    keys.delete();
    added = 0;
    while (keys.size() < count + repeats) begin
      if (added == count || (keys.size() != 0 && $urandom_range(count + repeats - 1) < repeats && keys.size() - added < repeats)) begin
        keys.push_back(keys[$urandom_range(keys.size() - 1)]);
      end else begin
        keys.push_back(random_key());
        added++;
      end
    end
  endfunction

  // DISPLACEMENT COUNT
  always @(posedge core_clk) begin
    if (dut.u_engine.displace != 2'b00) begin
      displacements <= displacements + 1;
    end
  end

  // SEQUENCE
  initial begin
    logic [63:0] keys [$];
    logic [63:0] seed0;
    logic [63:0] seed1;

    // Registers start random, so the design's assertions wait for the reset
    $assertoff(0, dut);
    cycle = 0;
    errors = 0;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    deal_first = '0;
    deal_last = '0;
    cfg_seed0 = SEED0_RESET;
    cfg_seed1 = SEED1_RESET;
    cfg_epoch_init = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      copy[pipe] = 0;
      copy_before[pipe] = 0;
      last_due[pipe] = 0;
      in_list[pipe] = 1'b0;
      wrap_active[pipe] = 1'b0;
      have_previous[pipe] = 1'b0;
    end
    idle_inputs();
    repeat (20) @(negedge core_clk);
    $asserton(0, dut);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    if (stat_busy !== 1'b0 || stat_fail !== 1'b0 || stat_keys !== 8'd0 || surv_valid !== 2'b00 || scan_out !== 4'd0) begin
      fail_check("status or survivor outputs not clear after reset");
    end

    // Full set with repeated build keys, then mixed lists
    make_keys(MAX_BUILD_KEYS, 25, keys);
    load(keys, SEED0_RESET, SEED1_RESET, 16'd0);
    $display("load of %0d keys: %0d distinct, %0d displacements", keys.size(), set_keys.size(), displacements);
    run_traffic(3000, 90, QUEUE_DEPTH, 60);
    run_traffic(1500, 40, 2, 60);
    run_traffic(1500, 100, 3 * QUEUE_DEPTH, 80);

    // Epoch wraps after five lists, three loads in a row
    for (int round = 0; round < 3; round++) begin
      make_keys(60, 6, keys);
      load(keys, random_key(), random_key(), 16'd65530);
      run_traffic(800, 80, QUEUE_DEPTH, 70);
    end

    // Single-key lists for the empty-queue latency
    run_traffic(600, 5, 1, 70);

    // A load that must fail: three keys that share both candidate slots
    make_colliding_keys(SEED0_RESET, SEED1_RESET, keys);
    load(keys, SEED0_RESET, SEED1_RESET, 16'd0);
    if (!model_fail) begin
      fail_check("zero seeds did not fail in the model");
    end

    // Crowded tables of 16 slots each, with long displacement chains
    for (int round = 0; round < 6; round++) begin
      seed0 = random_key();
      seed1 = random_key();
      make_crowded_keys(12 + 2 * round, 16, seed0, seed1, keys);
      load(keys, seed0, seed1, 16'd65533);
      if (!model_fail) begin
        run_traffic(300, 90, QUEUE_DEPTH, 80);
      end
    end

    // A good load clears the failure
    make_keys(MAX_BUILD_KEYS, 0, keys);
    load(keys, random_key(), random_key(), 16'd100);
    run_traffic(1500, 95, QUEUE_DEPTH, 60);

    $display("depth %0d: %0d elements checked, %0d survivors, %0d same-word neighbours, %0d wrap clears, %0d displacements, %0d of %0d loads failed",
             QUEUE_DEPTH, checked, survivors, forwards, wraps, displacements, failed_loads, loads);
    if (errors == 0 && checked > 0 && wraps >= 6) begin
      $display("probe_tile_tb: 1 passed, 0 failed");
    end else begin
      $display("probe_tile_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
