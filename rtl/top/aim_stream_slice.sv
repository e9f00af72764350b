// Two-entry register slice for one input stream, with its ready from a flop.
module aim_stream_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,        // a packet may be accepted at the port
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_valid;
  logic             skid_valid;
  logic             accept;
  logic             drain;

  assign in_ready = open & ~skid_valid;
  assign accept = in_valid & in_ready;
  assign drain = ~main_valid | out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (drain) begin
      main_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (drain && skid_valid) begin
      main_data <= skid_data;
    end else if (drain && accept) begin
      main_data <= in_data;
    end
    if (!drain && accept) begin
      skid_data <= in_data;
    end
  end

  assign out_data = main_data;
  assign out_valid = main_valid;

endmodule
