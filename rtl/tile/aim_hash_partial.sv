// First half of a seeded hash, registered between the two pipeline stages.
module aim_hash_partial
  import aim_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  input  logic [KEY_W-1:0] seed,
  output logic [KEY_W-1:0] partial
);

  assign partial = hash_first_half(key, seed);

endmodule
