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

  localparam int BEATS = 2;                 // beats in the ring, a power of 2
  localparam int RING = 8 * BEATS;

  // Survivors are placed in a ring of sixteen lanes, lane = position modulo
  // 16, which holds the oldest unsent beat and the one after it. Pipes go on
  // filling the second beat while the first waits for its last survivors or
  // for the output register.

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

  // WINDOW STATE
  logic [31:0] window_base;           // query position of the oldest unsent beat
  logic [RING-1:0] filled;            // ring lanes written
  logic        head_done;             // the oldest beat is complete
  logic [1:0]  query;
  logic [$clog2(BEATS)-1:0] head_half;
  logic [8:0]  next_beat;             // upper position bits of the second beat
  logic [28:0] window_beat_next;

  assign head_half = window_base[3 +: $clog2(BEATS)];
  assign next_beat = window_base[11:3] + 9'd1;
  assign window_beat_next = window_base[31:3] + 29'd1;

  // PIPE DECISIONS
  logic        loaded    [PIPES];
  logic [11:0] position  [PIPES];     // query position of the pipe's next survivor
  logic [7:0]  remaining [PIPES];

  logic [11:0] next_position  [PIPES];
  logic [7:0]  next_remaining [PIPES];
  logic        next_loaded    [PIPES];
  logic [RING-1:0] lanes      [PIPES];
  logic [1:0]  rotate         [PIPES];
  logic [RING-1:0] written_now;

  // A pipe that reaches the end of the window moves on to the base of the
  // beat after it, and a borrow out of the low bits takes a decrement made in
  // parallel, so that no carry chain follows the take.
  always_comb begin
    written_now = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic        head_ok;
      logic        active;
      logic [11:0] start;
      logic [7:0]  rest;
      logic        in_head;
      logic        in_next;
      logic [8:0]  ahead;
      logic [6:0]  space;
      logic [2:0]  count;
      logic        finish;
      logic [4:0]  lane_end;
      logic [3:0]  rest_low;
      logic [4:0]  rest_high_less;
      logic [2*RING-1:0] run;

      head_ok = row_resolved[pipe] & (row_tag[2*pipe +: 2] == query) & (row_count[8*pipe +: 8] != 8'd0);
      active = loaded[pipe] | head_ok;
      start = loaded[pipe] ? position[pipe] : row_position[12*pipe +: 12];
      rest = loaded[pipe] ? remaining[pipe] : row_count[8*pipe +: 8];
      ahead = start[11:3] - window_base[11:3];
      in_head = active & (ahead < 9'(BEATS - 1));
      in_next = active & (ahead == 9'(BEATS - 1));
      space = 7'(RING) - {ahead[3:0], 3'd0} - {4'd0, start[2:0]};

      count = available[3*pipe +: 3];
      if ({5'd0, count} > rest) begin
        count = rest[2:0];
      end
      if ({4'd0, count} > space) begin
        count = space[2:0];
      end
      if (!(in_head || in_next)) begin
        count = 3'd0;
      end

      finish = active & ({5'd0, count} == rest);
      take[3*pipe +: 3] = count;
      row_pop[pipe] = finish | (~loaded[pipe] & row_resolved[pipe] & (row_count[8*pipe +: 8] == 8'd0));
      next_loaded[pipe] = active & ~finish;

      lane_end = {2'd0, start[2:0]} + {2'd0, count};
      if (lane_end[3]) begin
        next_position[pipe] = {start[11:3] + 9'd1, lane_end[2:0]};
      end else begin
        next_position[pipe] = {start[11:3], lane_end[2:0]};
      end
      rest_high_less = loaded[pipe] ? remaining[pipe][7:3] - 5'd1 : row_count[8*pipe+3 +: 5] - 5'd1;
      rest_low = {1'b0, rest[2:0]} - {1'b0, count};
      next_remaining[pipe] = {rest_low[3] ? rest_high_less : rest[7:3], rest_low[2:0]};

      run = {{RING{1'b0}}, RING'((RING'(1) << count) - RING'(1))} << start[$clog2(RING)-1:0];
      lanes[pipe] = run[RING-1:0] | run[2*RING-1:RING];
      rotate[pipe] = start[1:0] - head_lane[2*pipe +: 2];
      written_now = written_now | lanes[pipe];
    end
  end

  // BEAT COMPLETION
  // The oldest beat is complete when the lanes it needs are written. Its
  // last beat needs only the query's survivors beyond the full beats.
  logic        last_head;
  logic        last_next;
  logic [7:0]  needed_head;
  logic [7:0]  needed_next;
  logic [RING-1:0] filled_now;
  logic [7:0]  head_filled;
  logic [7:0]  next_filled;
  logic        complete_head;
  logic        complete_next;

  assign last_head = total_known & (window_base[31:3] == query_total[31:3]);
  assign last_next = total_known & (window_beat_next == query_total[31:3]);
  assign needed_head = last_head ? ((8'd1 << query_total[2:0]) - 8'd1) : 8'hFF;
  assign needed_next = last_next ? ((8'd1 << query_total[2:0]) - 8'd1) : 8'hFF;
  assign filled_now = filled | written_now;
  assign head_filled = filled_now[8*head_half +: 8];
  assign next_filled = filled_now[8*($clog2(BEATS)'(head_half + 1)) +: 8];
  assign complete_head = ((head_filled & needed_head) == needed_head);
  assign complete_next = ~last_head & ((next_filled & needed_next) == needed_next);

  // EMISSION
  // The oldest beat leaves in the cycle after it is complete, merged with
  // the survivors routed in that cycle. Only these few registers depend on
  // the ready input.
  logic out_load;
  logic emit;

  assign out_load = ~out_val_tvalid | out_val_tready;
  assign emit = head_done & out_load;
  assign total_pop = emit & last_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= 32'd0;
      filled <= '0;
      head_done <= 1'b0;
      query <= 2'd0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        loaded[pipe] <= 1'b0;
      end
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        loaded[pipe] <= next_loaded[pipe];
      end
      if (emit && last_head) begin
        window_base <= 32'd0;
        filled <= '0;
        head_done <= 1'b0;
        query <= query + 2'd1;
      end else if (emit) begin
        window_base <= {window_beat_next, 3'd0};
        filled <= filled_now & ~(RING'(8'hFF) << (8 * head_half));
        head_done <= complete_next;
      end else begin
        filled <= filled_now;
        head_done <= complete_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      position[pipe] <= next_position[pipe];
      remaining[pipe] <= next_remaining[pipe];
    end
  end

  // ROUTING REGISTERS
  logic [RING-1:0] route_lanes [PIPES];
  logic [1:0]  route_rotate [PIPES];
  logic [7:0]  route_source;          // 1 takes the combining register, 0 the memory

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        route_lanes[pipe] <= '0;
      end
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        route_lanes[pipe] <= lanes[pipe];
      end
    end
  end

  always_ff @(posedge clk) begin
    route_source <= from_comb;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      route_rotate[pipe] <= rotate[pipe];
    end
  end

  // ROUTING
  logic [63:0]   rotated [PIPES][4];
  logic [64*RING-1:0] routed;
  logic [RING-1:0]   written;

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
    written = '0;
    for (int lane = 0; lane < RING; lane++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        routed[64*lane +: 64] = routed[64*lane +: 64] | ({64{route_lanes[pipe][lane]}} & rotated[pipe][lane%4]);
        written[lane] = written[lane] | route_lanes[pipe][lane];
      end
    end
  end

  // RING
  logic [63:0]  ring_lane [RING];
  logic [511:0] head_routed;
  logic [511:0] head_stored;
  logic [7:0]   head_written;
  logic [511:0] head_merged;

  for (genvar lane = 0; lane < RING; lane++) begin : g_ring
    logic lane_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      ring_lane[lane] <= routed[64*lane +: 64];
    end
  end

  // Only the oldest beat leaves, so only its lanes are merged with the
  // survivors routed in this cycle.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_routed[64*lane +: 64] = routed[64*(8*head_half + lane) +: 64];
      head_stored[64*lane +: 64] = ring_lane[8*head_half + lane];
      head_written[lane] = written[8*head_half + lane];
      head_merged[64*lane +: 64] = head_written[lane] ? head_routed[64*lane +: 64] : head_stored[64*lane +: 64];
    end
  end

  // OUTPUT REGISTER
  logic [7:0] out_keep;
  logic [3:0] out_keys;
  logic       out_clk;

  aim_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_val_tdata <= head_merged;
    out_keep <= needed_head;
    out_keys <= last_head ? {1'b0, query_total[2:0]} : 4'd8;
    out_val_tlast <= last_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_val_tvalid <= 1'b0;
      stat_survivors <= 4'd0;
    end else begin
      if (out_load) begin
        out_val_tvalid <= emit;
      end
      stat_survivors <= (out_val_tvalid && out_val_tready) ? out_keys : 4'd0;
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
      assert ((filled & written_now) == '0)
        else $error("ring lane written twice");
      assert (!total_push || total_held != 2'd2)
        else $error("query total queue overflow");
    end
  end
`endif

endmodule
