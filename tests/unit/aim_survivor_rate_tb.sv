// Sustained rate at in_val on stream-mode queries in which every key survives.
module aim_survivor_rate_tb;

  import aim_pkg::*;

  typedef logic [63:0] key_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    int           keys;
  } beat_t;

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
  logic [511:0] out_off_tdata;
  logic [63:0]  out_off_tkeep;
  logic         out_off_tlast;
  logic         out_off_tvalid;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;
  int           cycle = 0;
  int           errors = 0;

  // CLOCKS
  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  aim_slice dut (
    .core_clk, .core_rst_n, .reg_clk, .reg_rst_n,
    .in_val_tdata, .in_val_tkeep, .in_val_tlast, .in_val_tvalid, .in_val_tready,
    .in_off_tdata, .in_off_tkeep, .in_off_tlast, .in_off_tvalid, .in_off_tready,
    .out_val_tdata, .out_val_tkeep, .out_val_tlast, .out_val_tvalid, .out_val_tready (1'b1),
    .out_off_tdata, .out_off_tkeep, .out_off_tlast, .out_off_tvalid, .out_off_tready (1'b1),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en (1'b0), .scan_in (24'd0), .scan_out
  );

  localparam logic [7:0]  ADDR_COMMAND    = 8'h04;
  localparam logic [7:0]  ADDR_STATUS     = 8'h08;
  localparam logic [7:0]  ADDR_BUILD_KEYS = 8'h24;
  localparam logic [31:0] OP_LOAD         = 32'd1;
  localparam logic [31:0] OP_STREAM       = 32'd3;
  localparam int          SET_KEYS        = 200;
  localparam int          ROWS            = 800;
  localparam int          QUERIES         = 5;
  localparam int          EDGE_CYCLES     = 300;   // left out at each end of the window
  localparam real         RATE_MIN        = 7.92;

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic logic [63:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random_next();
    return int'(value[62:32] % 31'(limit));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR: cycle %0d: %s", cycle, message);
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
  // Both streams offer a beat in every cycle while their queues hold one.
  beat_t value_queue[$];
  beat_t offset_queue[$];
  int    taken_cycles[$];
  int    taken_keys[$];

  always @(negedge core_clk) begin
    if (value_queue.size() > 0) begin
      in_val_tdata = value_queue[0].data;
      in_val_tkeep = value_queue[0].keep;
      in_val_tlast = value_queue[0].last;
      in_val_tvalid = 1'b1;
    end else begin
      in_val_tvalid = 1'b0;
    end
    if (offset_queue.size() > 0) begin
      in_off_tdata = offset_queue[0].data;
      in_off_tkeep = offset_queue[0].keep;
      in_off_tlast = offset_queue[0].last;
      in_off_tvalid = 1'b1;
    end else begin
      in_off_tvalid = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && in_val_tvalid && in_val_tready) begin
      taken_cycles.push_back(cycle);
      taken_keys.push_back(value_queue[0].keys);
      void'(value_queue.pop_front());
    end
    if (core_rst_n && in_off_tvalid && in_off_tready) void'(offset_queue.pop_front());
  end

  // Splits items into beats of whole lanes, tlast on a full last beat.
  function automatic void make_beats(key_t items[$], int lanes_per_beat, ref beat_t beats[$]);
    int lane_bits;
    int index;
    lane_bits = 512 / lanes_per_beat;
    index = 0;
    do begin
      beat_t beat;
      int    lanes;
      lanes = (items.size() - index >= lanes_per_beat) ? lanes_per_beat : items.size() - index;
      for (int w = 0; w < 8; w++) beat.data[64*w +: 64] = random_next();
      beat.keep = '0;
      for (int l = 0; l < lanes; l++) begin
        if (lane_bits == 64) beat.data[64*l +: 64] = items[index + l];
        else beat.data[32*l +: 32] = items[index + l][31:0];
        beat.keep[(lane_bits/8)*l +: 8] = (lane_bits == 64) ? 8'hFF : 8'h0F;
      end
      index += lanes;
      beat.last = (index == items.size());
      beat.keys = (lane_bits == 64) ? lanes : 0;
      beats.push_back(beat);
    end while (index < items.size());
  endfunction

  // EXPECTED RESULTS
  // Every key of a row is in the set and appears once in it, so a result
  // packet repeats the query's keys and its offsets count the row lengths.
  key_t        expected_keys[$][$];
  logic [31:0] expected_offsets[$][$];

  // RESULT MONITOR
  int value_packets = 0;
  int offset_packets = 0;
  int value_index = 0;
  int offset_index = 0;
  int keys_checked = 0;
  int offsets_checked = 0;

  function automatic int keep_lanes(logic [63:0] keep, int lanes_per_beat);
    int          lane_bytes;
    int          lanes;
    logic [63:0] expected;
    lane_bytes = 64 / lanes_per_beat;
    lanes = 0;
    for (int l = 0; l < lanes_per_beat; l++) begin
      if (keep[lane_bytes*l] === 1'b1) lanes = l + 1;
    end
    expected = '0;
    for (int b = 0; b < lanes * lane_bytes; b++) expected[b] = 1'b1;
    return (keep === expected) ? lanes : -1;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && out_val_tvalid === 1'b1) begin
      int lanes;
      int count;
      lanes = keep_lanes(out_val_tkeep, 8);
      if (value_packets >= expected_keys.size()) begin
        fail($sformatf("value beat beyond the %0d queries sent", expected_keys.size()));
      end else begin
        count = expected_keys[value_packets].size();
        if (lanes < 0) fail($sformatf("query %0d: out_val tkeep %h is not a lane prefix", value_packets, out_val_tkeep));
        if ((value_index + 8 > count) !== out_val_tlast || (out_val_tlast && lanes != count - value_index) || (!out_val_tlast && lanes != 8))
          fail($sformatf("query %0d: value beat at key %0d has %0d lanes and tlast %b, packet of %0d keys",
                         value_packets, value_index, lanes, out_val_tlast, count));
        for (int l = 0; l < lanes; l++) begin
          if (value_index + l < count && out_val_tdata[64*l +: 64] !== expected_keys[value_packets][value_index + l])
            fail($sformatf("query %0d: survivor %0d is %h, expected %h", value_packets, value_index + l,
                           out_val_tdata[64*l +: 64], expected_keys[value_packets][value_index + l]));
        end
        keys_checked += lanes;
      end
      value_index += 8;
      if (out_val_tlast) begin
        value_packets++;
        value_index = 0;
      end
    end

    if (core_rst_n && out_off_tvalid === 1'b1) begin
      int lanes;
      int count;
      lanes = keep_lanes(out_off_tkeep, 16);
      if (offset_packets >= expected_offsets.size()) begin
        fail($sformatf("offset beat beyond the %0d queries sent", expected_offsets.size()));
      end else begin
        count = expected_offsets[offset_packets].size();
        if (lanes < 0) fail($sformatf("query %0d: out_off tkeep %h is not a lane prefix", offset_packets, out_off_tkeep));
        if ((offset_index + 16 > count) !== out_off_tlast || (out_off_tlast && lanes != count - offset_index) || (!out_off_tlast && lanes != 16))
          fail($sformatf("query %0d: offset beat at offset %0d has %0d lanes and tlast %b, packet of %0d offsets",
                         offset_packets, offset_index, lanes, out_off_tlast, count));
        for (int l = 0; l < lanes; l++) begin
          if (offset_index + l < count && out_off_tdata[32*l +: 32] !== expected_offsets[offset_packets][offset_index + l])
            fail($sformatf("query %0d: result offset %0d is %0d, expected %0d", offset_packets, offset_index + l,
                           out_off_tdata[32*l +: 32], expected_offsets[offset_packets][offset_index + l]));
        end
        offsets_checked += lanes;
      end
      offset_index += 16;
      if (out_off_tlast) begin
        offset_packets++;
        offset_index = 0;
      end
    end
  end

  // LOAD
  // A set that fails to load under the reset seeds is replaced by new keys.
  key_t set[$];

  task automatic load_set();
    logic [31:0] value;
    int          start;
    for (int attempt = 1; attempt <= 5; attempt++) begin
      beat_t beats[$];
      set.delete();
      while (set.size() < SET_KEYS) begin
        key_t key;
        key = random_next();
        if (!(key inside {set})) set.push_back(key);
      end
      write_register(ADDR_COMMAND, OP_LOAD);
      make_beats(set, 8, beats);
      foreach (beats[b]) value_queue.push_back(beats[b]);
      start = cycle;
      do read_register(ADDR_STATUS, value); while (!value[0] && !value[1] && cycle - start < 10000);
      $display("load attempt %0d: STATUS %h", attempt, value);
      if (value[0] && !value[1]) begin
        read_register(ADDR_BUILD_KEYS, value);
        if (value != SET_KEYS) fail($sformatf("BUILD_KEYS reads %0d, expected %0d", value, SET_KEYS));
        taken_cycles.delete();
        taken_keys.delete();
        return;
      end
      if (!value[1]) begin
        fail($sformatf("load ended neither loaded nor failed, STATUS %h", value));
        return;
      end
    end
    fail("no set of 200 keys loaded in 5 attempts");
  endtask

  // QUERIES
  // Rows of distinct set keys. With random lengths the last rows are made
  // longer until the packet fills whole value beats, so that every beat the
  // source offers carries eight keys.
  function automatic void add_query(int shortest, int longest);
    int          lengths[$];
    int          total;
    key_t        keys[$];
    key_t        items[$];
    logic [31:0] offsets[$];
    logic [31:0] base;
    beat_t       beats[$];

    total = 0;
    for (int r = 0; r < ROWS; r++) begin
      lengths.push_back(shortest + random_below(longest - shortest + 1));
      total += lengths[r];
    end
    for (int r = ROWS - 1; r >= 0 && total % 8 != 0; r--) begin
      while (lengths[r] < longest && total % 8 != 0) begin
        lengths[r]++;
        total++;
      end
    end

    offsets.push_back(32'd0);
    foreach (lengths[r]) begin
      key_t row[$];
      while (row.size() < lengths[r]) begin
        key_t key;
        key = set[random_below(SET_KEYS)];
        if (!(key inside {row})) row.push_back(key);
      end
      foreach (row[e]) keys.push_back(row[e]);
      offsets.push_back(32'(keys.size()));
    end
    expected_keys.push_back(keys);
    expected_offsets.push_back(offsets);

    make_beats(keys, 8, beats);
    foreach (beats[b]) value_queue.push_back(beats[b]);
    beats.delete();
    base = 32'(random_next());
    foreach (offsets[o]) items.push_back({32'h0, base + offsets[o]});
    make_beats(items, 16, beats);
    foreach (beats[b]) offset_queue.push_back(beats[b]);
  endfunction

  // RATE
  // Keys taken at in_val between the first and the last value beat of the
  // batch, leaving out EDGE_CYCLES at each end.
  task automatic run_batch(string name, int shortest, int longest, output real rate);
    int start;
    int first;
    int last;
    int keys;
    int window;

    taken_cycles.delete();
    taken_keys.delete();
    for (int q = 0; q < QUERIES; q++) add_query(shortest, longest);
    start = cycle;
    while ((value_packets < expected_keys.size() || offset_packets < expected_offsets.size()) && cycle - start < 40000)
      @(posedge core_clk);
    if (value_packets < expected_keys.size() || offset_packets < expected_offsets.size()) begin
      fail($sformatf("%s: %0d value and %0d offset packets of %0d after %0d cycles", name, value_packets,
                     offset_packets, expected_keys.size(), cycle - start));
      rate = 0.0;
      return;
    end

    first = taken_cycles[0] + EDGE_CYCLES;
    last = taken_cycles[taken_cycles.size() - 1] - EDGE_CYCLES;
    window = last - first;
    keys = 0;
    foreach (taken_cycles[b]) begin
      if (taken_cycles[b] >= first && taken_cycles[b] < last) keys += taken_keys[b];
    end
    if (window < 200) begin
      fail($sformatf("%s: measuring window of %0d cycles", name, window));
      rate = 0.0;
      return;
    end
    rate = real'(keys) / real'(window);
    $display("%s: %0d queries of %0d rows, %0d value beats in %0d cycles, %0d keys in a window of %0d cycles: %.3f keys a cycle",
             name, QUERIES, ROWS, taken_cycles.size(), taken_cycles[taken_cycles.size() - 1] - taken_cycles[0] + 1,
             keys, window, rate);
    if (rate < RATE_MIN) fail($sformatf("%s: %.3f keys a cycle, below %.2f", name, rate, RATE_MIN));
  endtask

  // RUN
  initial begin
    int unsigned seed;
    real         rate_three;
    real         rate_mixed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    repeat (4) void'(random_next());

    repeat (30) @(posedge core_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);

    load_set();
    write_register(ADDR_COMMAND, OP_STREAM);
    run_batch("rows of 3 keys", 3, 3, rate_three);
    run_batch("rows of 1 to 4 keys", 1, 4, rate_mixed);

    repeat (50) @(posedge core_clk);
    if (value_queue.size() != 0 || offset_queue.size() != 0)
      fail($sformatf("%0d value and %0d offset beats never taken", value_queue.size(), offset_queue.size()));
    $display("checked %0d result packets, %0d keys and %0d offsets", value_packets, keys_checked, offsets_checked);
    $display("RATE rows of 3 keys %.3f, rows of 1 to 4 keys %.3f, minimum %.2f", rate_three, rate_mixed, RATE_MIN);
    if (errors == 0) $display("SURVIVOR RATE PASS");
    else $display("SURVIVOR RATE FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("SURVIVOR RATE FAIL (watchdog)");
    $finish;
  end

endmodule
