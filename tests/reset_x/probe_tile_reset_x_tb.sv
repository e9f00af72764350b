// Four-state reset check of probe_tile: its reset at the minimum length from an unknown start.
module probe_tile_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD        = 1.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 1;     // the tile's input register
  localparam int  RUN_CYCLES    = 64;
  localparam int  MAX_REPORTS   = 20;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic [511:0] deal_key;
  logic [15:0]  deal_valid;
  logic [7:0]   deal_first;
  logic [7:0]   deal_last;
  logic [1:0]   deal_clear;
  logic [7:0]   build_valid;
  logic         build_start;
  logic [63:0]  cfg_seed0;
  logic [63:0]  cfg_seed1;
  logic [15:0]  cfg_epoch_init;
  logic [1:0]   surv_valid;
  logic [1:0]   surv_hit;
  logic [1:0]   surv_last;
  logic [127:0] surv_key;
  logic         stat_busy;
  logic         stat_fail;
  logic [7:0]   stat_keys;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  probe_tile dut (.*);

  // QUIET INPUTS
  initial begin
    deal_key = '0;
    deal_valid = '0;
    deal_first = '0;
    deal_last = '0;
    deal_clear = '0;
    build_valid = '0;
    build_start = 1'b0;
    cfg_seed0 = '0;
    cfg_seed1 = '0;
    cfg_epoch_init = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // CLOCK AND RESET
  int released_edges = 0;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) released_edges <= released_edges + 1;
  end

  // CHECKS
  int unknown_samples = 0;
  int samples = 0;

  task automatic report(string name, string value);
    unknown_samples++;
    if (unknown_samples <= MAX_REPORTS)
      $error("%s is %s, %0d edges after the reset was released", name, value, released_edges);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      #(PERIOD / 4.0);
      if (released_edges >= SETTLE_CYCLES) begin
        samples++;
        if ($isunknown(surv_valid)) report("surv_valid", $sformatf("%b", surv_valid));
        if ($isunknown(stat_busy))  report("stat_busy", $sformatf("%b", stat_busy));
        if ($isunknown(stat_fail))  report("stat_fail", $sformatf("%b", stat_fail));
        if ($isunknown(stat_keys))  report("stat_keys", $sformatf("%b", stat_keys));
      end
    end
  end

  // VERDICT
  initial begin
    wait (released_edges >= SETTLE_CYCLES + RUN_CYCLES);
    @(negedge core_clk);
    $display("checked %0d samples, %0d unknown", samples, unknown_samples);
    if (samples < RUN_CYCLES) begin
      $error("too few samples were taken");
      $display("RESET X FAIL");
    end else if (unknown_samples > 0) begin
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #(1000.0);
    $error("the run did not reach its end");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
