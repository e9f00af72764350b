// Back-to-back queries in stream mode: idle input cycles at each query end, and exact results.
module aim_query_ends_tb;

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
    int          value_beats;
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
  bit           strict_ends = 0;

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
  localparam int STALL_MARGIN = 200;   // cycles after a result stall before a query end counts as free
  localparam int SHORT_BEATS = 2;      // value beats of a query whose end is an expected miss
  localparam int SHORT_LIMIT = 3;      // idle cycles such an end may lose

  aim_random    random;
  aim_keys      source;
  bit           build[key_t];
  query_record  queries[$];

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
  // Rows of 1 to 4 keys, rows and keys chosen exactly, so the last beat of
  // each packet can be set.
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
      query.value_beats = beats.size();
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
        offset_queue.push_back(beats[b]);
      end
    end
    return query.tag;
  endfunction

  // Rows for about the given number of keys at 2.5 keys a row
  function automatic int add_plain(int keys);
    return add_query((keys * 2 + 4) / 5, keys, random.chance(50), random.chance(50), 0, 0);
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

  // The ports must stay closed to an offered packet that has no command.
  task automatic check_closed(int tag, int length);
    int open_cycles;
    open_cycles = 0;
    gate_open[tag] = 1;
    repeat (length) begin
      @(posedge core_clk);
      if (in_val_tready === 1'b1 || in_off_tready === 1'b1) begin
        if (open_cycles == 0)
          fail($sformatf("input stream open with no command (in_val_tready %b, in_off_tready %b)", in_val_tready, in_off_tready));
        open_cycles++;
      end
    end
    if (open_cycles > 1) fail($sformatf("input streams open in %0d of %0d cycles with no command", open_cycles, length));
    if (value_first.exists(tag) || offset_first.exists(tag)) fail($sformatf("query %0d taken with no command", tag));
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(addr, value);
    if ((value & mask) !== expected) fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  // Starts a command write once a query's first value beat is taken and
  // opens the next query's gate on its acknowledge. The write must land
  // before the running packet ends, else the case proves nothing.
  task automatic write_during(int running, logic [31:0] op, int next);
    while (!value_first.exists(running)) @(posedge core_clk);
    write_register(ADDR_COMMAND, op);
    if (value_last.exists(running)) fail($sformatf("command acknowledged after query %0d ended", running));
    else $display("command %0d acknowledged at cycle %0d, query %0d values run %0d to past %0d",
                  op, cycle, running, value_first[running], cycle);
    gate_open[next] = 1;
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

  // CASES
  task automatic run_formats();
    int count;
    write_register(ADDR_COMMAND, OP_STREAM);
    void'(add_query(10, 32, 0, 0, 0, 0));   // full last value beat
    void'(add_query(12, 33, 0, 0, 0, 0));   // one lane
    void'(add_query(15, 40, 1, 1, 0, 0));   // full beats, then empty tlast beats
    void'(add_query(8, 24, 0, 0, 0, 0));
    void'(add_query(9, 25, 0, 0, 0, 0));
    void'(add_query(20, 56, 1, 0, 0, 0));
    void'(add_query(15, 49, 0, 0, 0, 0));   // sixteen offsets in one full beat
    void'(add_query(6, 17, 0, 0, 0, 0));
    void'(add_query(31, 64, 1, 1, 0, 0));
    void'(add_query(1, 1, 0, 0, 0, 0));
    void'(add_query(2, 8, 1, 0, 0, 0));
    void'(add_query(4, 9, 0, 0, 0, 0));
    for (int q = 0; q < 6; q++) void'(add_plain(random.range(8, 80)));
    count = queries.size();
    wait_results(count, 4000);
    write_register(ADDR_COMMAND, OP_NONE);
  endtask

  task automatic run_stall();
    write_register(ADDR_COMMAND, OP_STREAM);
    for (int q = 0; q < 12; q++) void'(add_plain(random.range(40, 120)));

    // Both result ports held around the end of query 2
    while (!value_first.exists(2)) @(posedge core_clk);
    repeat ((queries[2].keys.size() / 8) - 4) @(posedge core_clk);
    @(negedge core_clk);
    out_val_tready = 1'b0;
    out_off_tready = 1'b0;
    repeat (400) @(negedge core_clk);
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
    $display("result ports held from cycle %0d to %0d", cycle - 400, cycle);

    // Random result readiness
    repeat (300) begin
      @(negedge core_clk);
      out_val_tready = random.chance(50);
      out_off_tready = random.chance(50);
    end
    @(negedge core_clk);
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
    $display("result ports random until cycle %0d", cycle);

    // Free-running again
    repeat (STALL_MARGIN) @(posedge core_clk);
    for (int q = 0; q < 8; q++) void'(add_plain(random.range(40, 120)));
    wait_results(queries.size(), 6000);
    write_register(ADDR_COMMAND, OP_NONE);
  endtask

  task automatic run_offsets();
    write_register(ADDR_COMMAND, OP_STREAM);
    void'(add_query(40, 100, 0, 0, 0, 0));
    void'(add_query(160, 400, 0, 0, 0, 0));  // long values
    void'(add_query(10, 30, 0, 0, 0, 0));    // its whole offset packet offered during query 1
    void'(add_query(12, 30, 0, 0, 4, 0));    // offsets four cycles late
    void'(add_query(60, 200, 0, 0, 0, 0));
    void'(add_query(3, 9, 0, 0, 0, 0));
    void'(add_query(20, 50, 0, 0, 2, 0));
    void'(add_query(15, 40, 1, 1, 0, 0));
    void'(add_query(30, 75, 0, 0, 6, 0));
    void'(add_query(80, 240, 0, 1, 0, 0));
    void'(add_query(1, 4, 0, 0, 0, 0));
    void'(add_query(10, 25, 0, 0, 1, 0));
    wait_results(queries.size(), 4000);
    foreach (queries[q]) begin
      if (q > 0 && queries[q].lag == 0 && offset_last.exists(q) && value_last.exists(q - 1))
        $display("query %0d offsets taken %0d to %0d, query %0d values end %0d%s", q, offset_first[q], offset_last[q],
                 q - 1, value_last[q - 1], (offset_last[q] < value_last[q - 1]) ? " (ahead)" : "");
    end
    write_register(ADDR_COMMAND, OP_NONE);
  endtask

  task automatic run_command();
    write_register(ADDR_COMMAND, OP_STREAM);
    void'(add_query(30, 80, 0, 0, 0, 0));
    void'(add_query(200, 500, 0, 0, 0, 0));
    void'(add_query(200, 500, 1, 0, 0, 1));  // QUERY pending behind query 1
    void'(add_query(20, 48, 1, 1, 0, 1));    // QUERY pending behind query 2
    void'(add_query(25, 60, 0, 0, 0, 1, 1)); // no command: must wait
    void'(add_query(25, 61, 0, 0, 0, 0));
    write_during(1, OP_QUERY, 2);
    write_during(2, OP_QUERY, 3);
    wait_taken(3, 2000);
    check_closed(4, 300);
    expect_register(ADDR_COMMAND, 32'h3, 32'h0, "COMMAND after the last QUERY");
    expect_register(ADDR_STATUS, 32'hC0, 32'h0, "STATUS query and stream bits");
    write_register(ADDR_COMMAND, OP_STREAM);
    wait_results(queries.size(), 4000);
    write_register(ADDR_COMMAND, OP_NONE);
  endtask

  task automatic run_none();
    write_register(ADDR_COMMAND, OP_STREAM);
    for (int q = 0; q < 4; q++) void'(add_plain(random.range(20, 90)));
    void'(add_query(20, 50, 0, 0, 0, 1, 1));
    wait_taken(3, 2000);
    repeat (20) @(posedge core_clk);
    write_register(ADDR_COMMAND, OP_NONE);
    check_closed(4, 300);
    expect_register(ADDR_COMMAND, 32'h3, 32'h0, "COMMAND after NONE");
    expect_register(ADDR_STATUS, 32'hC0, 32'h0, "STATUS query and stream bits after NONE");
    wait_results(4, 2000);
    write_register(ADDR_COMMAND, OP_QUERY);
    wait_results(5, 2000);
  endtask

  // QUERY END REPORT
  // Only one query is armed ahead, so the ports lose a few cycles after a
  // query of one or two value beats (design review finding 39). Those ends
  // are reported as expected misses unless +strict_ends is given, and every
  // other idle cycle fails.
  task automatic idle_finding(int q, int cycles, string message, output int missed);
    string beats;
    missed = 0;
    beats = "value beats";
    if (queries[q - 1].value_beats == 1) beats = "value beat";
    if (!strict_ends && queries[q - 1].value_beats <= SHORT_BEATS && cycles <= SHORT_LIMIT) begin
      $display("EXPECTED MISS query-ends: %s, query %0d has %0d %s", message, q - 1, queries[q - 1].value_beats, beats);
      missed = cycles;
    end else begin
      fail(message);
    end
  endtask

  task automatic report();
    int free_ends;
    int idle_total;
    int miss_ends;
    int miss_value;
    int miss_offset;
    free_ends = 0;
    idle_total = 0;
    miss_ends = 0;
    miss_value = 0;
    miss_offset = 0;
    for (int q = 1; q < queries.size(); q++) begin
      string kind;
      int    value_missed;
      int    offset_missed;
      if (!value_first.exists(q) || !value_idle.exists(q)) continue;
      if (queries[q].held) kind = "held";
      else if (queries[q].lag > 0) kind = "lag";
      else if (stall_before[q] >= value_first[q - 1] - STALL_MARGIN) kind = "stall";
      else if (value_gap[q] > 0) kind = "host";
      else kind = "free";
      $display("query end %0d-%0d: value idle %0d, offset idle %0d, values of %0d end %0d, values of %0d start %0d, offsets of %0d start %0d (%s)",
               q - 1, q, value_idle[q], offset_idle.exists(q) ? offset_idle[q] : -1, q - 1, value_last[q - 1],
               q, value_first[q], q, offset_first.exists(q) ? offset_first[q] : -1, kind);
      if (kind == "free") begin
        free_ends++;
        idle_total += value_idle[q];
      end

      // Late offsets hold back only their own stream
      value_missed = 0;
      offset_missed = 0;
      if ((kind == "free" || kind == "lag") && value_idle[q] != 0)
        idle_finding(q, value_idle[q], $sformatf("%0d idle value cycles between query %0d and %0d", value_idle[q], q - 1, q),
                     value_missed);
      if (kind == "lag" && offset_idle.exists(q) && offset_idle[q] != 0)
        idle_finding(q, offset_idle[q], $sformatf("late offsets of query %0d waited %0d cycles", q, offset_idle[q]), offset_missed);
      if (value_missed + offset_missed > 0) miss_ends++;
      miss_value += value_missed;
      miss_offset += offset_missed;
    end
    $display("%0d free query ends, %0d idle value cycles, %0d waits inside value packets",
             free_ends, idle_total, packet_waits);
    $display("expected misses: %0d ends, %0d idle value cycles, %0d offset wait cycles", miss_ends, miss_value, miss_offset);
    if (value_wrong != 0 || offset_wrong != 0)
      $display("%0d value and %0d offset result mismatches", value_wrong, offset_wrong);
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("seed=%d", seed));
    strict_ends = $test$plusargs("strict_ends");
    random = new(seed);
    source = new(random);

    repeat (40) @(posedge core_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    load();

    case (test_case)
      "formats": run_formats();
      "stall":   run_stall();
      "offsets": run_offsets();
      "command": run_command();
      "none":    run_none();
      default:   fail($sformatf("unknown case %s", test_case));
    endcase

    repeat (100) @(posedge core_clk);
    if (result_values != queries.size() || result_offsets != queries.size())
      fail($sformatf("%0d value and %0d offset packets for %0d queries", result_values, result_offsets, queries.size()));
    if (value_queue.size() != 0 || offset_queue.size() != 0)
      fail($sformatf("%0d value and %0d offset beats never taken", value_queue.size(), offset_queue.size()));
    report();
    if (errors == 0) $display("CASE PASS %s", test_case);
    else $display("CASE FAIL %s (%0d errors)", test_case, errors);
    $finish;
  end

  initial begin
    #40000;
    fail("watchdog");
    report();
    $display("CASE FAIL %s (%0d errors)", test_case, errors);
    $finish;
  end

endmodule
