package aim_bench_pkg;

  import aim_pkg::*;
  import aim_model::*;

  // RANDOM NUMBERS
  // A bench-owned generator, so that a run repeats exactly in every simulator.
  class aim_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
      if (state == 0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'({1'b0, value[62:32]} % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // STREAM BEATS
  typedef struct packed {
    logic [BEAT_W-1:0] data;
    logic [63:0]       keep;
    logic              last;
    logic              first;
    logic              gated;   // waits until the run opens the gate
    int                gap;     // idle cycles before the beat is offered
    int                tag;
  } beat_t;

  // Class methods are compiled once, where a plain function would be
  // expanded at every call site.
  class aim_format;

    // Splits items into beats of whole lanes, with random data in unused lanes.
    // With empty_tail, a packet that fills its last beat gets an empty tlast beat.
    static function void make_beats(logic [63:0] items[$], int lanes_per_beat, bit empty_tail,
                                    aim_random random, int tag, int gap, ref beat_t beats[$]);
      int lane_bits;
      int lane_bytes;
      int count;
      int index;
      bit first;

      lane_bits = BEAT_W / lanes_per_beat;
      lane_bytes = lane_bits / 8;
      count = items.size();
      index = 0;
      first = 1;
      forever begin
        beat_t beat;
        int    lanes;
        lanes = (count - index >= lanes_per_beat) ? lanes_per_beat : count - index;
        for (int w = 0; w < BEAT_W / 64; w++) beat.data[64*w +: 64] = random.next();
        beat.keep = '0;
        for (int l = 0; l < lanes; l++) begin
          if (lane_bits == 64) beat.data[64*l +: 64] = items[index + l];
          else beat.data[32*l +: 32] = items[index + l][31:0];
          for (int b = 0; b < lane_bytes; b++) beat.keep[lane_bytes*l + b] = 1'b1;
        end
        index += lanes;
        beat.first = first;
        beat.gated = 0;
        beat.gap = first ? gap : 0;
        beat.tag = tag;
        first = 0;
        if (index == count && (lanes < lanes_per_beat || !empty_tail)) begin
          beat.last = 1;
          beats.push_back(beat);
          break;
        end
        beat.last = 0;
        beats.push_back(beat);
      end
    endfunction

    // Number of valid lanes when keep is a whole-lane prefix, else -1
    static function int keep_lanes(logic [63:0] keep, int lanes_per_beat);
      int lane_bytes;
      int lanes;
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

  endclass

  // QUERIES
  class aim_query;
    key_t        keys[$];
    int          lengths[$];
    logic [31:0] base;
    bit          value_tail;
    bit          offset_tail;
    int          tag;
    aim_result   expected;

    function int rows();
      return lengths.size();
    endfunction

    function void add_row(key_t row[$]);
      foreach (row[e]) keys.push_back(row[e]);
      lengths.push_back(row.size());
    endfunction

    function void offsets(ref logic [63:0] items[$]);
      logic [31:0] offset;
      offset = base;
      items.delete();
      items.push_back({32'h0, offset});
      foreach (lengths[r]) begin
        offset += 32'(lengths[r]);
        items.push_back({32'h0, offset});
      end
    endfunction

    function void values(ref logic [63:0] items[$]);
      items.delete();
      foreach (keys[k]) items.push_back(keys[k]);
    endfunction
  endclass

  // KEY SOURCE
  // Hits come from the loaded keys, misses are random keys outside them.
  class aim_keys;
    aim_random random;
    key_t      members[$];
    bit        member[key_t];

    function new(aim_random random);
      this.random = random;
    endfunction

    function void set_members(key_t keys[$]);
      members.delete();
      member.delete();
      foreach (keys[k]) begin
        if (!member.exists(keys[k])) begin
          member[keys[k]] = 1;
          members.push_back(keys[k]);
        end
      end
    endfunction

    function void clear_members();
      members.delete();
      member.delete();
    endfunction

    function key_t fresh();
      key_t key;
      do key = random.next(); while (member.exists(key));
      return key;
    endfunction

    function key_t hit();
      if (members.size() == 0) return fresh();
      return members[random.below(members.size())];
    endfunction

    function void distinct(int count, ref key_t keys[$]);
      bit taken[key_t];
      taken.delete();
      keys.delete();
      while (keys.size() < count) begin
        key_t key;
        key = random.next();
        if (!taken.exists(key)) begin
          taken[key] = 1;
          keys.push_back(key);
        end
      end
    endfunction

    // Set keys in random order, count of them or all
    function void shuffled(int count, ref key_t keys[$]);
      keys = members;
      for (int k = keys.size() - 1; k > 0; k--) begin
        int   other;
        key_t held;
        other = random.below(k + 1);
        held = keys[k];
        keys[k] = keys[other];
        keys[other] = held;
      end
      while (keys.size() > count) void'(keys.pop_back());
    endfunction

    // A list with hits, misses and repeats of its own earlier keys
    function void row(int length, int hit_percent, int repeat_percent, ref key_t keys[$]);
      keys.delete();
      for (int e = 0; e < length; e++) begin
        if (e > 0 && random.chance(repeat_percent)) keys.push_back(keys[random.below(e)]);
        else if (random.chance(hit_percent)) keys.push_back(hit());
        else keys.push_back(fresh());
      end
    endfunction
  endclass

endpackage
