`timescale 1ns / 1ps

module aim_slice_tb;

  import aim_pkg::*;
  import aim_model::*;
  import aim_bench_pkg::*;

  localparam int    WATCHDOG_CYCLES = 400000;
  localparam int    DRAIN_CYCLES    = 40000;
  localparam int    REG_TIMEOUT     = 400;     // reg_clk cycles for one handshake phase
  localparam int    LOAD_POLLS      = 400;
  localparam int    MAX_ERRORS      = 10;
  localparam int    CORE_RESET_MIN  = 16;
  localparam int    REG_RESET_MIN   = 4;

  // PORTS
  logic                core_clk;
  logic                core_rst_n;
  logic                reg_clk;
  logic                reg_rst_n;
  logic [BEAT_W-1:0]   in_val_tdata;
  logic [63:0]         in_val_tkeep;
  logic                in_val_tlast;
  logic                in_val_tvalid;
  logic                in_val_tready;
  logic [BEAT_W-1:0]   in_off_tdata;
  logic [63:0]         in_off_tkeep;
  logic                in_off_tlast;
  logic                in_off_tvalid;
  logic                in_off_tready;
  logic [BEAT_W-1:0]   out_val_tdata;
  logic [63:0]         out_val_tkeep;
  logic                out_val_tlast;
  logic                out_val_tvalid;
  logic                out_val_tready;
  logic [BEAT_W-1:0]   out_off_tdata;
  logic [63:0]         out_off_tkeep;
  logic                out_off_tlast;
  logic                out_off_tvalid;
  logic                out_off_tready;
  logic                reg_req;
  logic                reg_write;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                scan_en;
  logic [23:0]         scan_in;
  logic [23:0]         scan_out;

  aim_slice dut (.*);

  // BENCH STATE
  string        test_name;
  int unsigned  seed;
  real          core_period_ns;
  real          reg_period_ns;
  int           errors;
  longint       core_cycle;

  aim_random    random;
  aim_random    val_source_random;
  aim_random    off_source_random;
  aim_random    val_sink_random;
  aim_random    off_sink_random;
  aim_random    lane_random;
  aim_keys      keys;
  aim_build_set build_set;
  aim_control   control;

  logic [63:0]  seed_shadow [2];
  logic [15:0]  epoch_shadow;
  int           next_tag;
  bit           load_start_held;     // the run reports the start of the next load itself
  aim_query     either_packet;       // taken as a load or as a query, as the ports show
  bit           either_query;

  // expected counters since the last clear
  longint       tally_rows;
  longint       tally_elements;
  longint       tally_survivors;

  // sources
  beat_t        val_beats[$];
  beat_t        off_beats[$];
  bit           val_gate_open;
  bit           off_gate_open;
  int           val_idle_percent;
  int           off_idle_percent;
  int           val_packets_pushed;
  int           val_packets_started;
  int           val_packets_done;
  longint       val_edge_log[$];
  int           val_lanes_log[$];
  int           val_tag_log[$];
  longint       val_first_edge[int];

  // sinks
  aim_result    expected_value_packets[$];
  aim_result    expected_offset_packets[$];
  int           val_ready_percent;
  int           off_ready_percent;
  bit           val_ready_hold;
  bit           off_ready_hold;
  longint       result_first_edge[int];
  int           value_packets_seen;
  int           offset_packets_seen;

  // resets
  int           core_low_edges;
  longint       core_release_edge;
  bit           core_released;
  bit           core_judge;
  real          core_assert_time;
  int           reg_low_edges;
  bit           reg_judge;
  bit           reg_host_reset;

  // ERRORS AND END OF RUN
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    wait_drained("end of run");
    status_expect("STATUS at the end of the run");
    if (val_beats.size() != 0 || off_beats.size() != 0)
      fail($sformatf("%0d value and %0d offset beats never accepted", val_beats.size(), off_beats.size()));
    if (expected_value_packets.size() != 0 || expected_offset_packets.size() != 0)
      fail($sformatf("%0d value and %0d offset result packets never arrived",
                     expected_value_packets.size(), expected_offset_packets.size()));
    $display("run %s seed %0d: %0d value and %0d offset result packets checked, %0d errors",
             test_name, seed, value_packets_seen, offset_packets_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS
  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // reg_clk starts out of phase with core_clk, since the two are asynchronous
  initial begin
    reg_period_ns = 5.0;
    reg_clk = 1'b0;
    #(1.7);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst_n !== 1'b1) begin
      core_low_edges <= core_low_edges + 1;
    end else begin
      if (core_low_edges > 0) begin
        core_release_edge <= core_cycle + 1;
        core_released <= 1'b1;
      end
      core_low_edges <= 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) reg_low_edges <= reg_low_edges + 1;
    else reg_low_edges <= 0;
  end

  // RESET WATCH
  // Outputs are judged only once a reset has acted. From the 15th edge of a
  // core reset until 4 edges after its release, no stream may transfer.
  initial begin
    forever begin
      bit quiet;
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      quiet = (core_low_edges >= CORE_RESET_MIN - 1) ||
              (core_released && core_rst_n === 1'b1 && core_cycle + 1 <= core_release_edge + 4);
      core_judge = core_released && core_rst_n === 1'b1 && core_low_edges == 0;
      if (quiet) begin
        if (in_val_tready !== 1'b0 || in_off_tready !== 1'b0)
          fail($sformatf("input tready %b/%b during or just after core reset", in_val_tready, in_off_tready));
        if (out_val_tvalid !== 1'b0 || out_off_tvalid !== 1'b0)
          fail($sformatf("output tvalid %b/%b during or just after core reset", out_val_tvalid, out_off_tvalid));
      end else if (core_judge) begin
        if ($isunknown({in_val_tready, in_off_tready, out_val_tvalid, out_off_tvalid}))
          fail($sformatf("stream control output unknown after reset: in_val_tready %b, in_off_tready %b, out_val_tvalid %b, out_off_tvalid %b",
                         in_val_tready, in_off_tready, out_val_tvalid, out_off_tvalid));
      end
    end
  end

  initial begin
    bit last_ack;
    last_ack = 1'b0;
    forever begin
      @(negedge reg_clk);
      #(reg_period_ns / 4.0);
      if (reg_low_edges >= 3 && reg_ack !== 1'b0) fail("reg_ack not 0 during register-port reset");
      reg_judge = (reg_rst_n === 1'b1) && (reg_low_edges == 0) && core_released;
      if (!reg_judge) begin
        last_ack = 1'b0;
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown after reset");
      end else begin
        if (reg_ack && !last_ack && !reg_req) fail("reg_ack rose with no request");
        if (reg_ack && !last_ack && core_rst_n === 1'b0 &&
            $realtime - core_assert_time >= CORE_RESET_MIN * core_period_ns + 4 * reg_period_ns)
          fail("reg_ack rose during core reset");
        last_ack = reg_ack;
      end
    end
  end

  // VALUE SOURCE
  initial begin
    bit    presenting;
    beat_t head;
    presenting = 1'b0;
    in_val_tvalid = 1'b0;
    in_val_tdata = '0;
    in_val_tkeep = '0;
    in_val_tlast = 1'b0;
    forever begin
      @(negedge core_clk);
      if (core_rst_n !== 1'b1) begin
        val_beats.delete();
        presenting = 1'b0;
      end
      if (!presenting && val_beats.size() > 0) begin
        if (val_beats[0].gap > 0) val_beats[0].gap--;
        else if ((!val_beats[0].gated || val_gate_open) && !val_source_random.chance(val_idle_percent))
          presenting = 1'b1;
      end
      if (presenting) begin
        head = val_beats[0];
        in_val_tdata = head.data;
        in_val_tkeep = head.keep;
        in_val_tlast = head.last;
      end else begin
        in_val_tdata = {8{val_source_random.next()}};
        in_val_tkeep = val_source_random.next();
        in_val_tlast = val_source_random.chance(50);
      end
      in_val_tvalid = presenting;
      #(core_period_ns / 4.0);
      if (presenting && in_val_tready === 1'b1 && core_rst_n === 1'b1) begin
        value_accepted(val_beats.pop_front(), core_cycle + 1);
        presenting = 1'b0;
      end
    end
  end

  function automatic void value_accepted(beat_t beat, longint edge_number);
    int lanes;
    lanes = aim_format::keep_lanes(beat.keep, LANES);
    val_edge_log.push_back(edge_number);
    val_lanes_log.push_back(lanes);
    val_tag_log.push_back(beat.tag);
    if (beat.first) begin
      logic [1:0] op;
      bit         either;
      val_first_edge[beat.tag] = edge_number;
      val_packets_started++;

      // A query opens both streams and a load only the value stream, so the
      // offset port tells which command took the packet. Its offsets are
      // offered only once it is known to be a query.
      either = (either_packet != null) && (beat.tag == either_packet.tag);
      if (either) begin
        either_query = (in_off_tready === 1'b1);
        if (either_query) begin
          logic [63:0] items[$];
          control.write_command(OP_QUERY);
          either_packet.expected = query_result(build_set, either_packet.keys, either_packet.lengths, either_packet.tag);
          expected_value_packets.push_back(either_packet.expected);
          expected_offset_packets.push_back(either_packet.expected);
          either_packet.offsets(items);
          aim_format::make_beats(items, OFFSET_LANES, 1'b0, random, either_packet.tag, 0, off_beats);
          tally_rows += either_packet.rows();
          tally_elements += either_packet.keys.size();
        end
      end

      op = control.packet_start();
      if (op == OP_LOAD && !load_start_held) control.load_start();
      if (either && op == OP_LOAD) control.write_command(OP_QUERY);
      if (op == OP_NONE) fail($sformatf("value packet %0d accepted with no command armed", beat.tag));
      else if (!either && (op == OP_LOAD) != (beat.tag < 0))
        fail($sformatf("value packet %0d taken as op %0d", beat.tag, op));
    end
    if (beat.last) begin
      val_packets_done++;
      control.packet_end();
    end
  endfunction

  // OFFSET SOURCE
  initial begin
    bit    presenting;
    beat_t head;
    presenting = 1'b0;
    in_off_tvalid = 1'b0;
    in_off_tdata = '0;
    in_off_tkeep = '0;
    in_off_tlast = 1'b0;
    forever begin
      @(negedge core_clk);
      if (core_rst_n !== 1'b1) begin
        off_beats.delete();
        presenting = 1'b0;
      end
      if (!presenting && off_beats.size() > 0) begin
        if (off_beats[0].gap > 0) off_beats[0].gap--;
        else if ((!off_beats[0].gated || off_gate_open) && !off_source_random.chance(off_idle_percent))
          presenting = 1'b1;
      end
      if (presenting) begin
        head = off_beats[0];
        in_off_tdata = head.data;
        in_off_tkeep = head.keep;
        in_off_tlast = head.last;
      end else begin
        in_off_tdata = {8{off_source_random.next()}};
        in_off_tkeep = off_source_random.next();
        in_off_tlast = off_source_random.chance(50);
      end
      in_off_tvalid = presenting;
      #(core_period_ns / 4.0);
      if (presenting && in_off_tready === 1'b1 && core_rst_n === 1'b1) begin
        void'(off_beats.pop_front());
        presenting = 1'b0;
      end
    end
  end

  // VALUE SINK
  initial begin
    key_t              got[$];
    bit                stalled;
    logic [BEAT_W-1:0] stalled_data;
    logic [63:0]       stalled_keep;
    logic              stalled_last;
    longint            first_edge;
    stalled = 1'b0;
    first_edge = -1;
    out_val_tready = 1'b0;
    forever begin
      @(negedge core_clk);
      out_val_tready = !val_ready_hold && val_sink_random.chance(val_ready_percent);
      #(core_period_ns / 4.0);
      if (!core_judge || core_rst_n !== 1'b1) begin
        got.delete();
        stalled = 1'b0;
        first_edge = -1;
      end else if (out_val_tvalid === 1'b1) begin
        int lanes;
        lanes = aim_format::keep_lanes(out_val_tkeep, LANES);
        if (stalled && (out_val_tkeep !== stalled_keep || out_val_tlast !== stalled_last ||
                        !same_lanes(out_val_tdata, stalled_data, lanes, 64)))
          fail("out_val beat changed while stalled");
        if (first_edge < 0) first_edge = core_cycle + 1;
        if (out_val_tready) begin
          stalled = 1'b0;
          if (lanes < 0) fail($sformatf("out_val tkeep %h is not a lane prefix", out_val_tkeep));
          else if (!out_val_tlast && lanes != LANES) fail($sformatf("out_val beat of %0d keys before the last", lanes));
          else if (out_val_tlast && lanes == LANES) fail("out_val last beat is full, an empty tlast beat must follow");
          for (int l = 0; l < lanes; l++) got.push_back(out_val_tdata[64*l +: 64]);
          if (out_val_tlast === 1'b1) begin
            check_values(got, first_edge);
            got.delete();
            first_edge = -1;
          end
        end else begin
          stalled = 1'b1;
          stalled_data = out_val_tdata;
          stalled_keep = out_val_tkeep;
          stalled_last = out_val_tlast;
        end
      end else if (stalled) begin
        fail("out_val_tvalid fell before its beat was taken");
        stalled = 1'b0;
      end
    end
  end

  function automatic bit same_lanes(logic [BEAT_W-1:0] a, logic [BEAT_W-1:0] b, int lanes, int lane_bits);
    for (int l = 0; l < lanes; l++) begin
      if (lane_bits == 64 && a[64*l +: 64] !== b[64*l +: 64]) return 1'b0;
      if (lane_bits == 32 && a[32*l +: 32] !== b[32*l +: 32]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_values(key_t got[$], longint first_edge);
    aim_result expected;
    value_packets_seen++;
    tally_survivors += got.size();
    if (expected_value_packets.size() == 0) begin
      fail($sformatf("unexpected result value packet of %0d keys", got.size()));
      return;
    end
    expected = expected_value_packets.pop_front();
    result_first_edge[expected.tag] = first_edge;
    for (int k = 0; k < got.size() || k < expected.keys.size(); k++) begin
      if (k >= got.size() || k >= expected.keys.size() || got[k] !== expected.keys[k]) begin
        fail($sformatf("query %0d result key %0d: got %0s, expected %0s (%0d keys received, %0d expected)",
                       expected.tag, k,
                       k < got.size() ? $sformatf("%h", got[k]) : "none",
                       k < expected.keys.size() ? $sformatf("%h", expected.keys[k]) : "none",
                       got.size(), expected.keys.size()));
        return;
      end
    end
  endfunction

  // OFFSET SINK
  initial begin
    logic [31:0]       got[$];
    bit                stalled;
    logic [BEAT_W-1:0] stalled_data;
    logic [63:0]       stalled_keep;
    logic              stalled_last;
    stalled = 1'b0;
    out_off_tready = 1'b0;
    forever begin
      @(negedge core_clk);
      out_off_tready = !off_ready_hold && off_sink_random.chance(off_ready_percent);
      #(core_period_ns / 4.0);
      if (!core_judge || core_rst_n !== 1'b1) begin
        got.delete();
        stalled = 1'b0;
      end else if (out_off_tvalid === 1'b1) begin
        int lanes;
        lanes = aim_format::keep_lanes(out_off_tkeep, OFFSET_LANES);
        if (stalled && (out_off_tkeep !== stalled_keep || out_off_tlast !== stalled_last ||
                        !same_lanes(out_off_tdata, stalled_data, lanes, 32)))
          fail("out_off beat changed while stalled");
        if (out_off_tready) begin
          stalled = 1'b0;
          if (lanes < 0) fail($sformatf("out_off tkeep %h is not a lane prefix", out_off_tkeep));
          else if (!out_off_tlast && lanes != OFFSET_LANES) fail($sformatf("out_off beat of %0d offsets before the last", lanes));
          else if (out_off_tlast && lanes == OFFSET_LANES) fail("out_off last beat is full, an empty tlast beat must follow");
          for (int l = 0; l < lanes; l++) got.push_back(out_off_tdata[32*l +: 32]);
          if (out_off_tlast === 1'b1) begin
            check_offsets(got);
            got.delete();
          end
        end else begin
          stalled = 1'b1;
          stalled_data = out_off_tdata;
          stalled_keep = out_off_tkeep;
          stalled_last = out_off_tlast;
        end
      end else if (stalled) begin
        fail("out_off_tvalid fell before its beat was taken");
        stalled = 1'b0;
      end
    end
  end

  function automatic void check_offsets(logic [31:0] got[$]);
    aim_result expected;
    offset_packets_seen++;
    if (expected_offset_packets.size() == 0) begin
      fail($sformatf("unexpected result offset packet of %0d offsets", got.size()));
      return;
    end
    expected = expected_offset_packets.pop_front();
    for (int k = 0; k < got.size() || k < expected.offsets.size(); k++) begin
      if (k >= got.size() || k >= expected.offsets.size() || got[k] !== expected.offsets[k]) begin
        fail($sformatf("query %0d result offset %0d: got %0s, expected %0s (%0d offsets received, %0d expected)",
                       expected.tag, k,
                       k < got.size() ? $sformatf("%0d", got[k]) : "none",
                       k < expected.offsets.size() ? $sformatf("%0d", expected.offsets[k]) : "none",
                       got.size(), expected.offsets.size()));
        return;
      end
    end
  endfunction

  // WATCHDOG
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // REGISTER HOST
  // One process runs the four-phase handshake for every access, so that the
  // access tasks stay small. A register-port reset drops the request at once,
  // as the host is reset with the port.
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } reg_request_t;

  reg_request_t reg_requests[$];
  int           reg_issued;
  int           reg_completed;
  logic [31:0]  reg_result_data;
  bit           reg_result_acked;
  real          reg_result_time;
  event         reg_done;

  initial begin
    reg_issued = 0;
    reg_completed = 0;
    forever begin
      reg_request_t request;
      int           waited;
      bit           aborted;
      @(negedge reg_clk);
      if (reg_requests.size() == 0 || reg_host_reset) continue;
      request = reg_requests.pop_front();
      reg_result_acked = 1'b0;
      reg_result_data = '0;
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.wdata;

      // request until acknowledged
      aborted = 1'b0;
      waited = 0;
      forever begin
        #(reg_period_ns / 4.0);
        if (reg_host_reset) begin
          aborted = 1'b1;
          break;
        end
        if (reg_ack === 1'b1) break;
        if (++waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of address %h", request.write ? "write" : "read", request.addr));
          reg_req = 1'b0;
          aborted = 1'b1;
          break;
        end
        @(negedge reg_clk);
        if (reg_host_reset) begin
          aborted = 1'b1;
          break;
        end
      end

      // drop the request and wait for the acknowledge to fall
      if (!aborted) begin
        reg_result_data = reg_rdata;
        reg_result_acked = 1'b1;
        reg_result_time = $realtime;
        @(negedge reg_clk);
        if (!reg_host_reset) begin
          reg_req = 1'b0;
          waited = 0;
          forever begin
            #(reg_period_ns / 4.0);
            if (reg_host_reset || reg_ack === 1'b0) break;
            if (++waited > REG_TIMEOUT) begin
              fail($sformatf("reg_ack held after request fell, address %h", request.addr));
              break;
            end
            @(negedge reg_clk);
          end
        end
      end
      reg_completed++;
      ->reg_done;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int ticket;
    reg_requests.push_back({write, addr, wdata});
    ticket = ++reg_issued;
    while (reg_completed < ticket) @(reg_done);
    rdata = reg_result_data;
    acked = reg_result_acked;
  endtask

  function automatic void note_write(logic [7:0] addr, logic [31:0] data);
    case ({addr[7:2], 2'b00})
      ADDR_COMMAND:    control.write_command(data[1:0]);
      ADDR_SEED0_LO:   seed_shadow[0][31:0] = data;
      ADDR_SEED0_HI:   seed_shadow[0][63:32] = data;
      ADDR_SEED1_LO:   seed_shadow[1][31:0] = data;
      ADDR_SEED1_HI:   seed_shadow[1][63:32] = data;
      ADDR_EPOCH_INIT: epoch_shadow = data[15:0];
      ADDR_ROWS:       tally_rows = 0;
      ADDR_ELEMENTS:   tally_elements = 0;
      ADDR_SURVIVORS:  tally_survivors = 0;
      default: ;
    endcase
  endfunction

  task automatic register_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    note_write(addr, data);
    reg_access(1'b1, addr, data, unused, acked);
  endtask

  task automatic register_read(logic [7:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, 32'h0, data, acked);
  endtask

  task automatic register_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic status_expect(string what);
    register_expect(ADDR_STATUS, control.status(1'b1), what);
  endtask

  task automatic status_expect_idle(bit idle, string what);
    register_expect(ADDR_STATUS, control.status(idle), what);
  endtask

  // IDLE is left out while a query is still in progress
  task automatic status_expect_busy(string what);
    logic [31:0] data;
    logic [31:0] expected;
    register_read(ADDR_STATUS, data);
    expected = control.status(1'b0);
    data[STATUS_IDLE] = 1'b0;
    if (data !== expected) fail($sformatf("%s: STATUS reads %h without IDLE, expected %h", what, data, expected));
  endtask

  task automatic write_seeds(logic [63:0] seed0, logic [63:0] seed1);
    register_write(ADDR_SEED0_LO, seed0[31:0]);
    register_write(ADDR_SEED0_HI, seed0[63:32]);
    register_write(ADDR_SEED1_LO, seed1[31:0]);
    register_write(ADDR_SEED1_HI, seed1[63:32]);
  endtask

  task automatic check_counters(string what);
    register_expect(ADDR_ROWS, 32'(tally_rows), {what, " ROWS"});
    register_expect(ADDR_ELEMENTS, 32'(tally_elements), {what, " ELEMENTS"});
    register_expect(ADDR_SURVIVORS, 32'(tally_survivors), {what, " SURVIVORS"});
  endtask

  // RESETS
  // Bench state on the core side is reset with the core: stream sources,
  // expected results, the build set and the registers.
  function automatic void core_side_reset();
    expected_value_packets.delete();
    expected_offset_packets.delete();
    build_set.lose();
    keys.clear_members();
    control.reset();
    seed_shadow[0] = SEED0_RESET;
    seed_shadow[1] = SEED1_RESET;
    epoch_shadow = '0;
    tally_rows = 0;
    tally_elements = 0;
    tally_survivors = 0;
    val_packets_pushed = 0;
    val_packets_started = 0;
    val_packets_done = 0;
    val_gate_open = 1'b1;
    off_gate_open = 1'b1;
  endfunction

  task automatic core_reset(int cycles);
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    core_side_reset();
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    reg_rst_n = 1'b0;
    reg_host_reset = 1'b1;
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns * 0.3);
    reg_rst_n = 1'b1;
    reg_host_reset = 1'b0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // LOADS
  task automatic push_load(key_t load_keys[$], bit empty_tail);
    logic [63:0] items[$];
    items.delete();
    foreach (load_keys[k]) items.push_back(load_keys[k]);
    aim_format::make_beats(items, LANES, empty_tail, random, -1, 0, val_beats);
    val_packets_pushed++;
    build_set.load(load_keys, seed_shadow[0], seed_shadow[1]);
  endtask

  task automatic wait_started(int timeout);
    int waited;
    waited = 0;
    while (val_packets_started < val_packets_pushed) begin
      @(posedge core_clk);
      if (++waited > timeout) begin
        fail($sformatf("value packet %0d not started after %0d cycles", val_packets_pushed, timeout));
        return;
      end
    end
  endtask

  task automatic wait_sent(int timeout);
    int waited;
    waited = 0;
    while (val_beats.size() != 0 || off_beats.size() != 0) begin
      @(posedge core_clk);
      if (++waited > timeout) begin
        fail($sformatf("%0d value and %0d offset beats not accepted after %0d cycles",
                       val_beats.size(), off_beats.size(), timeout));
        return;
      end
    end
  endtask

  // Polls STATUS until the load finishes, then checks it against the model
  task automatic finish_load(string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
    end while ((status[STATUS_LOADING] || !(status[STATUS_LOADED] || status[STATUS_LOAD_FAILED])) &&
               polls < LOAD_POLLS);
    if (polls >= LOAD_POLLS) fail($sformatf("%s: load not finished, STATUS %h", what, status));
    control.load_done(!build_set.usable, build_set.overflow);
    status_expect({what, " STATUS after load"});
    if (!build_set.failed) register_expect(ADDR_BUILD_KEYS, 32'(build_set.distinct_keys), {what, " BUILD_KEYS"});
    if (build_set.usable) begin
      key_t taken[$];
      taken.delete();
      foreach (build_set.slot_valid[t, i]) if (build_set.slot_valid[t][i]) taken.push_back(build_set.slot_key[t][i]);
      keys.set_members(taken);
    end else begin
      keys.clear_members();
    end
  endtask

  task automatic do_load(key_t load_keys[$], string what);
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    push_load(load_keys, random.chance(50));
    wait_sent(DRAIN_CYCLES);
    finish_load(what);
  endtask

  // Distinct random keys that the model places without a failure
  task automatic load_random(int count, string what);
    key_t load_keys[$];
    do keys.distinct(count, load_keys);
    while (!predict_load(load_keys));
    do_load(load_keys, what);
  endtask

  function automatic bit predict_load(key_t load_keys[$]);
    aim_build_set trial;
    trial = new();
    trial.load(load_keys, seed_shadow[0], seed_shadow[1]);
    return trial.usable;
  endfunction

  // QUERIES
  function automatic aim_query new_query();
    aim_query query;
    query = new();
    query.tag = next_tag++;
    query.base = random.chance(20) ? 32'hFFFF_FFF0 : 32'(random.below(5000));
    query.value_tail = random.chance(50);
    query.offset_tail = random.chance(50);
    return query;
  endfunction

  function automatic void add_rows(aim_query query, int rows, int min_length, int max_length,
                                   int empty_percent, int hit_percent, int repeat_percent);
    key_t row[$];
    for (int r = 0; r < rows; r++) begin
      int length;
      length = random.chance(empty_percent) ? 0 : random.range(min_length, max_length);
      keys.row(length, hit_percent, repeat_percent, row);
      query.add_row(row);
    end
  endfunction

  function automatic aim_query random_query(int rows, int min_length, int max_length,
                                            int empty_percent, int hit_percent, int repeat_percent);
    aim_query query;
    query = new_query();
    add_rows(query, rows, min_length, max_length, empty_percent, hit_percent, repeat_percent);
    return query;
  endfunction

  // Pushes both packets of a query and its expected results. With gate_last,
  // the last beat of each packet waits until the run opens the gates.
  task automatic push_query(aim_query query, bit gate_last = 1'b0);
    logic [63:0] items[$];
    int          first_offset_beat;
    int          first_value_beat;
    query.expected = query_result(build_set, query.keys, query.lengths, query.tag);
    expected_value_packets.push_back(query.expected);
    expected_offset_packets.push_back(query.expected);
    query.offsets(items);
    first_offset_beat = off_beats.size();
    aim_format::make_beats(items, OFFSET_LANES, query.offset_tail, random, query.tag, 0, off_beats);
    if (gate_last) off_beats[off_beats.size() - 1].gated = 1'b1;
    query.values(items);
    first_value_beat = val_beats.size();
    aim_format::make_beats(items, LANES, query.value_tail, random, query.tag, 0, val_beats);
    if (gate_last) val_beats[val_beats.size() - 1].gated = 1'b1;
    fill_invalid_lanes(query, first_offset_beat, first_value_beat);
    val_packets_pushed++;
    tally_rows += query.rows();
    tally_elements += query.keys.size();
  endtask

  // The block must ignore invalid lanes, so those of a query's beats carry
  // data that would change its results if read: offsets inside the query's
  // values, mostly inside its last value beat, and set keys or the query's
  // own keys. They come from a generator of their own, which leaves every
  // other draw of the run as it was.
  function automatic void fill_invalid_lanes(aim_query query, int first_offset_beat, int first_value_beat);
    int values;
    int last_start;
    values = query.keys.size();
    last_start = (values > 0) ? ((values - 1) / LANES) * LANES : 0;
    for (int b = first_offset_beat; b < off_beats.size(); b++) begin
      for (int l = aim_format::keep_lanes(off_beats[b].keep, OFFSET_LANES); l < OFFSET_LANES; l++) begin
        int pick;
        pick = lane_random.below(20);
        if (pick < 12) off_beats[b].data[32*l +: 32] = query.base + 32'(lane_random.range(last_start, values));
        else if (pick < 17) off_beats[b].data[32*l +: 32] = query.base + 32'(lane_random.range(0, values));
      end
    end
    for (int b = first_value_beat; b < val_beats.size(); b++) begin
      for (int l = aim_format::keep_lanes(val_beats[b].keep, LANES); l < LANES; l++) begin
        int pick;
        pick = lane_random.below(4);
        if (pick < 2 && keys.members.size() > 0) val_beats[b].data[64*l +: 64] = keys.members[lane_random.below(keys.members.size())];
        else if (pick == 2 && values > 0) val_beats[b].data[64*l +: 64] = query.keys[lane_random.below(values)];
      end
    end
  endfunction

  // Idle cycles before each value beat from index first on
  function automatic void space_values(int first, int gap);
    for (int b = first; b < val_beats.size(); b++) val_beats[b].gap = gap;
  endfunction

  // One query under its own QUERY command
  task automatic send_query(aim_query query, bit gate_last = 1'b0);
    wait_started(DRAIN_CYCLES);
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    push_query(query, gate_last);
  endtask

  task automatic wait_drained(string what);
    int waited;
    waited = 0;
    while (val_beats.size() != 0 || off_beats.size() != 0 ||
           expected_value_packets.size() != 0 || expected_offset_packets.size() != 0) begin
      @(posedge core_clk);
      if (++waited > DRAIN_CYCLES) begin
        fail($sformatf("%s: %0d value and %0d offset beats unsent, %0d value and %0d offset results missing",
                       what, val_beats.size(), off_beats.size(),
                       expected_value_packets.size(), expected_offset_packets.size()));
        return;
      end
    end
    wait_core(8);
  endtask

  // Waits until the first beat of the latest value packet is taken
  task automatic wait_in_packet();
    wait_started(DRAIN_CYCLES);
  endtask

  function automatic void clear_logs();
    val_edge_log.delete();
    val_lanes_log.delete();
    val_tag_log.delete();
  endfunction

  // Elements a cycle over the accepted value beats first to last-1
  function automatic real beat_rate(int first, int last);
    longint elements;
    if (last <= first || last >= val_edge_log.size()) return 0.0;
    elements = 0;
    for (int b = first; b < last; b++) elements += val_lanes_log[b];
    return real'(elements) / real'(val_edge_log[last] - val_edge_log[first]);
  endfunction

  // Queries that each fill the pipes: every value packet made of rows of
  // min_length to max_length keys, sent back to back in stream mode
  task automatic stream_queries(int count, int rows, int min_length, int max_length,
                                int empty_percent, int hit_percent, int repeat_percent);
    for (int q = 0; q < count; q++)
      push_query(random_query(rows, min_length, max_length, empty_percent, hit_percent, repeat_percent));
  endtask

  // Stream mode ends at the end of the packet in progress when COMMAND is
  // written, so the write is made while the last beat is held back.
  task automatic end_stream(aim_query query);
    val_gate_open = 1'b0;
    off_gate_open = 1'b0;
    push_query(query, 1'b1);
    wait_in_packet();
    register_write(ADDR_COMMAND, {30'h0, OP_NONE});
    val_gate_open = 1'b1;
    off_gate_open = 1'b1;
  endtask

  // Keys a cycle inside each query, from its first to its last value beat
  function automatic void report_query_rates();
    int first;
    first = 0;
    for (int b = 1; b <= val_tag_log.size(); b++) begin
      if (b == val_tag_log.size() || val_tag_log[b] != val_tag_log[first]) begin
        $display("query %0d: %0d value beats at %0.3f keys a cycle", val_tag_log[first], b - first,
                 beat_rate(first, b - 1));
        first = b;
      end
    end
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    real rate;
    int  first;
    int  last;
    load_random(MAX_BUILD_KEYS, "workload");
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    clear_logs();
    stream_queries(4, 800, 1, DISPATCH_DEPTH, 0, 60, 15);
    wait_core(300);
    status_expect_busy("STATUS in stream mode");
    wait_drained("workload");
    first = val_edge_log.size() / 10;
    last = val_edge_log.size() * 9 / 10;
    rate = beat_rate(first, last);
    $display("workload: %0d value beats, window of beats %0d to %0d over %0d cycles",
             val_edge_log.size(), first, last, val_edge_log[last] - val_edge_log[first]);
    report_query_rates();
    $display("FIGURE elements_per_cycle %0.3f", rate);
    check_counters("workload");
  endtask

  // RUN: LATENCY
  // The port-level figure is the output beat's edge less the input beat's
  // edge less the packer's own cycles, so it counts cycles 1 to 13.
  task automatic run_latency();
    int worst;
    worst = 0;
    load_random(MAX_BUILD_KEYS, "latency");
    for (int q = 0; q < 32; q++) begin
      aim_query query;
      key_t     row[$];
      query = new_query();
      if (q < 16) begin
        row = {keys.hit()};
        query.add_row(row);
      end else if (q < 24) begin
        for (int r = 0; r < PIPES; r++) begin
          row = {keys.members[(PIPES * q + r) % keys.members.size()]};
          query.add_row(row);
        end
      end else begin
        // one hit among misses, so that each pipe's survivor is timed alone
        for (int r = 0; r < PIPES; r++) begin
          row = {r == q % PIPES ? keys.hit() : keys.fresh()};
          query.add_row(row);
        end
      end
      push_query(query);
      if (q == 0) register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
      wait_drained("latency");
      if (val_first_edge.exists(query.tag) && result_first_edge.exists(query.tag)) begin
        int latency;
        latency = int'(result_first_edge[query.tag] - val_first_edge[query.tag]) - PACK_LATENCY;
        $display("latency: query %0d of %0d rows, %0d cycles", query.tag, query.rows(), latency);
        if (latency > worst) worst = latency;
      end else begin
        fail($sformatf("latency: query %0d has no timing", query.tag));
      end
      wait_core(20);
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // RUN: LONG LIST
  task automatic run_longlist();
    aim_query query;
    key_t     row[$];
    int       start;
    int       first;
    int       last;
    real      rate;
    load_random(MAX_BUILD_KEYS, "longlist");

    // a 1000-key list between short ones, paced at one key a cycle
    query = new_query();
    query.base = 0;
    add_rows(query, 3, 1, 4, 0, 60, 10);
    start = query.keys.size();
    keys.row(1000, 50, 30, row);
    query.add_row(row);
    add_rows(query, 20, 1, DISPATCH_DEPTH, 0, 60, 10);
    keys.row(DISPATCH_DEPTH + 1, 80, 20, row);
    query.add_row(row);
    keys.row(2 * DISPATCH_DEPTH, 80, 20, row);
    query.add_row(row);
    keys.row(DISPATCH_DEPTH, 80, 20, row);
    query.add_row(row);
    clear_logs();
    send_query(query);
    wait_drained("longlist");
    first = (start + 7) / LANES + 2;
    last = (start + 1000) / LANES - 2;
    rate = beat_rate(first, last);
    $display("longlist: %0.3f keys a cycle inside the long list", rate);
    if (rate < 0.97) fail($sformatf("longlist: long list ran at %0.3f keys a cycle", rate));

    // long lists that hold every set key, repeated, and one that misses throughout
    query = new_query();
    row = keys.members;
    foreach (keys.members[k]) row.push_back(keys.members[keys.members.size() - 1 - k]);
    query.add_row(row);
    keys.row(600, 0, 0, row);
    query.add_row(row);
    add_rows(query, 40, 1, DISPATCH_DEPTH, 10, 70, 20);
    send_query(query);
    wait_drained("longlist all keys");

    // one query of over 4,096 survivors, in rows of 16 to 24 distinct set keys
    query = new_query();
    for (int r = 0; r < 260; r++) begin
      keys.shuffled(random.range(16, 24), row);
      query.add_row(row);
    end
    send_query(query);
    wait_drained("longlist over 4096 survivors");
    check_counters("longlist");
  endtask

  // RUN: BUILD
  task automatic run_build();
    key_t        load_keys[$];
    aim_query    query;
    int          started;

    // exactly 200 keys, with the extreme values among them
    keys.distinct(MAX_BUILD_KEYS, load_keys);
    load_keys[17] = '0;
    load_keys[99] = '1;
    if (!predict_load(load_keys)) keys.distinct(MAX_BUILD_KEYS, load_keys);
    do_load(load_keys, "200 keys");
    query = new_query();
    foreach (load_keys[k]) begin
      key_t row[$];
      row.delete();
      row = {load_keys[k], keys.fresh(), load_keys[k]};
      query.add_row(row);
    end
    send_query(query);
    wait_drained("200 keys");

    // strided and sequential sets, which a linear hash could never place
    for (int pattern = 0; pattern < 2; pattern++) begin
      load_keys.delete();
      for (int k = 0; k < MAX_BUILD_KEYS; k++) begin
        load_keys.push_back(pattern == 0 ? key_t'(8 * k) : key_t'(64'h1_0000 + k));
      end
      if (!predict_load(load_keys)) fail($sformatf("pattern %0d does not load in the model", pattern));
      do_load(load_keys, pattern == 0 ? "strided keys" : "sequential keys");
      query = new_query();
      for (int k = 0; k < MAX_BUILD_KEYS; k += 4) begin
        key_t row[$];
        row = {load_keys[k], load_keys[k + 1], keys.fresh(), load_keys[k]};
        query.add_row(row);
      end
      send_query(query);
      wait_drained(pattern == 0 ? "strided keys" : "sequential keys");
    end

    // more than 200: the load fails and queries are refused
    keys.distinct(MAX_BUILD_KEYS + 30, load_keys);
    do_load(load_keys, "230 keys");
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    status_expect("query refused after overflow");
    register_expect(ADDR_COMMAND, 32'h0, "no command pending after refusal");

    // the packet offered next waits for a command, then loads keys with repeats
    keys.distinct(150, load_keys);
    for (int k = 0; k < 50; k++) load_keys.push_back(load_keys[random.below(150)]);
    push_load(load_keys, 1'b0);
    started = val_packets_started;
    wait_core(300);
    if (val_packets_started != started) fail("packet taken with only a refused command");
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    wait_sent(DRAIN_CYCLES);
    finish_load("duplicates");
    send_query(random_query(60, 1, 8, 10, 70, 20));
    wait_drained("duplicates");

    // 210 keys of which 150 distinct: still more than 200
    keys.distinct(150, load_keys);
    for (int k = 0; k < 60; k++) load_keys.push_back(load_keys[random.below(150)]);
    do_load(load_keys, "210 keys with repeats");

    // all-zero seeds, then three keys that share both slots and cannot load
    write_seeds('0, '0);
    keys.distinct(2, load_keys);
    load_keys = {load_keys[0], load_keys[1], load_keys[0], load_keys[1]};
    do_load(load_keys, "zero seeds, two keys");
    query = new_query();
    for (int r = 0; r < 6; r++) begin
      key_t row[$];
      row.delete();
      row = {load_keys[r % 2], keys.fresh(), load_keys[(r + 1) % 2], load_keys[r % 2]};
      query.add_row(row);
    end
    send_query(query);
    wait_drained("zero seeds, two keys");
    colliding_keys(load_keys);
    do_load(load_keys, "zero seeds, three keys in one slot pair");

    // new seeds and a reload that works
    write_seeds(random.next(), random.next());
    load_random(120, "reload");
    send_query(random_query(100, 1, DISPATCH_DEPTH, 5, 60, 15));
    wait_drained("reload");

    // a load whose beats come with idle cycles between them
    do keys.distinct(180, load_keys); while (!predict_load(load_keys));
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    started = val_beats.size();
    push_load(load_keys, 1'b0);
    space_values(started + 1, 60);
    wait_sent(DRAIN_CYCLES);
    finish_load("load with gaps between beats");
    send_query(random_query(150, 1, DISPATCH_DEPTH, 5, 70, 15));
    wait_drained("load with gaps between beats");

    // an empty load gives an empty set
    load_keys.delete();
    do_load(load_keys, "empty load");
    send_query(random_query(20, 1, 8, 10, 0, 20));
    wait_drained("empty load");
    check_counters("build");

    // the longest displacement chain among random loads, and a load that fails by itself
    find_chains();

    // a QUERY that waits behind a failing load is dropped
    pending_query_dropped();
    query_behind_load();
  endtask

  // Searches random key sets and seeds with the model, then loads the one
  // with the longest successful chain and the first one that fails.
  task automatic find_chains();
    key_t        best_keys[$];
    key_t        failing_keys[$];
    logic [63:0] best_seed [2];
    logic [63:0] failing_seed [2];
    int          best_chain;
    aim_build_set trial;
    trial = new();
    best_chain = -1;
    for (int t = 0; t < 4000 && (best_chain < 29 || failing_keys.size() == 0); t++) begin
      key_t        trial_keys[$];
      logic [63:0] trial_seed [2];
      trial_seed[0] = random.next();
      trial_seed[1] = random.next();
      keys.distinct(MAX_BUILD_KEYS, trial_keys);
      trial.load(trial_keys, trial_seed[0], trial_seed[1]);
      if (trial.usable && trial.longest_chain > best_chain) begin
        best_chain = trial.longest_chain;
        best_keys = trial_keys;
        best_seed = trial_seed;
      end
      if (!trial.usable && failing_keys.size() == 0) begin
        failing_keys = trial_keys;
        failing_seed = trial_seed;
      end
    end
    $display("build: longest chain found %0d displacements, %0d failing loads found", best_chain,
             failing_keys.size() == 0 ? 0 : 1);
    write_seeds(best_seed[0], best_seed[1]);
    do_load(best_keys, $sformatf("chain of %0d displacements", best_chain));
    send_query(random_query(100, 1, DISPATCH_DEPTH, 5, 70, 15));
    wait_drained("longest chain");
    if (failing_keys.size() != 0) begin
      write_seeds(failing_seed[0], failing_seed[1]);
      do_load(failing_keys, "load that runs out of displacements");
    end
  endtask

  // With the results held, the earlier query cannot leave the compactor, so
  // a LOAD waits for it while LOADED is still 1 and a QUERY can be armed.
  // The load then fails, and the QUERY must be dropped with REFUSED set.
  task automatic pending_query_dropped();
    key_t load_keys[$];
    int   taken;
    write_seeds(SEED0_RESET, SEED1_RESET);
    load_random(100, "before a held query");
    val_ready_hold = 1'b1;
    off_ready_hold = 1'b1;
    send_query(random_query(300, 1, DISPATCH_DEPTH, 5, 70, 10));
    wait_started(DRAIN_CYCLES);
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    colliding_keys(load_keys);
    for (int k = 0; k < 21; k++) load_keys.push_back(keys.fresh());
    load_start_held = 1'b1;
    push_load(load_keys, 1'b0);
    taken = 0;
    while (val_packets_started < val_packets_pushed && taken < 400) begin
      @(posedge core_clk);
      taken++;
    end
    if (val_packets_started == val_packets_pushed) begin
      register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
      status_expect_busy("QUERY armed while a load waits for the datapath");
    end else begin
      $display("build: the load packet waits for the datapath, so no QUERY can be armed behind it");
    end
    val_ready_hold = 1'b0;
    off_ready_hold = 1'b0;
    wait_sent(DRAIN_CYCLES);
    control.load_start();
    load_start_held = 1'b0;
    wait_drained("held query");
    finish_load("failing load behind a held query");
    register_expect(ADDR_COMMAND, 32'h0, "COMMAND after the QUERY was dropped");
    write_seeds(SEED0_RESET, SEED1_RESET);
    load_random(50, "after the dropped query");
    send_query(random_query(50, 1, DISPATCH_DEPTH, 5, 70, 10));
    wait_drained("after the dropped query");
    check_counters("after the dropped query");
  endtask

  // A QUERY written in the cycle in which a pending load takes its first
  // beat waits for the end of that load, and a failed load must drop it with
  // REFUSED set. The ports do not show the cycle in which a write takes
  // effect, so the first beat is released at each core cycle of the write's
  // handshake in turn. Releases after the write let the QUERY replace the
  // LOAD, which ends the sweep.
  task automatic query_behind_load();
    key_t usable_keys[$];
    key_t failing_keys[$];
    int   replaced;
    replaced = 0;
    colliding_keys(failing_keys);
    for (int offset = 0; offset < 60 && replaced < 2; offset++) begin
      aim_query    query;
      logic [63:0] items[$];
      logic [31:0] unused;
      bit          acked;

      // a set that holds one of the three keys
      do begin
        keys.distinct(LANES, usable_keys);
        usable_keys.push_back(failing_keys[0]);
      end while (!predict_load(usable_keys));
      do_load(usable_keys, "a set before a QUERY behind a load");

      // the packet is a load, or one row of a query if the QUERY came first
      query = new_query();
      query.add_row(failing_keys);
      register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
      either_packet = query;
      val_gate_open = 1'b0;
      query.values(items);
      aim_format::make_beats(items, LANES, 1'b0, random, query.tag, 0, val_beats);
      val_beats[val_beats.size() - 1].gated = 1'b1;
      val_packets_pushed++;
      fork
        reg_access(1'b1, ADDR_COMMAND, {30'h0, OP_QUERY}, unused, acked);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge core_clk);
          val_gate_open = 1'b1;
        end
      join
      wait_started(DRAIN_CYCLES);

      if (either_query) begin
        replaced++;
        wait_drained("QUERY that replaced a pending LOAD");
        status_expect("QUERY that replaced a pending LOAD");
      end else begin
        build_set.load(failing_keys, seed_shadow[0], seed_shadow[1]);
        wait_sent(DRAIN_CYCLES);
        finish_load($sformatf("QUERY released %0d cycles into its handshake", offset));
        register_expect(ADDR_COMMAND, 32'h0, "COMMAND after a failed load with a QUERY behind it");
      end
    end
    either_packet = null;
    if (replaced == 0) fail("build: the QUERY never replaced the pending LOAD");
    check_counters("QUERY behind a load");
  endtask

  // Three keys with equal h0 and equal h1 under the current seeds, which no
  // load can place
  function automatic void colliding_keys(ref key_t found[$]);
    key_t bucket[int][$];
    found.delete();
    while (found.size() == 0) begin
      key_t key;
      int   slots;
      key = random.next();
      slots = {seeded_hash(key, seed_shadow[0]), seeded_hash(key, seed_shadow[1])};
      bucket[slots].push_back(key);
      if (bucket[slots].size() == 3) found = bucket[slots];
    end
  endfunction

  // RUN: REPEATS
  // Hits in one seen-set word (slot bits 7:1 equal) and the same key at the
  // end of one list and the start of the next in the same pipe exercise the
  // forwarding of the previous element's seen-set write.
  task automatic run_repeats();
    key_t     group[$];
    key_t     same_word[$];
    aim_query query;
    int       words[int];
    load_random(MAX_BUILD_KEYS, "repeats");

    // find two set keys whose slots share a seen-set word
    foreach (keys.members[k]) begin
      int slot;
      int word;
      slot = build_set.slot_of(keys.members[k]);
      word = (slot & 8'hFF) >> 1;
      if (words.exists(word) && same_word.size() == 0) begin
        same_word.push_back(keys.members[words[word]]);
        same_word.push_back(keys.members[k]);
      end
      words[word] = k;
    end
    if (same_word.size() == 0) same_word = {keys.members[0], keys.members[1]};

    // single-key lists dealt round the pipes, so each pipe sees the same key back to back
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    query = new_query();
    for (int r = 0; r < 400; r++) begin
      key_t row[$];
      row.delete();
      case (random.below(6))
        0: row = {same_word[0]};
        1: row = {same_word[0], same_word[0]};
        2: row = {same_word[0], same_word[1], same_word[0], same_word[1]};
        3: row = {same_word[1], same_word[1], same_word[0]};
        4: row = {same_word[0], keys.fresh(), same_word[0]};
        default: row = {same_word[1]};
      endcase
      query.add_row(row);
    end
    push_query(query);

    // heavy repeats of a few keys inside and across lists
    group = {keys.members[2], keys.members[3], keys.members[4], same_word[0], same_word[1]};
    for (int q = 0; q < 3; q++) begin
      query = new_query();
      for (int r = 0; r < 300; r++) begin
        key_t row[$];
        int   length;
        row.delete();
        length = random.range(1, 2 * DISPATCH_DEPTH);
        for (int e = 0; e < length; e++)
          row.push_back(random.chance(85) ? group[random.below(group.size())] : keys.fresh());
        query.add_row(row);
      end
      push_query(query);
    end
    stream_queries(2, 300, 1, DISPATCH_DEPTH, 5, 70, 40);
    wait_drained("repeats");
    check_counters("repeats");
    register_write(ADDR_COMMAND, {30'h0, OP_NONE});

    reload_same_set();
    lane_pair_lists();
    query_after_small_load();
  endtask

  // A reload of the same keys with the same seeds and EPOCH_INIT brings back
  // the same slots and list epochs, so any word that the load-time clear
  // misses drops every key in it.
  task automatic reload_same_set();
    key_t     load_keys[$];
    aim_query query;
    do keys.distinct(MAX_BUILD_KEYS, load_keys); while (!predict_load(load_keys));
    for (int round = 0; round < 2; round++) begin
      do_load(load_keys, $sformatf("same set, load %0d", round + 1));
      query = new_query();
      for (int r = 0; r < 2 * PIPES; r++) begin
        key_t row[$];
        keys.shuffled(MAX_BUILD_KEYS, row);
        query.add_row(row);
      end
      send_query(query);
      wait_drained("same set");
    end
  endtask

  // For each seen-set lane, a key A in it and a key B in another lane of the
  // same word. Rows of B, a miss and A come right after loads with
  // EPOCH_INIT 2^k - 1, so the first list of every pipe has epoch 2^k against
  // cleared words. A write of B that spills into A's lane then makes A look
  // seen, whichever epoch bit it spills.
  task automatic lane_pair_lists();
    key_t     load_keys[$];
    key_t     pairs[$];
    aim_query query;
    aim_build_set trial;
    trial = new();
    for (int attempt = 0; attempt < 8 && pairs.size() < 8; attempt++) begin
      int owner[int];
      do keys.distinct(MAX_BUILD_KEYS, load_keys); while (!predict_load(load_keys));
      trial.load(load_keys, seed_shadow[0], seed_shadow[1]);
      pairs.delete();
      foreach (load_keys[k]) owner[trial.slot_of(load_keys[k])] = k;
      for (int lane = 0; lane < 4; lane++) begin
        bit found;
        found = 0;
        foreach (owner[slot]) begin
          int word_base;
          if (found || {slot[8], slot[0]} != 2'(lane)) continue;
          word_base = slot & 8'hFE;
          for (int other = 0; other < 4 && !found; other++) begin
            int other_slot;
            if (other == lane) continue;
            other_slot = ((other >> 1) << 8) | word_base | (other & 1);
            if (owner.exists(other_slot)) begin
              pairs.push_back(load_keys[owner[slot]]);
              pairs.push_back(load_keys[owner[other_slot]]);
              found = 1;
            end
          end
        end
      end
    end
    if (pairs.size() == 0) begin
      fail("repeats: no set with two keys in one seen-set word");
      return;
    end
    $display("repeats: %0d lanes with a word-sharing pair", pairs.size() / 2);

    for (int bit_index = 0; bit_index < EPOCH_W; bit_index++) begin
      register_write(ADDR_EPOCH_INIT, (32'd1 << bit_index) - 32'd1);
      do_load(load_keys, $sformatf("EPOCH_INIT %0d", (1 << bit_index) - 1));
      query = new_query();
      for (int r = 0; r < 2 * PIPES; r++) begin
        key_t row[$];
        row.delete();
        for (int p = 0; p < pairs.size(); p += 2) begin
          row.push_back(pairs[p + 1]);
          row.push_back(keys.fresh());
          row.push_back(pairs[p]);
        end
        query.add_row(row);
      end
      send_query(query);
      wait_drained("word-sharing pairs");
    end
    register_write(ADDR_EPOCH_INIT, 32'h0);
  endtask

  // A load of a few keys finishes long before 128 cycles of seen-set clear
  // would, so the query armed as soon as LOADED rises shows whether the
  // clear was still running. Repeats in every list show a lost write.
  task automatic query_after_small_load();
    key_t     load_keys[$];
    aim_query query;
    for (int round = 0; round < 4; round++) begin
      logic [31:0] status;
      int          polls;
      do keys.distinct(LANES, load_keys); while (!predict_load(load_keys));
      register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
      push_load(load_keys, 1'b0);
      wait_sent(DRAIN_CYCLES);
      wait_core(10 * round);
      polls = 0;
      do begin
        register_read(ADDR_STATUS, status);
        polls++;
      end while (!status[STATUS_LOADED] && polls < LOAD_POLLS);
      control.load_done(!build_set.usable, build_set.overflow);
      keys.set_members(load_keys);

      query = new_query();
      for (int r = 0; r < 4 * PIPES; r++) begin
        key_t row[$];
        key_t repeated;
        repeated = keys.hit();
        row = {repeated, keys.fresh(), repeated, keys.hit()};
        query.add_row(row);
      end
      fork
        register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
      join_none
      push_query(query);
      wait_drained("query right after a small load");
      status_expect("after a query right after a small load");
    end
  endtask

  // RUN: EMPTY
  task automatic run_empty();
    aim_query query;
    real      rate;
    int       first;
    int       last;
    load_random(MAX_BUILD_KEYS, "empty");
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});

    // rows alternating 0 and 1 key need sixteen rows a cycle
    clear_logs();
    query = new_query();
    for (int r = 0; r < 8000; r++) begin
      key_t row[$];
      row.delete();
      if (r % 2 == 1) row = {random.chance(80) ? keys.hit() : keys.fresh()};
      query.add_row(row);
    end
    push_query(query);
    wait_drained("alternating");
    first = val_edge_log.size() / 10;
    last = val_edge_log.size() * 9 / 10;
    rate = beat_rate(first, last);
    $display("FIGURE empty_elements_per_cycle %0.3f", rate);

    // mostly empty rows, all-empty queries and offset counts at beat edges
    stream_queries(3, 500, 1, DISPATCH_DEPTH, 70, 60, 15);
    for (int q = 0; q < 4; q++) begin
      query = new_query();
      for (int r = 0; r < 15 + 16 * q; r++) begin
        key_t row[$];
        row.delete();
        query.add_row(row);
      end
      push_query(query);
    end
    query = new_query();
    push_query(query);
    stream_queries(2, 31, 0, 3, 50, 70, 15);
    stream_queries(2, 47, 1, 2, 50, 100, 0);

    // trailing empty rows whose offsets come well after the last value beat
    for (int q = 0; q < 4; q++) begin
      key_t row[$];
      query = new_query();
      keys.row(5 + q, 100, 0, row);
      query.add_row(row);
      for (int r = 0; r < 20 + q; r++) begin
        row.delete();
        query.add_row(row);
      end
      push_query(query);
      off_beats[off_beats.size() - 1].gap = 40;
    end
    wait_drained("empty");
    check_counters("empty");
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    int       held_beats;
    int       first;
    aim_query query;
    load_random(MAX_BUILD_KEYS, "backpressure");
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    clear_logs();
    val_ready_hold = 1'b1;
    off_ready_hold = 1'b1;
    stream_queries(6, 800, 1, DISPATCH_DEPTH, 50, 0, 10);
    stream_queries(1, 200, 1, DISPATCH_DEPTH, 30, 60, 10);
    stream_queries(2, 800, 1, DISPATCH_DEPTH, 50, 0, 10);
    wait_core(600);
    held_beats = val_edge_log.size();
    wait_core(100);
    if (val_edge_log.size() != held_beats) fail("input still flowing after 700 cycles of output back-pressure");
    status_expect_idle(1'b0, "STATUS while results are held");
    $display("backpressure: %0d value beats and %0d of %0d packets taken while results were held",
             held_beats, val_packets_started, val_packets_pushed);

    // release in steps, first with random gaps on each result stream
    val_ready_hold = 1'b0;
    off_ready_hold = 1'b0;
    val_ready_percent = 30;
    off_ready_percent = 60;
    wait_core(1500);
    off_ready_hold = 1'b1;
    wait_core(400);
    off_ready_hold = 1'b0;
    val_ready_percent = 100;
    off_ready_percent = 100;
    wait_drained("backpressure");

    // Rows of eight keys, one a beat and spaced so that each finds every
    // pipe idle and goes to the lowest eligible pipe. With results held, the
    // row-end credits alone keep pipe 0 at 16 rows in flight. Their survivor
    // counts differ, so a row end that is lost or overwritten shows.
    val_ready_hold = 1'b1;
    off_ready_hold = 1'b1;
    query = new_query();
    for (int r = 0; r < 160; r++) begin
      key_t row[$];
      keys.row(LANES, 30, 0, row);
      query.add_row(row);
    end
    first = val_beats.size();
    push_query(query);
    space_values(first + 1, 16);
    wait_core(3000);
    val_ready_hold = 1'b0;
    off_ready_hold = 1'b0;
    wait_drained("rows held in one pipe");
    check_counters("backpressure");
  endtask

  // RUN: EPOCH
  // An EPOCH_INIT of 65530 brings every pipe to its wrap after five lists.
  task automatic run_epoch();
    aim_query query;
    key_t     group[$];
    register_write(ADDR_EPOCH_INIT, 32'd65530);
    register_expect(ADDR_EPOCH_INIT, 32'd65530, "EPOCH_INIT");
    load_random(MAX_BUILD_KEYS, "epoch 65530");
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    group = {keys.members[0], keys.members[1], keys.members[2]};
    for (int q = 0; q < 3; q++) begin
      query = new_query();
      for (int r = 0; r < 120; r++) begin
        key_t row[$];
        int   length;
        row.delete();
        length = random.range(1, DISPATCH_DEPTH);
        for (int e = 0; e < length; e++)
          row.push_back(random.chance(80) ? group[random.below(group.size())] : keys.hit());
        query.add_row(row);
      end
      if (q < 2) push_query(query);
      else end_stream(query);
    end
    wait_drained("epoch 65530");
    register_expect(ADDR_WRAPS, 32'(PIPES), "WRAPS after one wrap of every pipe");
    check_counters("epoch 65530");

    // at 65535 every pipe clears before its first list
    register_write(ADDR_WRAPS, 32'h0);
    register_write(ADDR_EPOCH_INIT, 32'd65535);
    load_random(100, "epoch 65535");
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    stream_queries(2, 200, 1, DISPATCH_DEPTH, 10, 80, 50);
    wait_drained("epoch 65535");
    register_expect(ADDR_WRAPS, 32'(PIPES), "WRAPS after a load at 65535");
    register_write(ADDR_COMMAND, {30'h0, OP_NONE});
    wait_drained("end of stream");
    query_after_wrap_load();
    repeat_after_gap();
  endtask

  // At 65535 every pipe wraps at the load itself, and a query may follow as
  // soon as LOADED rises. Loads of one to four keys end soon after their
  // seen-set clear, and the QUERY goes in at a range of delays after
  // LOADED, so that lists reach the pipes through the whole of the wrap's
  // hold. A repeat in half the rows shows a lost seen-set write.
  task automatic query_after_wrap_load();
    key_t     load_keys[$];
    aim_query query;
    register_write(ADDR_EPOCH_INIT, 32'd65535);
    for (int round = 0; round < 13; round++) begin
      logic [31:0] status;
      int          polls;
      do keys.distinct(1 + round % 4, load_keys); while (!predict_load(load_keys));
      register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
      push_load(load_keys, 1'b0);
      wait_sent(DRAIN_CYCLES);
      polls = 0;
      do begin
        register_read(ADDR_STATUS, status);
        polls++;
      end while (!status[STATUS_LOADED] && polls < LOAD_POLLS);
      if (polls >= LOAD_POLLS) fail($sformatf("epoch 65535 round %0d: load not finished, STATUS %h", round, status));
      control.load_done(!build_set.usable, build_set.overflow);
      keys.set_members(load_keys);
      wait_core(5 * round);

      query = new_query();
      for (int r = 0; r < 16; r++) begin
        key_t row[$];
        key_t first;
        key_t second;
        first = keys.hit();
        second = random.chance(50) ? first : keys.hit();
        row = {first, keys.fresh(), second};
        query.add_row(row);
      end
      fork
        register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
      join_none
      push_query(query);
      wait_drained("query right after a load at EPOCH_INIT 65535");
      status_expect("after a query right after a load at EPOCH_INIT 65535");
    end
  endtask

  // Each query has three one-key rows and then a row whose last key, a
  // repeat of its first, comes one beat later after an input gap. From idle
  // the rows go to pipes 0 to 3, so the fifth query ends with that lone
  // repeat in pipe 3's last list before its wrap. The repeated key sits in
  // seen-set word 0 or 1, which a clear that starts too early reaches
  // before the repeat reads it.
  task automatic repeat_after_gap();
    aim_query query;
    key_t     early_word[$];
    register_write(ADDR_WRAPS, 32'h0);
    register_write(ADDR_EPOCH_INIT, 32'd65530);
    for (int attempt = 0; attempt < 8 && early_word.size() == 0; attempt++) begin
      load_random(MAX_BUILD_KEYS, "epoch repeat after a gap");
      foreach (keys.members[k])
        if ((build_set.slot_of(keys.members[k]) & 8'hFF) < 4) early_word.push_back(keys.members[k]);
    end
    if (early_word.size() == 0) begin
      fail("epoch: no set with a key in seen-set word 0 or 1");
      return;
    end
    for (int q = 0; q < 7; q++) begin
      key_t row[$];
      key_t repeated;
      int   first;
      query = new_query();
      for (int r = 0; r < 3; r++) begin
        row = {keys.hit()};
        query.add_row(row);
      end
      repeated = early_word[random.below(early_word.size())];
      row = {repeated, keys.fresh(), keys.hit(), keys.fresh(), keys.hit(), repeated};
      query.add_row(row);
      wait_started(DRAIN_CYCLES);
      register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
      first = val_beats.size();
      push_query(query);
      space_values(first + 1, 12);
      wait_drained("repeat after a gap");
    end
    register_expect(ADDR_WRAPS, 32'd4, "WRAPS after pipes 0 to 3 wrapped");
  endtask

  // RUN: MODES
  task automatic run_modes();
    key_t     first_set[$];
    key_t     second_set[$];
    key_t     load_keys[$];
    aim_query query;
    logic [63:0] good_seed0;
    logic [63:0] good_seed1;
    int       started;

    keys.distinct(150, first_set);
    do_load(first_set, "modes first set");

    // LOAD written while a query is coming in
    query = random_query(200, 1, DISPATCH_DEPTH, 5, 60, 15);
    val_gate_open = 1'b0;
    off_gate_open = 1'b0;
    send_query(query, 1'b1);
    wait_in_packet();
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    status_expect_busy("LOAD pending during a query");
    val_gate_open = 1'b1;
    off_gate_open = 1'b1;
    do keys.distinct(150, second_set); while (!predict_load(second_set));
    push_load(second_set, 1'b0);
    wait_sent(DRAIN_CYCLES);
    finish_load("load behind a query");
    send_query(random_query(200, 1, DISPATCH_DEPTH, 5, 60, 15));
    wait_drained("load behind a query");

    // seeds written during a query act only at the next load
    good_seed0 = seed_shadow[0];
    good_seed1 = seed_shadow[1];
    query = random_query(300, 1, DISPATCH_DEPTH, 5, 60, 15);
    val_gate_open = 1'b0;
    off_gate_open = 1'b0;
    send_query(query, 1'b1);
    wait_in_packet();
    write_seeds('0, '0);
    val_gate_open = 1'b1;
    off_gate_open = 1'b1;
    send_query(random_query(100, 1, DISPATCH_DEPTH, 5, 60, 15));
    wait_drained("seeds written during a query");
    keys.distinct(3, load_keys);
    do_load(load_keys, "load with the zero seeds");
    write_seeds(good_seed0, good_seed1);
    do_load(second_set, "reload with good seeds");

    // stream mode, ended by NONE written during its last packet
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    stream_queries(2, 100, 1, DISPATCH_DEPTH, 10, 60, 15);
    end_stream(random_query(200, 1, DISPATCH_DEPTH, 5, 60, 15));
    wait_drained("stream");
    status_expect("after stream mode ended");
    query = random_query(10, 1, 4, 0, 60, 0);
    push_query(query);
    started = val_packets_started;
    wait_core(300);
    if (val_packets_started != started) fail("packet taken after stream mode ended");
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    wait_drained("query after stream mode");

    // QUERY written while a load is running is refused
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    push_load(first_set, 1'b1);
    wait_sent(DRAIN_CYCLES);
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    finish_load("load with a QUERY written during it");
    register_expect(ADDR_COMMAND, 32'h0, "COMMAND after the refused QUERY");
    query = random_query(50, 1, DISPATCH_DEPTH, 5, 60, 15);
    push_query(query);
    started = val_packets_started;
    wait_core(300);
    if (val_packets_started != started) fail("query packet taken after its command was refused");
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    wait_drained("query after a refusal");
    status_expect("REFUSED cleared by an accepted QUERY");

    // a second command replaces a pending one, and NONE clears it
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    register_expect(ADDR_COMMAND, {30'h0, OP_LOAD}, "LOAD replaced QUERY");
    push_load(second_set, 1'b0);
    wait_sent(DRAIN_CYCLES);
    finish_load("LOAD that replaced a QUERY");
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    register_write(ADDR_COMMAND, {30'h0, OP_NONE});
    status_expect("NONE cleared the pending QUERY");
    query = random_query(20, 1, 4, 0, 60, 0);
    push_query(query);
    started = val_packets_started;
    wait_core(300);
    if (val_packets_started != started) fail("packet taken after NONE");
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    wait_drained("modes");
    check_counters("modes");
  endtask

  // RUN: REVIEW
  task automatic run_review();
    key_t     load_keys[$];
    key_t     later_keys[$];
    aim_query query;

    // a LOAD armed while idle takes the next packet, not a later one
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    wait_core(200);
    status_expect("LOAD armed while idle");
    do keys.distinct(77, load_keys); while (!predict_load(load_keys));
    val_gate_open = 1'b0;
    push_load(load_keys, 1'b0);
    val_beats[val_beats.size() - 1].gated = 1'b1;
    wait_started(DRAIN_CYCLES);
    status_expect("load packet in progress");
    val_gate_open = 1'b1;
    wait_sent(DRAIN_CYCLES);
    finish_load("LOAD armed while idle");
    keys.distinct(40, later_keys);
    query = new_query();
    foreach (later_keys[k]) begin
      key_t row[$];
      row.delete();
      row = {later_keys[k], load_keys[k]};
      query.add_row(row);
    end
    send_query(query);
    wait_drained("armed load");

    // no rows, no hits, and survivors that end on a beat edge
    query = new_query();
    send_query(query);
    send_query(random_query(30, 1, DISPATCH_DEPTH, 20, 0, 20));
    query = new_query();
    for (int r = 0; r < 4; r++) begin
      key_t row[$];
      row.delete();
      row = {load_keys[4*r], load_keys[4*r+1], load_keys[4*r+2], load_keys[4*r+3]};
      query.add_row(row);
    end
    send_query(query);
    wait_drained("empty results");

    // a failed load, then a reload, must not hang
    colliding_keys(load_keys);
    load_keys.push_back(keys.fresh());
    load_keys.push_back(keys.fresh());
    do_load(load_keys, "failing load");
    write_seeds(random.next(), random.next());
    load_random(MAX_BUILD_KEYS, "reload after failure");
    send_query(random_query(200, 1, DISPATCH_DEPTH, 10, 60, 15));
    wait_drained("review");
    check_counters("review");
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [7:0]  unmapped[$];
    logic [31:0] pattern;

    // reset values
    register_expect(ADDR_ID, ID_VALUE, "ID");
    register_expect(ADDR_COMMAND, 32'h0, "COMMAND reset");
    register_expect(ADDR_STATUS, STATUS_RESET, "STATUS reset");
    register_expect(ADDR_SEED0_LO, SEED0_RESET[31:0], "SEED0_LO reset");
    register_expect(ADDR_SEED0_HI, SEED0_RESET[63:32], "SEED0_HI reset");
    register_expect(ADDR_SEED1_LO, SEED1_RESET[31:0], "SEED1_LO reset");
    register_expect(ADDR_SEED1_HI, SEED1_RESET[63:32], "SEED1_HI reset");
    register_expect(ADDR_EPOCH_INIT, 32'h0, "EPOCH_INIT reset");
    register_expect(ADDR_BUILD_KEYS, 32'h0, "BUILD_KEYS reset");
    register_expect(ADDR_ROWS, 32'h0, "ROWS reset");
    register_expect(ADDR_ELEMENTS, 32'h0, "ELEMENTS reset");
    register_expect(ADDR_SURVIVORS, 32'h0, "SURVIVORS reset");
    register_expect(ADDR_WRAPS, 32'h0, "WRAPS reset");

    // read and write, with the low address bits ignored
    for (int a = 0; a < 4; a++) begin
      logic [7:0] addr;
      addr = ADDR_SEED0_LO + 8'(4 * a);
      pattern = random.next();
      register_write(addr | 8'(a), pattern);
      register_expect(addr, pattern, "seed write");
      register_expect(addr | 8'(3 - a), pattern, "seed read with low address bits");
      register_write(addr, ~pattern);
      register_expect(addr, ~pattern, "seed write of the inverse");
    end
    register_write(ADDR_EPOCH_INIT, 32'hFFFF_FFFF);
    register_expect(ADDR_EPOCH_INIT, 32'h0000_FFFF, "EPOCH_INIT keeps bits 15:0");
    register_write(ADDR_EPOCH_INIT, 32'h1234_5A5A);
    register_expect(ADDR_EPOCH_INIT, 32'h0000_5A5A, "EPOCH_INIT pattern");
    register_write(ADDR_EPOCH_INIT, 32'h0);

    // read-only registers ignore writes
    register_write(ADDR_ID, 32'h0);
    register_expect(ADDR_ID, ID_VALUE, "ID after write");
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDR_STATUS, STATUS_RESET, "STATUS after write");
    register_write(ADDR_BUILD_KEYS, 32'hFF);
    register_expect(ADDR_BUILD_KEYS, 32'h0, "BUILD_KEYS after write");

    // unmapped addresses
    unmapped = {8'h0C, 8'h28, 8'h2C, 8'h40, 8'h44, 8'h80, 8'hC0, 8'hFC};
    foreach (unmapped[u]) begin
      register_write(unmapped[u], 32'hFFFF_FFFF);
      register_expect(unmapped[u], 32'h0, "unmapped address");
    end
    register_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    register_expect(ADDR_COMMAND, 32'h0, "COMMAND after unmapped writes");
    register_expect(ADDR_EPOCH_INIT, 32'h0, "EPOCH_INIT after unmapped writes");

    // commands before any load
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    status_expect("QUERY refused with no set");
    register_expect(ADDR_COMMAND, 32'h0, "COMMAND after refused QUERY");
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    status_expect("STREAM refused with no set");
    register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
    register_expect(ADDR_COMMAND, {30'h0, OP_LOAD}, "COMMAND pending LOAD");
    status_expect("LOAD pending");
    register_write(ADDR_COMMAND, {30'h0, OP_NONE});
    register_expect(ADDR_COMMAND, 32'h0, "COMMAND after NONE");

    // counters count, then clear on any write
    write_seeds(SEED0_RESET, SEED1_RESET);
    load_random(64, "registers");
    register_write(ADDR_COMMAND, {30'h0, OP_QUERY});
    register_expect(ADDR_COMMAND, {30'h0, OP_QUERY}, "COMMAND pending QUERY");
    status_expect("QUERY pending");
    push_query(random_query(150, 1, DISPATCH_DEPTH, 10, 70, 10));
    wait_drained("registers");
    status_expect("STATUS after a query");
    check_counters("registers");
    register_write(ADDR_ROWS, 32'h1);
    register_write(ADDR_ELEMENTS, 32'hFFFF_FFFF);
    register_write(ADDR_SURVIVORS, 32'h8000_0000);
    register_write(ADDR_WRAPS, 32'h5);
    check_counters("registers after clear");
    register_expect(ADDR_WRAPS, 32'h0, "WRAPS after clear");
    send_query(random_query(40, 1, DISPATCH_DEPTH, 10, 70, 10));
    wait_drained("registers second query");
    check_counters("registers second query");
  endtask

  // RUN: RESETS
  // A register transfer is interrupted by a core reset, a register-port
  // reset or both, at every core cycle of the handshake in turn.
  task automatic run_resets();
    longint       request_edge;
    longint       done_edge;
    int           handshake;
    logic [31:0]  data;
    bit           acked_long;
    aim_query     query;

    // one clean access sets the sweep length
    request_edge = core_cycle;
    register_write(ADDR_SEED1_LO, 32'h1357_9BDF);
    done_edge = core_cycle;
    handshake = int'(done_edge - request_edge) + 8;
    $display("resets: one write takes %0d core cycles, sweeping %0d", int'(done_edge - request_edge), handshake);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < handshake; offset++) begin
        bit          write;
        bit          acked;
        logic [31:0] pattern;
        logic [31:0] previous;
        logic [7:0]  addr;
        logic [31:0] reset_value;
        logic [31:0] swept;
        real         swept_time;

        write = (offset % 2 == 0);
        addr = write ? ADDR_SEED1_LO : ADDR_SEED0_HI;
        reset_value = write ? SEED1_RESET[31:0] : SEED0_RESET[63:32];
        pattern = random.next();
        if (!write) register_write(addr, pattern);
        previous = write ? seed_shadow[1][31:0] : seed_shadow[0][63:32];
        fork
          begin
            reg_access(write, addr, pattern, swept, acked);
            swept_time = reg_result_time;
          end
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge core_clk);
            #(core_period_ns * 0.2);
            fork
              if (kind != 1) core_reset(CORE_RESET_MIN);
              if (kind != 0) reg_reset(REG_RESET_MIN);
            join
          end
        join
        if (kind == 0 && !acked) fail($sformatf("resets: access at offset %0d never acknowledged after a core reset", offset));

        // an access in the first register cycle after the resets end
        register_expect(ADDR_ID, ID_VALUE, $sformatf("resets kind %0d offset %0d: ID right after reset", kind, offset));
        register_read(addr, data);
        if (kind == 1) begin
          if (write && data !== previous && data !== pattern)
            fail($sformatf("resets: offset %0d register-port reset left %h, expected %h or %h", offset, data, previous, pattern));
          if (!write && data !== pattern)
            fail($sformatf("resets: offset %0d register-port reset changed %h to %h", offset, pattern, data));
          if (write) note_write(addr, data);
        end else begin
          if (write && data !== reset_value && data !== pattern)
            fail($sformatf("resets: offset %0d core reset left %h, expected %h or %h", offset, data, reset_value, pattern));
          if (!write && data !== reset_value)
            fail($sformatf("resets: offset %0d core reset kept %h in place of %h", offset, data, reset_value));
          if (write) note_write(addr, data);
        end
        if (acked && !write && swept !== pattern && swept !== reset_value)
          fail($sformatf("resets: kind %0d offset %0d read returned %h, acknowledged %0.1f ns after the core reset was asserted",
                         kind, offset, swept, swept_time - core_assert_time));
      end
    end

    // a long core reset holds a pending access until it ends
    fork
      reg_access(1'b1, ADDR_EPOCH_INIT, 32'h0000_0777, data, acked_long);
      begin
        wait (reg_req === 1'b1);
        core_reset(200);
      end
    join
    if (!acked_long) fail("resets: access pending across a long core reset never acknowledged");
    note_write(ADDR_EPOCH_INIT, 32'h777);
    register_expect(ADDR_EPOCH_INIT, 32'h0000_0777, "write completed after a core reset");
    register_write(ADDR_EPOCH_INIT, 32'h0);

    // core reset in mid-traffic, then a load offered in its first cycle
    load_random(MAX_BUILD_KEYS, "resets before traffic");
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    stream_queries(3, 400, 1, DISPATCH_DEPTH, 10, 60, 15);
    wait_core(300);
    core_reset(CORE_RESET_MIN);
    status_check_after_core_reset();
    begin
      key_t load_keys[$];
      do keys.distinct(MAX_BUILD_KEYS, load_keys); while (!predict_load(load_keys));
      push_load(load_keys, 1'b0);
      wait_core(100);
      if (val_packets_started != 0) fail("resets: load packet taken with no command after a core reset");
      register_write(ADDR_COMMAND, {30'h0, OP_LOAD});
      wait_sent(DRAIN_CYCLES);
      finish_load("load after a core reset");
    end
    send_query(random_query(300, 1, DISPATCH_DEPTH, 10, 60, 15));
    wait_drained("after core reset");
    check_counters("after core reset");

    // register-port reset in mid-traffic and in mid-access
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    stream_queries(3, 400, 1, DISPATCH_DEPTH, 10, 60, 15);
    wait_core(200);
    fork
      reg_access(1'b0, ADDR_STATUS, 32'h0, data, acked_long);
      begin
        wait (reg_req === 1'b1);
        wait_core(7);
        reg_reset(REG_RESET_MIN);
      end
    join
    register_expect(ADDR_ID, ID_VALUE, "ID right after a register-port reset");
    wait_drained("register-port reset in traffic");
    check_counters("register-port reset in traffic");

    // both resets at once, in traffic, then a query
    stream_queries(2, 300, 1, DISPATCH_DEPTH, 10, 60, 15);
    wait_core(150);
    fork
      core_reset(CORE_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join
    status_check_after_core_reset();
    load_random(50, "both resets");
    query = random_query(100, 1, DISPATCH_DEPTH, 10, 60, 15);
    send_query(query);
    wait_drained("both resets");
    check_counters("both resets");

    // a core reset while every pipe ends a list each cycle
    register_write(ADDR_COMMAND, {30'h0, OP_STREAM});
    stream_queries(2, 600, 1, 1, 0, 60, 0);
    wait_core(150);
    core_reset(CORE_RESET_MIN);
    status_check_after_core_reset();
    load_random(100, "reset among list ends");
    send_query(random_query(100, 1, DISPATCH_DEPTH, 10, 60, 15));
    wait_drained("reset among list ends");
    check_counters("reset among list ends");
  endtask

  task automatic status_check_after_core_reset();
    register_expect(ADDR_STATUS, STATUS_RESET, "STATUS after core reset");
    register_expect(ADDR_SEED0_LO, SEED0_RESET[31:0], "SEED0_LO after core reset");
    register_expect(ADDR_SEED1_HI, SEED1_RESET[63:32], "SEED1_HI after core reset");
    register_expect(ADDR_EPOCH_INIT, 32'h0, "EPOCH_INIT after core reset");
    check_counters("after core reset");
  endtask

  // MAIN
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    errors = 0;
    core_cycle = 0;
    next_tag = 0;
    random = new(seed);
    val_source_random = new(seed + 101);
    off_source_random = new(seed + 202);
    val_sink_random = new(seed + 303);
    off_sink_random = new(seed + 404);
    lane_random = new(seed + 505);
    keys = new(random);
    build_set = new();
    control = new();
    core_side_reset();
    load_start_held = 1'b0;
    either_packet = null;
    either_query = 1'b0;
    val_idle_percent = 0;
    off_idle_percent = 0;
    val_ready_percent = 100;
    off_ready_percent = 100;
    val_ready_hold = 1'b0;
    off_ready_hold = 1'b0;
    value_packets_seen = 0;
    offset_packets_seen = 0;
    core_low_edges = 0;
    core_released = 1'b0;
    core_release_edge = 0;
    core_judge = 1'b0;
    reg_low_edges = 0;
    reg_judge = 1'b0;
    reg_host_reset = 1'b1;
    core_assert_time = 0.0;

    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // both resets at their minimum length from the start state
    fork
      core_reset(CORE_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join
    $display("run %s seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "longlist":     run_longlist();
      "build":        run_build();
      "repeats":      run_repeats();
      "empty":        run_empty();
      "backpressure": run_backpressure();
      "epoch":        run_epoch();
      "modes":        run_modes();
      "review":       run_review();
      "registers":    run_registers();
      "resets":       run_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
