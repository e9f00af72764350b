// Row-end queue of one pipe: survivor counts, and the row positions once the offsets are known.
module aim_rowend_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [7:0]  push_count,

  // offset packer: counts of the two oldest unread rows
  output logic [7:0]  first_count,
  output logic [7:0]  second_count,
  output logic        first_ready,
  output logic        second_ready,
  input  logic [1:0]  consume,

  // offset packer: positions of the two oldest unresolved rows
  input  logic [1:0]  resolve,
  input  logic [11:0] first_position,
  input  logic [11:0] second_position,
  input  logic [1:0]  resolve_tag,

  // value packer: oldest row
  output logic        head_resolved,
  output logic [7:0]  head_count,
  output logic [11:0] head_position,
  output logic [1:0]  head_tag,
  input  logic        pop
);

  localparam int DEPTH = aim_pkg::ROWEND_DEPTH;

  logic [7:0]  count_table    [DEPTH];
  logic [11:0] position_table [DEPTH];
  logic [1:0]  tag_table      [DEPTH];

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;           // next row whose count the offset packer reads
  logic [4:0] resolve_pointer;        // next row to get its position
  logic [4:0] pop_pointer;            // oldest row held for the value packer

  logic [4:0] unread;
  logic [3:0] read_next;
  logic [3:0] resolve_next;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      resolve_pointer <= 5'd0;
      pop_pointer <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      read_pointer <= read_pointer + {3'd0, consume};
      resolve_pointer <= resolve_pointer + {3'd0, resolve};
      pop_pointer <= pop_pointer + {4'd0, pop};
    end
  end

  // STORAGE
  assign resolve_next = resolve_pointer[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      count_table[write_pointer[3:0]] <= push_count;
    end
    if (resolve != 2'd0) begin
      position_table[resolve_pointer[3:0]] <= first_position;
      tag_table[resolve_pointer[3:0]] <= resolve_tag;
    end
    if (resolve == 2'd2) begin
      position_table[resolve_next] <= second_position;
      tag_table[resolve_next] <= resolve_tag;
    end
  end

  // READ PORTS
  assign unread = write_pointer - read_pointer;
  assign read_next = read_pointer[3:0] + 4'd1;
  assign first_ready = (unread != 5'd0);
  assign second_ready = (unread > 5'd1);
  assign first_count = count_table[read_pointer[3:0]];
  assign second_count = count_table[read_next];

  assign head_resolved = (resolve_pointer != pop_pointer);
  assign head_count = count_table[pop_pointer[3:0]];
  assign head_position = position_table[pop_pointer[3:0]];
  assign head_tag = tag_table[pop_pointer[3:0]];

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || ((write_pointer - pop_pointer) < 5'(DEPTH)))
        else $error("row-end queue overflow");
      assert ({3'd0, consume} <= unread)
        else $error("row-end count read before it was written");
      assert (!pop || head_resolved)
        else $error("row popped before its position was known");
    end
  end
`endif

endmodule
