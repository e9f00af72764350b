// Shared sizes and constants of the array-intersect materializer slice.
package aim_pkg;

  // DATAPATH
  localparam int KEY_W          = 64;
  localparam int LANES          = 8;     // keys in a 512-bit value beat
  localparam int OFFSET_LANES   = 16;    // int32 offsets in a 512-bit offset beat
  localparam int BEAT_W         = 512;
  localparam int TILES          = 4;
  localparam int PIPES_PER_TILE = 2;
  localparam int PIPES          = TILES * PIPES_PER_TILE;
  localparam int PIPE_W         = 3;

  // DISPATCH QUEUE
  localparam int DISPATCH_DEPTH = 4;     // accepted range 4 to 16; nearest the planned size
  localparam int OCC_W          = $clog2(DISPATCH_DEPTH + 1);

  // BUILD SET
  localparam int MAX_BUILD_KEYS = 200;
  localparam int TABLE_WORDS    = 256;
  localparam int SLOT_W         = 9;     // table bit and 8-bit index
  localparam int MAX_KICKS      = 32;    // displacements allowed for one insertion
  localparam logic [63:0] SEED0_RESET = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] SEED1_RESET = 64'hC2B2_AE3D_27D4_EB4F;

  // SEEN-SET
  localparam int EPOCH_W        = 16;
  localparam int SEEN_WORDS     = 128;
  localparam int WRAP_HOLD      = 144;   // cycles from deal_clear until the pipe may be dealt to again

  // CREDITS
  localparam int STAGE_CREDITS  = 256;   // survivors a pipe may have in flight or staged
  // Rows alternating 0 and 1 key need 16 slots a cycle over a loop of 16
  // cycles from grant to returned credit. With 128 credits that case ran at
  // 4.00 keys a cycle against 7.92.
  localparam int ROW_CREDITS    = 256;   // order slots dealt and not yet retired
  localparam int ROWEND_DEPTH   = 16;    // non-empty rows of one pipe not yet retired
  localparam int BUILD_GAP      = 8;     // cycles before stat_busy is looked at after a build beat

  // ORDER SLOT KINDS
  localparam logic [1:0] ORDER_EMPTY = 2'd0;
  localparam logic [1:0] ORDER_ROW   = 2'd1;
  localparam logic [1:0] ORDER_END   = 2'd2;

  // OUTPUT
  // Cycles from a survivor held in the combining register of an idle
  // compactor to its beat on out_val, with the streams ready
  localparam int PACK_LATENCY   = 7;

  // SCAN
  localparam int TILE_CHAINS    = 4;
  localparam int COMPACTOR_CHAINS = 4;
  localparam int TOP_CHAINS     = 24;

  // SEEDED HASH
  // A keyed mix in two halves, one for each pipeline stage. A parity hash
  // is linear, and strided key sets then reach only a fraction of the
  // slots, so each half applies a non-linear chi step.
  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] chi_step(input logic [63:0] value);
    return value ^ (~rotate_left(value, 1) & rotate_left(value, 2));
  endfunction

  function automatic logic [63:0] hash_first_half(input logic [63:0] key, input logic [63:0] seed);
    logic [63:0] mixed;
    mixed = chi_step(key ^ seed);
    return mixed ^ rotate_left(mixed, 29) ^ rotate_left(mixed, 47);
  endfunction

  function automatic logic [7:0] hash_second_half(input logic [63:0] partial);
    logic [63:0] mixed;
    logic [7:0]  result;
    mixed = chi_step(partial);
    result = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      result = result ^ mixed[8 * byte_index +: 8];
    end
    return result;
  endfunction

  function automatic logic [7:0] seeded_hash(input logic [63:0] key, input logic [63:0] seed);
    return hash_second_half(hash_first_half(key, seed));
  endfunction

endpackage
