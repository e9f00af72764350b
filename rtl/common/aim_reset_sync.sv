// Active-low reset synchronizer whose output is used synchronously.
module aim_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // No ASAP7 scan flip-flop has an asynchronous reset, so assertion is
  // synchronized too and the minimum reset length allows for it.
  aim_sync u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (sync_rst_n)
  );

endmodule
