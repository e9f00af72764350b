// Seen-set of one pipe with the list epoch, the first-seen decision and the clears.
module aim_seen_set
  import aim_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  // LOAD AND EPOCH WRAP
  input  logic               load_start,
  input  logic [EPOCH_W-1:0] epoch_init,
  input  logic               wrap_request,
  input  logic               pipe_idle,
  output logic               load_clear_busy,

  // READ STAGE
  input  logic               read_enable,
  input  logic [6:0]         read_word,

  // DECISION STAGE
  input  logic               element_valid,
  input  logic               element_first,
  input  logic               element_hit,
  input  logic [SLOT_W-1:0]  element_slot,
  output logic               first_seen
);

  localparam int WORD_ADDRESS_W = $clog2(SEEN_WORDS);
  localparam int SEEN_LANES     = KEY_W / EPOCH_W;

  logic [EPOCH_W-1:0]        epoch;
  logic [EPOCH_W-1:0]        element_epoch;
  logic                      clearing;
  logic                      clear_for_load;
  logic                      wrap_pending;
  logic [WORD_ADDRESS_W-1:0] clear_address;
  logic                      clear_start;
  logic                      clear_done;

  // REGISTER FILE
  logic [KEY_W-1:0]          read_data;
  logic                      write_enable;
  logic [WORD_ADDRESS_W-1:0] write_address;
  logic [KEY_W-1:0]          write_data;
  logic [KEY_W-1:0]          write_mask;

  aim_regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // ELEMENT EPOCH
  // The first element of a list takes the next epoch in its own decision
  // cycle, so a new list follows the previous one with no idle cycle.
  always_comb begin
    if (element_first) begin
      element_epoch = epoch + 1'b1;
    end else begin
      element_epoch = epoch;
    end
  end

  // FORWARDING
  // The element one cycle ahead wrote its slot on the edge on which this
  // element read its word, and the read returned the old word. Its written
  // value is the current epoch, which it took or left in the epoch register,
  // so the epoch register is forwarded for a read of that same slot. Elements
  // further ahead had written before the read.
  logic                      last_write_valid;
  logic [SLOT_W-1:0]         last_write_slot;
  logic [1:0]                element_lane;
  logic [EPOCH_W-1:0]        stored_epoch;
  logic                      forward;

  assign element_lane = {element_slot[SLOT_W-1], element_slot[0]};
  assign forward = last_write_valid && (last_write_slot == element_slot);

  always_comb begin
    if (forward) begin
      stored_epoch = epoch;
    end else begin
      stored_epoch = read_data[EPOCH_W*element_lane +: EPOCH_W];
    end
  end

  // FIRST-SEEN DECISION
  assign first_seen = (stored_epoch != element_epoch);

  // SEEN-SET WRITE
  // Every hit writes its epoch, also a repeat, whose lane already holds it.
  // The write then depends only on the hit register and not on the decision.
  logic [SEEN_LANES-1:0]     lane_select;

  always_comb begin
    for (int lane = 0; lane < SEEN_LANES; lane++) begin
      lane_select[lane] = (element_lane == 2'(lane));
    end
  end

  always_comb begin
    if (clearing) begin
      write_enable = 1'b1;
      write_address = clear_address;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_enable = element_valid && element_hit;
      write_address = element_slot[WORD_ADDRESS_W:1];
      write_data = {SEEN_LANES{element_epoch}};
      for (int lane = 0; lane < SEEN_LANES; lane++) begin
        write_mask[EPOCH_W*lane +: EPOCH_W] = {EPOCH_W{lane_select[lane]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= element_valid && element_hit && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    last_write_slot <= element_slot;
  end

  // CLEARS
  // A wrap clear waits until the pipe has drained, so that the last element
  // of the pipe has written before the first word is cleared. A wrap request
  // that meets a load clear is served by it, and the epoch restarts from 0
  // when it ends. Deferred behind the load clear instead, the wrap clear
  // would outlast the dealer's WRAP_HOLD and wipe the next lists.
  logic wrap_served;

  assign clear_start = wrap_pending && pipe_idle && !clearing;
  assign clear_done = clearing && (clear_address == WORD_ADDRESS_W'(SEEN_WORDS - 1));
  assign load_clear_busy = clearing && clear_for_load;
  assign wrap_served = clear_for_load && (wrap_pending || wrap_request);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b0;
      clear_for_load <= 1'b0;
      wrap_pending <= 1'b0;
      clear_address <= '0;
    end else if (load_start) begin
      clearing <= 1'b1;
      clear_for_load <= 1'b1;
      wrap_pending <= wrap_request;
      clear_address <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_for_load <= 1'b0;
      wrap_pending <= 1'b0;
      clear_address <= '0;
    end else begin
      if (wrap_request) begin
        wrap_pending <= 1'b1;
      end
      if (clear_done) begin
        clearing <= 1'b0;
        clear_for_load <= 1'b0;
      end
      if (clear_done && clear_for_load) begin
        wrap_pending <= 1'b0;
      end
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
      end
    end
  end

  // EPOCH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= '0;
    end else if (load_start) begin
      epoch <= epoch_init;
    end else if (clear_done && (!clear_for_load || wrap_served)) begin
      epoch <= '0;
    end else if (element_valid && element_first) begin
      epoch <= element_epoch;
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

  a_no_epoch_wrap : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    element_valid && element_first |-> epoch != '1)
    else $error("list started on an epoch of all ones");

  // The dealer deals to the pipe again WRAP_HOLD cycles after its request,
  // so the clear that serves the request must end within them.
  logic        wrap_open = 1'b0;
  int unsigned wrap_age = 0;

  always_ff @(posedge clk) begin
    if (reset_n !== 1'b1 || (clear_done && (!clear_for_load || wrap_served))) begin
      wrap_open <= 1'b0;
      wrap_age <= 0;
    end else if (wrap_request || wrap_open) begin
      wrap_open <= 1'b1;
      wrap_age <= wrap_age + 1;
    end
  end

  a_wrap_served_in_hold : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    wrap_open |-> wrap_age < WRAP_HOLD)
    else $error("epoch-wrap clear still running when the dealer's hold ends");

  a_idle_while_clearing : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    clearing |-> !element_valid && !read_enable)
    else $error("element in the pipe during a seen-set clear");
`endif

endmodule
