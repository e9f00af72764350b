// Register stage for the dealt lanes, build beats and configuration on their way to a pair of tiles.
module aim_repeater #(
  parameter int PIPES = 4                  // pipes of the tiles served
) (
  input  logic                 core_clk,
  input  logic                 scan_en,

  // FROM THE DEALER AND THE LOAD PATH
  input  logic [511:0]         tile_key,
  input  logic [8*PIPES-1:0]   dealer_valid,
  input  logic [7:0]           dealer_first,
  input  logic [7:0]           dealer_last,
  input  logic [PIPES-1:0]     dealer_clear,
  input  logic [7:0]           build_valid,
  input  logic                 build_start,
  input  logic [63:0]          seed0,
  input  logic [63:0]          seed1,
  input  logic [15:0]          epoch_init,

  // TO THE TILES
  output logic [511:0]         deal_key,
  output logic [8*PIPES-1:0]   deal_valid,
  output logic [7:0]           deal_first,
  output logic [7:0]           deal_last,
  output logic [PIPES-1:0]     deal_clear,
  output logic [7:0]           tile_build_valid,
  output logic                 tile_build_start,
  output logic [63:0]          cfg_seed0,
  output logic [63:0]          cfg_seed1,
  output logic [15:0]          cfg_epoch_init
);

  logic key_enable;
  logic key_clock;

  assign key_enable = (|dealer_valid) | (|build_valid);

  aim_clock_gate u_key_gate (
    .clk         (core_clk),
    .enable      (key_enable),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  // KEY BUS
  always_ff @(posedge key_clock) begin
    deal_key <= tile_key;
  end

  // CONFIGURATION
  // The seeds and epoch pass the same stage as build_start, so they reach
  // the tiles' input registers in the same cycle and the long wire to the
  // far tiles starts here.
  always_ff @(posedge core_clk) begin
    cfg_seed0 <= seed0;
    cfg_seed1 <= seed1;
    cfg_epoch_init <= epoch_init;
  end

  // CONTROL
  // No reset. The dealer's outputs are reset, and the copy follows them one
  // cycle later, as the tiles' reset does, so a tile never takes a lane
  // from before a reset. A synchronous reset here put a gate on the long
  // wire from the dealer.
  always_ff @(posedge core_clk) begin
    deal_valid <= dealer_valid;
    deal_first <= dealer_first;
    deal_last <= dealer_last;
    deal_clear <= dealer_clear;
    tile_build_valid <= build_valid;
    tile_build_start <= build_start;
  end

endmodule
