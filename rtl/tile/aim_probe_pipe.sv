// Probe pipe: dispatch queue, hashes, cuckoo tables, seen-set and survivor register.
module aim_probe_pipe
  import aim_pkg::*;
#(
  parameter int QUEUE_DEPTH = DISPATCH_DEPTH
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // DEALT LANES
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES*KEY_W-1:0]  lane_key,
  input  logic [LANES-1:0]        lane_first,
  input  logic [LANES-1:0]        lane_last,
  input  logic                    wrap_request,

  // LOAD
  input  logic                    load_start,
  input  logic [EPOCH_W-1:0]      epoch_init,
  input  logic [KEY_W-1:0]        seed0,
  input  logic [KEY_W-1:0]        seed1,
  input  logic [TABLE_WORDS-1:0]  table0_valid,
  input  logic [TABLE_WORDS-1:0]  table1_valid,
  output logic                    load_clear_busy,

  // TABLE PORT OF THE BUILD ENGINE
  input  logic                    engine_owns_tables,
  input  logic [1:0]              engine_enable,
  input  logic [1:0]              engine_write,
  input  logic [1:0][7:0]         engine_address,
  input  logic [KEY_W-1:0]        engine_write_data,
  output logic [1:0][KEY_W-1:0]   table_read_data,

  // SURVIVOR REGISTER
  output logic                    surv_valid,
  output logic                    surv_hit,
  output logic                    surv_last,
  output logic [KEY_W-1:0]        surv_key
);

  localparam int PARTIAL_W   = KEY_W;

  // STAGE 5 AND 6: DISPATCH QUEUE
  logic             head_valid;
  logic [KEY_W-1:0] head_key;
  logic             head_first;
  logic             head_last;

  aim_dispatch_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_key   (lane_key),
    .lane_first (lane_first),
    .lane_last  (lane_last),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_first (head_first),
    .head_last  (head_last)
  );

  // STAGE 6: HASH FIRST HALF
  logic [PARTIAL_W-1:0] head_partial0;
  logic [PARTIAL_W-1:0] head_partial1;

  aim_hash_partial u_partial0 (
    .key     (head_key),
    .seed    (seed0),
    .partial (head_partial0)
  );

  aim_hash_partial u_partial1 (
    .key     (head_key),
    .seed    (seed1),
    .partial (head_partial1)
  );

  // STAGE 7 REGISTERS
  logic                 stage7_clk;
  logic                 stage7_valid;
  logic [KEY_W-1:0]     stage7_key;
  logic                 stage7_first;
  logic                 stage7_last;
  logic [PARTIAL_W-1:0] stage7_partial0;
  logic [PARTIAL_W-1:0] stage7_partial1;

  aim_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_key <= head_key;
    stage7_first <= head_first;
    stage7_last <= head_last;
    stage7_partial0 <= head_partial0;
    stage7_partial1 <= head_partial1;
  end

  // STAGE 7: HASH SECOND HALF
  logic [1:0][7:0] hash;

  assign hash[0] = hash_second_half(stage7_partial0);
  assign hash[1] = hash_second_half(stage7_partial1);

  // TABLE PORT REGISTERS
  // The build engine has the port only during a load, when the pipe is empty.
  logic [1:0]      table_enable;
  logic [1:0]      table_write;
  logic [1:0][7:0] table_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_enable <= '0;
      table_write <= '0;
    end else if (engine_owns_tables) begin
      table_enable <= engine_enable;
      table_write <= engine_write;
    end else begin
      table_enable <= {2{stage7_valid}};
      table_write <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_owns_tables) begin
      table_address <= engine_address;
    end else begin
      table_address <= hash;
    end
  end

  // STAGE 8: TABLE READ
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    aim_ram_256x64 u_table (
      .clk          (clk),
      .enable       (table_enable[table_index]),
      .write_enable (table_write[table_index]),
      .address      (table_address[table_index]),
      .write_data   (engine_write_data),
      .read_data    (table_read_data[table_index])
    );
  end

  // STAGE 8 REGISTERS
  logic             stage8_clk;
  logic             stage8_valid;
  logic [KEY_W-1:0] stage8_key;
  logic             stage8_first;
  logic             stage8_last;

  aim_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage7_valid),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_key <= stage7_key;
    stage8_first <= stage7_first;
    stage8_last <= stage7_last;
  end

  // STAGE 8: SLOT VALID LOOKUP
  logic [1:0] slot_occupied;

  assign slot_occupied[0] = table0_valid[table_address[0]];
  assign slot_occupied[1] = table1_valid[table_address[1]];

  // STAGE 9 REGISTERS
  logic             stage9_clk;
  logic             stage9_valid;
  logic [KEY_W-1:0] stage9_key;
  logic             stage9_first;
  logic             stage9_last;
  logic [1:0][7:0]  stage9_index;
  logic [1:0]       stage9_occupied;

  aim_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (stage8_valid),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    stage9_key <= stage8_key;
    stage9_first <= stage8_first;
    stage9_last <= stage8_last;
    stage9_index <= table_address;
    stage9_occupied <= slot_occupied;
  end

  // STAGE 9: KEY COMPARE
  // A key is held in one slot at most, so the order of the two tests does not matter.
  logic [1:0]        table_match;
  logic              hit;
  logic [SLOT_W-1:0] hit_slot;

  assign table_match[0] = stage9_occupied[0] && (table_read_data[0] == stage9_key);
  assign table_match[1] = stage9_occupied[1] && (table_read_data[1] == stage9_key);
  assign hit = |table_match;

  always_comb begin
    if (table_match[0]) begin
      hit_slot = {1'b0, stage9_index[0]};
    end else begin
      hit_slot = {1'b1, stage9_index[1]};
    end
  end

  // STAGE 10 REGISTERS
  logic              stage10_clk;
  logic              stage10_valid;
  logic [KEY_W-1:0]  stage10_key;
  logic              stage10_first;
  logic              stage10_last;
  logic              stage10_hit;
  logic [SLOT_W-1:0] stage10_slot;

  aim_clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (stage9_valid),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    stage10_key <= stage9_key;
    stage10_first <= stage9_first;
    stage10_last <= stage9_last;
    stage10_hit <= hit;
    stage10_slot <= hit_slot;
  end

  // STAGE 11 REGISTERS
  logic              stage11_clk;
  logic              stage11_valid;
  logic [KEY_W-1:0]  stage11_key;
  logic              stage11_first;
  logic              stage11_last;
  logic              stage11_hit;
  logic [SLOT_W-1:0] stage11_slot;

  aim_clock_gate u_stage11_gate (
    .clk         (clk),
    .enable      (stage10_valid),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    stage11_key <= stage10_key;
    stage11_first <= stage10_first;
    stage11_last <= stage10_last;
    stage11_hit <= stage10_hit;
    stage11_slot <= stage10_slot;
  end

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
      stage11_valid <= 1'b0;
    end else begin
      stage7_valid <= head_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
      stage11_valid <= stage10_valid;
    end
  end

  // STAGES 10 AND 11: SEEN-SET
  logic pipe_idle;
  logic first_seen;

  assign pipe_idle = !head_valid && !stage7_valid && !stage8_valid && !stage9_valid && !stage10_valid && !stage11_valid;

  aim_seen_set u_seen_set (
    .clk             (clk),
    .reset_n         (reset_n),
    .load_start      (load_start),
    .epoch_init      (epoch_init),
    .wrap_request    (wrap_request),
    .pipe_idle       (pipe_idle),
    .load_clear_busy (load_clear_busy),
    .read_enable     (stage10_valid && stage10_hit),
    .read_word       (stage10_slot[7:1]),
    .element_valid   (stage11_valid),
    .element_first   (stage11_first),
    .element_hit     (stage11_hit),
    .element_slot    (stage11_slot),
    .first_seen      (first_seen)
  );

  // STAGE 12: SURVIVOR REGISTER
  logic surv_clk;

  aim_clock_gate u_surv_gate (
    .clk         (clk),
    .enable      (stage11_valid),
    .test_enable (scan_en),
    .gated_clk   (surv_clk)
  );

  always_ff @(posedge surv_clk) begin
    surv_key <= stage11_key;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      surv_valid <= 1'b0;
      surv_hit <= 1'b0;
      surv_last <= 1'b0;
    end else begin
      surv_valid <= stage11_valid;
      surv_hit <= stage11_valid && stage11_hit && first_seen;
      surv_last <= stage11_valid && stage11_last;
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

  a_survivor_is_element : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    (surv_hit || surv_last) |-> surv_valid)
    else $error("survivor flags without an element");

  a_engine_on_idle_pipe : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    engine_owns_tables |-> !stage7_valid)
    else $error("build engine took the tables from a busy pipe");
`endif

endmodule
