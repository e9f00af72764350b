// Short loads at high initial epochs, with the first query swept across the cycles after LOADED.
module aim_epoch_load_tb;

  import aim_pkg::*;

  typedef logic [63:0] key_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    int           gap;       // idle cycles before the beat is offered
    bit           load;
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
  localparam logic [7:0]  ADDR_EPOCH_INIT = 8'h20;
  localparam logic [7:0]  ADDR_BUILD_KEYS = 8'h24;
  localparam logic [31:0] OP_LOAD         = 32'd1;
  localparam logic [31:0] OP_QUERY        = 32'd2;
  localparam int          ROWS            = 16;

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
  beat_t value_queue[$];
  beat_t offset_queue[$];
  int    load_taken;
  int    query_taken;

  always @(negedge core_clk) begin
    if (value_queue.size() > 0 && value_queue[0].gap > 0) begin
      value_queue[0].gap--;
      in_val_tvalid = 1'b0;
    end else if (value_queue.size() > 0) begin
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
      if (value_queue[0].load) load_taken = cycle;
      else if (query_taken < 0) query_taken = cycle;
      void'(value_queue.pop_front());
    end
    if (core_rst_n && in_off_tvalid && in_off_tready) void'(offset_queue.pop_front());
  end

  // Splits items into beats of whole lanes, tlast on a full last beat.
  function automatic void make_beats(key_t items[$], int lanes_per_beat, bit load, ref beat_t beats[$]);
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
      beat.gap = 0;
      beat.load = load;
      beats.push_back(beat);
    end while (index < items.size());
  endfunction

  // RESULT MONITOR
  // Collects the result packets of one run and checks the beat format.
  key_t        result_keys[$];
  logic [31:0] result_offsets[$];
  int          value_packets;
  int          offset_packets;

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
      lanes = keep_lanes(out_val_tkeep, 8);
      if (lanes < 0) fail($sformatf("out_val tkeep %h is not a lane prefix", out_val_tkeep));
      if (lanes < 8 && out_val_tlast !== 1'b1) fail($sformatf("out_val beat of %0d lanes without tlast", lanes));
      if (lanes == 8 && out_val_tlast === 1'b1) fail("out_val full beat with tlast");
      for (int l = 0; l < lanes; l++) result_keys.push_back(out_val_tdata[64*l +: 64]);
      if (out_val_tlast) value_packets++;
    end
    if (core_rst_n && out_off_tvalid === 1'b1) begin
      int lanes;
      lanes = keep_lanes(out_off_tkeep, 16);
      if (lanes < 0) fail($sformatf("out_off tkeep %h is not a lane prefix", out_off_tkeep));
      if (lanes < 16 && out_off_tlast !== 1'b1) fail($sformatf("out_off beat of %0d lanes without tlast", lanes));
      if (lanes == 16 && out_off_tlast === 1'b1) fail("out_off full beat with tlast");
      for (int l = 0; l < lanes; l++) result_offsets.push_back(out_off_tdata[32*l +: 32]);
      if (out_off_tlast) offset_packets++;
    end
  end

  // SWEEP RECORD
  int          runs = 0;
  int          rows_checked = 0;
  int          failed_runs = 0;
  int          earliest = 1 << 30;
  int          latest = 0;
  bit          offset_seen[int];
  int          offset_failed[int];
  int          group_runs[string];
  int          group_failed[string];

  // ONE RUN
  // The load beat waits phase cycles, so that the QUERY write, which starts
  // on a register clock edge, meets every core cycle over the sweep.
  task automatic run(logic [15:0] epoch_init, int size, int extra, int phase);
    key_t        set[$];
    key_t        keys[$];
    key_t        items[$];
    key_t        expected_keys[$];
    logic [31:0] expected_offsets[$];
    beat_t       beats[$];
    logic [31:0] value;
    logic [31:0] base;
    int          start;
    int          distance;
    int          wrong_rows;
    string       label;
    string       group;

    // Reset
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    repeat (30) @(posedge core_clk);
    value_queue.delete();
    offset_queue.delete();
    result_keys.delete();
    result_offsets.delete();
    value_packets = 0;
    offset_packets = 0;
    load_taken = -1;
    query_taken = -1;
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);

    // Build set and query
    while (set.size() < size) begin
      key_t key;
      key = random_next();
      if (!(key inside {set})) set.push_back(key);
    end
    base = 32'(random_next());
    expected_offsets.push_back(32'd0);
    for (int r = 0; r < ROWS; r++) begin
      key_t a;
      key_t x;
      key_t b;
      a = set[random_below(size)];
      do b = set[random_below(size)]; while (size > 1 && b == a);
      do x = random_next(); while (x inside {set});
      keys.push_back(a);
      keys.push_back(x);
      keys.push_back(b);
      expected_keys.push_back(a);
      if (b != a) expected_keys.push_back(b);
      expected_offsets.push_back(32'(expected_keys.size()));
    end

    // Registers and packets
    write_register(ADDR_EPOCH_INIT, {16'h0, epoch_init});
    write_register(ADDR_COMMAND, OP_LOAD);
    make_beats(set, 8, 1, beats);
    beats[0].gap = phase;
    foreach (beats[b]) value_queue.push_back(beats[b]);
    beats.delete();
    make_beats(keys, 8, 0, beats);
    foreach (beats[b]) value_queue.push_back(beats[b]);
    beats.delete();
    for (int r = 0; r <= ROWS; r++) items.push_back({32'h0, base + 32'(3 * r)});
    make_beats(items, 16, 0, beats);
    foreach (beats[b]) offset_queue.push_back(beats[b]);

    // Load
    start = cycle;
    do read_register(ADDR_STATUS, value); while (!value[0] && !value[1] && cycle - start < 4000);
    group = $sformatf("EPOCH_INIT %h, %2d keys", epoch_init, size);
    if (!group_runs.exists(group)) begin
      group_runs[group] = 0;
      group_failed[group] = 0;
    end
    label = $sformatf("EPOCH_INIT %h, %0d keys, extra %0d, phase %0d", epoch_init, size, extra, phase);
    if (!value[0]) begin
      fail($sformatf("%s: load not usable, STATUS %h", label, value));
      failed_runs++;
      runs++;
      group_runs[group]++;
      group_failed[group]++;
      return;
    end

    // Query
    repeat (extra) @(posedge core_clk);
    write_register(ADDR_COMMAND, OP_QUERY);
    start = cycle;
    while ((value_packets < 1 || offset_packets < 1) && cycle - start < 3000) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    read_register(ADDR_BUILD_KEYS, value);
    if (value != 32'(size)) fail($sformatf("%s: BUILD_KEYS reads %0d", label, value));

    // Check
    distance = query_taken - load_taken;
    label = $sformatf("%s, query beat %0d cycles after the load beat", label, distance);
    wrong_rows = 0;
    if (value_packets != 1 || offset_packets != 1) begin
      fail($sformatf("%s: %0d value and %0d offset packets, expected 1 and 1", label, value_packets, offset_packets));
      wrong_rows = ROWS;
    end else if (result_offsets.size() != ROWS + 1) begin
      fail($sformatf("%s: %0d result offsets, expected %0d", label, result_offsets.size(), ROWS + 1));
      wrong_rows = ROWS;
    end else begin
      if (result_offsets[0] != 0) fail($sformatf("%s: result offset 0 is %0d", label, result_offsets[0]));
      for (int r = 0; r < ROWS; r++) begin
        bit good;
        good = result_offsets[r] == expected_offsets[r] && result_offsets[r + 1] == expected_offsets[r + 1];
        for (int k = expected_offsets[r]; good && k < expected_offsets[r + 1]; k++) begin
          good = k < result_keys.size() && result_keys[k] == expected_keys[k];
        end
        if (!good) begin
          if (wrong_rows == 0) begin
            fail($sformatf("%s: row %0d has %0d survivors (offsets %0d to %0d), expected %0d",
                           label, r, result_offsets[r + 1] - result_offsets[r], result_offsets[r],
                           result_offsets[r + 1], expected_offsets[r + 1] - expected_offsets[r]));
          end
          wrong_rows++;
        end
      end
      if (result_keys.size() != expected_keys.size())
        fail($sformatf("%s: %0d result keys, expected %0d", label, result_keys.size(), expected_keys.size()));
    end

    runs++;
    rows_checked += ROWS;
    group_runs[group]++;
    if (epoch_init == 16'hFFFF) begin
      offset_seen[distance] = 1;
      if (distance < earliest) earliest = distance;
      if (distance > latest) latest = distance;
    end
    if (wrong_rows > 0 || result_keys.size() != expected_keys.size()) begin
      failed_runs++;
      group_failed[group]++;
      if (epoch_init == 16'hFFFF) begin
        if (offset_failed.exists(distance)) offset_failed[distance]++;
        else offset_failed[distance] = 1;
      end
      $display("run failed: %s, %0d of %0d rows wrong, first set key %h", label, wrong_rows, ROWS, set[0]);
    end
  endtask

  // SWEEP
  initial begin
    int unsigned seed;
    logic [15:0] controls[3];
    int          longer[2];
    string       list;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    repeat (4) void'(random_next());
    controls = '{16'hFFFE, 16'h0000, 16'h7FFF};
    longer = '{8, 16};

    // Wrap at the first list
    for (int size = 1; size <= 4; size++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int extra = 0; extra <= 125; extra += 5) begin
          for (int phase = 0; phase < 5; phase++) run(16'hFFFF, size, extra, phase);
        end
      end
    end
    foreach (longer[s]) begin
      for (int extra = 0; extra <= 125; extra += 5) run(16'hFFFF, longer[s], extra, (extra / 5) % 5);
    end

    // Controls
    foreach (controls[c]) begin
      for (int size = 1; size <= 4; size++) begin
        for (int extra = 0; extra <= 125; extra += 10) run(controls[c], size, extra, (extra / 10) % 5);
      end
    end

    // Summary
    foreach (group_runs[g]) $display("%s: %0d runs, %0d failed", g, group_runs[g], group_failed[g]);
    $display("EPOCH_INIT ffff: query beat %0d to %0d cycles after the load beat (%0d distinct)",
             earliest, latest, offset_seen.size());
    list = "";
    foreach (offset_failed[d]) list = {list, $sformatf(" %0d", d)};
    if (list != "") $display("EPOCH_INIT ffff: failing distances:%s", list);

    // The sweep must cover every distance at which the deferred wrap clear
    // met the query (187 to 253 cycles), or a later LOADED would hide it.
    for (int d = 187; d <= 253; d++) begin
      if (!offset_seen.exists(d)) begin
        $display("ERROR: no run took the query beat %0d cycles after the load beat", d);
        errors++;
      end
    end
    $display("checked %0d runs, %0d rows, %0d runs failed", runs, rows_checked, failed_runs);
    if (errors == 0) $display("EPOCH LOAD PASS");
    else $display("EPOCH LOAD FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("EPOCH LOAD FAIL (watchdog)");
    $finish;
  end

endmodule
