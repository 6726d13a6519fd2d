// Reset synchronizer: asserted at the pin, acts two or three cycles later

module pme_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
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

  // In test mode the reset follows its pin, so that the tester controls it
  assign rst = test_mode ? ~arst_n : ~arst_n_sync;

endmodule
