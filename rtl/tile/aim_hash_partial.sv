// First half of a seeded hash: parities of the masked key over groups of key bits.
module aim_hash_partial
  import aim_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic [KEY_W-1:0]    key,
  input  logic [KEY_W-1:0]    seed,
  output logic [8*GROUPS-1:0] partial   // bit GROUPS*j + g: group g of hash bit j
);

  localparam int GROUP_W = KEY_W / GROUPS;

  // Hash bit j takes the seed rotated left by 8j bits, as seeded_hash does.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic [KEY_W-1:0] rotated_seed;
    logic [KEY_W-1:0] masked_key;

    if (bit_index == 0) begin : g_plain
      assign rotated_seed = seed;
    end else begin : g_rotated
      assign rotated_seed = {seed[KEY_W-1-8*bit_index:0], seed[KEY_W-1:KEY_W-8*bit_index]};
    end

    assign masked_key = key & rotated_seed;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign partial[GROUPS*bit_index + group] = ^masked_key[GROUP_W*group +: GROUP_W];
    end
  end

endmodule
