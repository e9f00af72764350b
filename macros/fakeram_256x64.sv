// Simulation model of the 256x64 single-port table memory macro.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Contents start unknown, as in the macro.
  logic [63:0] memory [256];

  // ACCESS
  // Every enabled edge reads the addressed word before a write changes it,
  // and the read data holds until the next enabled edge.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
