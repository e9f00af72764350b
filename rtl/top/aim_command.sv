// Command slot, load sequencing and query start for the value and offset streams.
module aim_command (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER BANK
  input  logic         command_write,
  input  logic [1:0]   command_op,
  output logic [1:0]   pending_op,
  output logic [8:0]   status,
  input  logic [63:0]  seed0_shadow,
  input  logic [63:0]  seed1_shadow,
  input  logic [15:0]  epoch_init_shadow,

  // INGEST
  output logic         val_open_request,
  output logic         off_open_request,
  output logic         val_close,          // a pending command was replaced before its packet
  output logic         off_close,
  output logic         val_keep,           // the next query follows the packet in progress
  output logic         off_keep,
  input  logic         val_port_accept,    // a beat is taken at the port in this cycle
  input  logic         off_port_accept,
  input  logic         val_port_end,       // the last beat of a packet is taken in this cycle
  input  logic         off_port_end,
  input  logic         val_window_open,    // the value port admits the current packet
  input  logic         off_window_open,
  input  logic [511:0] val_data,
  input  logic [7:0]   val_lanes,
  input  logic         val_last,
  input  logic         val_valid,
  output logic         load_val_ready,     // the load path takes the value beat
  output logic         query_active,       // the dealer owns both streams

  // DEALER
  output logic         query_go,           // at the first beat of a query's packets
  input  logic         query_taken,
  input  logic         dealer_idle,
  output logic         epoch_load,

  // TILES
  input  logic [1023:0] dealer_key,        // one bus a tile pair
  output logic [1023:0] tile_key,          // build keys on both buses during a load, else the dealer's lanes
  output logic [7:0]   build_valid,
  output logic         build_start,
  output logic [63:0]  cfg_seed0,
  output logic [63:0]  cfg_seed1,
  output logic [15:0]  cfg_epoch_init,
  input  logic [3:0]   tile_busy,
  input  logic [3:0]   tile_fail
);

  import aim_pkg::*;

  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_LOAD   = 2'd1;
  localparam logic [1:0] OP_QUERY  = 2'd2;
  localparam logic [1:0] OP_STREAM = 2'd3;

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_QUERY_ARMED,
    CONTROL_QUERY,
    CONTROL_DRAIN,
    CONTROL_LOAD_ARMED,
    CONTROL_LOAD_GAP,
    CONTROL_LOAD_BEAT,
    CONTROL_LOAD_END
  } control_state_t;

  control_state_t state;
  logic           pending_valid;
  logic           stream_mode;
  logic           stream_stop;
  logic           loaded;
  logic           load_failed;
  logic           overflow;
  logic           refused;
  logic [3:0]     gap_count;
  logic           gap_done;
  logic [7:0]     key_count;
  logic           load_last_seen;
  logic           query_command;
  logic           accepted_write;
  logic           arm_query;
  logic           arm_load;
  logic           drop_query;
  logic           end_stream;
  logic           query_start;
  logic           load_begin;
  logic           cancel;
  logic           beat_taken;
  logic [7:0]     room;
  logic [7:0]     kept_lanes;
  logic [3:0]     kept_keys;
  logic           build_key_clock;
  logic [511:0]   build_key;
  logic           build_key_held;
  logic [3:0]     busy_seen;               // tile status, registered beside the command unit
  logic [3:0]     fail_seen;
  logic           busy_any;
  logic           fail_any;
  logic           next_available;
  logic           arm_next;
  logic           next_armed;
  logic           next_started;
  logic           next_start;
  logic           any_start;
  logic           val_follow;              // the next query is admitted behind the value packet in progress
  logic           off_follow;
  logic           val_ahead;               // the value port belongs to the next query
  logic           off_ahead;
  logic           val_running;             // the running query's value packet stays open
  logic           off_running;

  assign query_command = (command_op == OP_QUERY) | (command_op == OP_STREAM);
  assign accepted_write = command_write & ~(query_command & ~loaded);

  // PACKET BOUNDARY
  // Stream mode arms the next query by itself unless a command was written
  // since, in which case that command governs the next packet.
  always_comb begin
    arm_query = 1'b0;
    arm_load = 1'b0;
    drop_query = 1'b0;
    end_stream = 1'b0;
    if (state == CONTROL_IDLE) begin
      if (pending_valid && pending_op == OP_LOAD) begin
        arm_load = 1'b1;
      end else if (pending_valid && loaded) begin
        arm_query = 1'b1;
      end else if (pending_valid) begin
        drop_query = 1'b1;
      end else if (stream_mode && !stream_stop && loaded) begin
        arm_query = 1'b1;
      end else if (stream_mode) begin
        end_stream = 1'b1;
      end
    end
  end

  // PACKET START
  // A command stays pending until the first beat of its packet is taken at
  // a port, so it can still be replaced up to that cycle. A beat taken in
  // the cycle of a write wins, and the write waits for the next boundary.
  assign query_start = (state == CONTROL_QUERY_ARMED) & (val_port_accept | off_port_accept);
  assign load_begin = (state == CONTROL_LOAD_ARMED) & val_port_accept;
  assign cancel = accepted_write
                  & (((state == CONTROL_QUERY_ARMED) & ~val_port_accept & ~off_port_accept)
                     | ((state == CONTROL_QUERY) & next_armed & ~next_started & ~next_start)
                     | ((state == CONTROL_LOAD_ARMED) & ~val_port_accept)
                     | (state == CONTROL_DRAIN));
  assign query_go = query_start | next_start;
  assign any_start = query_start | next_start;

  // NEXT QUERY
  // The next query is armed while the running one still takes beats. A
  // port still in the running packet stays open after its last beat, and a
  // port already past it gets an open request, so each port can take the
  // next query's first beat in the cycle after the last one. The start goes
  // to the dealer at once. A write in the arming cycle defers the arming,
  // because that write governs the next packet.
  assign next_available = loaded & (pending_valid ? (pending_op != OP_LOAD) : (stream_mode & ~stream_stop));
  assign arm_next = (state == CONTROL_QUERY) & ~next_armed & next_available & ~query_taken & ~command_write;
  assign next_start = (state == CONTROL_QUERY) & next_armed & ~next_started
                      & ((val_port_accept & val_ahead) | (off_port_accept & off_ahead));
  assign val_running = val_window_open & ~val_port_end;
  assign off_running = off_window_open & ~off_port_end;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_armed <= 1'b0;
      next_started <= 1'b0;
    end else if (query_taken || (cancel && state == CONTROL_QUERY)) begin
      next_armed <= 1'b0;
      next_started <= 1'b0;
    end else begin
      if (arm_next) begin
        next_armed <= 1'b1;
      end
      if (next_start) begin
        next_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      val_follow <= 1'b0;
      off_follow <= 1'b0;
      val_ahead <= 1'b0;
      off_ahead <= 1'b0;
    end else if (query_taken || (cancel && state == CONTROL_QUERY)) begin
      val_follow <= 1'b0;
      off_follow <= 1'b0;
      val_ahead <= 1'b0;
      off_ahead <= 1'b0;
    end else if (arm_next) begin
      val_follow <= val_running;
      off_follow <= off_running;
      val_ahead <= ~val_running;
      off_ahead <= ~off_running;
    end else begin
      if (val_follow && val_port_end) begin
        val_follow <= 1'b0;
        val_ahead <= 1'b1;
      end
      if (off_follow && off_port_end) begin
        off_follow <= 1'b0;
        off_ahead <= 1'b1;
      end
    end
  end

  // A replaced next query closes only the ports that already belong to it.
  assign val_keep = val_follow & ~cancel;
  assign off_keep = off_follow & ~cancel;
  assign val_close = cancel & ((state != CONTROL_QUERY) | val_ahead);
  assign off_close = cancel & ((state != CONTROL_QUERY) | off_ahead);

  // COMMAND SLOT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_op <= OP_NONE;
      refused <= 1'b0;
    end else if (command_write && !accepted_write) begin
      refused <= 1'b1;
    end else if (accepted_write) begin
      pending_valid <= command_op != OP_NONE;
      pending_op <= command_op;
      refused <= 1'b0;
    end else if (drop_query) begin
      pending_valid <= 1'b0;
      pending_op <= OP_NONE;
      refused <= 1'b1;
    end else if ((any_start || load_begin) && pending_valid) begin
      pending_valid <= 1'b0;
      pending_op <= OP_NONE;
    end
  end

  // STREAM MODE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stream_mode <= 1'b0;
      stream_stop <= 1'b0;
    end else if (any_start && pending_valid) begin
      stream_mode <= pending_op == OP_STREAM;
      stream_stop <= command_write & (pending_op == OP_STREAM);
    end else if (load_begin || drop_query || end_stream || (cancel && state != CONTROL_QUERY)) begin
      stream_mode <= 1'b0;
      stream_stop <= 1'b0;
    end else if (state == CONTROL_IDLE && stream_stop) begin
      stream_mode <= 1'b0;
      stream_stop <= 1'b0;
    end else if (state == CONTROL_QUERY && query_taken && stream_stop && !next_started && !next_start) begin
      stream_mode <= 1'b0;
      stream_stop <= 1'b0;
    end else if (command_write && stream_mode) begin
      stream_stop <= 1'b1;
    end
  end

  // BUILD GAP
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (load_begin || beat_taken) begin
      gap_count <= 4'(BUILD_GAP);
    end else if (gap_count != 0) begin
      gap_count <= gap_count - 4'd1;
    end
  end

  // The tiles' status crosses the die, so it is registered here first. The
  // build gap leaves room for that cycle.
  always_ff @(posedge core_clk) begin
    busy_seen <= tile_busy;
    fail_seen <= tile_fail;
  end

  // Each flag takes one more register beside the sequencer, so the far
  // tile's register ends a wire of its own. A busy flag still arrives at
  // least a cycle before the build gap ends, and a failure two cycles
  // before its tile's busy flag falls.
  always_ff @(posedge core_clk) begin
    busy_any <= |busy_seen;
    fail_any <= |fail_seen;
  end

  assign gap_done = (gap_count == 0) & ~busy_any;

  // LOAD BEAT
  assign room = 8'(MAX_BUILD_KEYS) - key_count;
  assign beat_taken = (state == CONTROL_LOAD_BEAT) & val_valid;
  assign load_val_ready = state == CONTROL_LOAD_BEAT;

  always_comb begin
    kept_keys = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      kept_lanes[lane] = val_lanes[lane] & (8'(lane) < room);
      kept_keys = kept_keys + 4'(kept_lanes[lane]);
    end
  end

  // SEQUENCE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= CONTROL_IDLE;
      loaded <= 1'b0;
      load_failed <= 1'b0;
      overflow <= 1'b0;
      key_count <= '0;
      load_last_seen <= 1'b0;
    end else begin
      case (state)
        CONTROL_IDLE: begin
          if (arm_query) begin
            state <= CONTROL_QUERY_ARMED;
          end else if (arm_load) begin
            state <= CONTROL_DRAIN;
          end
        end
        CONTROL_QUERY_ARMED: begin
          if (query_start) begin
            state <= CONTROL_QUERY;
          end else if (cancel) begin
            state <= CONTROL_IDLE;
          end
        end
        CONTROL_QUERY: begin
          if (query_taken && (next_started || next_start)) begin
            state <= CONTROL_QUERY;
          end else if (query_taken && next_armed && !cancel) begin
            state <= CONTROL_QUERY_ARMED;
          end else if (query_taken) begin
            state <= CONTROL_IDLE;
          end
        end
        CONTROL_DRAIN: begin
          if (cancel) begin
            state <= CONTROL_IDLE;
          end else if (dealer_idle) begin
            state <= CONTROL_LOAD_ARMED;
          end
        end
        CONTROL_LOAD_ARMED: begin
          if (load_begin) begin
            loaded <= 1'b0;
            load_failed <= 1'b0;
            overflow <= 1'b0;
            key_count <= '0;
            load_last_seen <= 1'b0;
            state <= CONTROL_LOAD_GAP;
          end else if (cancel) begin
            state <= CONTROL_IDLE;
          end
        end
        CONTROL_LOAD_GAP: begin
          if (gap_done && load_last_seen) begin
            state <= CONTROL_LOAD_END;
          end else if (gap_done) begin
            state <= CONTROL_LOAD_BEAT;
          end
        end
        CONTROL_LOAD_BEAT: begin
          if (val_valid) begin
            key_count <= key_count + 8'(kept_keys);
            overflow <= overflow | (kept_lanes != val_lanes);
            load_last_seen <= val_last;
            state <= CONTROL_LOAD_GAP;
          end
        end
        default: begin
          loaded <= ~overflow & ~fail_any;
          load_failed <= overflow | fail_any;
          state <= CONTROL_IDLE;
        end
      endcase
    end
  end

  // LOAD START AND BEATS TO THE TILES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      build_start <= 1'b0;
      epoch_load <= 1'b0;
      build_valid <= '0;
    end else begin
      build_start <= load_begin;
      epoch_load <= load_begin;
      build_valid <= beat_taken ? kept_lanes : 8'd0;
    end
  end

  // The build key is cleared in the cycle after its beat, so it is zero
  // outside the cycle of its beat at the tiles.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      build_key_held <= 1'b0;
    end else begin
      build_key_held <= beat_taken;
    end
  end

  aim_clock_gate u_build_key_gate (
    .clk         (core_clk),
    .enable      (beat_taken | build_key_held),
    .test_enable (scan_en),
    .gated_clk   (build_key_clock)
  );

  always_ff @(posedge build_key_clock) begin
    build_key <= beat_taken ? val_data : '0;
  end

  // KEY BUSES
  // Loads run only while the dealer is idle, and an idle dealer deals zero
  // keys, so the two sources are merged by an OR beside the dealer. Each
  // pair's bus then leaves the dealer without a select on its bits.
  assign tile_key = {2{build_key}} | dealer_key;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_seed0 <= SEED0_RESET;
      cfg_seed1 <= SEED1_RESET;
      cfg_epoch_init <= '0;
    end else if (load_begin) begin
      cfg_seed0 <= seed0_shadow;
      cfg_seed1 <= seed1_shadow;
      cfg_epoch_init <= epoch_init_shadow;
    end
  end

  // STREAM WINDOWS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      val_open_request <= 1'b0;
      off_open_request <= 1'b0;
    end else begin
      val_open_request <= arm_query | (arm_next & ~val_running) | ((state == CONTROL_DRAIN) & dealer_idle & ~cancel);
      off_open_request <= arm_query | (arm_next & ~off_running);
    end
  end

  assign query_active = state == CONTROL_QUERY;

  // STATUS
  assign status = {
    dealer_idle,
    stream_mode,
    (state == CONTROL_QUERY) | stream_mode,
    (state == CONTROL_LOAD_GAP) | (state == CONTROL_LOAD_BEAT) | (state == CONTROL_LOAD_END),
    pending_valid,
    refused,
    overflow,
    load_failed,
    loaded
  };

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks start once the reset has been low for four cycles in a row,
  // since the state is unknown before it and a random start can pulse the
  // synchronized reset for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen;

  always_ff @(posedge core_clk) begin
    if (reset_cycles == 3'd4) begin
      reset_cycles <= reset_cycles;
    end else if (rst_n !== 1'b1) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_cycles <= '0;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  a_one_key_source : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !((|build_key) && (|dealer_key)))
    else $error("build keys and dealt keys on the key bus together");
`endif

endmodule
