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
  input  logic [511:0] val_data,
  input  logic [7:0]   val_lanes,
  input  logic         val_last,
  input  logic         val_valid,
  output logic         load_val_ready,     // the load path takes the value beat
  output logic         query_active,       // the dealer owns both streams

  // DEALER
  output logic         query_go,
  input  logic         query_taken,
  input  logic         dealer_idle,
  output logic         epoch_load,

  // TILES
  output logic [511:0] build_key,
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
    CONTROL_QUERY,
    CONTROL_DRAIN,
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
  logic           start_query;
  logic           start_load;
  logic           drop_query;
  logic           beat_taken;
  logic [7:0]     room;
  logic [7:0]     kept_lanes;
  logic [3:0]     kept_keys;
  logic           load_begin;
  logic           build_key_clock;
  logic           query_command;

  assign query_command = (command_op == OP_QUERY) | (command_op == OP_STREAM);

  // PACKET BOUNDARY DECISIONS
  // Stream mode starts the next query by itself unless a command was written
  // since, in which case that command governs the next packet.
  always_comb begin
    start_query = 1'b0;
    start_load = 1'b0;
    drop_query = 1'b0;
    if (state == CONTROL_IDLE) begin
      if (pending_valid && pending_op == OP_LOAD) begin
        start_load = 1'b1;
      end else if (pending_valid && loaded) begin
        start_query = 1'b1;
      end else if (pending_valid) begin
        drop_query = 1'b1;
      end else if (stream_mode && !stream_stop && loaded) begin
        start_query = 1'b1;
      end
    end
  end

  // COMMAND SLOT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_op <= OP_NONE;
      refused <= 1'b0;
    end else if (command_write && query_command && !loaded) begin
      refused <= 1'b1;
    end else if (command_write) begin
      pending_valid <= command_op != OP_NONE;
      pending_op <= command_op;
      refused <= 1'b0;
    end else if (start_query || start_load) begin
      pending_valid <= 1'b0;
      pending_op <= OP_NONE;
    end else if (drop_query) begin
      pending_valid <= 1'b0;
      pending_op <= OP_NONE;
      refused <= 1'b1;
    end
  end

  // STREAM MODE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stream_mode <= 1'b0;
      stream_stop <= 1'b0;
    end else if (start_query && pending_valid) begin
      stream_mode <= pending_op == OP_STREAM;
      stream_stop <= 1'b0;
    end else if (start_load || drop_query) begin
      stream_mode <= 1'b0;
      stream_stop <= 1'b0;
    end else if (state == CONTROL_IDLE && stream_stop) begin
      stream_mode <= 1'b0;
      stream_stop <= 1'b0;
    end else if (command_write && stream_mode) begin
      stream_stop <= 1'b1;
    end
  end

  // BUILD GAP
  assign load_begin = (state == CONTROL_DRAIN) & dealer_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (load_begin || beat_taken) begin
      gap_count <= 4'(BUILD_GAP);
    end else if (gap_count != 0) begin
      gap_count <= gap_count - 4'd1;
    end
  end

  assign gap_done = (gap_count == 0) & ~|tile_busy;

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
          if (start_query) begin
            state <= CONTROL_QUERY;
          end else if (start_load) begin
            state <= CONTROL_DRAIN;
          end
        end
        CONTROL_QUERY: begin
          if (query_taken) begin
            state <= CONTROL_IDLE;
          end
        end
        CONTROL_DRAIN: begin
          if (dealer_idle) begin
            loaded <= 1'b0;
            load_failed <= 1'b0;
            overflow <= 1'b0;
            key_count <= '0;
            load_last_seen <= 1'b0;
            state <= CONTROL_LOAD_GAP;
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
          loaded <= ~overflow & ~|tile_fail;
          load_failed <= overflow | |tile_fail;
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

  aim_clock_gate u_build_key_gate (
    .clk         (core_clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (build_key_clock)
  );

  always_ff @(posedge build_key_clock) begin
    build_key <= val_data;
  end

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
      query_go <= 1'b0;
    end else begin
      val_open_request <= start_query | load_begin;
      off_open_request <= start_query;
      query_go <= start_query;
    end
  end

  assign query_active = state == CONTROL_QUERY;

  // STATUS
  assign status = {
    dealer_idle,
    stream_mode,
    (state == CONTROL_QUERY) | stream_mode,
    (state == CONTROL_DRAIN) | (state == CONTROL_LOAD_GAP) | (state == CONTROL_LOAD_BEAT) | (state == CONTROL_LOAD_END),
    pending_valid,
    refused,
    overflow,
    load_failed,
    loaded
  };

endmodule
