// Dispatch queue that takes up to eight lanes a cycle and issues one element a cycle.
module aim_dispatch_queue
  import aim_pkg::*;
#(
  parameter int DEPTH = DISPATCH_DEPTH
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // LANES OF THE BEAT
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES*KEY_W-1:0] lane_key,
  input  logic [LANES-1:0]       lane_first,
  input  logic [LANES-1:0]       lane_last,

  // HEAD, ISSUED IN EVERY CYCLE IN WHICH IT IS VALID
  output logic                   head_valid,
  output logic [KEY_W-1:0]       head_key,
  output logic                   head_first,
  output logic                   head_last
);

  localparam int POINTER_W   = $clog2(DEPTH);
  localparam int OCCUPANCY_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W     = KEY_W + 2;
  localparam int OFFSET_W    = 5;   // offsets of up to 15 entries from the write pointer

  logic [OCCUPANCY_W-1:0] occupancy;
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic                   issue;

  // LANE RANKS
  // A valid lane goes to the entry that is its rank among the valid lanes
  // past the write pointer.
  logic [OFFSET_W-1:0] lane_rank [LANES];
  logic [OFFSET_W-1:0] write_count;

  always_comb begin
    write_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = write_count;
      write_count = write_count + OFFSET_W'(lane_valid[lane]);
    end
  end

  // ENTRY WRITE SELECTS
  logic [OFFSET_W-1:0] entry_offset [DEPTH];
  logic [LANES-1:0]    entry_select [DEPTH];
  logic [DEPTH-1:0]    entry_write;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (OFFSET_W'(entry) >= OFFSET_W'(write_pointer)) begin
        entry_offset[entry] = OFFSET_W'(entry) - OFFSET_W'(write_pointer);
      end else begin
        entry_offset[entry] = OFFSET_W'(entry + DEPTH) - OFFSET_W'(write_pointer);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        entry_select[entry][lane] = lane_valid[lane] && (lane_rank[lane] == entry_offset[entry]);
      end
      entry_write[entry] = |entry_select[entry];
    end
  end

  // ENTRIES
  logic [ENTRY_W-1:0] lane_entry  [LANES];
  logic [ENTRY_W-1:0] entry_value [DEPTH];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = {lane_first[lane], lane_last[lane], lane_key[lane*KEY_W +: KEY_W]};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_next;
    logic [ENTRY_W-1:0] stored;

    always_comb begin
      entry_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_select[entry][lane]) begin
          entry_next = entry_next | lane_entry[lane];
        end
      end
    end

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next;
    end

    assign entry_value[entry] = stored;
  end

  // HEAD
  assign head_valid = (occupancy != '0);
  assign issue = head_valid;
  assign {head_first, head_last, head_key} = entry_value[read_pointer];

  // POINTERS AND OCCUPANCY
  // The entry issued in a cycle may be written again at the end of it, so a
  // full queue takes one element in a cycle in which it issues.
  logic [OFFSET_W-1:0] write_sum;

  assign write_sum = OFFSET_W'(write_pointer) + write_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (write_sum >= OFFSET_W'(DEPTH)) begin
        write_pointer <= POINTER_W'(write_sum - OFFSET_W'(DEPTH));
      end else begin
        write_pointer <= POINTER_W'(write_sum);
      end
      if (issue) begin
        if (read_pointer == POINTER_W'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      occupancy <= occupancy + OCCUPANCY_W'(write_count) - OCCUPANCY_W'(issue);
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks start once the reset has been low for four cycles in a row,
  // since the state is unknown before it and a random start can pulse the
  // synchronized reset for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      reset_cycles <= reset_cycles;
    end else if (reset_n !== 1'b1) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_cycles <= '0;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  logic [OFFSET_W-1:0] free_entries;

  assign free_entries = OFFSET_W'(DEPTH) - OFFSET_W'(occupancy) + OFFSET_W'(issue);

  a_no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    write_count <= free_entries)
    else $error("dispatch queue written past its free entries");
`endif

endmodule
