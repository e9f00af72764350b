// Row-end queue of one pipe: survivor counts for the offset packer, then placed rows for the value packer.
module aim_rowend_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [7:0]  push_count,

  // offset packer: counts of the two oldest unread rows
  output logic [7:0]  first_count,
  output logic [7:0]  second_count,
  output logic        first_ready,
  output logic        second_ready,
  input  logic [1:0]  consume,

  // offset packer: rows with their positions
  input  logic [1:0]  place,
  input  logic [11:0] first_position,
  input  logic [11:0] second_position,
  input  logic [1:0]  place_tag,

  // value packer: oldest placed row
  output logic        head_valid,
  output logic [7:0]  head_count,
  output logic [11:0] head_position,
  output logic [1:0]  head_tag,
  input  logic        pop
);

  localparam int DEPTH = aim_pkg::ROWEND_DEPTH;
  localparam int PLACED = 4;          // rows placed ahead of the value packer

  // COUNTS
  logic [7:0] count_table [DEPTH];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [3:0] head_pointer;            // oldest row held for the value packer
  logic [4:0] unread;
  logic [3:0] read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      head_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      read_pointer <= read_pointer + {3'd0, consume};
      head_pointer <= head_pointer + {3'd0, pop};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_count
    logic entry_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      count_table[entry] <= push_count;
    end
  end

  assign unread = write_pointer - read_pointer;
  assign read_next = read_pointer[3:0] + 4'd1;
  assign first_ready = (unread != 5'd0);
  assign second_ready = (unread > 5'd1);
  assign first_count = count_table[read_pointer[3:0]];
  assign second_count = count_table[read_next];

  // PLACED ROWS
  logic [11:0] position_table [PLACED];
  logic [1:0]  tag_table      [PLACED];
  logic [2:0]  place_pointer;
  logic [2:0]  pop_pointer;
  logic [1:0]  place_next;

  assign place_next = place_pointer[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_pointer <= 3'd0;
      pop_pointer <= 3'd0;
    end else begin
      place_pointer <= place_pointer + {1'b0, place};
      pop_pointer <= pop_pointer + {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (place != 2'd0) begin
      position_table[place_pointer[1:0]] <= first_position;
      tag_table[place_pointer[1:0]] <= place_tag;
    end
    if (place == 2'd2) begin
      position_table[place_next] <= second_position;
      tag_table[place_next] <= place_tag;
    end
  end

  assign head_valid = (place_pointer != pop_pointer);
  assign head_count = count_table[head_pointer];
  assign head_position = position_table[pop_pointer[1:0]];
  assign head_tag = tag_table[pop_pointer[1:0]];

  // CHECKS
`ifndef SYNTHESIS
  // Checks start with the first reset, since the state is unknown before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [4:0] pop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_count <= 5'd0;
    end else begin
      pop_count <= pop_count + {4'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!push || ((write_pointer - pop_count) < 5'(DEPTH)))
        else $error("row-end queue overflow");
      assert ({3'd0, consume} <= unread)
        else $error("row-end count read before it was written");
      assert ((place_pointer - pop_pointer) + {1'b0, place} <= 3'(PLACED))
        else $error("placed-row queue overflow");
      assert (!pop || head_valid)
        else $error("row popped before it was placed");
    end
  end
`endif

endmodule
