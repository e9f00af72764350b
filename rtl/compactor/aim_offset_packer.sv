// Offset packer: retires order slots, sums row counts into result offsets and places each row.
module aim_offset_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // order window
  output logic [7:0]   base,
  input  logic [79:0]  window,
  input  logic [15:0]  window_valid,
  input  logic [79:0]  next_window,
  input  logic [15:0]  next_window_valid,

  // row-end counts, pipe p in bits 8p+7:8p
  input  logic [63:0]  first_count,
  input  logic [63:0]  second_count,
  input  logic [7:0]   first_ready,
  input  logic [7:0]   second_ready,
  output logic [15:0]  consume,

  // row positions, pipe p in bits 12p+11:12p
  output logic [15:0]  resolve,
  output logic [95:0]  first_position,
  output logic [95:0]  second_position,
  output logic [1:0]   resolve_tag,

  // query totals
  output logic         total_push,
  output logic [31:0]  total,
  input  logic         total_pop,

  output logic [4:0]   retired,          // order slots retired this cycle

  // result offset stream
  output logic [511:0] out_off_tdata,
  output logic [63:0]  out_off_tkeep,
  output logic         out_off_tlast,
  output logic         out_off_tvalid,
  input  logic         out_off_tready
);

  import aim_pkg::*;

  localparam int OFFSETS = OFFSET_LANES;

  // OUTPUT BUFFER STATE
  logic          skid_valid;
  logic          advance;

  // The whole offset pipeline holds while the skid register is full.
  assign advance = ~skid_valid;

  // WINDOW REGISTER
  logic [3:0]       fill;              // first offset lane of the beat not yet written
  logic             window_ready;
  logic [1:0]       query_tag;
  logic [1:0]       totals_held;       // query totals not yet taken by the value packer
  logic [1:0]       window_kind [OFFSETS];
  logic [2:0]       window_pipe [OFFSETS];
  logic [OFFSETS-1:0] window_lane_valid;

  // SLOT DECISION
  logic [OFFSETS-1:0] candidate;
  logic [OFFSETS-1:0] is_row;
  logic [OFFSETS-1:0] is_end;
  logic [OFFSETS-1:0] is_empty;
  logic [OFFSETS-1:0] second_of_pipe;    // an earlier lane holds a row of the same pipe
  logic [OFFSETS-1:0] third_of_pipe;
  logic [OFFSETS-1:0] slot_ok;
  logic [OFFSETS-1:0] go;
  logic [OFFSETS-1:0] write_lane;
  logic [7:0]       lane_count [OFFSETS];
  logic             beat_done;
  logic             query_done;
  logic [3:0]       end_lane;
  logic [4:0]       go_count;
  logic             end_allowed;

  assign end_allowed = (totals_held < 2'd2);

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      candidate[lane] = window_ready & window_lane_valid[lane] & (4'(lane) >= fill);
      is_row[lane] = candidate[lane] & (window_kind[lane] == ORDER_ROW);
      is_end[lane] = candidate[lane] & (window_kind[lane] == ORDER_END);
      is_empty[lane] = candidate[lane] & ~is_row[lane] & ~is_end[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      logic [OFFSETS-1:0] same_pipe;
      same_pipe = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        same_pipe[earlier] = is_row[earlier] & (window_pipe[earlier] == window_pipe[lane]);
      end
      second_of_pipe[lane] = |same_pipe;
      third_of_pipe[lane] = |(same_pipe & (same_pipe - 16'd1));
    end
  end

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      logic row_ready;
      if (second_of_pipe[lane]) begin
        row_ready = ~third_of_pipe[lane] & second_ready[window_pipe[lane]];
      end else begin
        row_ready = first_ready[window_pipe[lane]];
      end
      slot_ok[lane] = is_empty[lane] | (is_end[lane] & end_allowed) | (is_row[lane] & row_ready);
    end
  end

  // Lanes are retired in order from the fill lane up to the first slot that
  // is not ready, and at most one query end is retired in a cycle.
  always_comb begin
    logic running;
    running = advance;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      if (4'(lane) >= fill) begin
        running = running & slot_ok[lane];
      end
      go[lane] = running & (4'(lane) >= fill);
      if (is_end[lane]) begin
        running = 1'b0;
      end
    end
  end

  always_comb begin
    end_lane = 4'd0;
    go_count = 5'd0;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      if (go[lane] && is_end[lane]) begin
        end_lane = 4'(lane);
      end
      go_count = go_count + {4'd0, go[lane]};
    end
  end

  assign write_lane = go & (is_row | is_empty);
  assign query_done = |(go & is_end);
  assign beat_done = go[OFFSETS-1] & ~is_end[OFFSETS-1];

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      if (!(go[lane] && is_row[lane])) begin
        lane_count[lane] = 8'd0;
      end else if (second_of_pipe[lane]) begin
        lane_count[lane] = second_count[8*window_pipe[lane] +: 8];
      end else begin
        lane_count[lane] = first_count[8*window_pipe[lane] +: 8];
      end
    end
  end

  always_comb begin
    consume = '0;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      if (go[lane] && is_row[lane]) begin
        consume[2*window_pipe[lane] +: 2] = consume[2*window_pipe[lane] +: 2] + 2'd1;
      end
    end
  end

  // WINDOW AND BEAT STATE
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      if (beat_done) begin
        window_kind[lane] <= next_window[5*lane+3 +: 2];
        window_pipe[lane] <= next_window[5*lane +: 3];
      end else begin
        window_kind[lane] <= window[5*lane+3 +: 2];
        window_pipe[lane] <= window[5*lane +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_lane_valid <= '0;
      window_ready <= 1'b0;
      fill <= 4'd1;
      base <= 8'hFF;
      query_tag <= 2'd0;
      totals_held <= 2'd0;
      retired <= 5'd0;
    end else begin
      window_lane_valid <= beat_done ? next_window_valid : window_valid;
      window_ready <= ~query_done;
      retired <= go_count;
      totals_held <= totals_held + {1'b0, query_done} - {1'b0, total_pop};
      if (query_done) begin
        fill <= 4'd1;
        base <= base + {4'd0, end_lane};
        query_tag <= query_tag + 2'd1;
      end else if (beat_done) begin
        fill <= 4'd0;
        base <= base + 8'd16;
      end else begin
        fill <= fill + go_count[3:0];
      end
    end
  end

  // STAGE 2: PREFIX SUMS WITHIN GROUPS OF FOUR OFFSETS
  logic             sum_valid;
  logic [OFFSETS-1:0] sum_write;
  logic [OFFSETS-1:0] sum_row;
  logic [OFFSETS-1:0] sum_second;
  logic [2:0]       sum_pipe [OFFSETS];
  logic [7:0]       sum_count [OFFSETS];
  logic             sum_beat_done;
  logic             sum_query_done;
  logic [3:0]       sum_end_lane;
  logic [1:0]       sum_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= |go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_write <= write_lane;
      sum_row <= go & is_row;
      sum_second <= second_of_pipe;
      sum_beat_done <= beat_done;
      sum_query_done <= query_done;
      sum_end_lane <= end_lane;
      sum_tag <= query_tag;
      for (int lane = 0; lane < OFFSETS; lane++) begin
        sum_pipe[lane] <= window_pipe[lane];
        sum_count[lane] <= lane_count[lane];
      end
    end
  end

  logic [9:0] group_prefix [OFFSETS];

  always_comb begin
    for (int group = 0; group < OFFSETS / 4; group++) begin
      logic [9:0] pair;
      pair = {2'd0, sum_count[4*group]} + {2'd0, sum_count[4*group+1]};
      group_prefix[4*group] = {2'd0, sum_count[4*group]};
      group_prefix[4*group+1] = pair;
      group_prefix[4*group+2] = pair + {2'd0, sum_count[4*group+2]};
      group_prefix[4*group+3] = pair + {2'd0, sum_count[4*group+2]} + {2'd0, sum_count[4*group+3]};
    end
  end

  // STAGE 3: OFFSETS AND ROW POSITIONS
  logic             place_valid;
  logic [OFFSETS-1:0] place_write;
  logic [OFFSETS-1:0] place_row;
  logic [OFFSETS-1:0] place_second;
  logic [2:0]       place_pipe [OFFSETS];
  logic [9:0]       place_prefix [OFFSETS];
  logic             place_beat_done;
  logic             place_query_done;
  logic [3:0]       place_end_lane;
  logic [1:0]       place_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      place_write <= sum_write;
      place_row <= sum_row;
      place_second <= sum_second;
      place_beat_done <= sum_beat_done;
      place_query_done <= sum_query_done;
      place_end_lane <= sum_end_lane;
      place_tag <= sum_tag;
      for (int lane = 0; lane < OFFSETS; lane++) begin
        place_pipe[lane] <= sum_pipe[lane];
        place_prefix[lane] <= group_prefix[lane];
      end
    end
  end

  logic [31:0] running_total;         // survivors of the query in retired rows
  logic [11:0] group_base [OFFSETS / 4];
  logic [31:0] lane_value [OFFSETS];
  logic [11:0] lane_position [OFFSETS];
  logic        place;
  logic        land;

  assign place = advance & place_valid;
  assign land = place & (place_beat_done | place_query_done);

  always_comb begin
    group_base[0] = 12'd0;
    for (int group = 1; group < OFFSETS / 4; group++) begin
      group_base[group] = group_base[group-1] + {2'd0, place_prefix[4*group-1]};
    end
    for (int lane = 0; lane < OFFSETS; lane++) begin
      lane_value[lane] = running_total + {20'd0, group_base[lane/4] + {2'd0, place_prefix[lane]}};
    end
    lane_position[0] = running_total[11:0];
    for (int lane = 1; lane < OFFSETS; lane++) begin
      lane_position[lane] = lane_value[lane-1][11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_total <= 32'd0;
    end else if (place && place_query_done) begin
      running_total <= 32'd0;
    end else if (place) begin
      running_total <= lane_value[OFFSETS-1];
    end
  end

  always_comb begin
    resolve = '0;
    first_position = '0;
    second_position = '0;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      if (place && place_row[lane]) begin
        resolve[2*place_pipe[lane] +: 2] = resolve[2*place_pipe[lane] +: 2] + 2'd1;
        if (place_second[lane]) begin
          second_position[12*place_pipe[lane] +: 12] = lane_position[lane];
        end else begin
          first_position[12*place_pipe[lane] +: 12] = lane_position[lane];
        end
      end
    end
  end

  assign resolve_tag = place_tag;
  assign total_push = place & place_query_done;
  assign total = lane_value[OFFSETS-1];

  // BEAT ACCUMULATOR
  // Lane 0 of a new query holds its leading offset 0, so the accumulator is
  // cleared when a query ends.
  logic [31:0]      beat_lane [OFFSETS];
  logic [511:0]     beat_merged;
  logic [OFFSETS-1:0] beat_keep;

  for (genvar lane = 0; lane < OFFSETS; lane++) begin : g_beat
    logic lane_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (place & (place_write[lane] | place_query_done))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n || place_query_done) begin
        beat_lane[lane] <= 32'd0;
      end else begin
        beat_lane[lane] <= lane_value[lane];
      end
    end

    assign beat_merged[32*lane +: 32] = place_write[lane] ? lane_value[lane] : beat_lane[lane];
    assign beat_keep[lane] = ~place_query_done | (4'(lane) < place_end_lane);
  end

  // OUTPUT AND SKID REGISTERS
  logic [511:0]     skid_data;
  logic [OFFSETS-1:0] skid_keep;
  logic             skid_last;
  logic [OFFSETS-1:0] out_keep;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  assign out_load = ~out_off_tvalid | out_off_tready;
  assign skid_load = land & out_off_tvalid & ~out_off_tready;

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
    out_off_tdata <= skid_valid ? skid_data : beat_merged;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_off_tvalid <= 1'b0;
      out_keep <= '0;
      out_off_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_keep <= '0;
      skid_last <= 1'b0;
    end else begin
      if (out_load) begin
        out_off_tvalid <= skid_valid | land;
        out_keep <= skid_valid ? skid_keep : beat_keep;
        out_off_tlast <= skid_valid ? skid_last : place_query_done;
      end
      if (skid_valid) begin
        skid_valid <= ~out_off_tready;
      end else begin
        skid_valid <= skid_load;
      end
      if (skid_load) begin
        skid_keep <= beat_keep;
        skid_last <= place_query_done;
      end
    end
  end

  for (genvar lane = 0; lane < OFFSETS; lane++) begin : g_keep
    assign out_off_tkeep[4*lane +: 4] = {4{out_keep[lane]}};
  end

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(total_push && total_pop && totals_held == 2'd0))
        else $error("query total taken before it was sent");
    end
  end
`endif

endmodule
