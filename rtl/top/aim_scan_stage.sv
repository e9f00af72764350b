// Register on each partition's scan input and output at the top level.
module aim_scan_stage #(
  parameter int CHAINS = 20
) (
  input  logic              core_clk,

  input  logic [CHAINS-1:0] port_scan_in,
  output logic [CHAINS-1:0] partition_scan_in,
  input  logic [CHAINS-1:0] partition_scan_out,
  output logic [CHAINS-1:0] port_scan_out
);

  // The partitions' scan pins stand up to 400 um from the scan ports on the
  // north edge. These registers stay plain flops in the layout, so each
  // chain is one bit longer at each end and the wire gets a cycle of its own.
  always_ff @(posedge core_clk) begin
    partition_scan_in <= port_scan_in;
    port_scan_out <= partition_scan_out;
  end

endmodule
