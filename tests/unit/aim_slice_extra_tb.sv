// Top-level cases on invalid input lanes, list epochs near the wrap, uneven pipe loads and a reset during a build.
module aim_slice_extra_tb;

  import aim_pkg::*;
  import aim_model::key_t;
  import aim_bench_pkg::*;

  // QUERY RECORD
  class query_record;
    int          tag;
    key_t        keys[$];
    int          lengths[$];
    logic [31:0] base;
    key_t        survivors[$];
    logic [31:0] offsets[$];
  endclass

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [511:0] in_val_tdata = '0;
  logic [63:0]  in_val_tkeep = '0;
  logic         in_val_tlast = 1'b0;
  logic         in_val_tvalid = 1'b0;
  logic         in_val_tready;
  logic [511:0] in_off_tdata = '0;
  logic [63:0]  in_off_tkeep = '0;
  logic         in_off_tlast = 1'b0;
  logic         in_off_tvalid = 1'b0;
  logic         in_off_tready;
  logic [511:0] out_val_tdata;
  logic [63:0]  out_val_tkeep;
  logic         out_val_tlast;
  logic         out_val_tvalid;
  logic         out_val_tready = 1'b1;
  logic [511:0] out_off_tdata;
  logic [63:0]  out_off_tkeep;
  logic         out_off_tlast;
  logic         out_off_tvalid;
  logic         out_off_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;
  int           cycle = 0;
  int           errors = 0;
  string        test_name = "lanes";
  int unsigned  seed = 1;
  real          core_period_ns = 1.0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  aim_slice dut (
    .core_clk, .core_rst_n, .reg_clk, .reg_rst_n,
    .in_val_tdata, .in_val_tkeep, .in_val_tlast, .in_val_tvalid, .in_val_tready,
    .in_off_tdata, .in_off_tkeep, .in_off_tlast, .in_off_tvalid, .in_off_tready,
    .out_val_tdata, .out_val_tkeep, .out_val_tlast, .out_val_tvalid, .out_val_tready,
    .out_off_tdata, .out_off_tkeep, .out_off_tlast, .out_off_tvalid, .out_off_tready,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en (1'b0), .scan_in (24'd0), .scan_out
  );

  localparam logic [7:0] ADDR_COMMAND    = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_EPOCH_INIT = 8'h20;
  localparam logic [7:0] ADDR_BUILD_KEYS = 8'h24;
  localparam logic [7:0] ADDR_SURVIVORS  = 8'h38;
  localparam logic [7:0] ADDR_WRAPS      = 8'h3C;
  localparam logic [31:0] OP_NONE   = 32'd0;
  localparam logic [31:0] OP_LOAD   = 32'd1;
  localparam logic [31:0] OP_QUERY  = 32'd2;
  localparam logic [31:0] OP_STREAM = 32'd3;
  localparam int LOAD_TAG = -10;
  localparam int WATCHDOG_CYCLES = 300000;

  aim_random    random;
  aim_keys      source;
  bit           build[key_t];
  key_t         outsiders[$];      // keys that only ever travel in invalid lanes
  query_record  queries[$];
  int           survivors_sent = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected) fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, expected));
  endtask

  // HOST DRIVERS
  // Each stream offers the head of its queue at the falling edge, after the
  // beat's own idle cycles, and keeps it until it is taken.
  beat_t value_queue[$];
  beat_t offset_queue[$];

  always @(negedge core_clk) begin
    if (value_queue.size() > 0 && value_queue[0].gap > 0) begin
      value_queue[0].gap = value_queue[0].gap - 1;
      in_val_tvalid = 1'b0;
    end else if (value_queue.size() > 0) begin
      in_val_tdata = value_queue[0].data;
      in_val_tkeep = value_queue[0].keep;
      in_val_tlast = value_queue[0].last;
      in_val_tvalid = 1'b1;
    end else begin
      in_val_tvalid = 1'b0;
    end
    if (offset_queue.size() > 0 && offset_queue[0].gap > 0) begin
      offset_queue[0].gap = offset_queue[0].gap - 1;
      in_off_tvalid = 1'b0;
    end else if (offset_queue.size() > 0) begin
      in_off_tdata = offset_queue[0].data;
      in_off_tkeep = offset_queue[0].keep;
      in_off_tlast = offset_queue[0].last;
      in_off_tvalid = 1'b1;
    end else begin
      in_off_tvalid = 1'b0;
    end
  end

  // Result readiness, random while stall_percent is above 0
  int        stall_percent = 0;
  aim_random stall_random;

  bit        hold_results = 0;

  always @(negedge core_clk) begin
    if (hold_results) begin
      out_val_tready = 1'b0;
      out_off_tready = 1'b0;
    end else if (stall_percent > 0) begin
      out_val_tready = !stall_random.chance(stall_percent);
      out_off_tready = !stall_random.chance(stall_percent);
    end else begin
      out_val_tready = 1'b1;
      out_off_tready = 1'b1;
    end
  end

  // Cycle in which each packet's first value beat was taken, by tag
  int first_taken[int];

  always @(posedge core_clk) begin
    if (in_val_tvalid && in_val_tready) begin
      if (value_queue[0].first) first_taken[value_queue[0].tag] = cycle;
      void'(value_queue.pop_front());
    end
    if (in_off_tvalid && in_off_tready) void'(offset_queue.pop_front());
  end

  // RESULT MONITORS
  int result_values = 0;
  int result_offsets = 0;
  int value_beat = 0;
  int offset_beat = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown({out_val_tvalid, out_off_tvalid})) fail("result tvalid unknown");

    if (core_rst_n && out_val_tvalid === 1'b1 && out_val_tready) begin
      int lanes;
      lanes = aim_format::keep_lanes(out_val_tkeep, 8);
      if (result_values >= queries.size()) begin
        fail($sformatf("value beat beyond the %0d queries sent", queries.size()));
      end else begin
        query_record query;
        int          count;
        int          expect_lanes;
        bit          expect_last;
        query = queries[result_values];
        count = query.survivors.size();
        expect_last = (value_beat == count / 8);
        expect_lanes = expect_last ? count % 8 : 8;
        if (value_beat > count / 8) begin
          fail($sformatf("query %0d: value beat %0d beyond the %0d expected", query.tag, value_beat, count / 8 + 1));
        end else begin
          if (lanes != expect_lanes)
            fail($sformatf("query %0d: value beat %0d keep %h, expected %0d lanes", query.tag, value_beat, out_val_tkeep, expect_lanes));
          if (out_val_tlast !== expect_last)
            fail($sformatf("query %0d: value beat %0d of %0d has tlast %b", query.tag, value_beat, count / 8 + 1, out_val_tlast));
          for (int l = 0; l < expect_lanes && l < lanes; l++) begin
            if (out_val_tdata[64*l +: 64] !== query.survivors[8*value_beat + l])
              fail($sformatf("query %0d: survivor %0d is %h, expected %h", query.tag, 8*value_beat + l,
                             out_val_tdata[64*l +: 64], query.survivors[8*value_beat + l]));
          end
        end
      end
      value_beat++;
      if (out_val_tlast) begin
        result_values++;
        value_beat = 0;
      end
    end

    if (core_rst_n && out_off_tvalid === 1'b1 && out_off_tready) begin
      int lanes;
      lanes = aim_format::keep_lanes(out_off_tkeep, 16);
      if (result_offsets >= queries.size()) begin
        fail($sformatf("offset beat beyond the %0d queries sent", queries.size()));
      end else begin
        query_record query;
        int          count;
        int          expect_lanes;
        bit          expect_last;
        query = queries[result_offsets];
        count = query.offsets.size();
        expect_last = (offset_beat == count / 16);
        expect_lanes = expect_last ? count % 16 : 16;
        if (offset_beat > count / 16) begin
          fail($sformatf("query %0d: offset beat %0d beyond the %0d expected", query.tag, offset_beat, count / 16 + 1));
        end else begin
          if (lanes != expect_lanes)
            fail($sformatf("query %0d: offset beat %0d keep %h, expected %0d lanes", query.tag, offset_beat, out_off_tkeep, expect_lanes));
          if (out_off_tlast !== expect_last)
            fail($sformatf("query %0d: offset beat %0d of %0d has tlast %b", query.tag, offset_beat, count / 16 + 1, out_off_tlast));
          for (int l = 0; l < expect_lanes && l < lanes; l++) begin
            if (out_off_tdata[32*l +: 32] !== query.offsets[16*offset_beat + l])
              fail($sformatf("query %0d: result offset %0d is %0d, expected %0d", query.tag, 16*offset_beat + l,
                             out_off_tdata[32*l +: 32], query.offsets[16*offset_beat + l]));
          end
        end
      end
      offset_beat++;
      if (out_off_tlast) begin
        result_offsets++;
        offset_beat = 0;
      end
    end
  end

  // INVALID LANES
  // Offsets in invalid lanes are set to positions inside the query's values,
  // mostly inside its last value beat, so a lane that is wrongly read ends a
  // row in the beat being cut. Invalid value lanes carry set keys and keys
  // that never appear in a valid lane.
  function automatic void spoil_offsets(ref beat_t beats[$], input logic [31:0] base, input int count);
    int last_beat_start;
    last_beat_start = (count == 0) ? 0 : ((count - 1) / 8) * 8;
    foreach (beats[b]) begin
      for (int l = 0; l < 16; l++) begin
        if (beats[b].keep[4*l] == 1'b0) begin
          int position;
          if (random.chance(70)) position = random.range(last_beat_start, count);
          else position = random.range(0, count);
          beats[b].data[32*l +: 32] = base + 32'(position);
        end
      end
    end
  endfunction

  function automatic void spoil_values(ref beat_t beats[$]);
    foreach (beats[b]) begin
      for (int l = 0; l < 8; l++) begin
        if (beats[b].keep[8*l] == 1'b0) begin
          if (random.chance(50) || outsiders.size() == 0) beats[b].data[64*l +: 64] = source.hit();
          else beats[b].data[64*l +: 64] = outsiders[random.below(outsiders.size())];
        end
      end
    end
  endfunction

  // QUERY BUILDER
  // The expected result is worked out here from the interface rules, and the
  // beats of both packets are queued with the given idle cycles.
  function automatic void add_query(int lengths[$], int hit_percent, int repeat_percent, bit spoil,
                                    int value_gap_percent, int offset_gap_percent);
    query_record query;

    query = new();
    query.tag = queries.size();
    query.base = 32'(random.next());
    query.lengths = lengths;
    foreach (lengths[r]) begin
      key_t row[$];
      source.row(lengths[r], hit_percent, repeat_percent, row);
      foreach (row[e]) query.keys.push_back(row[e]);
    end
    queue_query(query, spoil, value_gap_percent, offset_gap_percent);
  endfunction

  function automatic void queue_query(query_record query, bit spoil, int value_gap_percent, int offset_gap_percent);
    int          lengths[$];
    logic [63:0] items[$];
    beat_t       beats[$];
    logic [31:0] offset;
    int          position;
    bit          seen[key_t];

    lengths = query.lengths;

    // Expected result
    query.offsets.push_back(32'd0);
    position = 0;
    foreach (lengths[r]) begin
      seen.delete();
      for (int e = 0; e < lengths[r]; e++) begin
        key_t key;
        key = query.keys[position + e];
        if (build.exists(key) && !seen.exists(key)) begin
          seen[key] = 1;
          query.survivors.push_back(key);
        end
      end
      position += lengths[r];
      query.offsets.push_back(32'(query.survivors.size()));
    end
    queries.push_back(query);

    // Value beats
    items.delete();
    foreach (query.keys[k]) items.push_back(query.keys[k]);
    aim_format::make_beats(items, 8, random.chance(40), random, query.tag, 0, beats);
    if (spoil) spoil_values(beats);
    foreach (beats[b]) begin
      if (random.chance(value_gap_percent)) beats[b].gap = random.range(1, 12);
      value_queue.push_back(beats[b]);
    end

    // Offset beats
    items.delete();
    offset = query.base;
    items.push_back({32'h0, offset});
    foreach (lengths[r]) begin
      offset += 32'(lengths[r]);
      items.push_back({32'h0, offset});
    end
    beats.delete();
    aim_format::make_beats(items, 16, random.chance(40), random, query.tag, 0, beats);
    if (spoil) spoil_offsets(beats, query.base, query.keys.size());
    foreach (beats[b]) begin
      if (random.chance(offset_gap_percent)) beats[b].gap = random.range(1, 12);
      offset_queue.push_back(beats[b]);
    end

    survivors_sent += query.survivors.size();
  endfunction

  function automatic void random_lengths(int rows, int shortest, int longest, int empty_percent, ref int lengths[$]);
    lengths.delete();
    for (int r = 0; r < rows; r++) begin
      if (random.chance(empty_percent)) lengths.push_back(0);
      else lengths.push_back(random.range(shortest, longest));
    end
  endfunction

  // PHASE STEPS
  task automatic wait_results(int limit);
    int start;
    start = cycle;
    while ((result_values < queries.size() || result_offsets < queries.size()) && cycle - start < limit)
      @(posedge core_clk);
    if (result_values < queries.size() || result_offsets < queries.size())
      fail($sformatf("results of %0d queries expected, %0d value and %0d offset packets in %0d cycles",
                     queries.size(), result_values, result_offsets, limit));
  endtask

  task automatic wait_idle(int limit);
    logic [31:0] value;
    int          start;
    start = cycle;
    do read_register(ADDR_STATUS, value); while (!value[8] && cycle - start < limit);
    if (!value[8]) fail($sformatf("STATUS %h: not idle after %0d cycles", value, limit));
  endtask

  // LOADS
  task automatic load(logic [15:0] epoch_init, bit new_set);
    start_load(epoch_init, new_set, 150);
    wait_loaded();
    expect_register(ADDR_BUILD_KEYS, 32'(source.members.size()), "BUILD_KEYS");
  endtask

  // The last load beat is partial and its invalid lanes carry outsiders,
  // which must never be inserted.
  task automatic start_load(logic [15:0] epoch_init, bit new_set, int size);
    key_t        keys[$];
    logic [63:0] items[$];
    beat_t       beats[$];

    if (new_set) begin
      source.clear_members();
      source.distinct(size, keys);
      source.set_members(keys);
      build.delete();
      foreach (keys[k]) build[keys[k]] = 1;
      outsiders.delete();
      for (int k = 0; k < 40; k++) outsiders.push_back(source.fresh());
    end
    keys = source.members;
    foreach (keys[k]) items.push_back(keys[k]);
    aim_format::make_beats(items, 8, 0, random, LOAD_TAG, 0, beats);
    foreach (beats[b]) begin
      for (int l = 0; l < 8; l++) begin
        if (beats[b].keep[8*l] == 1'b0) beats[b].data[64*l +: 64] = outsiders[random.below(outsiders.size())];
      end
    end
    write_register(ADDR_EPOCH_INIT, {16'h0, epoch_init});
    write_register(ADDR_WRAPS, 32'd0);
    write_register(ADDR_COMMAND, OP_LOAD);
    foreach (beats[b]) value_queue.push_back(beats[b]);
  endtask

  task automatic wait_loaded();
    logic [31:0] value;
    int          start;
    start = cycle;
    do read_register(ADDR_STATUS, value); while (!value[0] && !value[1] && cycle - start < 5000);
    if (!value[0]) fail($sformatf("load of %0d keys not usable, STATUS %h", source.members.size(), value));
  endtask

  task automatic run_queries(int limit);
    write_register(ADDR_COMMAND, OP_STREAM);
    wait_results(limit);
    write_register(ADDR_COMMAND, OP_NONE);
  endtask

  // CASES
  // Offset packets of 1 to 40 offsets cover every partial last beat and the
  // empty tlast beat, with short values so that invalid offset lanes fall
  // inside the value beat being cut.
  task automatic run_lanes();
    int lengths[$];
    load(16'd0, 1);
    for (int rows = 0; rows < 40; rows++) begin
      random_lengths(rows, 1, 3, 30, lengths);
      add_query(lengths, 70, 20, 1, 0, 0);
    end
    run_queries(20000);
    for (int q = 0; q < 40; q++) begin
      random_lengths(random.range(0, 36), 1, 6, 25, lengths);
      add_query(lengths, 70, 20, 1, 30, 30);
    end
    run_queries(20000);
    for (int q = 0; q < 6; q++) begin
      random_lengths(random.range(40, 90), 0, 8, 20, lengths);
      add_query(lengths, 60, 20, 1, 20, 20);
    end
    run_queries(20000);
  endtask

  // Lists run across every pipe's epoch wrap with set keys that recur from
  // list to list, for initial epochs with bit 15 and other high bits set.
  task automatic run_epoch();
    logic [15:0] inits[$];
    int          lengths[$];
    int          wraps[$];
    logic [31:0] value;
    inits = '{16'hFFFA, 16'h8000, 16'hFFF0, 16'hC001, 16'hFFFF, 16'h7FFF, 16'hFFFE};
    wraps = '{8, 0, 8, 0, 8, 0, 8};
    foreach (inits[i]) begin
      load(inits[i], i == 0);
      for (int q = 0; q < 3; q++) begin
        random_lengths(120, 1, 4, 10, lengths);
        add_query(lengths, 80, 40, 1, 10, 10);
      end
      run_queries(20000);
      wait_idle(2000);
      read_register(ADDR_WRAPS, value);
      $display("EPOCH_INIT %h: WRAPS %0d", inits[i], value);
      if (value != 32'(wraps[i])) fail($sformatf("EPOCH_INIT %h: WRAPS reads %0d, expected %0d", inits[i], value, wraps[i]));
    end
  endtask

  // Long lists beside short ones and rows of equal length, so that pipes
  // with the same and with widely different free counts meet in the ranking.
  task automatic run_ranking();
    int lengths[$];
    load(16'd0, 1);
    for (int q = 0; q < 12; q++) begin
      lengths.delete();
      for (int r = 0; r < 40; r++) begin
        case (random.below(4))
          0: lengths.push_back(random.range(20, 60));
          1: lengths.push_back(4);
          2: lengths.push_back(1);
          default: lengths.push_back(random.range(0, 8));
        endcase
      end
      add_query(lengths, 50, 20, 0, 5, 0);
    end
    run_queries(40000);
  endtask

  // Long runs of empty rows inside a value beat, lists across several beats
  // beside one-key lists, offsets far behind or ahead of the values, and
  // result ports that stall at random.
  task automatic run_window();
    int lengths[$];
    load(16'd0, 1);
    stall_percent = 30;
    for (int q = 0; q < 16; q++) begin
      lengths.delete();
      for (int r = 0; r < 60; r++) begin
        case (random.below(5))
          0: repeat (random.range(8, 40)) lengths.push_back(0);
          1: lengths.push_back(random.range(9, 30));
          default: lengths.push_back(random.range(1, 2));
        endcase
      end
      if (q % 2 == 0) add_query(lengths, 60, 20, 1, 40, 5);
      else add_query(lengths, 60, 20, 1, 5, 40);
    end
    run_queries(40000);
    stall_percent = 0;
  endtask

  // A LOAD waits for the slice to drain behind a query whose results are
  // held, and a NONE write replaces it. The results are released one core
  // cycle earlier each time, so that the write meets the cycle in which the
  // drain ends. Either the load started first and its
  // keys are the set, or its packet must never be taken.
  task automatic run_commands();
    key_t        sets[2][$];
    int          active;
    int          cancelled;
    int          started;
    int          lengths[$];

    load(16'd0, 1);
    sets[0] = source.members;
    source.distinct(120, sets[1]);
    active = 0;
    cancelled = 0;
    started = 0;
    for (int offset = 10; offset >= -120 && started < 3; offset--) begin
      int          offered;
      int          write_edges;
      logic [63:0] items[$];
      beat_t       beats[$];
      logic [31:0] value;
      int          start;

      // Query with held results
      hold_results = 1;
      random_lengths(60, 1, 4, 0, lengths);
      add_query(lengths, 70, 20, 0, 0, 0);
      write_register(ADDR_COMMAND, OP_QUERY);
      start = cycle;
      while ((value_queue.size() > 0 || offset_queue.size() > 0) && cycle - start < 2000) @(posedge core_clk);
      write_register(ADDR_COMMAND, OP_LOAD);

      // Load packet of the other set, offered from now on
      items.delete();
      foreach (sets[1 - active][k]) items.push_back(sets[1 - active][k]);
      aim_format::make_beats(items, 8, 0, random, LOAD_TAG, 0, beats);
      foreach (beats[b]) value_queue.push_back(beats[b]);
      offered = value_queue.size();

      // NONE write against the release of the results, which comes about
      // offset core cycles after the write request rises
      write_edges = (offset >= -5) ? 1 : (4 - offset) / 5;
      @(posedge reg_clk);
      fork
        begin
          repeat (offset + 5 * write_edges) @(posedge core_clk);
          @(negedge core_clk);
          hold_results = 0;
        end
        begin
          repeat (write_edges - 1) @(posedge reg_clk);
          write_register(ADDR_COMMAND, OP_NONE);
        end
      join
      wait_results(3000);
      repeat (100) @(posedge core_clk);

      if (value_queue.size() == offered) begin
        cancelled++;
        started = 0;
        value_queue.delete();
        expect_register(ADDR_COMMAND, 32'd0, "COMMAND after NONE replaced the LOAD");
        expect_register(ADDR_BUILD_KEYS, 32'(sets[active].size()), "BUILD_KEYS after the LOAD was replaced");
      end else begin
        started++;
        start = cycle;
        do read_register(ADDR_STATUS, value); while (!value[0] && !value[1] && cycle - start < 5000);
        if (value_queue.size() != 0) fail($sformatf("offset %0d: load packet taken in part, %0d beats left", offset, value_queue.size()));
        if (!value[0]) fail($sformatf("offset %0d: load not usable, STATUS %h", offset, value));
        active = 1 - active;
        expect_register(ADDR_BUILD_KEYS, 32'(sets[active].size()), "BUILD_KEYS after the load");
        source.set_members(sets[active]);
        build.delete();
        foreach (sets[active][k]) build[sets[active][k]] = 1;
      end
      $display("offset %0d: LOAD %s", offset, (value_queue.size() == 0 && started > 0) ? "started" : "replaced");
    end
    if (cancelled == 0 || started == 0) fail($sformatf("the sweep saw %0d replaced and %0d started loads", cancelled, started));

    // Last query on the set in use
    random_lengths(40, 1, 4, 10, lengths);
    add_query(lengths, 70, 20, 1, 0, 0);
    run_queries(4000);
  endtask

  // Loads of 1 to 4 keys at EPOCH_INIT 65535, so that every pipe wraps at
  // the load and the load's clear must serve the wrap. A query of rows
  // {a, x, b} waits at both ports and is written at growing delays after
  // LOADED. A wrap clear deferred behind the load's clear wipes lists that
  // are dealt while it runs, 187 to 248 cycles after the load beat. Half the
  // rows repeat a as b, so that a lost seen-set write shows as a survivor.
  task automatic run_epoch_load();
    int distances[$];
    int in_window;

    for (int extra = 0; extra <= 60; extra += 5) begin
      query_record query;
      int          size;
      int          distance;
      int          errors_before;

      errors_before = errors;
      size = 1 + distances.size() % 4;
      start_load(16'hFFFF, 1, size);

      // Query of 16 rows
      query = new();
      query.tag = queries.size();
      query.base = 32'(random.next());
      for (int r = 0; r < 16; r++) begin
        key_t first;
        key_t second;
        first = source.hit();
        if (size == 1 || random.chance(50)) second = first;
        else do second = source.hit(); while (second == first);
        query.keys.push_back(first);
        query.keys.push_back(source.fresh());
        query.keys.push_back(second);
        query.lengths.push_back(3);
      end
      queue_query(query, 0, 0, 0);

      wait_loaded();
      repeat (extra) @(posedge core_clk);
      write_register(ADDR_COMMAND, OP_QUERY);
      wait_results(3000);
      expect_register(ADDR_BUILD_KEYS, 32'(size), "BUILD_KEYS");

      distance = first_taken[query.tag] - first_taken[LOAD_TAG];
      distances.push_back(distance);
      $display("%0d keys, QUERY %0d cycles after LOADED: query beat %0d cycles after the load beat, %0d errors",
               size, extra, distance, errors - errors_before);
    end

    // The sweep is only of use while it meets that window.
    in_window = 0;
    foreach (distances[d]) begin
      if (distances[d] >= 187 && distances[d] <= 248) in_window++;
    end
    if (in_window < 6) fail($sformatf("only %0d query beats taken 187 to 248 cycles after the load beat", in_window));
  endtask

  // Eight keys that share both hashes under the reset seeds, found by a
  // generator of their own. Two of them fill both candidate slots, so the
  // third and every later one runs MAX_KICKS displacements and fails.
  function automatic void find_crowd(int size, ref key_t crowd[$]);
    aim_random search;
    key_t      bucket[int][$];
    search = new(seed + 707);
    forever begin
      key_t key;
      int   code;
      key = search.next();
      code = {seeded_hash(key, SEED0_RESET), seeded_hash(key, SEED1_RESET)};
      foreach (bucket[code][k]) begin
        if (bucket[code][k] == key) key = '0;
      end
      if (key != '0) bucket[code].push_back(key);
      if (bucket[code].size() == size) begin
        crowd = bucket[code];
        return;
      end
    end
  endfunction

  // A load of one beat of such keys starts, and a core reset of the minimum
  // length follows 120 to 175 cycles after the port took the beat. The beat
  // reaches the tiles once the load's seen-set clear is done, about 135
  // cycles after it was taken, so the reset meets the build engine before
  // the beat, at each of its first keys and through the displacements. A
  // load of a new set is written as soon as the reset ends. A reset leaves
  // the engine idle, so the new set loads, BUILD_KEYS counts its keys alone
  // and a query finds none of the crowd's keys. An engine left running
  // after the reset goes on placing the crowd's keys into the new set's
  // tables, or fails the new load.
  task automatic run_reset_load();
    key_t crowd[$];

    find_crowd(8, crowd);
    for (int delay = 120; delay < 176; delay++) begin
      logic [63:0] items[$];
      beat_t       beats[$];
      query_record query;
      logic [31:0] value;
      int          errors_before;
      int          start;

      errors_before = errors;

      // Load of the crowd, cut by the reset
      items.delete();
      foreach (crowd[k]) items.push_back(crowd[k]);
      aim_format::make_beats(items, 8, 0, random, LOAD_TAG, 0, beats);
      write_register(ADDR_COMMAND, OP_LOAD);
      foreach (beats[b]) value_queue.push_back(beats[b]);
      start = cycle;
      while (value_queue.size() > 0 && cycle - start < 2000) @(posedge core_clk);
      if (value_queue.size() > 0) fail($sformatf("delay %0d: the crowd's load beat was not taken", delay));
      repeat (delay) @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (16) @(posedge core_clk);
      core_rst_n <= 1'b1;
      value_queue.delete();
      survivors_sent = 0;

      // New set, loaded at once
      start_load(16'd0, 1, 60);
      wait_loaded();
      expect_register(ADDR_BUILD_KEYS, 32'(source.members.size()), "BUILD_KEYS after the reset");

      // Rows of the crowd's keys among the new set's
      read_register(ADDR_STATUS, value);
      if (value[0]) begin
        query = new();
        query.tag = queries.size();
        query.base = 32'(random.next());
        for (int r = 0; r < 16; r++) begin
          query.keys.push_back(crowd[r % 8]);
          query.keys.push_back(source.hit());
          query.keys.push_back(crowd[(r + 3) % 8]);
          query.keys.push_back(source.fresh());
          query.lengths.push_back(4);
        end
        queue_query(query, 0, 0, 0);
        write_register(ADDR_COMMAND, OP_QUERY);
        wait_results(3000);
      end
      $display("reset %0d cycles after the crowd's beat: STATUS %h, %0d errors", delay, value, errors - errors_before);
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    stall_random = new(seed + 1000);
    source = new(random);

    repeat (40) @(posedge core_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);

    case (test_name)
      "lanes":   run_lanes();
      "epoch":   run_epoch();
      "ranking": run_ranking();
      "window":  run_window();
      "commands": run_commands();
      "epoch_load": run_epoch_load();
      "reset_load": run_reset_load();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(2000);
    repeat (50) @(posedge core_clk);
    if (result_values != queries.size() || result_offsets != queries.size())
      fail($sformatf("%0d value and %0d offset packets for %0d queries", result_values, result_offsets, queries.size()));
    if (value_queue.size() != 0 || offset_queue.size() != 0)
      fail($sformatf("%0d value and %0d offset beats never taken", value_queue.size(), offset_queue.size()));
    expect_register(ADDR_SURVIVORS, 32'(survivors_sent), "SURVIVORS");
    $display("%s: %0d queries, %0d survivors, %0d cycles", test_name, queries.size(), survivors_sent, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail("watchdog");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
