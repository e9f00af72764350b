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
  input  logic [7:0]  first_place_count,
  input  logic [7:0]  second_place_count,
  input  logic [1:0]  place_tag,

  // value packer: oldest placed row
  output logic        head_valid,
  output logic [7:0]  head_count,
  output logic [11:0] head_position,
  output logic [1:0]  head_tag,
  input  logic        pop
);

  localparam int DEPTH = aim_pkg::ROWEND_DEPTH;    // a power of 2
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PLACED = 8;          // rows placed ahead of the value packer

  // COUNTS
  logic [DEPTH-1:0][7:0] count_inverted;   // counts held inverted
  logic [INDEX_W:0]   write_pointer;
  logic [INDEX_W:0]   read_pointer;
  logic [1:0]         consumed;        // rows read in the last cycle, not yet in read_pointer
  logic [INDEX_W:0]   read_first;
  logic [INDEX_W:0]   unread;
  logic [INDEX_W-1:0] read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      consumed <= 2'd0;
    end else begin
      write_pointer <= write_pointer + (INDEX_W+1)'(push);
      read_pointer <= read_pointer + (INDEX_W+1)'(consumed);
      consumed <= consume;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_count
    logic       entry_clk;
    logic [7:0] entry_count_inverted;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[INDEX_W-1:0] == INDEX_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The flops have an inverted output only, so the counts are stored
    // inverted and the two read ports take that output with no inverter.
    always_ff @(posedge entry_clk) begin
      entry_count_inverted <= ~push_count;
    end

    assign count_inverted[entry] = entry_count_inverted;
  end

  // The offset packer's reads advance the pointer a cycle late, so the read
  // ports add the last cycle's reads themselves.
  assign read_first = read_pointer + (INDEX_W+1)'(consumed);
  // A row that ends in this cycle is offered at once, one cycle before its
  // count is in the table. Readiness comes from flags of the written but
  // unread counts, registered one cycle ahead, so that no subtraction is left
  // in the offset packer's decision.
  logic [INDEX_W:0] pending;
  logic [INDEX_W:0] pending_next;
  logic [4:1] pending_least;          // bit k: at least k counts beyond read_pointer

  assign pending = write_pointer - read_pointer;
  assign pending_next = pending + (INDEX_W+1)'(push) - (INDEX_W+1)'(consumed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_least <= 4'd0;
    end else begin
      for (int least = 1; least <= 4; least++) begin
        pending_least[least] <= (pending_next >= (INDEX_W+1)'(least));
      end
    end
  end

  always_comb begin
    case (consumed)
      2'd0: begin
        first_ready = pending_least[1] | push;
        second_ready = pending_least[2] | (pending_least[1] & push);
      end
      2'd1: begin
        first_ready = pending_least[2] | push;
        second_ready = pending_least[3] | (pending_least[2] & push);
      end
      default: begin
        first_ready = pending_least[3] | push;
        second_ready = pending_least[4] | (pending_least[3] & push);
      end
    endcase
  end

  assign unread = write_pointer - read_first;
  assign read_next = read_first[INDEX_W-1:0] + 1'b1;
  assign first_count = (unread == '0) ? push_count : ~count_inverted[read_first[INDEX_W-1:0]];
  assign second_count = (unread == (INDEX_W+1)'(1)) ? push_count : ~count_inverted[read_next];

  // PLACED ROWS
  // The oldest placed row sits in a register of its own, which the value
  // packer reads directly. Rows behind it wait in an eight-entry queue. The
  // offset packer hands each row its count, since the count table entry is
  // returned to the dealer when the row is retired.
  logic [PLACED-1:0][11:0] position_table;
  logic [PLACED-1:0][7:0]  placed_count_table;
  logic [PLACED-1:0][1:0]  tag_table;
  logic [3:0]  store_pointer;
  logic [3:0]  load_pointer;
  logic [3:0]  stored;
  logic        head_held;
  logic        renew;                 // the head register takes the next row
  logic        from_store;
  logic        first_to_head;
  logic [1:0]  appended;
  logic [11:0] append_first;
  logic [7:0]  append_first_count;
  logic [2:0]  store_next;

  assign stored = store_pointer - load_pointer;
  assign renew = ~head_held | pop;
  assign from_store = (stored != 4'd0);
  assign first_to_head = renew & ~from_store & (place != 2'd0);
  assign appended = place - {1'b0, first_to_head};
  assign append_first = first_to_head ? second_position : first_position;
  assign append_first_count = first_to_head ? second_place_count : first_place_count;
  assign store_next = store_pointer[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_pointer <= 4'd0;
      load_pointer <= 4'd0;
      head_held <= 1'b0;
    end else begin
      store_pointer <= store_pointer + {2'd0, appended};
      if (renew && from_store) begin
        load_pointer <= load_pointer + 4'd1;
      end
      if (renew) begin
        head_held <= from_store | (place != 2'd0);
      end
    end
  end

  // The head row is reset, so that the value packer's lane masks are known
  // before the first row is placed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_position <= 12'd0;
      head_count <= 8'd0;
      head_tag <= 2'd0;
    end else if (renew && from_store) begin
      head_position <= position_table[load_pointer[2:0]];
      head_count <= placed_count_table[load_pointer[2:0]];
      head_tag <= tag_table[load_pointer[2:0]];
    end else if (first_to_head) begin
      head_position <= first_position;
      head_count <= first_place_count;
      head_tag <= place_tag;
    end
  end

  for (genvar entry = 0; entry < PLACED; entry++) begin : g_placed
    logic        entry_clk;
    logic        first_here;
    logic [11:0] entry_position;
    logic [7:0]  entry_count;
    logic [1:0]  entry_tag;

    assign first_here = (store_pointer[2:0] == 3'(entry));

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (((place != 2'd0) && first_here) || ((place == 2'd2) && (store_next == 3'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Entries are enabled by the placed rows alone, so that the value
    // packer's pop stays off the clock gates. A row that goes straight to the
    // head register also lands beyond the stored rows, where it is ignored.
    always_ff @(posedge entry_clk) begin
      entry_position <= first_here ? append_first : second_position;
      entry_count <= first_here ? append_first_count : second_place_count;
      entry_tag <= place_tag;
    end

    assign position_table[entry] = entry_position;
    assign placed_count_table[entry] = entry_count;
    assign tag_table[entry] = entry_tag;
  end

  assign head_valid = head_held;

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
      assert (!push || ((write_pointer - read_pointer) < (INDEX_W+1)'(DEPTH)))
        else $error("row-end queue overflow");
      assert ((INDEX_W+1)'(consume) <= unread + (INDEX_W+1)'(push))
        else $error("row-end count read before it was written");
      assert (stored + {2'd0, appended} <= 4'(PLACED))
        else $error("placed-row queue overflow");
      assert (!pop || head_valid)
        else $error("row popped before it was placed");
    end
  end
`endif

endmodule
