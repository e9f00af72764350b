// Four-state reset check of aim_slice: both resets at their minimum length from an unknown start.
module aim_slice_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD        = 1.0;
  localparam real REG_PERIOD         = 5.0;
  localparam int  CORE_RESET_CYCLES  = 16;
  localparam int  REG_RESET_CYCLES   = 4;
  localparam int  CORE_SETTLE_CYCLES = 4;    // two synchronizer stages, the partition stage and the partition's input register
  localparam int  REG_SETTLE_CYCLES  = 3;
  localparam int  CORE_RUN_CYCLES    = 64;
  localparam int  REG_RUN_CYCLES     = 12;
  localparam int  MAX_REPORTS        = 20;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [511:0] in_val_tdata;
  logic [63:0]  in_val_tkeep;
  logic         in_val_tlast;
  logic         in_val_tvalid;
  logic         in_val_tready;
  logic [511:0] in_off_tdata;
  logic [63:0]  in_off_tkeep;
  logic         in_off_tlast;
  logic         in_off_tvalid;
  logic         in_off_tready;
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
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  aim_slice dut (.*);

  // QUIET INPUTS
  initial begin
    in_val_tdata = '0;
    in_val_tkeep = '0;
    in_val_tlast = 1'b0;
    in_val_tvalid = 1'b0;
    in_off_tdata = '0;
    in_off_tkeep = '0;
    in_off_tlast = 1'b0;
    in_off_tvalid = 1'b0;
    out_val_tready = 1'b1;
    out_off_tready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // reg_clk starts out of phase with core_clk, since the two are asynchronous
  initial begin
    reg_clk = 1'b0;
    #(1.7);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // RESETS
  // Both are asserted at time zero and released on a falling edge after
  // exactly their minimum number of rising edges.
  int core_released_edges = 0;
  int reg_released_edges = 0;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) core_released_edges <= core_released_edges + 1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) reg_released_edges <= reg_released_edges + 1;
  end

  // CHECKS
  // Outputs are sampled a quarter period before each rising edge.
  int unknown_samples = 0;
  int core_samples = 0;
  int reg_samples = 0;

  task automatic report(string name, string value, string clock_name, int edge_number);
    unknown_samples++;
    if (unknown_samples <= MAX_REPORTS)
      $error("%s is %s, %0d %s edges after its reset was released", name, value, edge_number, clock_name);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      #(CORE_PERIOD / 4.0);
      if (core_released_edges >= CORE_SETTLE_CYCLES) begin
        core_samples++;
        if ($isunknown(in_val_tready))  report("in_val_tready", $sformatf("%b", in_val_tready), "core_clk", core_released_edges);
        if ($isunknown(in_off_tready))  report("in_off_tready", $sformatf("%b", in_off_tready), "core_clk", core_released_edges);
        if ($isunknown(out_val_tvalid)) report("out_val_tvalid", $sformatf("%b", out_val_tvalid), "core_clk", core_released_edges);
        if ($isunknown(out_val_tlast))  report("out_val_tlast", $sformatf("%b", out_val_tlast), "core_clk", core_released_edges);
        if ($isunknown(out_val_tkeep))  report("out_val_tkeep", $sformatf("%b", out_val_tkeep), "core_clk", core_released_edges);
        if ($isunknown(out_off_tvalid)) report("out_off_tvalid", $sformatf("%b", out_off_tvalid), "core_clk", core_released_edges);
        if ($isunknown(out_off_tlast))  report("out_off_tlast", $sformatf("%b", out_off_tlast), "core_clk", core_released_edges);
        if ($isunknown(out_off_tkeep))  report("out_off_tkeep", $sformatf("%b", out_off_tkeep), "core_clk", core_released_edges);
      end
    end
  end

  initial begin
    forever begin
      @(negedge reg_clk);
      #(REG_PERIOD / 4.0);
      if (reg_released_edges >= REG_SETTLE_CYCLES) begin
        reg_samples++;
        if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack), "reg_clk", reg_released_edges);
      end
    end
  end

  // VERDICT
  initial begin
    wait (core_released_edges >= CORE_SETTLE_CYCLES + CORE_RUN_CYCLES &&
          reg_released_edges >= REG_SETTLE_CYCLES + REG_RUN_CYCLES);
    @(negedge core_clk);
    $display("checked %0d core_clk and %0d reg_clk samples, %0d unknown", core_samples, reg_samples,
             unknown_samples);
    if (core_samples < CORE_RUN_CYCLES || reg_samples < REG_RUN_CYCLES) begin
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
    #(2000.0);
    $error("the run did not reach its end");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
