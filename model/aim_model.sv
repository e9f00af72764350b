// Reference model of the slice: build set, query results and command state.
package aim_model;

  import aim_pkg::*;

  typedef logic [KEY_W-1:0] key_t;

  // COMMAND OPS AND STATUS BITS
  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_LOAD   = 2'd1;
  localparam logic [1:0] OP_QUERY  = 2'd2;
  localparam logic [1:0] OP_STREAM = 2'd3;

  localparam int STATUS_LOADED      = 0;
  localparam int STATUS_LOAD_FAILED = 1;
  localparam int STATUS_OVERFLOW    = 2;
  localparam int STATUS_REFUSED     = 3;
  localparam int STATUS_PENDING     = 4;
  localparam int STATUS_LOADING     = 5;
  localparam int STATUS_QUERY       = 6;
  localparam int STATUS_STREAM      = 7;
  localparam int STATUS_IDLE        = 8;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_COMMAND    = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_SEED0_LO   = 8'h10;
  localparam logic [7:0] ADDR_SEED0_HI   = 8'h14;
  localparam logic [7:0] ADDR_SEED1_LO   = 8'h18;
  localparam logic [7:0] ADDR_SEED1_HI   = 8'h1C;
  localparam logic [7:0] ADDR_EPOCH_INIT = 8'h20;
  localparam logic [7:0] ADDR_BUILD_KEYS = 8'h24;
  localparam logic [7:0] ADDR_ROWS       = 8'h30;
  localparam logic [7:0] ADDR_ELEMENTS   = 8'h34;
  localparam logic [7:0] ADDR_SURVIVORS  = 8'h38;
  localparam logic [7:0] ADDR_WRAPS      = 8'h3C;

  localparam logic [31:0] ID_VALUE     = 32'h4149_4D01;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0100;

  // BUILD SET
  class aim_build_set;
    key_t        slot_key   [2][TABLE_WORDS];
    bit          slot_valid [2][TABLE_WORDS];
    logic [63:0] seed       [2];
    int          keys_taken;     // keys of the load packet, repeats included
    int          distinct_keys;  // keys placed in the tables
    bit          failed;         // an insertion ran out of displacements
    bit          overflow;       // more than MAX_BUILD_KEYS keys in the packet
    bit          usable;
    int          longest_chain;  // most displacements of one successful insertion

    function new();
      start(SEED0_RESET, SEED1_RESET);
    endfunction

    function void start(logic [63:0] seed0, logic [63:0] seed1);
      for (int t = 0; t < 2; t++) begin
        for (int i = 0; i < TABLE_WORDS; i++) begin
          slot_valid[t][i] = 0;
          slot_key[t][i] = '0;
        end
      end
      seed[0] = seed0;
      seed[1] = seed1;
      keys_taken = 0;
      distinct_keys = 0;
      failed = 0;
      overflow = 0;
      usable = 0;
      longest_chain = 0;
    endfunction

    function logic [7:0] index(int table_bit, key_t key);
      return seeded_hash(key, seed[table_bit]);
    endfunction

    // Slot of a key in the tables, {table, index}, or -1
    function int slot_of(key_t key);
      for (int t = 0; t < 2; t++) begin
        logic [7:0] i;
        i = index(t, key);
        if (slot_valid[t][i] && slot_key[t][i] == key) return (t << 8) | int'(i);
      end
      return -1;
    endfunction

    function bit contains(key_t key);
      return usable && slot_of(key) >= 0;
    endfunction

    function void place(int table_bit, logic [7:0] i, key_t key);
      slot_valid[table_bit][i] = 1;
      slot_key[table_bit][i] = key;
    endfunction

    // One key of the load packet, in packet order
    function void insert(key_t key);
      key_t       hand;
      key_t       occupant;
      int         table_bit;
      int         kicks;
      logic [7:0] i;

      keys_taken++;
      if (keys_taken > MAX_BUILD_KEYS) begin
        overflow = 1;
        return;
      end
      if (failed || slot_of(key) >= 0) return;

      // free candidate, T0 first
      i = index(0, key);
      if (!slot_valid[0][i]) begin
        place(0, i, key);
        distinct_keys++;
        return;
      end
      i = index(1, key);
      if (!slot_valid[1][i]) begin
        place(1, i, key);
        distinct_keys++;
        return;
      end

      // displacement chain starting at T0
      hand = key;
      table_bit = 0;
      kicks = 0;
      forever begin
        i = index(table_bit, hand);
        if (!slot_valid[table_bit][i]) begin
          place(table_bit, i, hand);
          distinct_keys++;
          if (kicks > longest_chain) longest_chain = kicks;
          return;
        end
        if (kicks == MAX_KICKS) begin
          failed = 1;
          return;
        end
        occupant = slot_key[table_bit][i];
        slot_key[table_bit][i] = hand;
        hand = occupant;
        kicks++;
        table_bit = 1 - table_bit;
      end
    endfunction

    function void finish();
      usable = !failed && !overflow;
    endfunction

    function void load(key_t keys[$], logic [63:0] seed0, logic [63:0] seed1);
      start(seed0, seed1);
      foreach (keys[k]) insert(keys[k]);
      finish();
    endfunction

    function void lose();
      usable = 0;
    endfunction
  endclass

  // QUERY RESULT
  class aim_result;
    key_t        keys[$];
    logic [31:0] offsets[$];
    int          tag;
  endclass

  // Keeps each key of a row that is in the set and not seen earlier in the row
  function automatic aim_result query_result(aim_build_set set, key_t keys[$], int lengths[$], int tag);
    aim_result result;
    bit        seen[key_t];
    int        position;

    result = new();
    result.tag = tag;
    result.offsets.push_back(32'd0);
    position = 0;
    foreach (lengths[r]) begin
      seen.delete();
      for (int e = 0; e < lengths[r]; e++) begin
        key_t key;
        key = keys[position + e];
        if (set.contains(key) && !seen.exists(key)) begin
          seen[key] = 1;
          result.keys.push_back(key);
        end
      end
      position += lengths[r];
      result.offsets.push_back(32'(result.keys.size()));
    end
    return result;
  endfunction

  // COMMAND AND STATUS
  // Events are reported by the bench at the points where the packet stream
  // decides them, so the state follows the stream and not the write timing.
  class aim_control;
    logic [1:0] pending;
    bit         loaded;
    bit         load_failed;
    bit         overflow;
    bit         refused;
    bit         loading;
    bit         in_query;
    bit         stream;
    bit         stream_ending;
    bit         in_packet;

    function new();
      reset();
    endfunction

    function void reset();
      pending = OP_NONE;
      loaded = 0;
      load_failed = 0;
      overflow = 0;
      refused = 0;
      loading = 0;
      in_query = 0;
      stream = 0;
      stream_ending = 0;
      in_packet = 0;
    endfunction

    function void write_command(logic [1:0] op);
      if ((op == OP_QUERY || op == OP_STREAM) && !loaded) begin
        refused = 1;
        return;
      end
      refused = 0;
      pending = op;
      if (stream) stream_ending = 1;
    endfunction

    // A value packet starts; returns the op that governs it
    function logic [1:0] packet_start();
      logic [1:0] op;
      if (stream && !stream_ending) begin
        op = OP_QUERY;
      end else begin
        op = pending;
        pending = OP_NONE;
        stream = (op == OP_STREAM);
        stream_ending = 0;
        if (op == OP_STREAM) op = OP_QUERY;
      end
      in_packet = 1;
      if (op == OP_LOAD) loading = 1;
      if (op == OP_QUERY) in_query = 1;
      return op;
    endfunction

    // The load itself starts once earlier queries have left the datapath
    function void load_start();
      loaded = 0;
    endfunction

    function void packet_end();
      in_packet = 0;
      in_query = 0;
      if (stream_ending) begin
        stream = 0;
        stream_ending = 0;
      end
    endfunction

    function void load_done(bit failed, bit too_many);
      loading = 0;
      loaded = !failed;
      load_failed = failed;
      overflow = too_many;
      if (failed && (pending == OP_QUERY || pending == OP_STREAM)) begin
        pending = OP_NONE;
        refused = 1;
      end
    endfunction

    function logic [31:0] status(bit idle);
      logic [31:0] word;
      word = '0;
      word[STATUS_LOADED] = loaded;
      word[STATUS_LOAD_FAILED] = load_failed;
      word[STATUS_OVERFLOW] = overflow;
      word[STATUS_REFUSED] = refused;
      word[STATUS_PENDING] = (pending != OP_NONE);
      word[STATUS_LOADING] = loading;
      word[STATUS_QUERY] = in_query || stream;
      word[STATUS_STREAM] = stream;
      word[STATUS_IDLE] = idle;
      return word;
    endfunction
  endclass

endpackage
