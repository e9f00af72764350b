// Register writes, loads, resets and short queries around the end of a query in stream mode.
module aim_query_writes_tb;

  import aim_pkg::*;
  import aim_model::key_t;
  import aim_bench_pkg::*;

  // QUERY RECORD
  class query_record;
    int          tag;
    key_t        keys[$];
    int          lengths[$];
    logic [31:0] base;
    bit          value_tail;
    bit          offset_tail;
    int          lag;              // offsets wait this long after the first value beat is offered
    bit          gated;            // offered only once the bench opens its gate
    bit          held;             // kept waiting for a command, so its start is not free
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
  string        test_case = "formats";
  int unsigned  seed = 1;

  always #0.5 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;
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
  localparam logic [7:0] ADDR_BUILD_KEYS = 8'h24;
  localparam logic [31:0] OP_NONE   = 32'd0;
  localparam logic [31:0] OP_LOAD   = 32'd1;
  localparam logic [31:0] OP_QUERY  = 32'd2;
  localparam logic [31:0] OP_STREAM = 32'd3;
  localparam int LOAD_TAG = -10;

  aim_random    random;
  aim_keys      source;
  bit           build[key_t];
  query_record  queries[$];

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR: cycle %0d: %s", cycle, message);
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

  // HOST DRIVERS
  // Each stream offers the head of its own queue at the falling edge and
  // keeps it until it is taken. A held query waits for gate_open, and a
  // query with a lag offers its offsets only that many cycles after its
  // first value beat was offered.
  beat_t value_queue[$];
  beat_t offset_queue[$];
  bit    gate_open[int];
  int    value_offered[int];

  function automatic bit may_offer(beat_t beat, bit offsets);
    if (beat.gated && !gate_open.exists(beat.tag)) return 0;
    if (!offsets || !beat.first || beat.tag < 0) return 1;
    if (queries[beat.tag].lag == 0) return 1;
    if (!value_offered.exists(beat.tag)) return 0;
    return cycle >= value_offered[beat.tag] + queries[beat.tag].lag;
  endfunction

  always @(negedge core_clk) begin
    if (value_queue.size() > 0 && may_offer(value_queue[0], 0)) begin
      in_val_tdata = value_queue[0].data;
      in_val_tkeep = value_queue[0].keep;
      in_val_tlast = value_queue[0].last;
      in_val_tvalid = 1'b1;
      if (value_queue[0].first && !value_offered.exists(value_queue[0].tag)) value_offered[value_queue[0].tag] = cycle;
    end else begin
      in_val_tvalid = 1'b0;
    end
    if (offset_queue.size() > 0 && may_offer(offset_queue[0], 1)) begin
      in_off_tdata = offset_queue[0].data;
      in_off_tkeep = offset_queue[0].keep;
      in_off_tlast = offset_queue[0].last;
      in_off_tvalid = 1'b1;
    end else begin
      in_off_tvalid = 1'b0;
    end
  end

  // INPUT TRACKING
  // A query end runs from the cycle after the last beat of query k to the
  // cycle that takes the first beat of query k+1 on the same stream.
  int value_first[int];
  int value_last[int];
  int offset_first[int];
  int offset_last[int];
  int value_idle[int];        // offered and not taken during the end before this query
  int value_gap[int];         // not offered during that end
  int offset_idle[int];
  bit value_open = 0;
  int value_next = 0;
  bit offset_open = 0;
  int last_stall = -1000000;
  int stall_before[int];      // last result stall seen when the query's first value beat was taken
  int packet_waits = 0;       // value beats offered and not taken inside a packet

  always @(posedge core_clk) begin
    if (!out_val_tready || !out_off_tready) last_stall = cycle;

    if (in_val_tvalid && in_val_tready) begin
      beat_t beat;
      beat = value_queue.pop_front();
      if (beat.first) begin
        value_first[beat.tag] = cycle;
        stall_before[beat.tag] = last_stall;
        value_open = 0;
      end
      if (beat.last && beat.tag >= 0) begin
        value_last[beat.tag] = cycle;
        value_open = 1;
        value_next = beat.tag + 1;
        value_idle[value_next] = 0;
        value_gap[value_next] = 0;
      end
    end else if (value_open) begin
      if (in_val_tvalid) value_idle[value_next]++;
      else value_gap[value_next]++;
    end else if (in_val_tvalid && !value_queue[0].first && value_queue[0].tag >= 0) begin
      packet_waits++;
    end

    if (in_off_tvalid && in_off_tready) begin
      beat_t beat;
      beat = offset_queue.pop_front();
      if (beat.first) begin
        offset_first[beat.tag] = cycle;
        offset_open = 0;
      end
      if (beat.last) begin
        offset_last[beat.tag] = cycle;
        offset_open = 1;
        offset_idle[beat.tag + 1] = 0;
      end
    end else if (offset_open && in_off_tvalid) begin
      offset_idle[offset_queue[0].tag]++;
    end
  end

  // RESULT MONITORS
  int result_values = 0;      // value packets received
  int result_offsets = 0;
  int value_beat = 0;
  int offset_beat = 0;
  int value_wrong = 0;
  int offset_wrong = 0;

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
          value_wrong++;
          fail($sformatf("query %0d: value beat %0d beyond the %0d expected", query.tag, value_beat, count / 8 + 1));
        end else begin
          if (lanes != expect_lanes) begin
            value_wrong++;
            fail($sformatf("query %0d: value beat %0d keep %h, expected %0d lanes", query.tag, value_beat, out_val_tkeep, expect_lanes));
          end
          if (out_val_tlast !== expect_last) begin
            value_wrong++;
            fail($sformatf("query %0d: value beat %0d of %0d has tlast %b", query.tag, value_beat, count / 8 + 1, out_val_tlast));
          end
          for (int l = 0; l < expect_lanes && l < lanes; l++) begin
            if (out_val_tdata[64*l +: 64] !== query.survivors[8*value_beat + l]) begin
              value_wrong++;
              fail($sformatf("query %0d: survivor %0d is %h, expected %h", query.tag, 8*value_beat + l,
                             out_val_tdata[64*l +: 64], query.survivors[8*value_beat + l]));
            end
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
          offset_wrong++;
          fail($sformatf("query %0d: offset beat %0d beyond the %0d expected", query.tag, offset_beat, count / 16 + 1));
        end else begin
          if (lanes != expect_lanes) begin
            offset_wrong++;
            fail($sformatf("query %0d: offset beat %0d keep %h, expected %0d lanes", query.tag, offset_beat, out_off_tkeep, expect_lanes));
          end
          if (out_off_tlast !== expect_last) begin
            offset_wrong++;
            fail($sformatf("query %0d: offset beat %0d of %0d has tlast %b", query.tag, offset_beat, count / 16 + 1, out_off_tlast));
          end
          for (int l = 0; l < expect_lanes && l < lanes; l++) begin
            if (out_off_tdata[32*l +: 32] !== query.offsets[16*offset_beat + l]) begin
              offset_wrong++;
              fail($sformatf("query %0d: result offset %0d is %0d, expected %0d", query.tag, 16*offset_beat + l,
                             out_off_tdata[32*l +: 32], query.offsets[16*offset_beat + l]));
            end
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

  // QUERY BUILDER
  // Invalid offset lanes carry offsets within the query's values when
  // near_lanes is set, since the port must ignore them.
  bit near_lanes = 0;

  // Rows of any length, given one by one
  int forced_lengths[$];

  function automatic int add_rows(int lengths[$], bit value_tail, bit offset_tail);
    int keys;
    int tag;
    keys = 0;
    foreach (lengths[r]) keys += lengths[r];
    forced_lengths = lengths;
    tag = add_query(lengths.size(), keys, value_tail, offset_tail, 0, 0);
    forced_lengths.delete();
    return tag;
  endfunction

  // Rows of 1 to 4 keys unless add_rows gives them, with rows and keys
  // chosen exactly, so the last beat of each packet can be set.
  function automatic int add_query(int rows, int keys, bit value_tail, bit offset_tail, int lag, bit gated, bit held = 0);
    query_record query;
    logic [63:0] items[$];
    int          extra;
    int          position;
    bit          seen[key_t];

    query = new();
    query.tag = queries.size();
    query.value_tail = value_tail;
    query.offset_tail = offset_tail;
    query.lag = lag;
    query.gated = gated;
    query.held = held;
    query.base = 32'(random.below(1 << 30));
    for (int r = 0; r < rows; r++) query.lengths.push_back(1);
    extra = keys - rows;
    if (forced_lengths.size() > 0) begin
      query.lengths = forced_lengths;
      extra = 0;
    end
    while (extra > 0) begin
      int r;
      r = random.below(rows);
      if (query.lengths[r] < DISPATCH_DEPTH) begin
        query.lengths[r]++;
        extra--;
      end
    end

    foreach (query.lengths[r]) begin
      key_t row[$];
      source.row(query.lengths[r], 60, 25, row);
      foreach (row[e]) query.keys.push_back(row[e]);
    end

    // Expected result
    query.offsets.push_back(32'd0);
    position = 0;
    foreach (query.lengths[r]) begin
      seen.delete();
      for (int e = 0; e < query.lengths[r]; e++) begin
        key_t key;
        key = query.keys[position + e];
        if (build.exists(key) && !seen.exists(key)) begin
          seen[key] = 1;
          query.survivors.push_back(key);
        end
      end
      position += query.lengths[r];
      query.offsets.push_back(32'(query.survivors.size()));
    end
    queries.push_back(query);

    // Input beats
    begin
      beat_t       beats[$];
      logic [31:0] offset;
      items.delete();
      foreach (query.keys[k]) items.push_back(query.keys[k]);
      aim_format::make_beats(items, 8, value_tail, random, query.tag, 0, beats);
      foreach (beats[b]) begin
        beats[b].gated = gated;
        value_queue.push_back(beats[b]);
      end
      items.delete();
      offset = query.base;
      items.push_back({32'h0, offset});
      foreach (query.lengths[r]) begin
        offset += 32'(query.lengths[r]);
        items.push_back({32'h0, offset});
      end
      beats.delete();
      aim_format::make_beats(items, 16, offset_tail, random, query.tag, 0, beats);
      foreach (beats[b]) begin
        beats[b].gated = gated;
        if (near_lanes) begin
          for (int l = 0; l < 16; l++) begin
            if (beats[b].keep[4*l] == 1'b0) beats[b].data[32*l +: 32] = query.base + 32'(random.below(query.keys.size() + 1));
          end
        end
        offset_queue.push_back(beats[b]);
      end
    end
    return query.tag;
  endfunction

  // PHASE STEPS
  task automatic wait_results(int count, int limit);
    int start;
    start = cycle;
    while ((result_values < count || result_offsets < count) && cycle - start < limit) @(posedge core_clk);
    if (result_values < count || result_offsets < count)
      fail($sformatf("results of %0d queries expected, %0d value and %0d offset packets in %0d cycles",
                     count, result_values, result_offsets, limit));
  endtask

  task automatic wait_taken(int tag, int limit);
    int start;
    start = cycle;
    while (!(value_last.exists(tag) && offset_last.exists(tag)) && cycle - start < limit) @(posedge core_clk);
    if (!(value_last.exists(tag) && offset_last.exists(tag)))
      fail($sformatf("query %0d not taken in %0d cycles", tag, limit));
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(addr, value);
    if ((value & mask) !== expected) fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  // LOAD
  task automatic load();
    key_t        keys[$];
    logic [63:0] items[$];
    beat_t       beats[$];
    logic [31:0] value;
    int          start;

    source.distinct(150, keys);
    source.set_members(keys);
    foreach (keys[k]) build[keys[k]] = 1;
    foreach (keys[k]) items.push_back(keys[k]);
    aim_format::make_beats(items, 8, 0, random, LOAD_TAG, 0, beats);
    write_register(ADDR_COMMAND, OP_LOAD);
    foreach (beats[b]) value_queue.push_back(beats[b]);
    start = cycle;
    do read_register(ADDR_STATUS, value); while (!value[0] && !value[1] && cycle - start < 5000);
    if (!value[0]) fail($sformatf("load of 150 keys not usable, STATUS %h", value));
    read_register(ADDR_BUILD_KEYS, value);
    if (value != 150) fail($sformatf("BUILD_KEYS reads %0d, expected 150", value));
  endtask

  // WRITES AND RESETS
  int write_cycle = -1;       // last cycle in which COMMAND was written in the core domain
  int load_first = -1;        // cycle of the first load beat after the bench marks it
  bit idle_at_load = 0;
  bit watch_load = 0;

  always @(posedge core_clk) begin
    if (dut.command_write === 1'b1) write_cycle = cycle;
    if (watch_load && load_first < 0 && in_val_tvalid && in_val_tready && value_queue.size() > 0
        && value_queue[0].tag == LOAD_TAG) begin
      load_first = cycle;
      idle_at_load = dut.dealer_idle;
    end
  end

  // The request is raised at a core_clk edge, not at a reg_clk edge, so a
  // sweep of its start moves the write by one core cycle at a time.
  task automatic write_unaligned(input logic [7:0] addr, input logic [31:0] wdata);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = wdata;
    do @(posedge reg_clk); while (!reg_ack);
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic clear_records();
    value_queue.delete();
    offset_queue.delete();
    queries.delete();
    build.delete();
    gate_open.delete();
    value_offered.delete();
    value_first.delete();
    value_last.delete();
    offset_first.delete();
    offset_last.delete();
    value_idle.delete();
    value_gap.delete();
    offset_idle.delete();
    stall_before.delete();
    value_open = 0;
    offset_open = 0;
    result_values = 0;
    result_offsets = 0;
    value_beat = 0;
    offset_beat = 0;
    write_cycle = -1;
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
  endtask

  // Core and register resets held for the given cycles, then a load of a new set
  task automatic restart(int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clear_records();
    repeat (low_cycles) @(posedge core_clk);
    @(negedge core_clk);
    clear_records();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int c = 0; c < 6; c++) begin
      @(posedge core_clk);
      if (in_val_tready !== 1'b0 || in_off_tready !== 1'b0) fail($sformatf("input ready %b %b in cycle %0d after the reset", in_val_tready, in_off_tready, c));
    end
    repeat (4) @(posedge core_clk);
    load();
  endtask

  function automatic int first_cycle(int tag);
    int first;
    first = -1;
    if (value_first.exists(tag)) first = value_first[tag];
    if (offset_first.exists(tag) && (first < 0 || offset_first[tag] < first)) first = offset_first[tag];
    return first;
  endfunction

  // SWEEP OF ONE WRITE
  // Queries started at a port before or in the cycle of the write run, and
  // the write governs the next one, so NONE leaves exactly the started
  // queries and QUERY one more.
  task automatic sweep_one(logic [31:0] op, int delay, int lag);
    int tags[4];
    int started;
    int taken;
    int expected;
    string line;

    restart(20);
    write_register(ADDR_COMMAND, OP_STREAM);
    tags[0] = add_query(12, 40, 0, 0, 0, 1);
    tags[1] = add_query(10, 30, 0, 0, lag, 1);
    tags[2] = add_query(10, 30, 1, 0, 0, 1);
    tags[3] = add_query(8, 20, 0, 1, 0, 1);
    @(negedge core_clk);
    fork
      begin
        repeat (24) @(negedge core_clk);
        write_unaligned(ADDR_COMMAND, op);
      end
      begin
        repeat (delay) @(negedge core_clk);
        foreach (tags[t]) gate_open[tags[t]] = 1;
      end
    join
    repeat (900) @(posedge core_clk);

    started = 0;
    taken = 0;
    line = "";
    foreach (tags[t]) begin
      int first;
      first = first_cycle(tags[t]);
      line = {line, $sformatf(" %0d", first - write_cycle)};
      if (first >= 0 && first <= write_cycle) started++;
      if (first >= 0) begin
        if (taken != t) fail($sformatf("query %0d taken after query %0d was not", t, taken));
        taken++;
        if (!value_last.exists(tags[t]) || !offset_last.exists(tags[t])) fail($sformatf("query %0d taken in part", t));
      end
    end
    expected = (op == OP_NONE || started == 4) ? started : started + 1;
    $display("op %0d delay %0d lag %0d: first beats from the write%s, query 0 values end %0d, %0d started, %0d taken, %0d expected, %0d results",
             op, delay, lag, line, value_last.exists(tags[0]) ? value_last[tags[0]] - write_cycle : 0, started, taken, expected, result_values);
    if (taken != expected) fail($sformatf("op %0d delay %0d lag %0d: %0d queries taken, %0d expected", op, delay, lag, taken, expected));
    if (result_values != taken || result_offsets != taken)
      fail($sformatf("%0d value and %0d offset result packets for %0d queries", result_values, result_offsets, taken));
    // A QUERY written after the last query started stays pending, and
    // stream mode has ended at that query's end.
    expect_register(ADDR_STATUS, 32'hD0, (op == OP_QUERY && started == 4) ? 32'h10 : 32'h0,
                    $sformatf("op %0d delay %0d lag %0d: STATUS pending, query and stream bits", op, delay, lag));
  endtask

  // A LOAD written around a query end. The host takes back every query that
  // has not started by the cycle of the write, so the load packet follows the
  // queries that run.
  bit was_started[int];
  int load_tags[4];

  task automatic withdraw();
    beat_t kept[$];
    int    seen;
    seen = write_cycle;
    while (write_cycle == seen) @(posedge core_clk);
    #0.2;
    was_started.delete();
    foreach (load_tags[t]) was_started[load_tags[t]] = first_cycle(load_tags[t]) >= 0 && first_cycle(load_tags[t]) <= write_cycle;
    kept.delete();
    foreach (value_queue[b]) if (was_started[value_queue[b].tag]) kept.push_back(value_queue[b]);
    value_queue = kept;
    kept.delete();
    foreach (offset_queue[b]) if (was_started[offset_queue[b].tag]) kept.push_back(offset_queue[b]);
    offset_queue = kept;
  endtask

  task automatic sweep_load(int delay, int lag);
    int          started;
    int          taken;
    key_t        keys[$];
    logic [63:0] items[$];
    beat_t       beats[$];
    logic [31:0] value;
    int          start;

    restart(20);
    write_register(ADDR_COMMAND, OP_STREAM);
    load_tags[0] = add_query(12, 40, 0, 0, 0, 1);
    load_tags[1] = add_query(10, 30, 0, 0, lag, 1);
    load_tags[2] = add_query(10, 30, 1, 0, 0, 1);
    load_tags[3] = add_query(8, 20, 0, 1, 0, 1);
    @(negedge core_clk);
    fork
      withdraw();
      begin
        repeat (24) @(negedge core_clk);
        write_unaligned(ADDR_COMMAND, OP_LOAD);
      end
      begin
        repeat (delay) @(negedge core_clk);
        foreach (load_tags[t]) gate_open[load_tags[t]] = 1;
      end
    join

    started = 0;
    foreach (load_tags[t]) if (was_started[load_tags[t]]) started++;

    source.distinct(150, keys);
    source.set_members(keys);
    items.delete();
    foreach (keys[k]) items.push_back(keys[k]);
    aim_format::make_beats(items, 8, 0, random, LOAD_TAG, 0, beats);
    load_first = -1;
    watch_load = 1;
    foreach (beats[b]) value_queue.push_back(beats[b]);
    start = cycle;
    while (load_first < 0 && cycle - start < 3000) @(posedge core_clk);
    do read_register(ADDR_STATUS, value); while (!value[0] && !value[1] && cycle - start < 6000);

    taken = 0;
    foreach (load_tags[t]) if (first_cycle(load_tags[t]) >= 0) taken++;
    $display("load delay %0d lag %0d: %0d started before the write, %0d taken, %0d results, load first beat %0d after the write, dealer idle %b, STATUS %h",
             delay, lag, started, taken, result_values, load_first - write_cycle, idle_at_load, value);
    if (taken != started) fail($sformatf("load delay %0d lag %0d: %0d queries taken, %0d started before the LOAD", delay, lag, taken, started));
    if (load_first < 0 || !idle_at_load) fail($sformatf("load delay %0d lag %0d: load beat not taken on an idle dealer", delay, lag));
    if (!value[0]) fail($sformatf("load delay %0d lag %0d: STATUS %h after the load", delay, lag, value));
    if (result_values != started || result_offsets != started)
      fail($sformatf("load delay %0d lag %0d: %0d and %0d result packets for %0d queries", delay, lag, result_values, result_offsets, started));

    // a query on the new set
    while (queries.size() > started) void'(queries.pop_back());
    build.delete();
    foreach (keys[k]) build[keys[k]] = 1;
    write_register(ADDR_COMMAND, OP_QUERY);
    void'(add_query(10, 30, 0, 0, 0, 0));
    wait_results(started + 1, 2000);
    watch_load = 0;
  endtask

  task automatic run_writes();
    int lags[2] = '{0, 3};
    foreach (lags[l]) begin
      for (int delay = 0; delay <= 56; delay++) begin
        sweep_one(OP_NONE, delay, lags[l]);
        sweep_one(OP_QUERY, delay, lags[l]);
        sweep_load(delay, lags[l]);
      end
    end
  endtask

  // RESET AROUND A QUERY END
  task automatic reset_one(int delay);
    int a;
    restart(20);
    write_register(ADDR_COMMAND, OP_STREAM);
    a = add_query(12, 40, 0, 0, 0, 0);
    void'(add_query(10, 30, 0, 0, 0, 0));
    void'(add_query(10, 30, 1, 0, 0, 0));
    while (!value_first.exists(a)) @(posedge core_clk);
    repeat (delay) @(posedge core_clk);
    $display("reset %0d cycles after the first value beat, query 0 values end %0d", delay,
             value_last.exists(a) ? value_last[a] - value_first[a] : -1);
    fork
      restart(16);
      begin
        repeat (4) @(posedge core_clk);
        repeat (12) begin
          @(posedge core_clk);
          if (out_val_tvalid !== 1'b0 || out_off_tvalid !== 1'b0) fail("result valid during the core reset");
          if (in_val_tready !== 1'b0 || in_off_tready !== 1'b0) fail("input ready during the core reset");
        end
      end
    join
    write_register(ADDR_COMMAND, OP_STREAM);
    void'(add_query(12, 40, 0, 0, 0, 0));
    void'(add_query(10, 30, 0, 0, 0, 0));
    void'(add_query(0, 0, 0, 0, 0, 0));
    void'(add_query(10, 30, 1, 0, 0, 0));
    wait_results(4, 2000);
    write_register(ADDR_COMMAND, OP_NONE);
    repeat (100) @(posedge core_clk);
    if (result_values != 4 || result_offsets != 4) fail($sformatf("%0d and %0d result packets after the reset", result_values, result_offsets));
  endtask

  task automatic run_resets();
    for (int delay = 0; delay <= 14; delay++) reset_one(delay);
  endtask

  // LOAD BEHIND A QUERY
  // The next query is armed in stream mode with both ports open, and the
  // result ports hold the query's survivors in the compactor. The load must
  // wait for them, and its beats must never be taken as a query's.
  task automatic run_load();
    key_t        keys[$];
    logic [63:0] items[$];
    beat_t       beats[$];
    logic [31:0] value;
    int          a;
    int          start;

    write_register(ADDR_COMMAND, OP_STREAM);
    @(negedge core_clk);
    out_val_tready = 1'b0;
    out_off_tready = 1'b0;
    a = add_query(40, 100, 0, 0, 0, 0);
    wait_taken(a, 500);
    repeat (10) @(posedge core_clk);
    if (in_val_tready !== 1'b1 || in_off_tready !== 1'b1) fail("ports not open for the armed query");
    write_register(ADDR_COMMAND, OP_LOAD);

    source.distinct(150, keys);
    source.set_members(keys);
    build.delete();
    foreach (keys[k]) build[keys[k]] = 1;
    foreach (keys[k]) items.push_back(keys[k]);
    aim_format::make_beats(items, 8, 0, random, LOAD_TAG, 0, beats);
    watch_load = 1;
    foreach (beats[b]) value_queue.push_back(beats[b]);
    repeat (400) begin
      @(posedge core_clk);
      if (in_off_tready !== 1'b0) fail("offset port open behind a LOAD");
    end
    if (load_first >= 0) fail($sformatf("load beat taken at cycle %0d while the results were held", load_first));
    if (result_values != 0) fail("results sent while held");
    @(negedge core_clk);
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
    start = cycle;
    while (load_first < 0 && cycle - start < 2000) @(posedge core_clk);

    // A QUERY written during the load is refused
    write_register(ADDR_COMMAND, OP_QUERY);
    expect_register(ADDR_STATUS, 32'h19, 32'h08, "STATUS after a QUERY written during the load");
    expect_register(ADDR_COMMAND, 32'h3, 32'h0, "COMMAND after a QUERY written during the load");
    do read_register(ADDR_STATUS, value); while (!value[0] && !value[1] && cycle - start < 5000);
    $display("load first beat at cycle %0d with the dealer idle %b, results released at %0d, STATUS %h",
             load_first, idle_at_load, start, value);
    if (!idle_at_load) fail("load beat taken before the queries left the pipes and the compactor");
    if (!value[0]) fail($sformatf("load behind a query not usable, STATUS %h", value));
    if (result_values != 1) fail($sformatf("%0d result packets for the query before the load", result_values));
    write_register(ADDR_COMMAND, OP_QUERY);
    void'(add_query(20, 60, 0, 0, 0, 0));
    wait_results(2, 2000);
  endtask

  // SHORT AND EMPTY QUERIES
  task automatic run_short();
    int first;
    int last;
    write_register(ADDR_COMMAND, OP_STREAM);
    void'(add_query(10, 30, 0, 0, 0, 0));
    void'(add_query(0, 0, 0, 0, 0, 0));
    void'(add_query(10, 30, 0, 0, 0, 0));
    void'(add_query(0, 0, 0, 0, 0, 0));
    void'(add_query(0, 0, 0, 0, 0, 0));
    void'(add_query(20, 50, 1, 1, 0, 0));
    first = queries.size();
    for (int q = 0; q < 16; q++) void'(add_query(3, 8, 0, 0, 0, 0));
    last = queries.size() - 1;
    void'(add_query(0, 0, 0, 0, 0, 0));
    void'(add_query(12, 40, 0, 0, 0, 0));
    wait_results(queries.size(), 4000);
    write_register(ADDR_COMMAND, OP_NONE);
    $display("16 queries of one full value beat: %0d keys in %0d cycles", 16 * 8, value_last[last] - value_first[first] + 1);
  endtask

  // FULL QUEUES, BEAT EDGES AND HELD RESULTS AT QUERY ENDS
  // Query 0 ends with lists far longer than the queue, query 1 has a list
  // across its first beat edge, and query 2's 300 rows, mostly empty, meet
  // held result ports, so row credits run out at its end.
  task automatic run_full();
    int lengths[$];
    write_register(ADDR_COMMAND, OP_STREAM);
    void'(add_rows('{3, 3, 4, 25, 30}, 0, 0));
    void'(add_rows('{3, 3, 4}, 0, 0));
    lengths.delete();
    for (int r = 0; r < 300; r++) lengths.push_back((r % 5 == 0) ? 1 : 0);
    void'(add_rows(lengths, 0, 0));
    void'(add_rows('{5, 7, 2}, 1, 0));
    void'(add_query(0, 0, 0, 0, 0, 0));
    void'(add_rows('{40}, 0, 1));
    void'(add_rows('{2, 4, 2}, 0, 0));
    while (!value_first.exists(1)) @(posedge core_clk);
    @(negedge core_clk);
    out_val_tready = 1'b0;
    out_off_tready = 1'b0;
    repeat (600) @(negedge core_clk);
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
    wait_results(queries.size(), 4000);
    write_register(ADDR_COMMAND, OP_NONE);
    foreach (queries[q])
      $display("query %0d: %0d rows, %0d keys, values %0d to %0d, offsets %0d to %0d", q, queries[q].lengths.size(), queries[q].keys.size(),
               value_first[q], value_last[q], offset_first[q], offset_last[q]);
  endtask

  // OFFSETS FAR BEHIND OR AHEAD OF VALUES
  // Offsets 150 and 40 cycles behind their values, and single lists of 200
  // keys whose one offset beat ends long before their values do.
  task automatic run_late();
    write_register(ADDR_COMMAND, OP_STREAM);
    void'(add_query(10, 30, 0, 0, 150, 0));
    void'(add_rows('{200}, 0, 0));
    void'(add_query(12, 30, 1, 1, 40, 0));
    void'(add_rows('{200}, 1, 0));
    void'(add_rows('{3, 4, 1}, 0, 0));
    wait_results(queries.size(), 4000);
    write_register(ADDR_COMMAND, OP_NONE);
    foreach (queries[q])
      $display("query %0d: values %0d to %0d, offsets %0d to %0d", q, value_first[q], value_last[q], offset_first[q], offset_last[q]);
  endtask

  // INVALID OFFSET LANES NEAR THE VALUES
  // Short offset beats, with their invalid lanes inside the value range, at
  // both ends of a query and back to back.
  task automatic run_lanes();
    near_lanes = 1;
    write_register(ADDR_COMMAND, OP_STREAM);
    for (int q = 0; q < 12; q++) begin
      int rows;
      rows = random.range(1, 40);
      void'(add_query(rows, random.range(rows, 3 * rows), random.chance(50), random.chance(50), 0, 0));
    end
    void'(add_query(0, 0, 0, 0, 0, 0));
    void'(add_query(17, 40, 0, 0, 0, 0));
    wait_results(queries.size(), 4000);
    write_register(ADDR_COMMAND, OP_NONE);
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    source = new(random);

    repeat (40) @(posedge core_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    load();

    case (test_case)
      "writes": run_writes();
      "resets": run_resets();
      "load":   run_load();
      "short":  run_short();
      "full":   run_full();
      "late":   run_late();
      "lanes":  run_lanes();
      default:  fail($sformatf("unknown case %s", test_case));
    endcase

    repeat (100) @(posedge core_clk);
    if (value_queue.size() != 0 && test_case != "writes")
      fail($sformatf("%0d value and %0d offset beats never taken", value_queue.size(), offset_queue.size()));
    if (errors == 0) $display("CASE PASS %s", test_case);
    else $display("CASE FAIL %s (%0d errors)", test_case, errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $display("CASE FAIL %s (%0d errors)", test_case, errors);
    $finish;
  end

endmodule
