// Value packer: places each pipe's survivors at their row positions and sends full value beats.
module aim_value_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // staging, pipe p in the p-th field
  input  logic [23:0]   available,
  input  logic [15:0]   head_lane,
  input  logic [31:0]   from_comb,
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

  localparam int RING = 16;                 // lanes of the ring, two beats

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

  // The pop follows the emit decision, so it makes the last choice.
  logic [1:0]  total_held_kept;
  logic [1:0]  total_held_popped;

  assign total_held_kept = total_push ? total_held + 2'd1 : total_held;
  assign total_held_popped = total_push ? total_held : total_held - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_write <= 1'b0;
      total_read <= 1'b0;
      total_held <= 2'd0;
    end else begin
      total_write <= total_write ^ total_push;
      total_read <= total_read ^ total_pop;
      total_held <= total_pop ? total_held_popped : total_held_kept;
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
  logic        head_half;
  logic [8:0]  next_beat;             // upper position bits of the second beat
  logic [8:0]  third_beat;
  logic [28:0] window_beat_next;

  assign head_half = window_base[3];
  assign next_beat = window_base[11:3] + 9'd1;
  assign third_beat = window_base[11:3] + 9'd2;
  assign window_beat_next = window_base[31:3] + 29'd1;

  // WINDOW SHIFT
  // The emit decision comes from registers, so the pipes already decide
  // against the window after a beat that leaves in this cycle. Their lanes
  // are routed in the next cycle, when the leaving beat's ring lanes are
  // free. Without the shift the window moved two cycles after a beat was
  // complete, and rows alternating 0 and 1 key ran past it.
  logic emit;
  logic last_head;
  logic shift;
  logic run_half;                     // ring half of the oldest beat after a shift
  logic [8:0] head_beat_now;
  logic [8:0] next_beat_now;

  assign shift = emit & ~last_head;
  assign run_half = head_half ^ shift;
  assign head_beat_now = shift ? next_beat : window_base[11:3];
  assign next_beat_now = shift ? third_beat : next_beat;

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

  // NEXT-BEAT LANES
  // Lane l of both beats shares one routed lane, so a lane of the second beat
  // is written only once the same lane of the oldest beat has been filled in
  // an earlier cycle. next_run[s] is the run of such lanes from lane s, up to
  // the four that one pipe can take.
  logic [2:0] next_run [8];

  always_comb begin
    for (int start_lane = 0; start_lane < 8; start_lane++) begin
      logic open;
      open = 1'b1;
      next_run[start_lane] = 3'd0;
      for (int step = 0; step < 4; step++) begin
        if (start_lane + step < 8) begin
          open = open & filled[8*run_half + start_lane + step];
          next_run[start_lane] = next_run[start_lane] + 3'(open);
        end
      end
    end
  end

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
      logic [4:0]  space;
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
      in_head = active & (start[11:3] == head_beat_now);
      in_next = active & (start[11:3] == next_beat_now);
      space = in_head ? 5'd8 - {2'd0, start[2:0]} + {2'd0, next_run[0]} : {2'd0, next_run[start[2:0]]};

      count = available[3*pipe +: 3];
      if ({5'd0, count} > rest) begin
        count = rest[2:0];
      end
      if ({2'd0, count} > space) begin
        count = space[2:0];
      end
      if (!(in_head || in_next)) begin
        count = 3'd0;
      end

      // The row ends in this cycle when all of its rest fits, found beside
      // the take rather than after it.
      finish = active & (in_head | in_next) & (rest[7:3] == 5'd0) & (rest[2:0] <= available[3*pipe +: 3]) & ({2'd0, rest[2:0]} <= space);
      take[3*pipe +: 3] = count;
      row_pop[pipe] = finish | (~loaded[pipe] & row_resolved[pipe] & (row_count[8*pipe +: 8] == 8'd0));
      next_loaded[pipe] = active & ~finish;

      lane_end = {2'd0, start[2:0]} + {2'd0, count};
      if (lane_end[3]) begin
        next_position[pipe] = {in_head ? next_beat_now : next_beat_now + 9'd1, lane_end[2:0]};
      end else begin
        next_position[pipe] = {start[11:3], lane_end[2:0]};
      end
      rest_high_less = loaded[pipe] ? remaining[pipe][7:3] - 5'd1 : row_count[8*pipe+3 +: 5] - 5'd1;
      rest_low = {1'b0, rest[2:0]} - {1'b0, count};
      next_remaining[pipe] = {rest_low[3] ? rest_high_less : rest[7:3], rest_low[2:0]};

      run = {{RING{1'b0}}, RING'((RING'(1) << count) - RING'(1))} << start[3:0];
      lanes[pipe] = run[RING-1:0] | run[2*RING-1:RING];
      rotate[pipe] = start[1:0] - head_lane[2*pipe +: 2];
      written_now = written_now | lanes[pipe];
    end
  end

  // BEAT COMPLETION
  // The oldest beat is complete when the lanes it needs are written. Its
  // last beat needs only the query's survivors beyond the full beats. The
  // fill register holds every lane decided up to the last cycle, whose data
  // is routed in this cycle, so completion is found from registers alone.
  logic [7:0]  needed_head;
  logic [RING-1:0] filled_now;
  logic [7:0]  head_filled;

  assign last_head = total_known & (window_base[31:3] == query_total[31:3]);
  assign needed_head = last_head ? ((8'd1 << query_total[2:0]) - 8'd1) : 8'hFF;
  assign filled_now = filled | written_now;
  assign head_filled = filled[8*head_half +: 8];
  assign head_done = ((head_filled & needed_head) == needed_head);

  // EMISSION
  // The oldest beat leaves as soon as the fill register shows it complete,
  // merged with the survivors routed in that cycle, unless a beat waits in
  // the skid register. The decision never sees the ready input, which only
  // loads the output register and the skid flag.
  logic skid_full;

  assign emit = head_done & ~skid_full;
  assign total_pop = emit & last_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= 32'd0;
      filled <= '0;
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
        query <= query + 2'd1;
      end else if (emit) begin
        // Lanes written in the leaving beat's half belong to the new second beat.
        window_base <= {window_beat_next, 3'd0};
        filled <= head_half ? {written_now[15:8], filled_now[7:0]} : {filled_now[15:8], written_now[7:0]};
      end else begin
        filled <= filled_now;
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
  // The source and rotation of each pipe are held once for each of its four
  // word lanes, since each copy steers 64 multiplexers of every lane.
  logic [7:0]      route_lanes [PIPES];     // lanes modulo 8
  logic [1:0]      route_rotate [PIPES][4];
  logic            route_source [PIPES][4]; // 1 takes the combining register, 0 the memory
  logic [RING-1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        route_lanes[pipe] <= '0;
      end
    end else begin
      written <= written_now;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        route_lanes[pipe] <= lanes[pipe][7:0] | lanes[pipe][15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < 4; lane++) begin
        route_source[pipe][lane] <= from_comb[4*pipe + lane];
        route_rotate[pipe][lane] <= rotate[pipe];
      end
    end
  end

  // ROUTING
  logic [63:0]  rotated [PIPES][4];
  logic [511:0] routed;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [255:0] word;
      for (int lane = 0; lane < 4; lane++) begin
        word[64*lane +: 64] = route_source[pipe][lane] ? comb_data[256*pipe+64*lane +: 64] : read_data[256*pipe+64*lane +: 64];
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic [1:0] source_lane;
        source_lane = 2'(lane) - route_rotate[pipe][lane];
        rotated[pipe][lane] = word[64*source_lane +: 64];
      end
    end
    routed = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        routed[64*lane +: 64] = routed[64*lane +: 64] | ({64{route_lanes[pipe][lane]}} & rotated[pipe][lane%4]);
      end
    end
  end

  // RING
  logic [RING-1:0][63:0] ring_lane;
  logic [511:0] head_stored;
  logic [7:0]   head_written;
  logic [511:0] head_merged;

  // Each lane is a register of its own, not an entry of an array. Entries
  // of one array on separate gated clocks are read as a memory, which the
  // equivalence reader cannot map to flops.
  for (genvar lane = 0; lane < RING; lane++) begin : g_ring
    logic        lane_clk;
    logic [63:0] lane_value;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_value <= routed[64*(lane%8) +: 64];
    end

    assign ring_lane[lane] = lane_value;
  end

  // Only the oldest beat leaves, so only its lanes are merged with the
  // survivors routed in this cycle. A copy of the window's half bit steers
  // the 512 head multiplexers, which keeps that load off the pipe decisions.
  logic merge_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_half <= 1'b0;
    end else if (emit && last_head) begin
      merge_half <= 1'b0;
    end else if (emit) begin
      merge_half <= window_beat_next[0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_stored[64*lane +: 64] = ring_lane[8*merge_half + lane];
      head_written[lane] = written[8*merge_half + lane];
      head_merged[64*lane +: 64] = head_written[lane] ? routed[64*lane +: 64] : head_stored[64*lane +: 64];
    end
  end

  // SKID REGISTER
  // Takes every emitted beat. It is read only when the output register was
  // stalled as the beat left, and then goes out next.
  logic [511:0] skid_data_inverted;
  logic [7:0]   skid_needed;
  logic         skid_last;
  logic [3:0]   skid_keys;
  logic [3:0]   emit_keys;
  logic         skid_clk;

  assign emit_keys = last_head ? {1'b0, query_total[2:0]} : 4'd8;

  aim_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_inverted <= ~head_merged;
    skid_needed <= needed_head;
    skid_last <= last_head;
    skid_keys <= emit_keys;
  end

  // OUTPUT REGISTER
  // Registers that drive ports hold their values inverted, so that the
  // flops' inverted outputs reach the ports with no gate between. The port
  // budgets leave less than a gate delay after the clock edge.
  // Each key lane has a clock gate of its own, driving 72 registers. A gate
  // stands ahead of its registers in the tree by the depth of its subtree,
  // and one gate for the whole register stood so far ahead that the ready
  // input could not reach its enable within the port budget.
  logic [511:0] out_data_inverted;
  logic [63:0]  out_keep_inverted;
  logic         out_last_inverted;
  logic         out_valid_inverted;
  logic [3:0]   out_keys;
  logic [3:0]   stat_inverted;
  logic [7:0]   out_needed;
  logic         out_load;

  assign out_val_tdata = ~out_data_inverted;
  assign out_val_tkeep = ~out_keep_inverted;
  assign out_val_tlast = ~out_last_inverted;
  assign out_val_tvalid = ~out_valid_inverted;
  assign stat_survivors = ~stat_inverted;
  assign out_load = ~out_val_tvalid | out_val_tready;
  assign out_needed = skid_full ? skid_needed : needed_head;

  for (genvar lane = 0; lane < 8; lane++) begin : g_out
    logic lane_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      out_data_inverted[64*lane +: 64] <= skid_full ? skid_data_inverted[64*lane +: 64] : ~head_merged[64*lane +: 64];
      out_keep_inverted[8*lane +: 8] <= {8{~out_needed[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_keys <= skid_full ? skid_keys : emit_keys;
      out_last_inverted <= ~(skid_full ? skid_last : last_head);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_inverted <= 1'b1;
      skid_full <= 1'b0;
      stat_inverted <= 4'hF;
    end else begin
      if (out_load) begin
        out_valid_inverted <= ~(skid_full | emit);
      end
      skid_full <= (skid_full | emit) & ~out_load;
      stat_inverted <= ~((out_val_tvalid && out_val_tready) ? out_keys : 4'd0);
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start once the reset has been low for four cycles in a row,
  // since the state is unknown before it and a random start can pulse the
  // synchronized reset for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      reset_cycles <= reset_cycles;
    end else if (!rst_n) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_cycles <= '0;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (((shift ? (head_half ? {8'd0, filled[7:0]} : {filled[15:8], 8'd0}) : filled) & written_now) == '0)
        else $error("ring lane written twice");
      assert (merge_half == head_half)
        else $error("copy of the window half differs");
      assert ((written_now[7:0] & written_now[15:8]) == '0)
        else $error("routed lane taken by both beats");
      assert (!total_push || total_held != 2'd2)
        else $error("query total queue overflow");
    end
  end
`endif

endmodule
