// Value packer: places each pipe's survivors at their row positions and sends full value beats.
module aim_value_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // staging, pipe p in the p-th field
  input  logic [23:0]   available,
  input  logic [15:0]   head_lane,
  input  logic [7:0]    from_comb,
  input  logic [2047:0] comb_data,
  input  logic [2047:0] read_data,
  output logic [23:0]   take,
  output logic          take_enable,

  // oldest row of each pipe
  input  logic [7:0]    row_resolved,
  input  logic [63:0]   row_count,
  input  logic [95:0]   row_position,
  input  logic [15:0]   row_tag,
  output logic [7:0]    row_pop,

  // query totals
  input  logic          total_push,
  input  logic [31:0]   total,
  output logic          total_pop,

  // result value stream
  output logic [511:0]  out_val_tdata,
  output logic [63:0]   out_val_tkeep,
  output logic          out_val_tlast,
  output logic          out_val_tvalid,
  input  logic          out_val_tready,

  output logic [3:0]    stat_survivors
);

  import aim_pkg::*;

  // QUERY TOTALS
  logic [31:0] total_table [2];
  logic        total_write;
  logic        total_read;
  logic [1:0]  total_held;
  logic        total_known;
  logic [31:0] query_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_write <= 1'b0;
      total_read <= 1'b0;
      total_held <= 2'd0;
    end else begin
      total_write <= total_write ^ total_push;
      total_read <= total_read ^ total_pop;
      total_held <= total_held + {1'b0, total_push} - {1'b0, total_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (total_push) begin
      total_table[total_write] <= total;
    end
  end

  assign total_known = (total_held != 2'd0);
  assign query_total = total_table[total_read];

  // OUTPUT BUFFER STATE
  logic       route_emit;             // the routing in this cycle completes a beat
  logic       parked;                 // a complete beat waits in the accumulator
  logic       skid_valid;
  logic       popped;
  logic       stall;

  // A complete beat that finds the output and skid registers full stays in
  // the accumulator, and the decisions wait for it. This keeps the ready
  // input out of the decision logic.
  assign popped = out_val_tvalid & out_val_tready;
  assign stall = parked | (route_emit & skid_valid);

  // BEAT STATE
  logic [31:0] beat_base;             // query position of lane 0
  logic [7:0]  beat_filled;
  logic [1:0]  query;

  // PIPE DECISIONS
  logic        loaded    [PIPES];
  logic [11:0] position  [PIPES];     // query position of the pipe's next survivor
  logic [7:0]  remaining [PIPES];

  logic [11:0] next_position  [PIPES];
  logic [7:0]  next_remaining [PIPES];
  logic        next_loaded    [PIPES];
  logic [7:0]  lanes          [PIPES];
  logic [1:0]  rotate         [PIPES];
  logic [7:0]  filled;
  logic [8:0]  next_beat;             // upper position bits of the next beat

  // A pipe that reaches the end of the beat moves on to the next beat's base,
  // and a borrow out of the low bits takes a decrement made in parallel, so
  // that no carry chain follows the take.
  assign next_beat = beat_base[11:3] + 9'd1;

  always_comb begin
    filled = beat_filled;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic        head_ok;
      logic        active;
      logic [11:0] start;
      logic [7:0]  rest;
      logic        in_beat;
      logic [3:0]  space;
      logic [2:0]  count;
      logic        finish;
      logic [3:0]  lane_end;
      logic [3:0]  rest_low;
      logic [4:0]  rest_high_less;

      head_ok = row_resolved[pipe] & (row_tag[2*pipe +: 2] == query) & (row_count[8*pipe +: 8] != 8'd0);
      active = loaded[pipe] | head_ok;
      start = loaded[pipe] ? position[pipe] : row_position[12*pipe +: 12];
      rest = loaded[pipe] ? remaining[pipe] : row_count[8*pipe +: 8];
      in_beat = active & (start[11:3] == beat_base[11:3]);
      space = 4'd8 - {1'b0, start[2:0]};

      count = available[3*pipe +: 3];
      if ({5'd0, count} > rest) begin
        count = rest[2:0];
      end
      if ({1'b0, count} > space) begin
        count = space[2:0];
      end
      if (!in_beat) begin
        count = 3'd0;
      end

      finish = active & ({5'd0, count} == rest);
      take[3*pipe +: 3] = count;
      row_pop[pipe] = ~stall & (finish | (~loaded[pipe] & row_resolved[pipe] & (row_count[8*pipe +: 8] == 8'd0)));
      next_loaded[pipe] = active & ~finish;
      lane_end = {1'b0, start[2:0]} + {1'b0, count};
      next_position[pipe] = lane_end[3] ? {next_beat, 3'd0} : {start[11:3], lane_end[2:0]};
      rest_high_less = loaded[pipe] ? remaining[pipe][7:3] - 5'd1 : row_count[8*pipe+3 +: 5] - 5'd1;
      rest_low = {1'b0, rest[2:0]} - {1'b0, count};
      next_remaining[pipe] = {rest_low[3] ? rest_high_less : rest[7:3], rest_low[2:0]};
      lanes[pipe] = ((8'd1 << count) - 8'd1) << start[2:0];
      rotate[pipe] = start[1:0] - head_lane[2*pipe +: 2];
      filled = filled | lanes[pipe];
    end
  end

  assign take_enable = ~stall;

  // BEAT COMPLETION
  logic       last_here;
  logic [7:0] needed;
  logic       complete;

  assign last_here = total_known & (beat_base[31:3] == query_total[31:3]);
  assign needed = last_here ? ((8'd1 << query_total[2:0]) - 8'd1) : 8'hFF;
  assign complete = ((filled & needed) == needed);
  assign total_pop = ~stall & complete & last_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_base <= 32'd0;
      beat_filled <= 8'd0;
      query <= 2'd0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        loaded[pipe] <= 1'b0;
      end
    end else if (!stall) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        loaded[pipe] <= next_loaded[pipe];
      end
      if (complete) begin
        beat_filled <= 8'd0;
        beat_base <= last_here ? 32'd0 : beat_base + 32'd8;
        query <= query + {1'b0, last_here};
      end else begin
        beat_filled <= filled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        position[pipe] <= next_position[pipe];
        remaining[pipe] <= next_remaining[pipe];
      end
    end
  end

  // ROUTING REGISTERS
  logic [7:0] route_lanes  [PIPES];
  logic [1:0] route_rotate [PIPES];
  logic [7:0] route_source;           // 1 takes the combining register, 0 the memory
  logic       route_last;
  logic [7:0] route_keep;
  logic [3:0] route_keys;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_emit <= 1'b0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        route_lanes[pipe] <= 8'd0;
      end
    end else begin
      route_emit <= ~stall & complete;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        route_lanes[pipe] <= stall ? 8'd0 : lanes[pipe];
      end
    end
  end

  always_ff @(posedge clk) begin
    route_source <= from_comb;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      route_rotate[pipe] <= rotate[pipe];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      route_last <= last_here;
      route_keep <= needed;
      route_keys <= last_here ? {1'b0, query_total[2:0]} : 4'd8;
    end
  end

  // ROUTING
  logic [63:0]  rotated [PIPES][4];
  logic [511:0] routed;
  logic [7:0]   written;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [255:0] word;
      word = route_source[pipe] ? comb_data[256*pipe +: 256] : read_data[256*pipe +: 256];
      for (int lane = 0; lane < 4; lane++) begin
        logic [1:0] source_lane;
        source_lane = 2'(lane) - route_rotate[pipe];
        rotated[pipe][lane] = word[64*source_lane +: 64];
      end
    end
    routed = '0;
    written = 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        routed[64*lane +: 64] = routed[64*lane +: 64] | ({64{route_lanes[pipe][lane]}} & rotated[pipe][lane%4]);
        written[lane] = written[lane] | route_lanes[pipe][lane];
      end
    end
  end

  // BEAT ACCUMULATOR
  logic [63:0]  beat_lane [8];
  logic [511:0] beat_merged;

  for (genvar lane = 0; lane < 8; lane++) begin : g_beat
    logic lane_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      beat_lane[lane] <= routed[64*lane +: 64];
    end

    assign beat_merged[64*lane +: 64] = written[lane] ? routed[64*lane +: 64] : beat_lane[lane];
  end

  // OUTPUT AND SKID REGISTERS
  logic [511:0] skid_data;
  logic [7:0]   skid_keep;
  logic         skid_last;
  logic [3:0]   skid_keys;
  logic [7:0]   out_keep;
  logic [3:0]   out_keys;
  logic         offer;
  logic         room;
  logic         land;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  assign offer = route_emit | parked;
  assign room = ~skid_valid | out_val_tready;
  assign land = offer & room;
  assign out_load = ~out_val_tvalid | out_val_tready;
  assign skid_load = land & (skid_valid | (out_val_tvalid & ~out_val_tready));

  aim_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  aim_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_val_tdata <= skid_valid ? skid_data : beat_merged;
    out_keep <= skid_valid ? skid_keep : route_keep;
    out_keys <= skid_valid ? skid_keys : route_keys;
    out_val_tlast <= skid_valid ? skid_last : route_last;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_merged;
    skid_keep <= route_keep;
    skid_keys <= route_keys;
    skid_last <= route_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_val_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      parked <= 1'b0;
      stat_survivors <= 4'd0;
    end else begin
      parked <= offer & ~room;
      if (out_load) begin
        out_val_tvalid <= skid_valid | land;
      end
      if (skid_valid) begin
        skid_valid <= ~out_val_tready | land;
      end else begin
        skid_valid <= skid_load;
      end
      stat_survivors <= popped ? out_keys : 4'd0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_keep
    assign out_val_tkeep[8*lane +: 8] = {8{out_keep[lane]}};
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start with the first reset, since the state is unknown before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(parked && route_emit))
        else $error("value beat routed over a parked beat");
      assert (!total_push || total_held != 2'd2)
        else $error("query total queue overflow");
    end
  end
`endif

endmodule
