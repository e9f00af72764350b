// Survivor staging of one pipe: combining register, staging memory and head tracking.
module aim_survivor_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         surv_valid,
  input  logic         surv_hit,
  input  logic         surv_last,
  input  logic [63:0]  surv_key,
  input  logic [2:0]   take,          // survivors the packer takes from the head
  output logic [2:0]   available,     // survivors that can be routed in the next cycle
  output logic [1:0]   head_lane,
  output logic [3:0]   from_comb,     // lanes of next cycle's word taken from the combining register
  output logic [255:0] comb_data,
  output logic [255:0] read_data,     // memory word, or the copy of the head word
  output logic         miss,
  output logic         row_end,
  output logic [7:0]   row_count
);

  // INPUT FLAGS
  logic valid_q;
  logic hit_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      hit_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= surv_valid;
      hit_q <= surv_hit;
      last_q <= surv_last;
    end
  end

  // COMBINING REGISTER
  // The free lane takes the port's key in every cycle, whether a survivor
  // arrives or not, so the lane select comes from registers alone and the
  // input path ends at a multiplexer. A lane that takes no survivor is
  // not yet counted in the fill, so nothing reads it.
  logic       arrived;                // a survivor entered the combining register
  logic [8:0] arrivals;               // survivors before the current one
  logic [1:0] arrival_lane;

  assign arrived = valid_q & hit_q;
  assign arrival_lane = arrivals[1:0] + {1'b0, arrived};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (arrival_lane == 2'(lane)) begin
        comb_data[64*lane +: 64] <= surv_key;
      end
    end
  end

  // HEAD AND OCCUPANCY
  // Occupancy is decided by comparing word indexes rather than by a count,
  // which keeps adders out of the packer's decision loop.
  logic [8:0] head;                   // next survivor to take
  logic [6:0] head_word;
  logic [6:0] head_word_next;
  logic [6:0] last_word;              // word of the survivor before the current one
  logic [6:0] newest_word;
  logic [2:0] fill;                   // survivors of the newest word in the combining register
  logic       empty;
  logic       write_now;
  logic       head_in_comb;
  logic       lane_zero_hazard;
  logic       comb_ok;
  logic       head_in_ram;
  logic       ram_ok;

  assign head_word = head[8:2];
  assign head_word_next = head_word + 7'd1;
  assign newest_word = arrived ? arrivals[8:2] : last_word;
  assign fill = (arrival_lane == 2'd0) ? 3'd4 : {1'b0, arrival_lane};
  assign empty = ~arrived & (arrivals == head);
  assign write_now = arrived & (arrivals[1:0] == 2'd3);
  assign head_in_comb = ~empty & (head_word == newest_word);

  // The next survivor overwrites lane 0 of a full combining register, so a
  // head in that lane is read back from the memory instead.
  assign lane_zero_hazard = (arrival_lane == 2'd0) && (head[1:0] == 2'd0);
  assign comb_ok = head_in_comb & ~lane_zero_hazard;
  assign head_in_ram = ~empty & ~comb_ok;

  // A write returns the old word on the read port, so a read word is lost
  // in any cycle with a write. The head word is therefore copied into a
  // register as soon as the port holds it, and the port reads the next word
  // ahead, so that a write finds the head already in the copy. A head in
  // lane 0 of the word being written is saved in lane 0 of the copy, and
  // the other three lanes are still read from the combining register.
  logic [6:0]   read_word;
  logic         read_valid;
  logic         read_hit;
  logic [6:0]   copy_word;
  logic         copy_valid;
  logic         copy_hit;
  logic         next_written;         // the word after the head is in the memory
  logic         read_ahead;
  logic         copy_load;
  logic         issue_head;
  logic         issue_next;
  logic         comb_split;

  assign read_hit = read_valid && (read_word == head_word);
  assign copy_hit = copy_valid && (copy_word == head_word);
  assign next_written = (head_word != arrivals[8:2]) && (head_word_next != arrivals[8:2]);
  assign read_ahead = read_valid && (read_word == head_word_next);

  assign copy_load = head_in_ram & ~copy_hit & read_hit & (write_now | next_written);
  assign issue_head = head_in_ram & ~copy_hit & ~read_hit & ~write_now;
  assign issue_next = head_in_ram & (copy_hit | read_hit) & next_written & ~read_ahead & ~write_now;
  assign comb_split = head_in_comb & lane_zero_hazard & write_now;
  assign ram_ok = head_in_ram & ~write_now;

  // NEXT WORD
  // A take may run past the end of the head word into the word after it.
  // Its lanes below the head lane then come from the port, which holds that
  // word while the copy holds the head, or from the combining register.
  logic       next_in_port;
  logic       next_in_copy;
  logic       next_in_comb;
  logic [2:0] comb_reach;
  logic [3:0] below_head;             // lanes below the head lane

  assign below_head = (4'd1 << head[1:0]) - 4'd1;

  assign next_in_port = (copy_hit & read_ahead & ~write_now) | issue_next;

  // A write loses the word read ahead, so its lanes below the head lane are
  // saved in the copy, where the head word's own lanes are already taken.
  assign next_in_copy = copy_hit & read_ahead & write_now;

  // Only the survivors before the current one are offered from the
  // combining register, which keeps its lane select out of the packer's
  // decision. A write overwrites lane 0 at the end of the cycle.
  assign next_in_comb = (head_word_next == arrivals[8:2]) & (arrivals[1:0] != 2'd0) & ~write_now;
  assign comb_reach = 3'd4 - {1'b0, head[1:0]} + {1'b0, arrivals[1:0]};

  always_comb begin
    if (comb_ok) begin
      available = fill - {1'b0, head[1:0]};
    end else if (next_in_port || next_in_copy) begin
      available = 3'd4;
    end else if (next_in_comb) begin
      available = (head[1:0] <= arrivals[1:0]) ? 3'd4 : comb_reach;
    end else if (copy_hit || copy_load || ram_ok || comb_split) begin
      available = 3'd4 - {1'b0, head[1:0]};
    end else begin
      available = 3'd0;
    end
  end

  assign from_comb = {{3{comb_ok | comb_split}}, comb_ok} | ({4{next_in_comb}} & below_head);
  assign head_lane = head[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrivals <= 9'd0;
      last_word <= 7'h7F;
    end else if (arrived) begin
      arrivals <= arrivals + 9'd1;
      last_word <= arrivals[8:2];
    end
  end

  // The packer takes at most four survivors, so the lane sum carries into
  // the word index at most once.
  always_ff @(posedge clk) begin
    logic [2:0] lane_sum;
    lane_sum = {1'b0, head[1:0]} + take;
    if (!rst_n) begin
      head <= 9'd0;
    end else begin
      head <= {lane_sum[2] ? head_word_next : head_word, lane_sum[1:0]};
    end
  end

  // STAGING MEMORY
  logic [255:0] ram_data;
  logic [5:0]   address;

  always_comb begin
    if (write_now) begin
      address = arrivals[7:2];
    end else if (issue_next) begin
      address = head_word_next[5:0];
    end else begin
      address = head_word[5:0];
    end
  end

  aim_ram_64x256 u_ram (
    .clk        (clk),
    .enable     (write_now | issue_head | issue_next),
    .write      (write_now),
    .address    (address),
    .write_data (comb_data),
    .read_data  (ram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (write_now) begin
      read_valid <= 1'b0;
    end else if (issue_head || issue_next) begin
      read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_head || issue_next) begin
      read_word <= issue_next ? head_word_next : head_word;
    end
  end

  // READ COPY
  // The copy stays valid only while the head remains in its word. The head
  // never returns to a word it has left before the word index wraps, so no
  // stale word can match the tag. The select is held once for each 64-bit
  // lane, as the packer holds its own.
  logic [255:0] copy_data;
  logic [3:0]   copy_enable;
  logic [3:0]   from_copy;

  assign copy_enable = {4{copy_load}} | {3'd0, comb_split} | ({4{next_in_copy}} & below_head);

  // Each lane is a register with a gate of its own, since the lanes below
  // the head load apart from the others.
  for (genvar lane = 0; lane < 4; lane++) begin : g_copy
    logic        lane_clk;
    logic [63:0] lane_value;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    if (lane == 0) begin : g_first
      always_ff @(posedge lane_clk) begin
        lane_value <= comb_split ? comb_data[63:0] : ram_data[63:0];
        copy_word <= head_word;
      end
    end else begin : g_other
      always_ff @(posedge lane_clk) begin
        lane_value <= ram_data[64*lane +: 64];
      end
    end

    assign copy_data[64*lane +: 64] = lane_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      from_copy <= 4'd0;
    end else begin
      copy_valid <= copy_load | (copy_hit & ~comb_split);
      from_copy <= {{3{~comb_ok & ~comb_split & (copy_hit | copy_load)}}, ~comb_ok & (copy_hit | copy_load | comb_split)}
                 & ~({4{next_in_port}} & below_head);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    assign read_data[64*lane +: 64] = from_copy[lane] ? copy_data[64*lane +: 64] : ram_data[64*lane +: 64];
  end

  // ROW ENDS AND MISSES
  logic [7:0] row_survivors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_survivors <= 8'd0;
    end else if (valid_q && last_q) begin
      row_survivors <= 8'd0;
    end else if (valid_q && hit_q) begin
      row_survivors <= row_survivors + 8'd1;
    end
  end

  assign row_end = valid_q & last_q;
  assign row_count = row_survivors + {7'd0, hit_q};
  assign miss = valid_q & ~hit_q;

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
      assert ((arrivals - head) <= 9'd256)
        else $error("staging of a pipe holds more than 256 survivors");
      assert (take <= available)
        else $error("packer takes a survivor that is not available");
      assert (!(next_in_port && next_in_comb))
        else $error("word after the head offered from both port and combining register");
    end
  end
`endif

endmodule
