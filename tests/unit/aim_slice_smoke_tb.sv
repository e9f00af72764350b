// Smoke test of the top level: one load, single-key queries and the cycle of each stage.
module aim_slice_smoke_tb;

  import aim_pkg::*;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [511:0] in_val_tdata = '0;
  logic [63:0]  in_val_tkeep = '0;
  logic         in_val_tlast = 1'b0;
  logic         in_val_tvalid = 1'b0;
  logic         in_val_tready;
  logic [511:0] in_off_tdata = '0;
  logic [63:0]  in_off_tkeep = '0;
  logic         in_off_tlast = 1'b0;
  logic         in_off_tvalid = 1'b0;
  logic         in_off_tready;
  logic [511:0] out_val_tdata;
  logic [63:0]  out_val_tkeep;
  logic         out_val_tlast;
  logic         out_val_tvalid;
  logic [511:0] out_off_tdata;
  logic [63:0]  out_off_tkeep;
  logic         out_off_tlast;
  logic         out_off_tvalid;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;
  int           cycle = 0;
  int           errors = 0;

  always #0.5 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;
  always @(posedge core_clk) cycle <= cycle + 1;

  aim_slice dut (
    .core_clk, .core_rst_n, .reg_clk, .reg_rst_n,
    .in_val_tdata, .in_val_tkeep, .in_val_tlast, .in_val_tvalid, .in_val_tready,
    .in_off_tdata, .in_off_tkeep, .in_off_tlast, .in_off_tvalid, .in_off_tready,
    .out_val_tdata, .out_val_tkeep, .out_val_tlast, .out_val_tvalid, .out_val_tready (1'b1),
    .out_off_tdata, .out_off_tkeep, .out_off_tlast, .out_off_tvalid, .out_off_tready (1'b1),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en (1'b0), .scan_in (24'd0), .scan_out
  );

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  // STREAM BEATS
  // Inputs change at the falling edge, so they never race the rising edge
  // at which the design samples them.
  task automatic send_value(input logic [511:0] data, input int keys, input logic last, output int accepted);
    @(negedge core_clk);
    in_val_tdata = data;
    in_val_tkeep = (keys == 8) ? '1 : ((64'd1 << (8 * keys)) - 64'd1);
    in_val_tlast = last;
    in_val_tvalid = 1'b1;
    while (!in_val_tready) @(negedge core_clk);
    @(posedge core_clk);
    accepted = cycle;
    @(negedge core_clk);
    in_val_tvalid = 1'b0;
  endtask

  task automatic send_offsets(input logic [511:0] data, input int count);
    @(negedge core_clk);
    in_off_tdata = data;
    in_off_tkeep = (count == 16) ? '1 : ((64'd1 << (4 * count)) - 64'd1);
    in_off_tlast = 1'b1;
    in_off_tvalid = 1'b1;
    while (!in_off_tready) @(negedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    in_off_tvalid = 1'b0;
  endtask

  // STAGE TRACE
  always @(posedge core_clk) begin
    if (|dut.dealer_valid) $display("cycle %0d: dealer deal_valid %h", cycle, dut.dealer_valid);
    if (|{dut.south_valid, dut.north_valid}) $display("cycle %0d: repeater deal_valid %h", cycle, {dut.south_valid, dut.north_valid});
    if (|dut.surv_valid) $display("cycle %0d: surv_valid %b hit %b last %b", cycle, dut.surv_valid, dut.surv_hit, dut.surv_last);
    if (dut.order_count != 0) $display("cycle %0d: order_count %0d slots %h", cycle, dut.order_count, dut.order_slot[19:0]);
    if (out_val_tvalid) $display("cycle %0d: out_val keep %h last %b key0 %h", cycle, out_val_tkeep, out_val_tlast, out_val_tdata[63:0]);
    if (out_off_tvalid) $display("cycle %0d: out_off keep %h last %b", cycle, out_off_tkeep, out_off_tlast);
  end

  initial begin
    logic [31:0] value;
    logic [511:0] keys;
    int accepted;

    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);

    access(1'b0, 8'h00, 32'd0, value);
    if (value !== 32'h4149_4D01) begin
      $display("ERROR: ID reads %h", value);
      errors++;
    end
    access(1'b0, 8'h08, 32'd0, value);
    $display("STATUS after reset %h", value);

    // LOAD OF EIGHT KEYS
    for (int lane = 0; lane < 8; lane++) keys[64 * lane +: 64] = 64'h1000 + 64'(lane);
    access(1'b1, 8'h04, 32'd1, value);
    access(1'b0, 8'h08, 32'd0, value);
    if (value !== 32'h0000_0110) begin
      $display("ERROR: STATUS with the load armed reads %h", value);
      errors++;
    end
    send_value(keys, 8, 1'b1, accepted);
    $display("load beat accepted at cycle %0d", accepted);
    do access(1'b0, 8'h08, 32'd0, value); while (!value[0] && !value[1]);
    $display("STATUS after the load %h", value);
    access(1'b0, 8'h24, 32'd0, value);
    $display("BUILD_KEYS %0d", value);

    // SINGLE-KEY QUERIES
    for (int query = 0; query < 3; query++) begin
      access(1'b1, 8'h04, 32'd2, value);
      repeat (5) @(posedge core_clk);
      fork
        send_offsets({448'd0, 32'd1, 32'd0}, 2);
        send_value({448'd0, 64'h1003 + 64'(query)}, 1, 1'b1, accepted);
      join
      $display("query %0d: value beat accepted at cycle %0d", query, accepted);
      repeat (40) @(posedge core_clk);
    end

    // EIGHT-ROW QUERIES
    for (int query = 0; query < 3; query++) begin
      logic [511:0] offsets;
      offsets = '0;
      for (int row = 0; row <= 8; row++) offsets[32 * row +: 32] = 32'(row);
      access(1'b1, 8'h04, 32'd2, value);
      repeat (5) @(posedge core_clk);
      fork
        send_offsets(offsets, 9);
        send_value(keys, 8, 1'b1, accepted);
      join
      $display("eight-row query %0d: value beat accepted at cycle %0d", query, accepted);
      repeat (60) @(posedge core_clk);
    end

    access(1'b0, 8'h38, 32'd0, value);
    $display("SURVIVORS %0d", value);
    if (value !== 32'd27) begin
      $display("ERROR: SURVIVORS reads %0d, expected 27", value);
      errors++;
    end
    if (errors == 0) $display("SMOKE PASS");
    $finish;
  end

  initial begin
    #20000;
    $display("ERROR: watchdog");
    $finish;
  end

endmodule
