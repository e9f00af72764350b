// Survivor staging of one pipe: combining register, staging memory and head tracking.
module aim_survivor_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         surv_valid,
  input  logic         surv_hit,
  input  logic         surv_last,
  input  logic [63:0]  surv_key,
  input  logic [2:0]   take,          // survivors the packer takes from the head
  output logic [2:0]   available,     // survivors that can be routed in the next cycle
  output logic [1:0]   head_lane,
  output logic         from_comb,     // next cycle's data comes from the combining register
  output logic [255:0] comb_data,
  output logic [255:0] read_data,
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
  // in any cycle with a write.
  assign ram_ok = head_in_ram & ~write_now;

  always_comb begin
    if (comb_ok) begin
      available = fill - {1'b0, head[1:0]};
    end else if (ram_ok) begin
      available = 3'd4 - {1'b0, head[1:0]};
    end else begin
      available = 3'd0;
    end
  end

  assign from_comb = comb_ok;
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

  // The packer never takes past the end of the head word, so the lane sum
  // carries into the word index at most once.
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
  logic [6:0] read_word;
  logic       read_valid;
  logic       read_hit;
  logic       issue;

  assign read_hit = read_valid && (read_word == head_word);
  assign issue = head_in_ram & ~read_hit & ~write_now;

  aim_ram_64x256 u_ram (
    .clk        (clk),
    .enable     (write_now | issue),
    .write      (write_now),
    .address    (write_now ? arrivals[7:2] : head_word[5:0]),
    .write_data (comb_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (write_now) begin
      read_valid <= 1'b0;
    end else if (issue) begin
      read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_word <= head_word;
    end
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
    end
  end
`endif

endmodule
