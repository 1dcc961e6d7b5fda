module reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  // assertion and release both pass the two stages, so every flop sees the reset on one edge
  wire synced;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // scan holds the logic out of reset
  assign rst_n_out = synced | scan_mode;

endmodule
