// Port registers of the value and offset input streams at the west edge.
module aim_ingest (
  input  logic         core_clk,
  input  logic         rst_n,

  // PORTS
  input  logic [511:0] in_val_tdata,
  input  logic [63:0]  in_val_tkeep,
  input  logic         in_val_tlast,
  input  logic         in_val_tvalid,
  output logic         in_val_tready,
  input  logic [511:0] in_off_tdata,
  input  logic [63:0]  in_off_tkeep,
  input  logic         in_off_tlast,
  input  logic         in_off_tvalid,
  output logic         in_off_tready,

  // PACKET WINDOWS FROM COMMAND CONTROL
  input  logic         val_open_request,   // one-cycle pulse: admit the next value packet
  input  logic         off_open_request,   // one-cycle pulse: admit the next offset packet
  input  logic         val_close,          // withdraw an admission before its first beat
  input  logic         off_close,
  input  logic         val_keep,           // the next packet is admitted: stay open after the last beat
  input  logic         off_keep,
  output logic         val_port_accept,
  output logic         off_port_accept,
  output logic         val_port_end,       // the last beat of a packet is taken in this cycle
  output logic         off_port_end,
  output logic         val_window_open,
  output logic         off_window_open,

  // REGISTERED STREAMS
  output logic [511:0] val_data,
  output logic [7:0]   val_lanes,
  output logic         val_last,
  output logic         val_valid,
  input  logic         val_ready,
  output logic [511:0] off_data,
  output logic [15:0]  off_lanes,
  output logic         off_last,
  output logic         off_valid,
  input  logic         off_ready
);

  import aim_pkg::*;

  logic        val_open;
  logic        off_open;
  logic [7:0]  val_port_lanes;
  logic [15:0] off_port_lanes;

  // LANE VALIDS
  // tkeep is all ones or all zeros for a lane, so one bit of each lane stands for it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      val_port_lanes[lane] = in_val_tkeep[8 * lane];
    end
    for (int lane = 0; lane < OFFSET_LANES; lane++) begin
      off_port_lanes[lane] = in_off_tkeep[4 * lane];
    end
  end

  // PACKET WINDOWS
  assign val_port_accept = in_val_tvalid & in_val_tready;
  assign off_port_accept = in_off_tvalid & in_off_tready;
  assign val_port_end = val_port_accept & in_val_tlast;
  assign off_port_end = off_port_accept & in_off_tlast;
  assign val_window_open = val_open;
  assign off_window_open = off_open;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      val_open <= 1'b0;
    end else if (val_port_end) begin
      val_open <= val_keep;
    end else if (val_close) begin
      val_open <= 1'b0;
    end else if (val_open_request) begin
      val_open <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      off_open <= 1'b0;
    end else if (off_port_end) begin
      off_open <= off_keep;
    end else if (off_close) begin
      off_open <= 1'b0;
    end else if (off_open_request) begin
      off_open <= 1'b1;
    end
  end

  // REGISTER SLICES
  aim_stream_slice #(
    .WIDTH (521)
  ) u_val_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .open      (val_open),
    .in_data   ({in_val_tlast, val_port_lanes, in_val_tdata}),
    .in_valid  (in_val_tvalid),
    .in_ready  (in_val_tready),
    .out_data  ({val_last, val_lanes, val_data}),
    .out_valid (val_valid),
    .out_ready (val_ready)
  );

  aim_stream_slice #(
    .WIDTH (529)
  ) u_off_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .open      (off_open),
    .in_data   ({in_off_tlast, off_port_lanes, in_off_tdata}),
    .in_valid  (in_off_tvalid),
    .in_ready  (in_off_tready),
    .out_data  ({off_last, off_lanes, off_data}),
    .out_valid (off_valid),
    .out_ready (off_ready)
  );

endmodule
