// Probe tile: two probe pipes and the build engine that loads their tables.
module probe_tile
  import aim_pkg::*;
#(
  parameter int QUEUE_DEPTH = DISPATCH_DEPTH
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic [BEAT_W-1:0]                   deal_key,
  input  logic [PIPES_PER_TILE*LANES-1:0]     deal_valid,
  input  logic [LANES-1:0]                    deal_first,
  input  logic [LANES-1:0]                    deal_last,
  input  logic [PIPES_PER_TILE-1:0]           deal_clear,
  input  logic [LANES-1:0]                    build_valid,
  input  logic                                build_start,
  input  logic [KEY_W-1:0]                    cfg_seed0,
  input  logic [KEY_W-1:0]                    cfg_seed1,
  input  logic [EPOCH_W-1:0]                  cfg_epoch_init,
  output logic [PIPES_PER_TILE-1:0]           surv_valid,
  output logic [PIPES_PER_TILE-1:0]           surv_hit,
  output logic [PIPES_PER_TILE-1:0]           surv_last,
  output logic [PIPES_PER_TILE*KEY_W-1:0]     surv_key,
  output logic                                stat_busy,
  output logic                                stat_fail,
  output logic [7:0]                          stat_keys,
  input  logic                                scan_en,
  input  logic [TILE_CHAINS-1:0]              scan_in,
  output logic [TILE_CHAINS-1:0]              scan_out
);

  // INPUT REGISTERS
  logic                            reset_n;
  logic [BEAT_W-1:0]               deal_key_q;
  logic [PIPES_PER_TILE*LANES-1:0] deal_valid_q;
  logic [LANES-1:0]                deal_first_q;
  logic [LANES-1:0]                deal_last_q;
  logic [PIPES_PER_TILE-1:0]       deal_clear_q;
  logic [LANES-1:0]                build_valid_q;
  logic                            build_start_q;
  logic [KEY_W-1:0]                cfg_seed0_q;
  logic [KEY_W-1:0]                cfg_seed1_q;
  logic [EPOCH_W-1:0]              cfg_epoch_init_q;

  // The reset takes one register stage like every other input, which the
  // minimum reset length allows for.
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      deal_valid_q <= '0;
      deal_clear_q <= '0;
      build_valid_q <= '0;
      build_start_q <= 1'b0;
    end else begin
      deal_valid_q <= deal_valid;
      deal_clear_q <= deal_clear;
      build_valid_q <= build_valid;
      build_start_q <= build_start;
    end
  end

  always_ff @(posedge core_clk) begin
    deal_key_q <= deal_key;
    deal_first_q <= deal_first;
    deal_last_q <= deal_last;
    cfg_seed0_q <= cfg_seed0;
    cfg_seed1_q <= cfg_seed1;
    cfg_epoch_init_q <= cfg_epoch_init;
  end

  // ACTIVE SEEDS
  logic             seed_clk;
  logic [KEY_W-1:0] seed0;
  logic [KEY_W-1:0] seed1;

  aim_clock_gate u_seed_gate (
    .clk         (core_clk),
    .enable      (build_start_q),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed0 <= cfg_seed0_q;
    seed1 <= cfg_seed1_q;
  end

  // BUILD ENGINE
  logic                     engine_owns_tables;
  logic [1:0]               engine_enable;
  logic [1:0]               engine_write;
  logic [1:0][7:0]          engine_address;
  logic [KEY_W-1:0]         engine_write_data;
  logic [TABLE_WORDS-1:0]   table0_valid;
  logic [TABLE_WORDS-1:0]   table1_valid;
  logic                     engine_busy;
  logic                     engine_fail;
  logic [7:0]               engine_key_count;
  logic [1:0][KEY_W-1:0]    table_read_data [PIPES_PER_TILE];

  aim_build_engine u_engine (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .load_start      (build_start_q),
    .beat_valid      (build_valid_q),
    .beat_key        (deal_key_q),
    .seed0           (seed0),
    .seed1           (seed1),
    .owns_tables     (engine_owns_tables),
    .table_enable    (engine_enable),
    .table_write     (engine_write),
    .table_address   (engine_address),
    .write_data      (engine_write_data),
    .table_read_data (table_read_data[0]),
    .table0_valid    (table0_valid),
    .table1_valid    (table1_valid),
    .busy            (engine_busy),
    .fail            (engine_fail),
    .key_count       (engine_key_count)
  );

  // PIPES
  // Both pipes hold the same tables, and the engine reads those of pipe 0.
  logic [PIPES_PER_TILE-1:0] load_clear_busy;

  for (genvar pipe = 0; pipe < PIPES_PER_TILE; pipe++) begin : g_pipe
    aim_probe_pipe #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_pipe (
      .clk                (core_clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .lane_valid         (deal_valid_q[pipe*LANES +: LANES]),
      .lane_key           (deal_key_q),
      .lane_first         (deal_first_q),
      .lane_last          (deal_last_q),
      .wrap_request       (deal_clear_q[pipe]),
      .load_start         (build_start_q),
      .epoch_init         (cfg_epoch_init_q),
      .seed0              (seed0),
      .seed1              (seed1),
      .table0_valid       (table0_valid),
      .table1_valid       (table1_valid),
      .load_clear_busy    (load_clear_busy[pipe]),
      .engine_owns_tables (engine_owns_tables),
      .engine_enable      (engine_enable),
      .engine_write       (engine_write),
      .engine_address     (engine_address),
      .engine_write_data  (engine_write_data),
      .table_read_data    (table_read_data[pipe]),
      .surv_valid         (surv_valid[pipe]),
      .surv_hit           (surv_hit[pipe]),
      .surv_last          (surv_last[pipe]),
      .surv_key           (surv_key[pipe*KEY_W +: KEY_W])
    );
  end

  // STATUS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= build_start_q || (|build_valid_q) || engine_busy || (|load_clear_busy);
    end
  end

  assign stat_fail = engine_fail;
  assign stat_keys = engine_key_count;

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
