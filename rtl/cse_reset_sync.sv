// Reset synchronizer

module cse_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  logic rst_sync_n;

  // Synchronize assertion as well as release, because ASAP7 has no scan flop with an asynchronous clear.
  // The domain then enters and leaves reset on a clock edge.
  cse_sync #(
    .WIDTH       (1),
    .CLEAR_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_in_n),
    .q     (rst_sync_n)
  );

  assign rst = ~rst_sync_n;

endmodule
