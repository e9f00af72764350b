// Four-state reset check of the compactor: its reset at the minimum length from an unknown start.
module compactor_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD        = 1.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 1;     // the compactor's reset registers
  localparam int  RUN_CYCLES    = 64;
  localparam int  MAX_REPORTS   = 20;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic [7:0]   surv_valid;
  logic [7:0]   surv_hit;
  logic [7:0]   surv_last;
  logic [511:0] surv_key;
  logic [4:0]   order_count;
  logic [79:0]  order_slot;
  logic [31:0]  credit_stage;
  logic [4:0]   credit_row;
  logic [15:0]  credit_rowend;
  logic [511:0] out_val_tdata;
  logic [63:0]  out_val_tkeep;
  logic         out_val_tlast;
  logic         out_val_tvalid;
  logic         out_val_tready;
  logic [511:0] out_off_tdata;
  logic [63:0]  out_off_tkeep;
  logic         out_off_tlast;
  logic         out_off_tvalid;
  logic         out_off_tready;
  logic [3:0]   stat_survivors;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  compactor dut (.*);

  // QUIET INPUTS
  initial begin
    surv_valid = '0;
    surv_hit = '0;
    surv_last = '0;
    surv_key = '0;
    order_count = '0;
    order_slot = '0;
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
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
        if ($isunknown(credit_stage))   report("credit_stage", $sformatf("%b", credit_stage));
        if ($isunknown(credit_row))     report("credit_row", $sformatf("%b", credit_row));
        if ($isunknown(credit_rowend))  report("credit_rowend", $sformatf("%b", credit_rowend));
        if ($isunknown(out_val_tvalid)) report("out_val_tvalid", $sformatf("%b", out_val_tvalid));
        if ($isunknown(out_val_tlast))  report("out_val_tlast", $sformatf("%b", out_val_tlast));
        if ($isunknown(out_val_tkeep))  report("out_val_tkeep", $sformatf("%b", out_val_tkeep));
        if ($isunknown(out_off_tvalid)) report("out_off_tvalid", $sformatf("%b", out_off_tvalid));
        if ($isunknown(out_off_tlast))  report("out_off_tlast", $sformatf("%b", out_off_tlast));
        if ($isunknown(out_off_tkeep))  report("out_off_tkeep", $sformatf("%b", out_off_tkeep));
        if ($isunknown(stat_survivors)) report("stat_survivors", $sformatf("%b", stat_survivors));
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
