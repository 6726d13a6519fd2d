// Reset synchronizer: asserted at the pin, acts two or three cycles later

module pme_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic arst_n_sync;

  // Plain flops sample the pin, because no scan flop of the library has an
  // asynchronous reset. Every flop behind rst therefore resets synchronously.
  pme_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (arst_n),
    .q   (arst_n_sync)
  );

  // No test-mode bypass: synthesis added a consensus term to such a mux that let the pin reach every
  // register. The synchronizer's flops are on the chains, so the tester controls the reset through them.
  assign rst = ~arst_n_sync;

endmodule
