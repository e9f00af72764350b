// Simulation model of the 64-word by 256-bit single-port staging macro.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:63];

  // A write returns the old word on rd_out, as the single port does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
