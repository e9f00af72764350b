// Build engine: inserts build keys into both pipes' cuckoo tables and keeps the slot valid bits.
module aim_build_engine
  import aim_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // LOAD AND BUILD BEATS
  input  logic                   load_start,
  input  logic [LANES-1:0]       beat_valid,
  input  logic [LANES*KEY_W-1:0] beat_key,
  input  logic [KEY_W-1:0]       seed0,
  input  logic [KEY_W-1:0]       seed1,

  // TABLE PORT, SHARED WITH THE PIPES
  output logic                   owns_tables,
  output logic [1:0]             table_enable,
  output logic [1:0]             table_write,
  output logic [1:0][7:0]        table_address,
  output logic [KEY_W-1:0]       write_data,
  input  logic [1:0][KEY_W-1:0]  table_read_data,

  // SLOT VALID BITS
  output logic [TABLE_WORDS-1:0] table0_valid,
  output logic [TABLE_WORDS-1:0] table1_valid,

  // STATUS
  output logic                   busy,
  output logic                   fail,
  output logic [7:0]             key_count
);

  localparam int KICK_W = $clog2(MAX_KICKS + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PICK,
    STATE_HASH,
    STATE_READ,
    STATE_DECIDE
  } state_t;

  state_t             state;
  state_t             state_next;
  logic [LANES-1:0]   pending;
  logic [KEY_W-1:0]   hand;              // key being placed
  logic               probe_both;        // first probe of a key, both candidate slots
  logic               target_table;      // table of a displaced key's probe
  logic [KICK_W-1:0]  kicks;
  logic [1:0][7:0]    index;
  logic [1:0]         occupied;

  // BEAT BUFFER
  logic               beat_clk;
  logic               beat_taken;
  logic [KEY_W-1:0]   buffer [LANES];

  assign beat_taken = |beat_valid;

  aim_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      buffer[lane] <= beat_key[lane*KEY_W +: KEY_W];
    end
  end

  // NEXT KEY OF THE BEAT
  logic [2:0]         pick_lane;
  logic [KEY_W-1:0]   pick_key;

  always_comb begin
    pick_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        pick_lane = 3'(lane);
      end
    end
  end

  assign pick_key = buffer[pick_lane];

  // HASHES OF THE KEY IN HAND
  logic [1:0][7:0]    hash;

  assign hash[0] = seeded_hash(hand, seed0);
  assign hash[1] = seeded_hash(hand, seed1);

  // CANDIDATE SLOTS
  // The tables are read in the cycle after HASH and their data is compared
  // in DECIDE, when the valid bits of the same slots are registered too.
  logic [1:0]         match;
  logic               duplicate;
  logic [1:0]         place;             // write the key in hand into a free slot
  logic [1:0]         displace;          // write it over an occupant
  logic               give_up;

  assign match[0] = occupied[0] && (table_read_data[0] == hand);
  assign match[1] = occupied[1] && (table_read_data[1] == hand);
  assign duplicate = |match;

  always_comb begin
    place = '0;
    displace = '0;
    give_up = 1'b0;
    if (state == STATE_DECIDE) begin
      if (probe_both) begin
        if (!duplicate) begin
          if (!occupied[0]) begin
            place[0] = 1'b1;
          end else if (!occupied[1]) begin
            place[1] = 1'b1;
          end else begin
            displace[0] = 1'b1;
          end
        end
      end else if (!occupied[target_table]) begin
        place[target_table] = 1'b1;
      end else if (kicks == KICK_W'(MAX_KICKS)) begin
        give_up = 1'b1;
      end else begin
        displace[target_table] = 1'b1;
      end
    end
  end

  // TABLE COMMANDS
  // A command is taken into the pipes' port registers at the end of the
  // cycle, so a write decided in DECIDE reaches the tables one cycle later,
  // before the next read of the same table.
  assign owns_tables = (state != STATE_IDLE);
  assign table_write = place | displace;

  always_comb begin
    if (state == STATE_HASH) begin
      table_enable[0] = probe_both || !target_table;
      table_enable[1] = probe_both || target_table;
      table_address = hash;
    end else begin
      table_enable = table_write;
      table_address = index;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (beat_taken) begin
          state_next = STATE_PICK;
        end
      end
      STATE_PICK: begin
        if (pending == '0 || fail) begin
          state_next = STATE_IDLE;
        end else begin
          state_next = STATE_HASH;
        end
      end
      STATE_HASH: begin
        state_next = STATE_READ;
      end
      STATE_READ: begin
        state_next = STATE_DECIDE;
      end
      STATE_DECIDE: begin
        if (|displace) begin
          state_next = STATE_HASH;
        end else begin
          state_next = STATE_PICK;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n || load_start) begin
      state <= STATE_IDLE;
      pending <= '0;
    end else begin
      state <= state_next;
      if (beat_taken) begin
        pending <= beat_valid;
      end else if (state == STATE_PICK && fail) begin
        pending <= '0;
      end else if (state == STATE_PICK) begin
        pending[pick_lane] <= 1'b0;
      end
    end
  end

  // KEY IN HAND
  // A displaced occupant becomes the key in hand and goes to its other table.
  logic               hand_clk;
  logic               hand_load;

  assign hand_load = (state == STATE_PICK) || (|displace);

  aim_clock_gate u_hand_gate (
    .clk         (clk),
    .enable      (hand_load),
    .test_enable (scan_en),
    .gated_clk   (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    if (state == STATE_PICK) begin
      hand <= pick_key;
    end else if (displace[0]) begin
      hand <= table_read_data[0];
    end else begin
      hand <= table_read_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PICK) begin
      probe_both <= 1'b1;
      target_table <= 1'b0;
      kicks <= '0;
    end else if (|displace) begin
      probe_both <= 1'b0;
      target_table <= displace[0];
      kicks <= kicks + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_HASH) begin
      index <= hash;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      occupied[0] <= table0_valid[index[0]];
      occupied[1] <= table1_valid[index[1]];
    end
  end

  // WRITE DATA
  logic               write_clk;

  aim_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|table_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= hand;
  end

  // SLOT VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n || load_start) begin
      table0_valid <= '0;
      table1_valid <= '0;
    end else begin
      if (place[0]) begin
        table0_valid[index[0]] <= 1'b1;
      end
      if (place[1]) begin
        table1_valid[index[1]] <= 1'b1;
      end
    end
  end

  // STATUS
  // A key counts when its insertion ends in a free slot. After a failure the
  // rest of the load is dropped, because the set is no longer usable.
  assign busy = (state != STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!reset_n || load_start) begin
      fail <= 1'b0;
      key_count <= '0;
    end else begin
      if (give_up) begin
        fail <= 1'b1;
      end
      if (|place) begin
        key_count <= key_count + 1'b1;
      end
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks start once the reset has been low for four cycles in a row,
  // since the state is unknown before it and a random start can pulse the
  // synchronized reset for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      reset_cycles <= reset_cycles;
    end else if (reset_n !== 1'b1) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_cycles <= '0;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  a_beat_when_idle : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    beat_taken |-> state == STATE_IDLE && !load_start)
    else $error("build beat while the engine is busy");
`endif

endmodule
